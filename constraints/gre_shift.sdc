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

# The tester holds both reset pins inactive while the chains shift. Through the test-mode bypass a reset pin
# reaches the registers and the ready and valid outputs without a register between.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_ing_n]

source [file join [file dirname [info script]] gre_common.sdc]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_ing]
set_input_delay {*}$outside -max 5000 [get_ports {ing_valid ing_addr* ing_data*}]
set_input_delay {*}$outside -min 0 [get_ports {ing_valid ing_addr* ing_data*}]
set_output_delay {*}$outside -max 5000 [get_ports ing_ready]
set_output_delay {*}$outside -min 0 [get_ports ing_ready]

# Chains 0 and 1 start on clk_ing flops and chain 0 ends on one (the stitch takes the clk_ing flops first,
# and its check fails a chain that starts or ends otherwise), so those scan ports are timed against clk_ing.
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 [get_ports {req_valid req_data* res_ready test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data* res_ready test_mode scan_en}]
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 5000 [get_ports {req_ready res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready res_valid res_data*}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# The reset pins are timed by their bound alone. The zero delays only give them a reference clock.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk_ing] 0 [get_ports rst_ing_n]
