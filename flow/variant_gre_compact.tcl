# gre_compact: the released RTL in a 1.6:1 outline at 65% starting utilization (design plan, Compact
# derivative gre_compact). Sourced by flow/settings.tcl when FLOW_VARIANT is gre_compact.

# 19,907 um2 of synthesized cells and macros over 4,096 sites by 512 rows: 65.10%, aspect 1.6000
set fp_utilization 0.65
set fp_core {221.184 138.240}

# The north residuals overlap the south ones over about 31 um of y. The north one of each side moves toward
# the center, so that the south residual's pin edge faces its back across a wider channel there.
set residual_gap_extra 10.8

# 141 west pins in 153 slots fit the 49.8 um free edge at 0.288 um; 152 east pins in 180 slots at 0.240 um
# (five M4 tracks).
set pin_pitch {west 0.288 east 0.240}

# Global placement fills 69% of the free rows (minimum feasible density 0.69); a target at or below that
# falls back to uniform density, as 0.68 did. At 0.74 the cells draw together by net and timing, with 0
# global-route overflow and 3.6% less wire than the uniform placement.
set place_density 0.74

# The spare grid's pitch comes from the instance count: 2% of the cells expected at the end, so that at
# least 1.5% remain after repair, the tree and hold buffering (an 11 um pitch gives about 130 groups).
set spare_pitch derived
set spare_share 0.02
set spare_growth 1.09

set cts_balance_levels 1
set scan_reorder 1

# The scan pins stand together in the middle of the east edge, and every clk_ing flop lies within 37 um of
# the west edge. Chains 0 and 1 must start on clk_ing and chain 0 ends on it, so those three port wires cross
# about 190 um of the die and get repeaters.
set scan_port_ends 1
set scan_repeater_pitch 120
