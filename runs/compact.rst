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

The full run (compact-3)
------------------------

compact-3 is ``make`` of the derivative at ce0fb3c with the variant's
options: density 0.74, the tree with ``-balance_levels``, and the chain
re-order. The stages up to the stitched database repeat compact-2, and a
clean clone's ``make ci-compact`` gave the same placed database byte for
byte.

Spare cells. The derived pitch gives a checkerboard of 21 x 13 squares of
10.53 x 10.63 um::

    spares: pitch 10.56 um derived from 88065 cells for 137 groups (2.0% of 95991 cells)
    spare cells 1983 in 139 groups (2 added) and 5 clusters, 2.25% of 88065 standard cells (143 flops)
    farthest cell from a full group: 17.77 um (Manhattan, to the group's farthest member)

Chains. 8 chains of 1,281 or 1,282 flops and one lockup latch. The
re-order after the tree rewired 8,961 scan inputs::

    chain    hops   step > 10 ps    short slack      length um
                    before after   before after   before after
    total   10240    297       9   2462     240  21894   33614

Hold buffers at the tree, by kind (``flow/hold_report.tcl``), against the
base's at the same stage (clean-6):

==============  ==============  ============
Kind            gre (clean-6)   compact-3
==============  ==============  ============
scan SI         3,133           286
flop D          254             207
SRAM input      0               0
other           408             562
total           3,795           1,055
==============  ==============  ============

Global route added 421 more (the base 211, and 300 at its ECO). Clock arrival
at SS by branch after the tree, with placement parasitics, in ps:

=================================  ======  =======================
Branch                             Sinks   min / mean / max
=================================  ======  =======================
ungated                            2,369   442.4 / 461.3 / 480.6
lane 0 pipeline gate               1,429   429.3 / 439.1 / 461.4
lane 1 pipeline gate               1,429   429.2 / 444.3 / 464.0
lane 2 pipeline gate               1,429   438.9 / 451.3 / 467.9
lane 3 pipeline gate               1,429   457.8 / 468.8 / 479.4
ingest head gate                   141     419.5 / 448.0 / 470.5
reduction store gate               288     448.5 / 451.7 / 453.2
SRAM clock pins                    12      286.9 / 316.0 / 350.8
=================================  ======  =======================

Flops span 419.5 to 480.6 ps (61 ps) against 425.1 to 503.7 ps (79 ps)
in the base's tree at the same stage; the SRAMs are clocked early on
purpose, as in the base.

Routing. Global route: 0 overflow, 596,530 um, setup +21.5 ps with
global-route parasitics. Detailed route in 2,468 s on 12 threads, markers
by pass 25,334, 5,885, 5,075, 217, 12, 1, 1, 0, with 0 unrouted nets and
453,953 um of wire (the base: 452,032 um). Pin access completed with no
pin left without an access point, and no marker remained at the residual
SRAMs' pins, so the wider channel of D5 routes. The trial route of
compact-1 had ended its first pass with 24,577 markers (base 23,538) and
was stopped then, to free the cores for this route.

ECO, final database and checks (compact-3)
------------------------------------------

The ECO stage found 15 nets with a load over 272 ps at FF, split 12 of
them with 36 buffers and left 3 to repair_design, added 79 hold buffers,
and routed every signal net again on the kept guides::

    cells added, resized or moved: 118; nets changed: 211
    wires destroyed: 92538 nets
    detailed route: 2830 s, 0 markers, 0 unrouted nets

The final stage's report (flow extraction) gave clk +45.86 ps at SS and
hold +9.38 ps at FF. The final database holds 93,470 standard cells
(12,799 um2 before fill, 69.4% with the macros over the core) and 1,555
hold buffers, 400 of them on scan SI (``flow/hold_report.tcl``), against
4,306 in the base.

The project checks of the final database, each as printed::

    PASS share: 1983 spare cells of 93470 standard cells, 2.12% (at least 1.5%)
    PASS coverage: farthest cell from a full group 18.36 um (at most 20.0 um), hold10105 at 2.40, 61.70, 0 cells beyond
    PASS quantizer: 21 AO22 (farthest 7.93 um) and 10 NOR2 or INV (farthest 9.03 um) within 10.0 um of the center of 20 coefficient flops at 113.13, 78.77 (at least 20 and 4)
    PASS result: 5 spare flops (farthest 4.71 um) within 10.0 um of the center of 36 result flops at 220.27, 54.06 (at least 2)
    PASS slvt: 27 SL cells of 93470, 0.03% (at most 25.0%)
    PASS die-area: 32147.9 um2, at most 32150 um2
    PASS pins: 141 west (ing_*, clk_ing, rst_ing_n), 152 east (req_*, res_*, clock, reset, test and scan), on M4 tracks between the corner macros, west at least 0.288 um apart, east at least 0.240 um apart
    PASS M7: 12 strips, 1176 of 3524 tracks blocked (33.4%), evenly spaced over the die, no shape inside
    PASS scan: 8 chains of 1281 to 1282 flops, all 10249 scan flops

and the other floorplan items (utilization, aspect, outline, settings,
macros, keep-outs, layers, taps) passed as on the placed database. The
project clock report of the final database, with its SPEF:

=========  ======  ======  =====  =====  =====  ==========
Clock      Corner  Sinks   Min    Mean   Max    Skew (ps)
=========  ======  ======  =====  =====  =====  ==========
clk        SS      8,970   421.1  461.2  500.9  79.9
clk        FF      8,970   251.6  276.6  314.2  62.6
clk_ing    SS      1,288   222.5  229.0  235.9  13.4
=========  ======  ======  =====  =====  =====  ==========

The base's final database gave clk 365.1 to 481.2 ps at SS (116.1 ps) and
clk_ing 38.1 ps, so balancing the gated branches took a third off the
skew, at about 20 ps more mean insertion delay.

The spare-cell and SLVT broken copies failed on their items (1.15% and
81.03 um with half the grid groups removed, 1 AO22 and 1 spare flop with
the clusters removed, 48.37% SLVT with cells swapped). The scan shift
simulation of the final netlist, with the re-ordered chains, passed and
caught the bypassed flop::

    SCAN SHIFT PASS: 135 bits checked over 1298 cycles
    bypassed u_rate/sum_9\[10\]$_DFF_P_ in chain 3
    SCAN SHIFT FAIL: 10 of 135 bits wrong

The sign-off of this database, signoff-c1, and its release run release-c1
are in runs/signoff.rst: SIGNOFF PASS with 28 checks, and with 29 under
``--release``.

The base at the new options
---------------------------

The options default to the base's values. The three base stages whose
scripts changed (floorplan, spare cells, clock tree) were run again at
ce0fb3c on clean-6's input databases, each at its pinned thread count, and
each wrote a database equal byte for byte to clean-6's (the clock tree
again with 3,795 hold buffers). The other stages' scripts did not change.
The base's synthesized netlist, rebuilt in a fresh clone at ce0fb3c, also
equals clean-6's.

Scan ports at their pins (compact-4, compact-5)
-----------------------------------------------

In compact-3 the path from ``scan_in[1]`` to the first flop of chain 1
met its bound by +0.28 ps in sign-off (signoff-c1, signoff-c2). In func
mode a scan input counts from the clock's mean arrival plus its 625 ps
budget, and where the chain starts on a clk_ing flop the path falls under
the 1,250 ps bound of the clk to clk_ing crossing, which leaves about 160 ps
for the port, the wire and the SI setup. Every scan pin stands in the
middle of the east edge (x = 225.384 um, y from 67.5 to 73.5 um), and
every clk_ing flop within 37 um of the west edge. Chains 0 and 1 must start
on clk_ing and chain 0 must end on it, so those three ports are at least
188 um from their chain ends in any order. The stitch took chain 1's head
from the far end of the ingest snake (x = 14.3 um), and repair_design cut
the wire about a third of the way, leaving 140 um after the repeater: 57 ps
of wire and 174 ps of slew at SI, which raised the SI setup time to 37.9 ps.
On the output side each port buffer stood beside its chain's last flop, so
``scan_out[6]``, ``scan_out[0]`` and ``scan_out[1]`` crossed the die from
a BUFx3 and gave 564.4, 424.0 and 357.7 ps at the pin under 10 fF (the
larger of the two edges), over the cells' 320 ps.

Two stitch options, both off in the base, are set in the variant.
``scan_port_ends`` swaps into each chain's head the suitable flop nearest
its ``scan_in`` pin and into its tail the one nearest its ``scan_out`` pin
(clk_ing for the heads of chains 0 and 1 and the tail of chain 0, clk
elsewhere, never a synchronizer's first stage), and puts the ``scan_out``
buffers at their pins. The re-order after the tree keeps each clock
segment's ends, so the new ends stay. ``scan_repeater_pitch`` (120 um)
gives a longer port wire the fewest evenly spaced BUFx12f repeaters that
keep each segment within it, and makes its ``scan_in`` buffer a BUFx12f.
That is one repeater at the middle of each of the three crossings, whose
ends are now ingest queue flops at x = 36.6 um, the most eastern clk_ing
flops. The count was chosen at the tree on chain 1 (placement parasitics),
with the cells as repair left them (SLVT):

=======================================  ======================
Wire from ``scan_in[1]``                 Slack at the tree (ps)
=======================================  ======================
compact-3 (BUFx6f, one BUFx12f)          +19.6
BUFx12f at the pin, three every 60 um    +23.5
BUFx12f at the pin only                  +26.5
BUFx12f at the pin and the middle        +46.6
=======================================  ======================

At SS a BUFx12f stage takes about 35 ps however light its load, against
about 20 ps for 95 um of wire, so more cuts lose, and the short last
segment brings the SI setup time down to 25 ps. The clock tree stage
reported +39.3 ps as its worst setup slack (compact-3 +12.4 ps), global
route +26.9 ps (compact-3 +9.6 ps) with 0 overflow.

compact-4 was built through the final stage with these options at 5d767ed
(detailed route 2,667 s with 0 markers, ECO route 2,284 s). Its flow
report read +72.6 ps on ``scan_in[1]``, but the SPEF reader took the inner
nodes of each repeater's net, which had its instance's name, for pins of
that instance (215 STA-1652 warnings) and dropped the wire after the
repeater, so the figure was void and its sign-off was stopped. The nets
now carry their own names. compact-5 is the rebuild from the stitch at
392c8e7, with the same global route as compact-4.

compact-5 reached its final stage at 04:53 in the derivative's own build
folder, with ``make compact-final`` at 392c8e7 (detailed route from 03:28 to
04:08, ECO stage to 04:53). Its flow report at SS reads +32.49 ps for the
worst clk path and +4.50 ps of hold at FF. ``flow/port_report.tcl`` at
068303c, in func mode at SS on the final layout with its extracted SPEF,
against the same report on compact-3 (clean-8's build) and on the base
(clean-8):

==========================================  =========================  ===========================  ===========================
Figure                                      gre                        compact-3                    compact-5
==========================================  =========================  ===========================  ===========================
``scan_in[0]`` setup slack (ps)             +25.45                     +35.50                       +50.64
``scan_in[1]`` setup slack (ps)             +17.58                     +15.14                       +58.66
worst setup slack of the other scan inputs  +247.92                    +333.39                      +333.44
worst scan output slew at 10 fF (ps)        737.89 (``scan_out[7]``)   564.44 (``scan_out[6]``)     72.54 (``scan_out[7]``)
worst slew of the other outputs (ps)        49.90 (``ing_ready``)      42.33 (``req_ready``)        41.59 (``req_ready``)
==========================================  =========================  ===========================  ===========================

``signoff run signoff/gre_compact.toml -j 8`` on compact-5 at 392c8e7
(04:58 to 05:25, without ``--record``) passed 28 checks and failed only
``record``, whose setup figure differs from runs/signoff.csv's, written
for compact-3::

    fail setup_slack_ns: 0.032493, recorded as 0.000281 (within 0.025)
    SIGNOFF FAIL gre_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup slack is now +32.49 ps on a clk path
(``g_lane[1].u_lane/p1_ii_low[22]``) rather than +0.28 ps on the scan
port, and hold +4.50 ps at FF (compact-3 +8.08 ps). A ``--record`` run,
as clean-9's ``make signoff`` makes, is to write the new figures. Shift
mode was not measured apart in this report. A second sign-off and a
``--release`` run on the same build (``--out`` folders ``signoff_compact``
and ``release_compact``) ended the same way, 28 checks passed and
``record`` failed, as their ``report.json`` files show. The project checks
of compact-5 passed: 1,983 spare cells of 93,390 (2.12%), farthest cell
18.36 um from a full group, 31 SLVT cells.

compact-5 in release 1.2
------------------------

clean-9 (Clean runs) built the derivative again from an empty build folder
at 99b135a. Its stitched, clock-tree, global-route and detailed-route
databases and its final DEF are equal byte for byte to compact-5's, so the
release carries compact-5's layout. ``flow/port_report.tcl`` at 99b135a
(1 thread) on clean-9's final database and SPEF read the same figures as on
compact-5 (table above): ``scan_in[0]`` +50.64 ps, ``scan_in[1]`` +58.66
ps, the other scan inputs +333.44 ps or more, every scan output's slew
within 72.54 ps at 10 fF and the other outputs' within 41.59 ps
(``req_ready``). The sign-off inside the make, with ``--record``,
passed 28 checks (signoff-c3, Sign-off passes); its extraction reads the
scan ports' bound at +40.9 ps (``scan_in[0]``) and +48.9 ps
(``scan_in[1]``), and the worst setup path is the clk path at +32.49 ps.

The scan ports in shift mode. ``flow/port_report.tcl`` at 33492d4 with
``PORT_REPORT_MODE=shift`` (1 thread each, at SS with the flow's
extraction) on the final databases of clean-9's base, of clean-8's
derivative (compact-3, release 1.1) and of clean-9's derivative (compact-5,
release 1.2). The report lifts the case analysis on ``scan_en`` so that
the gated registers are timed; the figures of ``scan_en`` itself are void
and left out. Worst figures over the eight ports of each kind, in ps:

=================================  ======================  ======================  ======================
Figure                             gre (clean-9)           compact-3 (clean-8)     compact-5 (clean-9)
=================================  ======================  ======================  ======================
``scan_in`` setup slack            +4,645.78 (``[3]``)     +4,661.42 (``[4]``)     +4,668.10 (``[4]``)
``scan_in`` hold slack             +16.60 (``[2]``)        +62.02 (``[0]``)        +46.91 (``[1]``)
``scan_out`` setup slack           +4,595.45 (``[7]``)     +4,682.60 (``[6]``)     +4,688.48 (``[0]``)
``scan_out`` hold slack            +117.02 (``[3]``)       +71.50 (``[7]``)        +77.47 (``[1]``)
``scan_out`` slew at 10 fF         737.89 (``[7]``)        564.44 (``[6]``)        72.54 (``[7]``)
=================================  ======================  ======================  ======================

Every scan port meets its shift-mode bounds with more than 16 ps of hold
and 4.5 ns of setup on all three layouts. The stitch of compact-5 changes
shift timing little; its gain is the output slew and the func-mode bound
of ``scan_in[1]`` (table above).

compact-6: the derivative with the ingest mends (clean-10)
----------------------------------------------------------

clean-10 took the derivative from the mended base's synthesized netlist
(93,776 cells) through global route (0 overflow, clk +14.29 ps at SS by the
flow's estimate) and detailed route (5,991 s at nice 10, 0 markers, 0
unrouted nets) inside its make. The make stopped starting jobs when the
respin stage failed, so ``make compact-final`` (no ``COMPACT_AFTER``) ran
the ECO stage and the final stage from 21:07 to 22:27:52, beside the base's
sign-off and its second ECO stage. The ECO stage of a8631d1 split 24 nets
over 272 ps (57 buffers) and added 80 hold buffers, 4 cells by
repair_design and leaf buffers for 9 register clock pins over 52 ps, and
its route ended with 0 markers and 0 unrouted nets (3,942 s).

``signoff run signoff/gre_compact.toml -j 8`` (signoff-c4), run by hand on
that database under a 16 GB share of the pool from 22:28 to 22:53:04::

    SIGNOFF PASS gre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +33.11 ps at SS (``u_reduce/norm_mant[7]`` to
``u_reduce/prod_q[24]``), +221.2 ps at TT and +293.5 ps at FF (``scan_in[1]``
to an ingest entry's SI pin), shift mode +1.00 ns; hold +14.43 ps at SS,
+14.77 ps at TT and +9.04 ps at FF (an ingest entry to the SI pin of the
read pointer's synchronizer); worst slew 299.2 ps at FF
(``u_ingest/beat_data[52]`` SE), worst load 13.69 fF; clock pin slew 50.1 ps
at TT, port registers within 15.4 ps of their mean at SS; IR drop 0.67% on
VDD and 0.72% on VSS and 75.99 mW (estimates: typical-only fakeram views);
94,213 cells, 459,427 um of wire. ``record`` compared these figures with
runs/signoff.csv's release 1.2 row and passed 16 of 16 within its
tolerances; the run had no ``--record``, so the file was not rewritten.

234d81f has since lowered the ECO stage's split target to 240 ps for the
base's sake. The derivative's database was built before that change, so a
``make`` at 234d81f or later builds its ECO stage again, and signoff-c4 does
not stand for that build.
