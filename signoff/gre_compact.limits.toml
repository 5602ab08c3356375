# Isabela-GRE compact derivative gre_compact: the base's targets in a smaller
# outline, taken from the specification.
# All timing targets are at SS 0.63 V 100 C with 5% OCV, and hold at FF as well.

kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

# 491.52 MHz from the channel estimator, asynchronous to clk
[[timing.clock]]
name = ["clk_ing"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# port budgets by mode: the channel estimator abuts the west edge
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.815]
output_ns = [0.0, 0.815]

# the scheduler sits across the cluster, east
[[timing.port]]
name = ["req_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# test and scan ports, and anything else that is timed
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads are the same in every mode
[[timing.port]]
name = ["ing_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# M1 to M7; the top reserves a third of the M7 tracks for fronthaul buses
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static drop is judged at SS, with each SRAM at 1.5 mW
[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x128 = 1.5

# one eight-member group every 640 cycles or better, sustained;
# the bench's workload run prints FIGURE cycles_per_group
[[goal]]
figure = "bench_cycles_per_group"
max = 640

# outline 1.6:1 at 65% starting utilization: 19,903 um2 of synthesized cells
# and macros give a core of 221.184 x 138.240 um and a die of at most
# 225.504 x 142.560 um
[[goal]]
figure = "die_area_um2"
max = 32150
