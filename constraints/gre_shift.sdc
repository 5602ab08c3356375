# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name clk_ing -period 10000 [get_ports clk_ing]
set_clock_uncertainty -setup 37 [get_clocks clk_ing]
set_clock_uncertainty -hold 8 [get_clocks clk_ing]

# Shift mode holds scan enable and test mode high: the chains shift, every clock gate is open and the
# reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gre_common.sdc]

# In shift mode both clocks come from the tester at the shift period. A crossing, scan data that enters a
# clk_ing chain from a port timed against clk, and the reset pins, which bypass their synchronizers here,
# are each bounded to one shift period in place of the functional period's bound above.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ing]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ing] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_ing_n}]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_ing]
set_input_delay {*}$outside -max 5000 [get_ports {ing_valid ing_addr* ing_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_addr* ing_data*}]
set_output_delay {*}$outside -max 5000 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [get_ports {req_valid req_data* res_ready test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data* res_ready test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 5000 [get_ports {req_ready res_valid res_data* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready res_valid res_data* scan_out*}]

# The reset pins are timed by their bound alone. The zero delays only give them a reference clock.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_ing] 0 [get_ports rst_ing_n]
