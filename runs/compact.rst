Compact derivative gre_compact
==============================

``gre_compact`` places the released netlist in a core of 221.184 x 138.240 um
(65.10% starting utilization, aspect 1.6000), from the base's synthesized
netlist, with the options of ``flow/variant_gre_compact.tcl``. The runs below
are in the order in which they decided something.

Floorplan (compact-1)
---------------------

The floorplan stage gives the plan's outline and macro plan. The north
residuals sit 10.8 um further toward the center than at the base's spacing::

    floorplan: core for 65% 30625.5 um2, chosen 221.184 x 138.240 um, utilization 65.10%, aspect 1.6000
    floorplan: die 225.504 x 142.560 um, core margin 2.160 um
    floorplan:   RES0 g_lane\[0\].u_resid.macro          R180 x   78.840 y   55.080  core x   76.680 y   52.920
    floorplan:   RES2 g_lane\[2\].u_resid.macro          MY   x   40.500 y    2.160  core x   38.340 y    0.000
    floorplan: 141 west pins on M4 from y 49.308 to 93.084 um, pitch 0.288 um, free edge 46.320 to 96.120 um
    floorplan: 152 east pins on M4 from y 49.740 to 92.700 um, pitch 0.240 um, free edge 46.320 to 96.120 um
    floorplan: M7 strips of 98 tracks every 293 of 3524 tracks, first at x 6.448 um, 33.4% of M7 reserved

The floorplan check passes 11 of 11 items on this database and on the
placed one, with the new die-area item (32,147.9 um2, at most 32,150) and the
pins on M4 tracks at no less than their edge's pitch.

Placement density (compact-1, compact-2)
----------------------------------------

compact-1 placed at the plan's 0.68. The rows are fuller than the plan's
63%, so the placer fell back to uniform density::

    [INFO GPL-0019] Utilization:                    68.100 %
    Automatically adjusting to uniform density 0.6900.
    [INFO GPL-1004] Minimum Feasible Density        0.6900 (cell_area / free_area)

compact-2 placed the same database at 0.74, five points above that
minimum, so that cells draw together by net and timing. A global route of
each placed database (M2 to M7, the flow's 0.25 adjustment, 3 threads)
decided between them:

==========  =======  ================  =========  ============  ==========
Run         Density  HPWL after        Overflow   Global wire   Route time
                     legalizing (um)              (um)          (s)
==========  =======  ================  =========  ============  ==========
compact-1   0.69     324,207           0          555,156       139
compact-2   0.74     309,148           0          535,275       43
==========  =======  ================  =========  ============  ==========

M2 was the fullest layer in both (41.1% and 38.9%). The variant takes 0.74.
compact-3 repeated compact-2's placement exactly (the same HPWL).

Chain re-order and hold buffers (compact-1, compact-1r, base-1r)
----------------------------------------------------------------

compact-1 went on through the clock tree with ``-balance_levels`` and
without the re-order. Hold repair after the tree inserted 4,470 buffers
(3,338 endpoints), more than the base's 3,795 at the same stage. Its global
route had 0 overflow, setup +14.0 ps and 507 more hold buffers.

The re-order was then tried on compact-1's stitched database and on the
base's (``flow/cts.tcl`` at 4 threads, each database once with and once
without the re-order from one checkpoint, ``flow/hold_report.tcl`` on the
results). Hold buffers by the kind of endpoint that they serve:

====================  ============  ============  ============  ============
Kind                  compact-1r    compact-1r    base-1r       base-1r
                      without       with          without       with
====================  ============  ============  ============  ============
scan SI               3,579         387           3,132         222
flop D                277           289           244           272
SRAM input            0             0             0             0
other                 737           715           429           508
total                 4,593         1,391         3,805         1,002
====================  ============  ============  ============  ============

The clock arrival step of a hop matters less than sharing a leaf. On
compact-1r's chain 0 only 2 hops stepped up by more than 10 ps, yet 1,049
scan inputs had less than 10 ps of hold slack at FF, because a hop between
leaves loses the pessimism that two flops on one leaf share. A hop inside
one leaf has about 23.6 ps. The re-order takes leaves from the latest
arrival down in bands of 5 ps, visits the leaves of a band in x order and
the flops of a leaf nearest first, and keeps each segment's first and last
flop. Scan wire grows by about 55% (chain 0, which holds the ingest
queue, doubles). With bands of 10 ps the base's wire grew 45% but 256
scan inputs stayed short of slack instead of 200, so 5 ps was kept.

The released base has 4,306 hold buffers on its final database (4,108 at
the top and 198 inside modules), about 3,300 of them on scan SI, and a
project clock report of clk 365 to 481 ps at SS (116 ps).
