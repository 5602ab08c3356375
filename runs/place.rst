Trial netlist through global placement
======================================

Runs place-1 and place-2 take the whole RTL through synthesis, floorplan,
power grid, scan flop swap and timing-driven global placement with
``make ci-flow``. Place-1 used the RTL as it stood just before commit
ad93a88; place-2 used that commit's RTL with the flow of commit 6dcc127, and
took 23 minutes on four threads.

.. image:: place-2.png

The picture (from ``flow/place.tcl``, reduced with ImageMagick) shows the
four residual SRAMs staggered north and south, the channel SRAM pairs at
the corners, the reserved M7 strips and the cells spread over the rest of the
core.

Size
----

The first synthesis gave 93,010 instances, against the plan's estimate of
48,000. The lanes take 17,800 cells each, against 8,500 planned, because each
holds four 10 x 16 update products and eight 16 x 8 projection partial
products in single stages, mapped with parallel-prefix adders. The
specification's planned size was corrected (Units, Cell count) and the
outline derived again from the synthesized area. Nothing was padded or
cut.

Timing
------

Both runs met setup at SS with ideal clocks, so no RTL change followed.
The worst clk path in place-2 is the lane's projection partial product::

    Startpoint: g_lane[0].u_lane/proj_i[9]$_DFF_P_
    Endpoint: g_lane[0].u_lane/p1_iq_high[23]$_DFF_P_
    26 stages, arrival 1,118 ps, slack +67.1 ps (MET)

The next is ``u_reduce/prod_i[24]`` at +84.6 ps, the reciprocal product of
the coefficient loop. The worst clk_ing path runs from ``ing_valid`` to the
ready register of the ingest queue, at +855 ps.

Hold at FF fails by up to 14.5 ps on 638 endpoints (TNS -7.06 ns), all at
fakeram data and address pins, which need 58 ps, and at queue flops behind
inputs with a zero minimum delay. Hold repair belongs to the clock tree stage
and was not run here.

================  ========  ========
Figure            place-1   place-2
================  ========  ========
Placed cells      88,324    88,576
Utilization       47.5%     47.5%
SLVT cells        0         0
clk WNS (ps)      +56.7     +67.1
clk_ing WNS (ps)  +853      +855
Hold WNS (ps)     -14.5     -14.5
================  ========  ========

Checks
------

The placement stage stopped on no unconstrained endpoint, SDC name, macro
or supply check. The floorplan check passed every item, with the scan
chains not yet stitched, and failed its two broken copies (a macro turned
by 90 degrees and an ingest pin moved east), as intended.
``signoff run signoff/gre.toml --early build/flow/5_place.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed::

    PASS  exceptions   3 of 3 items passed, 143 s
    PASS  constrained  19 of 19 items passed, 143 s
            note: timed by set_max_delay alone, with no port budget: rst_ing_n, rst_n
    PASS  sdc          23 of 23 items passed, 144 s

Not checked in these runs: the clock tree, hold repair, routing, IR drop
and everything after placement.
