# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name clk_ing -period 2034.5 [get_ports clk_ing]
set_clock_uncertainty -setup 60 [get_clocks clk_ing]
set_clock_uncertainty -hold 8 [get_clocks clk_ing]

# Functional mode holds the test pins low: no scan shift and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gre_common.sdc]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_ing]
set_input_delay {*}$outside -max 815 [get_ports {ing_valid ing_addr* ing_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_addr* ing_data*}]
set_output_delay {*}$outside -max 815 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 625 [get_ports {req_valid req_data* res_ready}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data* res_ready}]
set_output_delay {*}$outside -max 625 [get_ports {req_ready res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready res_valid res_data*}]

set_input_delay {*}$outside -max 625 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 625 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The reset pins are timed by their bound alone. The zero delays only give them a reference clock.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_ing] 0 [get_ports rst_ing_n]
