Clock tree and global route
===========================

Runs cts-2 and grt-2 take the stitched database (8 chains, 1,955 spares)
through the clock tree, repair at SS and FF together, and global route with
a second repair on estimated parasitics. Both ran on eight threads: the
clock tree stage took 8.1 minutes and the global route stage 10.0.

First tree
----------

A first tree (cts-1, not kept) left two faults. ``scan_en`` and
``test_mode`` were never buffered, because the flow holds them by case
analysis and repair skips constant nets, so one buffer drove about 10,000
SE pins with a 36 ns slew. The SRAM clock pins, hung on the register tree at
its mean, saw 92 to 122 ps of clock slew and needed hold buffers on every
SRAM input. For cts-2 the case analysis is lifted while the two nets are
repaired, and each SRAM clock is taken through a buffer beside its pin,
aimed 150 ps ahead of the register mean so that the SRAM inputs meet their
58 ps of hold without buffers::

    register mean arrival at SS 408.4 ps, SRAM hookup target 228.4 ps
    g_lane\[0\].u_resid.macro clock from delaybuf_16_clk, arrival 269.1 ps, slew 37.0 ps at SS
    g_lane\[3\].u_chan0.macro clock from clkbuf_leaf_9_clk, arrival 369.6 ps, slew 39.4 ps at SS

The SRAMs' arrivals lie between 269 and 370 ps, so the target was not
reached everywhere; the hold buffers fell from 4,769 to 3,707.

Global route
------------

Global route on M2 to M7 has no overflow. M7 carries almost no signal wire,
because a third of it is blocked and the rest holds the supply straps::

    M2              965644        280770           29.08%             0 /  0 /  0
    M3             1211524        279139           23.04%             0 /  0 /  0
    M7              502761           407            0.08%             0 /  0 /  0
    Total          5321357        755698           14.20%             0 /  0 /  0

================  ========  ========  ========
Figure            place-2   cts-2     grt-2
================  ========  ========  ========
Cells             88,576    95,992    96,331
clk WNS (ps)      +67.1     +50       +5.7
scan_in WNS (ps)  met       -44.3     -7.9
Hold WNS (ps)     -14.5     +7.7      +8.1
================  ========  ========  ========

The worst register paths after global route are the reciprocal product of
the coefficient loop (``u_reduce/prod_i[24]``, +5.7 ps) and the lane's
projection partial product (+5.9 ps). The two failing endpoints are scan
inputs of ingest flops in the west, reached from ``scan_in`` on the east
edge across the die; they are timed in functional mode as well, and are
left for the ECO stage. SLVT is 9 cells (0.0%).

Detailed route
--------------

Run route-1 routed the grt-2 database on eight threads. Pin access took 8.5
minutes and routing 60.6 minutes. The first iteration left 33,894 markers,
mostly end-of-line and short markers on M2, the second 5,981, and the
seventh (iteration 6) none, with no antenna violation. The stage script then
failed while summing wire length for its own report, after the router had
finished, and make deleted the half-written ``10_route.odb``, so nothing of
the routed database is left. The report step was corrected (``flow/drt.tcl``
no longer sums wire length) and the stage started again. The router is
deterministic at a fixed thread count, so the rerun is expected to give the
same result, but it has not finished, and timing on the routed database,
the GDS and the sign-off run have not been made.

Final database
--------------

The rerun (final-1) repeated route-1 marker for marker (33,894, 5,981,
4,487, 264, 9, 0) in 76 minutes, with no unrouted net and no antenna
violation, and the final stage added 659,601 fillers and wrote the GDS.
With parasitics extracted by the flow, setup at SS is +30.1 ps on clk
(``u_reduce/prod_q[24]``) and +829.9 ps on clk_ing, TNS 0, and hold at FF is
+1.9 ps, less than the 10 ps margin that the repair aimed at. The two
``scan_in`` paths pass. Register clock arrivals are 370 to 442 ps on clk at
SS (mean 406 ps).

.. image:: final-1.png

The sign-off run was made by groups. Only the logic group finished before
the session ended::

    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 134 s

The timing, layout and decks groups did not finish, so slack, clocks,
electrical, IR drop, DRC and LVS are unjudged. The clocks check is at risk
(clk registers spread 72 ps around their mean against a 30 ps bar for port
registers), as is hold at FF, and shift mode has not been repaired.

Clock spread by branch
----------------------

On final-3 the registers of clk are clocked 365 to 481 ps after the clock
port at SS, 116 ps apart, about 9% of the period. ``flow/clock_report.tcl``
(run on final-3 with its flow extraction) groups the register clock pins by
the clock gate that they sit behind and counts the tree cells between each
pin and the port:

=============================================  =====  ===========  ========  =====
Branch                                          Pins  Arrival ps   Mean ps   Depth
=============================================  =====  ===========  ========  =====
ungated                                         2366  412.6-475.4     440.9  14-16
lane 0 pipeline gate                            1429  365.1-414.1     400.2  11-12
lane 1 pipeline gate                            1429  444.6-465.4     456.2     13
lane 2 pipeline gate                            1429  422.0-439.6     430.5     13
lane 3 pipeline gate                            1429  457.8-480.4     469.6     13
lane coefficient gates (4 lanes)                 200  429.9-464.7     447.9  14-16
ingest exponent gates                            256  470.1-481.2     474.0  16-17
ingest head gate                                 141  409.2-453.7     420.2  13-14
reduction store gate                             288  469.2-480.3     475.9     14
SRAM clock pins                                   12  278.5-355.4     321.1      9
=============================================  =====  ===========  ========  =====

The spread comes from the gated branches, which the tree builder balances
only coarsely against each other. Lane 0's pipeline gate reaches its 1,429
registers with one or two tree levels fewer than the other lanes and is 56
to 70 ps earlier on average, while the exponent and store gates are the
latest. Inside one lane's branch the spread is 18 to 49 ps. The SRAM clock
pins are hooked to the tree about 100 ps ahead of the registers on purpose
(Clock tree, above) and are not part of the register spread. No useful skew
is applied.

The early lane 0 does not cost setup slack: the worst setup paths lie
inside the reduction unit (``u_reduce/norm_mant`` to ``u_reduce/prod_i``),
whose registers all sit behind one branch. Of the 4,108 hold buffers on
final-3, about 3,300 sit in front of scan inputs (SI), where each chain hop
is a direct QN to SI connection, 363 in front of the ingest queue's D pins
in the clk_ing domain, 164 in the sequencer and only 65 in front of lane
D pins. A tree
that balanced the lanes better would therefore remove few hold buffers and
no setup miss, so the tree stage was left unchanged and the clean run
rebuilt it as it stands.
