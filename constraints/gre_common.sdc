# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports ing_ready]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The fakeram macros have only a typical view, so their own delays carry 10% each way in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# clk and clk_ing are asynchronous. Every crossing goes through the Gray-pointer queue or a synchronizer,
# so its data path is bounded to one clk period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ing]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_ing] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ing]
set_false_path -hold -from [get_clocks clk_ing] -to [get_clocks clk]

# The reset pins are asynchronous and reach the logic only through the reset synchronizers (or their bypass
# in test mode), so they are bounded like a crossing and have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n rst_ing_n}]
set_false_path -hold -from [get_ports {rst_n rst_ing_n}]
