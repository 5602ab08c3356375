Sign-off passes
===============

signoff-1: final-1 in both modes
--------------------------------

The sign-off command (``signoff`` 1.6d) judged the final-1 database and GDS
(run final-1, flow of commit 745d691, configuration of 26b4599) in four runs
side by side, one for each group of checks, so that the long ones shared
the machine: timing, layout and decks on four cores each, and gate
simulation, ``rtl``, crossings and frozen on three. The logic group's size,
structure and equiv had passed on the same netlist before, and lock,
design, bench, coverage and mutants pass in CI on every commit. Each run
prints SIGNOFF FAIL or PARTIAL, since ``--only`` makes it no sign-off; the
verdicts below are each check's own.

========================  =======  ==========================================
Check                     Verdict  Figure
========================  =======  ==========================================
placement                 PASS     96,331 cells, utilization 49.6%
grid                      PASS     7 of 7 items
macros                    PASS     11 of 11 items
routing                   PASS     0 router markers, 453,497 um of wire
antenna                   N/A      the kit has no antenna rules
power                     PASS     75.8 mW, 45.7 mW of it in the SRAMs
                                   (estimate: typical-only fakeram views)
ir                        PASS     0.60% (3.78 mV), static, supplies at the
                                   13 M7 pin shapes of each net (estimate)
drc                       PASS     92 of 459 windows; 53,865 markers in 17
                                   rules that the command does not judge
lvs                       PASS     7 of 7 items; metal and vias traced to
                                   the cell pins (the kit has no LVS deck)
corners, parasitics       PASS     SS, TT and FF on the layout's extraction
sdc, constrained          PASS     both modes
exceptions                PASS     10 exceptions, each with a reason
crossings                 PASS     7 of 7 items
gatesim                   PASS     20 of 20 runs, synthesized and final
slack                     FAIL     func: setup +30.1 ps SS, hold -4.5 ps SS
                                   (scan_in[7] into an SI pin with no
                                   buffer); shift: -4.41 ns, see below
clocks                    FAIL     clock pin slew 76.5 ps at TT against 60
                                   (6 pins of one gated leaf); port
                                   registers within 25.6 ps of the mean
                                   against 62.5
electrical                FAIL     98 SE pins over the 320 ps slew limit at
                                   SS (worst 343 ps), 280 at FF; scan_in[4]
                                   and scan_in[7] with no port buffer
rtl                       FAIL     1,260 of 10,166 registers' next states
                                   and 128 of 900 SRAM inputs differ from
                                   the RTL; 487 RTL registers unpaired
========================  =======  ==========================================

Causes found
------------

- Shift mode (slack): the functional bounds of one clk period (1.25 ns) on
  the crossings and the reset pins also applied at the 10 ns shift period.
  scan_in[1] enters a clk_ing chain from a port timed against clk, and
  ``rst_n`` reaches ``res_valid`` and ``req_ready`` through the reset
  bypass, so the bound met the 5 ns port budget. Shift mode now bounds
  both at one shift period.
- Hold on scan_in[7]: the scan_in ports were unread when the port buffers
  went in at placement; two chains start with a bare port. The stitch stage
  now puts a buffer at each scan_in pin.
- SE slew: the scan enable tree was repaired on estimated wires with no
  margin and came out up to 7% slow after routing. The tree and global route
  stages now repair it with a 15% margin.
- Clock slew: the gated ``u_ingest/head_clk`` (141 registers over 88 um)
  got one leaf buffer up to 80 um from its sinks. The tree stage now buffers
  clock wires over 60 um.
- rtl: two causes in the netlist's register names. Synthesis merged each
  top Gray pointer bit with the binary pointer's top bit, and its memory
  passes merged neighbouring words of the lanes' ``stage_element`` and
  ``stage_shift`` arrays into wide words (``stage_element[0][4..7]`` for the
  RTL's ``stage_element[1][0..3]``). The check pairs registers by name, so
  the differences spread from the unpaired registers. The RTL now keeps only
  the low three Gray bits in registers, and synthesis maps every array to one
  register per word before the memory passes. A check of the first change
  alone, on a floorplan of its netlist, still found 1,109 registers
  differing and 485 RTL registers unpaired. With both changes the ``rtl``
  check passes on a floorplan of the new netlist (7 of 7 items, 1,088 of
  31,720 compare points on 20,000 random cycles rather than proof).

Rebuild: route-2 and eco-1
--------------------------

The layout was built again from synthesis with the fixes above (runs
place-3, cts-3 and grt-3 in Runs). Detailed routing (route-2, 12
threads) took 2,966 s and ended with 0 router markers and 0 unrouted nets.
On the flow's extraction (kit rules, via resistance from the platform's
setRC.tcl) the routed database has setup +36.2 ps at SS
(``u_reduce/prod_i[24]``) and hold -5.5 ps at FF, on scan paths
(``spare_r12c10_sdfh/SI``, ``g_lane[2].u_lane/chan1_wdata[24]/SI``) and one
data path (-2.0 ps).

The ECO stage (eco-1, ``flow/eco.tcl``) found no bare port and no clock pin
over 52 ps at TT, so the stitch and tree fixes held. It added 2 buffers for
slew and 79 for hold, legalized 81 cells and routed 162 nets again. Its
detailed route did not converge: 114 markers after the first pass, 5 from
the second pass to the 16th, then 32, 62 and 96 by the 35th, where it was
stopped. Two trials on final-1 before it had shown two traps of routing a
routed database again: extraction in the same session altered the wires
(2.2 million markers), and the router stopped with DRT-1231 on a pin that
untouched wires had closed. The stage now extracts in a child session and
retries DRT-1231; the persistent markers of eco-1 are not understood yet,
and the stage stays out of the chain: ``make final`` fills route-2
(``FINAL_FROM``), so the hold misses stand.

signoff-2: the whole run on final-2
-----------------------------------

``signoff run signoff/gre.toml --record`` (12 cores, 41 minutes) judged
final-2 with the configuration, constraints and RTL of commit 33a7221. It
wrote runs/signoff.csv. The verdict is SIGNOFF FAIL: 24 checks pass, frozen,
antenna, rebuilt, levels and faults have nothing to judge, and rtl, slack,
clocks, electrical and record fail. Of those, rtl, clocks and record fail
only on pending rows of signoff-1 under which nothing fails any more, which
the command reports as a fault of the list; the list now holds the two real
misses alone.

============================  =======  ===================================================
Check                         Verdict  Figure
============================  =======  ===================================================
design, bench                 PASS     14 and 14 items; 576 cycles per group
coverage                      PASS     3 of 3 items
mutants                       PASS     2 of 2 items
gatesim                       PASS     20 of 20 runs on the synthesized and final netlists
size                          PASS     93,160 cells synthesized, 85,351 logic cells
structure                     PASS     7 of 7 items
equiv                         PASS     6 of 6 items
rtl                           FAIL     every item of its own passes; fails on the two stale
                                       pending rows of signoff-1
crossings                     PASS     7 of 7 items
placement                     PASS     95,908 cells, utilization 49.5%
grid, macros                  PASS     7 and 11 items
routing                       PASS     0 router markers, 452,033 um of wire
power                         PASS     75.8 mW, 45.7 mW of it in the SRAMs (estimate)
ir                            PASS     0.76% (4.8 mV), supplies at the M7 pin shapes
                                       (estimate)
drc                           PASS     92 of 459 windows
lvs                           PASS     7 of 7 items
slack                         FAIL     setup +36.2 ps at SS (func), +0.93 ns (shift);
                                       hold +12.7 ps at SS, +6.4 ps at TT, -5.5 ps at FF
                                       (7 endpoints, 19.2 ps in all)
clocks                        FAIL     every item of its own passes: clock pin slew 37.5 ps
                                       at TT (limit 60), port registers within 41.9 ps of
                                       the mean (limit 62.5); fails on a stale pending row
electrical                    FAIL     19 SE pins over 320 ps at FF (worst 336 ps)
sdc, constrained, exceptions  PASS     both modes, 12 exceptions with reasons
goals                         PASS     576 cycles per group against 640
record                        FAIL     written by this run; fails on a stale pending row
============================  =======  ===================================================

The project's own checks on final-2 (``make check-final ci-checks
scan-shift views``): 1,941 spare cells of 95,908 (2.02%), every cell within
19.93 um of a full group, 21 AO22 and 8 NOR2 or inverters at the quantizer
register, 5 spare flops at the result register, 27 SLVT cells (0.03%), the
floorplan check with 8 chains of 1,280 to 1,281 flops, the broken-copy cases,
the scan shift through all chains (and its failure on a bypassed flop), and
the per-corner views all pass. The project's clock report (late rising edge
at the register clock pins, flow extraction, SS): clk 363 to 479 ps, mean
440 ps, skew 116 ps; clk_ing 210 to 249 ps, skew 39 ps. At FF: clk 217 to
291 ps, clk_ing 113 to 139 ps.

With the corrected list, a run of the checks that it touches (``--only
slack,clocks,electrical,rtl,record``, 14 cores) on the same final-2 gives
``rtl`` PASS (7 of 7 items), ``clocks`` PASS (16 of 16), ``record`` PASS
(4 of 4, against the record of signoff-2), and ``slack`` and ``electrical``
OPEN on the two rows alone (SIGNOFF PARTIAL, as ``--only`` makes it).

eco-2 and final-3
-----------------

Two causes were read from signoff-2 and the routed layout. The FF hold
misses were the ones eco-1 had repaired and could not route. The SE slew
misses sat on ten nets of the scan enable tree in lane 0, a chain of BUFx24
buffers each driving 60 to 86 loads: at FF the driver's output had 20 ps
and the far loads up to 336 ps, so the slew was the wire's. ``repair_design``
in eco-1 found 5 slew violations at a 10% margin and added 2 buffers, and
a larger driver would not have helped.

The ECO stage (``flow/eco.tcl``, commit 7a634d6) therefore splits the
loads of every net that has a load over 272 ps at any corner (85% of the
320 ps limit) into three groups along the net's longer side, each behind a
BUFx12f at its centre, and repairs hold with a 10 ps margin at SS, FF and
TT. Since the route of only the changed nets had not converged (eco-1), it
destroys every signal wire and routes the whole block again on the guides
of global route, which the changed nets get from an incremental global
route. The run eco-2 on route-2, from its edit record::

    nets with a load over 272.0 ps: 10
      net9120: 336.3 ps, 78 loads split: 26 at 90.6 109.8; 26 at 90.4 113.8; 26 at 91.7 117.4
    split buffers: 30
    repair_design: 0 cells added
    repair_timing: 300 cells added
    legalized: 330 new or resized cells
    cells added, resized or moved: 330; nets changed: 638
    wires destroyed: 94915 nets
    detailed route: 2617 s, 0 markers, 0 unrouted nets

On the flow's extraction eco-2 has setup +37.1 ps on clk and +828 ps on
clk_ing at SS and hold +8.75 ps at FF (``spare_r00c06_sdfh/SI``); the
report's worst of all path groups, outside the two clock groups that it
lists, is +17.0 ps. ``make final`` now fills the ECO's database: final-3 has
96,238 cells and 13,026 um2 of standard cells.

signoff-3: the whole run on final-3
-----------------------------------

``signoff run signoff/gre.toml --record -j 11`` judged final-3 with the
configuration, constraints and RTL of commit 7a634d6 and an empty pending
list, in about 37 minutes. The verdict is **SIGNOFF PASS**: 28 checks pass,
and frozen, antenna, rebuilt, levels, faults and record have nothing to
judge (the record was written by this run, to runs/signoff.csv).

============================  =======  ===================================================
Check                         Verdict  Figure
============================  =======  ===================================================
lock, size, design, bench     PASS     93,160 cells synthesized; 576 cycles per group
coverage, mutants             PASS     3 and 2 items
structure, equiv, rtl         PASS     7, 6 and 7 items (rtl: 1,088 of 31,845 compare
                                       points on 20,000 random cycles rather than proof)
crossings                     PASS     7 of 7 items
gatesim                       PASS     20 of 20 runs on the synthesized and final netlists
placement                     PASS     96,238 cells; farthest cell 12.42 um from a tap
grid, macros                  PASS     7 and 11 items
routing                       PASS     0 opens, shorts or rule violations in 95,564 nets;
                                       452,362 um of wire
power                         PASS     75.83 mW (estimate: typical-only fakeram views)
ir                            PASS     VSS 0.76% (4.8 mV), VDD 0.39% (2.47 mV), supplies at
                                       the 13 M7 pin shapes of each net (estimate)
drc                           PASS     92 of 459 windows
lvs                           PASS     7 of 7 items
slack                         PASS     func setup +37.1 ps at SS (``u_reduce/prod_i[24]``);
                                       hold +12.4 ps at SS, +11.4 ps at TT, +8.75 ps at FF
                                       (``spare_r00c06_sdfh/SI``); shift setup +0.93 ns;
                                       output setup +219 ps at SS (``scan_out[7]``)
clocks                        PASS     clock pin slew 37.8 ps at TT (limit 60); port
                                       registers within 41.4 ps of the mean at SS
                                       (limit 62.5), 30.1 at TT, 24.7 at FF
electrical                    PASS     worst slew 296 ps (SS) against 320, worst load
                                       9.25 fF against 23.04; every port buffered
corners, parasitics           PASS     SS, TT and FF on the layout's extraction
sdc, constrained, exceptions  PASS     both modes, 12 exceptions with reasons
goals                         PASS     576 cycles per group against 640
============================  =======  ===================================================

The project's own checks on final-3 (``make check-final ci-checks
scan-shift views``) pass: 1,941 spare cells of 96,238 (2.02%), every cell
within 19.93 um of a full group, 21 AO22 (farthest 9.57 um) and 8 NOR2 or
inverters (5.18 um) within 10 um of the quantizer register, 5 spare flops
within 3.02 um of the result register, 27 SLVT cells (0.03%), the floorplan
check with 8 chains of 1,280 to 1,281 flops and 33.6% of the M7 tracks
free, the broken-copy cases, the scan shift through all chains (130 bits
over 1,297 cycles, and its failure on a bypassed flop), and the views. The
project's clock report (late rising edge at the register clock pins, flow
extraction): clk 365 to 481 ps at SS, mean 442 ps, skew 116 ps; 218 to 291
ps at FF; clk_ing 210 to 248 ps at SS, skew 38 ps.

The flow's eco-2 report of a +17.0 ps worst slack
-------------------------------------------------

The eco-2 report (``report_worst_slack -max`` over all three corners) gives
+17.04 ps, below the +37.06 ps of the clk group that it lists. Reporting
every path group on the eco-2 database with the flow's extraction shows
where it lies::

    max_delay/setup group path delay
    u_ingest/g_entry[7].entry_data[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1213.14 1196.10   17.04 (MET)
    u_ingest/g_entry[6].entry_data[129]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1214.30 1189.38   24.92 (MET)

The path runs from ``scan_in[1]`` (an input timed against clk) through the
scan input buffer to the scan input of a clk_ing queue flop, and falls
under the 1,250 ps bound of the clk to clk_ing crossing, so it forms the
"path delay" group, which the flow's report does not list by name. It
exists only because the flow leaves ``scan_en`` free, so that shift paths
get hold repair. In sign-off's func mode ``scan_en`` is held at 0 and the
path is not active; in shift mode it is timed by the ``slack`` check at the
10 ns shift clock, where the worst shift setup slack is +0.93 ns.

Sign-offs of clean-3 (8ce4c26)
------------------------------

Both ran inside ``make signoff`` of clean-3, 8 cores each, one after the
other; ``make signoff`` rebuilds the full reports under
``build/signoff/gre`` and ``build/signoff/gre_respin``. Each check with its
items, as the tool printed it:

=============  ==========================  ==========================
Check          gre (signoff-5)             gre_respin (signoff-r2)
=============  ==========================  ==========================
lock           PASS 2 of 2                 PASS 1 of 1
size           PASS 2 of 2                 PASS 2 of 2
structure      PASS 7 of 7                 PASS 7 of 7
design         PASS 14 of 14               PASS 14 of 14
bench          PASS 14 of 14               PASS 16 of 16
coverage       PASS 3 of 3                 PASS 3 of 3
mutants        PASS 2 of 2                 PASS 2 of 2
crossings      PASS 7 of 7                 PASS 7 of 7
equiv          PASS 6 of 6                 PASS 6 of 6
rtl            PASS 7 of 7                 PASS 7 of 7
gatesim        PASS 20 of 20               PASS 24 of 24
frozen         N/A, nothing frozen         PASS 7 of 7
placement      PASS 4 of 4                 PASS 4 of 4
macros         PASS 11 of 11               PASS 11 of 11
grid           PASS 7 of 7                 PASS 7 of 7
lvs            PASS 7 of 7                 PASS 7 of 7
drc            PASS 3 of 3                 FAIL 3 of 5 (M2.S.6, M3.S.6)
routing        PASS 6 of 6                 FAIL 5 of 7 (Corner_Spacing)
antenna        N/A, no antenna rules       N/A, no antenna rules
power          PASS 4 of 4                 PASS 4 of 4
ir             PASS 2 of 2                 PASS 2 of 2
parasitics     PASS 3 of 3                 PASS 3 of 3
electrical     PASS 13 of 13               PASS 13 of 13
slack          PASS 39 of 39               PASS 39 of 39
corners        PASS 11 of 11               PASS 11 of 11
clocks         PASS 16 of 16               PASS 16 of 16
exceptions     PASS 3 of 3                 PASS 3 of 3
constrained    PASS 19 of 19               PASS 19 of 19
sdc            PASS 23 of 23               PASS 23 of 23
goals          PASS 3 of 3                 PASS 3 of 3
rebuilt        N/A                         N/A
levels         N/A                         N/A
faults         N/A                         N/A
record         N/A, written (--record)     N/A, written (--record)
verdict        SIGNOFF PASS, 28 passed     SIGNOFF FAIL, 27 passed
=============  ==========================  ==========================

Figures of signoff-5 (gre): setup +37.1 ps at SS (``u_reduce/prod_i[24]``),
shift +0.93 ns; hold +12.4 ps at SS, +11.4 ps at TT, +8.75 ps at FF; port
registers within 41.4 ps of their mean; clock pin slew 37.8 ps at TT; IR
drop 0.76% (estimate: typical-only fakeram views); power 75.8 mW; 452,362
um of wire; die 45,125.1 um2 against the goal of 45,124 to 45,126;
``design`` and ``bench`` 14 of 14 items, coverage 100% of lines and
branches, mutants 30 of 30 and 18 of 20 in control logic, with one proved
equivalent and the clock-gate mutant set aside by that version's rule, as
release-1 did too.
Figures of signoff-r2 (gre_respin): setup +37.1 ps at SS, shift +0.93 ns;
hold +12.4 ps at SS, +11.4 ps at TT, +8.76 ps at FF; power 75.8 mW; 452,754
um of wire; the misses are in Respin gre_respin.

Release run release-1
---------------------

``signoff run signoff/gre.toml --release -j 6`` on clean-3's build, from a
checkout of 8ce4c26, in 1,597 s::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compares the run's figures with runs/signoff.csv, which held
signoff-3's figures for gre; every figure was within its 2%. The respin has
no release run, since it is not signed off.

Sign-offs at 9ff6936 (signoff-6, signoff-r4)
--------------------------------------------

``signoff run signoff/gre.toml -j 6`` (signoff-6, 2,879 s) and
``signoff run signoff/gre_respin.toml -j 6`` (signoff-r4, 3,359 s), each
with its own ``--out``, on clean-4's base build (90d40ab; the base's
inputs are unchanged since) and the respin that ``make respin-final``
rebuilt on it at 9ff6936 (respin-8), with ``signoff/pending`` empty. Not
run with ``--record`` or ``--release``; ``record`` compared each run's
figures with runs/signoff.csv and passed. Each check, as the tool printed
it:

=============  ==========================  ==========================
Check          gre (signoff-6)             gre_respin (signoff-r4)
=============  ==========================  ==========================
lock           PASS 2 of 2                 PASS 1 of 1
design         PASS 14 of 14               PASS 14 of 14
bench          PASS 14 of 14               PASS 16 of 16
coverage       PASS 3 of 3                 PASS 3 of 3
mutants        PASS 2 of 2                 PASS 2 of 2
gatesim        PASS 20 of 20               PASS 24 of 24
size           PASS 2 of 2                 PASS 2 of 2
equiv          PASS 6 of 6                 PASS 6 of 6
rtl            PASS 7 of 7                 PASS 7 of 7
structure      PASS 7 of 7                 PASS 7 of 7
crossings      PASS 7 of 7                 PASS 7 of 7
frozen         N/A                         PASS 7 of 7
placement      PASS 4 of 4                 PASS 4 of 4
macros         PASS 11 of 11               PASS 11 of 11
grid           PASS 7 of 7                 PASS 7 of 7
routing        PASS 6 of 6                 PASS 6 of 6
antenna        N/A                         N/A
power          PASS 4 of 4                 PASS 4 of 4
ir             PASS 2 of 2                 PASS 2 of 2
drc            PASS 3 of 3                 PASS 3 of 3
lvs            PASS 7 of 7                 PASS 7 of 7
corners        PASS 11 of 11               PASS 11 of 11
parasitics     PASS 3 of 3                 PASS 3 of 3
slack          PASS 39 of 39               PASS 39 of 39
clocks         PASS 16 of 16               PASS 16 of 16
electrical     PASS 13 of 13               PASS 13 of 13
sdc            PASS 23 of 23               PASS 23 of 23
constrained    PASS 19 of 19               PASS 19 of 19
exceptions     PASS 3 of 3                 PASS 3 of 3
rebuilt        N/A                         N/A
levels         N/A                         N/A
goals          PASS 3 of 3                 PASS 3 of 3
faults         N/A                         N/A
record         PASS 16 of 16               PASS 16 of 16
verdict        SIGNOFF PASS, 29 passed     SIGNOFF PASS, 30 passed
=============  ==========================  ==========================

Figures of signoff-6 (gre): setup +37.07 ps at SS, hold +8.75 ps at FF,
power 75.83 mW, 452,360 um of wire, as in signoff-5. Figures of signoff-r4
(gre_respin): setup +37.06 ps at SS (``u_reduce/prod_i[24]``), shift +0.93
ns; hold +12.35 ps at SS, +11.42 ps at TT, +8.76 ps at FF in both modes;
power 75.83 mW; 452,750 um of wire; routing 0 violations and 0 opens of
95,587 signal nets; DRC on 92 of 459 windows with no judged marker. Both
count 17 of 20 control mutants caught, 1 proved equivalent: sign-off 1.6d
counts the clock-gate mutant that signoff-5 set aside (RTL freeze).
Neither is a release run; release 1.0 came from clean-6 (below).

Release run release-2 (clean-6, 3547ba4)
----------------------------------------

``signoff run signoff/gre.toml --release --out build/release_gre -j 4`` on
clean-6's base build, in clean-6's clone at 3547ba4, from 19:56 to 21:04
(4,113 s), beside clean-6's respin stage. Each check as the tool printed
it::

    PASS  lock         2 of 2      PASS  size         2 of 2
    PASS  design       14 of 14    PASS  structure    7 of 7
    PASS  coverage     3 of 3      PASS  placement    4 of 4
    PASS  crossings    7 of 7      PASS  equiv        6 of 6
    PASS  bench        14 of 14    PASS  lvs          7 of 7
    PASS  grid         7 of 7      PASS  rtl          7 of 7
    PASS  electrical   13 of 13    PASS  parasitics   3 of 3
    PASS  slack        39 of 39    PASS  corners      11 of 11
    PASS  macros       11 of 11    PASS  exceptions   3 of 3
    PASS  constrained  19 of 19    PASS  clocks       16 of 16
    PASS  sdc          23 of 23    PASS  power        4 of 4
    PASS  routing      6 of 6      PASS  gatesim      20 of 20
    PASS  ir           2 of 2      PASS  mutants      2 of 2
    PASS  drc          3 of 3      PASS  goals        3 of 3
    PASS  record       16 of 16
    N/A   frozen, rebuilt, antenna, levels, faults
    SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +37.07 ps at SS, +172.2 ps at TT, +246.2 ps at FF (func),
+0.93 ns at SS (shift); hold +12.35 ps at SS, +11.42 ps at TT, +8.75 ps at
FF in both modes; port registers within 41.4 ps of their mean; clock pin
slew 37.8 ps; power 75.83 mW and IR drop 0.76% (estimates: typical-only
fakeram views); 452,362 um of wire, 0 router violations; DRC no judged
marker on 92 of 459 windows; control mutants 85% (17 of 20). ``record``
compared these with runs/signoff.csv and passed. The figures equal
signoff-5's and signoff-6's.

Sign-offs of clean-6 (signoff-7, signoff-r5)
--------------------------------------------

Both ran inside ``make signoff`` of clean-6 at 3547ba4 (Clean runs),
``--record`` with 8 cores each, one after the other: gre (signoff-7) from
23:30 to 00:17, gre_respin (signoff-r5) from 00:17 to 01:03. ``make
signoff`` rebuilds the full reports under ``build/signoff/gre`` and
``build/signoff/gre_respin``. Each check with its items, as the tool
printed it:

=============  ==========================  ==========================
Check          gre (signoff-7)             gre_respin (signoff-r5)
=============  ==========================  ==========================
lock           PASS 2 of 2                 PASS 1 of 1
size           PASS 2 of 2                 PASS 2 of 2
structure      PASS 7 of 7                 PASS 7 of 7
design         PASS 14 of 14               PASS 14 of 14
bench          PASS 14 of 14               PASS 16 of 16
coverage       PASS 3 of 3                 PASS 3 of 3
mutants        PASS 2 of 2                 PASS 2 of 2
crossings      PASS 7 of 7                 PASS 7 of 7
equiv          PASS 6 of 6                 PASS 6 of 6
rtl            PASS 7 of 7                 PASS 7 of 7
gatesim        PASS 20 of 20               PASS 24 of 24
frozen         N/A, nothing frozen         PASS 7 of 7
placement      PASS 4 of 4                 PASS 4 of 4
macros         PASS 11 of 11               PASS 11 of 11
grid           PASS 7 of 7                 PASS 7 of 7
lvs            PASS 7 of 7                 PASS 7 of 7
drc            PASS 3 of 3                 PASS 3 of 3
routing        PASS 6 of 6                 PASS 6 of 6
antenna        N/A, no antenna rules       N/A, no antenna rules
power          PASS 4 of 4                 PASS 4 of 4
ir             PASS 2 of 2                 PASS 2 of 2
parasitics     PASS 3 of 3                 PASS 3 of 3
electrical     PASS 13 of 13               PASS 13 of 13
slack          PASS 39 of 39               PASS 39 of 39
corners        PASS 11 of 11               PASS 11 of 11
clocks         PASS 16 of 16               PASS 16 of 16
exceptions     PASS 3 of 3                 PASS 3 of 3
constrained    PASS 19 of 19               PASS 19 of 19
sdc            PASS 23 of 23               PASS 23 of 23
goals          PASS 3 of 3                 PASS 3 of 3
rebuilt        N/A                         N/A
levels         N/A                         N/A
faults         N/A                         N/A
record         N/A, written (--record)     N/A, written (--record)
verdict        SIGNOFF PASS, 28 passed     SIGNOFF PASS, 29 passed
=============  ==========================  ==========================

Figures of signoff-7 (gre): setup +37.07 ps at SS (``u_reduce/prod_i[24]``),
+172.2 ps at TT, +246.2 ps at FF, shift +0.93 ns at SS; hold +12.35 ps at
SS, +11.42 ps at TT, +8.75 ps at FF in both modes; IR drop 0.39% on VDD and
0.76% on VSS and power 75.83 mW (estimates: typical-only fakeram views);
452,362 um of wire, 0 violations and 0 opens of 95,564 signal nets; DRC no
judged marker on 92 of 459 windows; die 45,125 um2 against the goal of
45,124 to 45,126; mutants 30 of 30, control 17 of 20 (1 proved
equivalent). Figures of signoff-r5 (gre_respin): setup +37.06 ps at SS,
+173.5 ps at TT, +246.2 ps at FF, shift +0.93 ns; hold +12.35 ps at SS,
+11.42 ps at TT, +8.76 ps at FF in both modes; ``frozen`` 0 changes in each
of its 7 items; power 75.83 mW; 452,753 um of wire, 0 violations and 0
opens of 95,587 signal nets; DRC no judged marker on 92 of 459 windows;
mutants as for gre. ``--record`` wrote 14 figures of each level to
runs/signoff.csv; only the respin's wire length changed there, from
452,754 to 452,753 um.

Release run release-r1 (clean-6, 3547ba4)
-----------------------------------------

``signoff run signoff/gre_respin.toml --release --out
build/release_gre_respin -j 4`` on clean-6's respin build, in clean-6's
clone at 3547ba4, from 22:21 to 23:28 (4,002 s of checks), beside the
make's project checks and the base's sign-off. Each check as the tool
printed it::

    PASS  lock         1 of 1      PASS  size         2 of 2
    PASS  structure    7 of 7      PASS  design       14 of 14
    PASS  coverage     3 of 3      PASS  bench        16 of 16
    PASS  crossings    7 of 7      PASS  equiv        6 of 6
    PASS  frozen       7 of 7      PASS  lvs          7 of 7
    PASS  grid         7 of 7      PASS  placement    4 of 4
    PASS  electrical   13 of 13    PASS  parasitics   3 of 3
    PASS  slack        39 of 39    PASS  corners      11 of 11
    PASS  power        4 of 4      PASS  rtl          7 of 7
    PASS  macros       11 of 11    PASS  clocks       16 of 16
    PASS  constrained  19 of 19    PASS  exceptions   3 of 3
    PASS  sdc          23 of 23    PASS  ir           2 of 2
    PASS  gatesim      24 of 24    PASS  routing      6 of 6
    PASS  mutants      2 of 2      PASS  drc          3 of 3
    PASS  goals        3 of 3      PASS  record       16 of 16
    N/A   rebuilt, antenna, levels, faults
    SIGNOFF PASS gre_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures equal signoff-r5's: setup +37.06 ps at SS, hold +8.76 ps at FF,
port registers of clk within 41.4 ps of their mean, power 75.83 mW and IR
drop 0.76% (estimates), 452,753 um of wire. An earlier start of this run,
at 21:34, ended with the working session after lock, size, structure,
design, coverage, bench, crossings and equiv had passed; it has no verdict
and is not counted.

Release 1.0
-----------

Release 1.0 is commit 3547ba4 (named by commit; a tag made for it lived
only in a working clone, and the repository carries no tag). At that
commit one ``make -j4 signoff`` from an empty build folder (clean-6, Clean
runs) built both revisions, passed every project check and gave SIGNOFF PASS on gre
(signoff-7, 28 checks) and gre_respin (signoff-r5, 29 checks), and
``signoff run --release`` passed on each revision's build: release-2 on gre
(29 checks) and release-r1 on gre_respin (30 checks), with ``record``
16 of 16 in each. Every figure that involves an SRAM rests on the
typical-only fakeram views and is an estimate.

Sign-off of the compact derivative (signoff-c1)
-----------------------------------------------

``signoff run signoff/gre_compact.toml --record -j 8`` on compact-3's
final database (Compact derivative gre_compact), at dab63f5 from 09:14 to 09:47, beside
the derivative's views and project checks and its ``--release`` run. It is
not a run inside ``make signoff`` from an empty folder. Checks as the tool
printed them: lock 3 of 3, size 2 of 2, structure 7 of 7, design 14 of 14,
bench 14 of 14, coverage 3 of 3, mutants 2 of 2 (30 of 30, control 17 of
20 with 1 proved equivalent, the same three survivors as the base),
crossings 7 of 7, equiv 6 of 6, rtl 7 of 7, gatesim 20 of 20, placement 4
of 4, macros 11 of 11, grid 7 of 7, lvs 7 of 7, drc 3 of 3, routing 6 of
6, power 4 of 4, ir 2 of 2, parasitics 3 of 3, electrical 13 of 13, slack
39 of 39, corners 11 of 11, clocks 16 of 16, exceptions 3 of 3,
constrained 19 of 19, sdc 23 of 23, goals 2 of 2; frozen, antenna,
rebuilt, levels, faults and record N/A::

    SIGNOFF PASS gre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: in func mode the worst setup path at SS is ``scan_in[1]`` to
``u_ingest/beat_data[123]`` (the first flop of chain 1) under the scan
ports' 1.25 ns bound, +0.28 ps; the worst clk path +45.9 ps
(``u_reduce/sum_q[37]``, the base +37.07 ps), clk_ing +822.6 ps; +140.0
ps at TT and +218.4 ps at FF; shift +0.96 ns. Hold +9.70 ps at SS, +17.04
ps at TT, +8.08 ps at FF (``ing_addr[4]`` to ``u_ingest/beat_addr[4]``) in
both modes. IR drop 0.67% on VDD and 0.72% on VSS, power 75.90 mW
(estimates: typical-only fakeram views). 454,208 um of wire, 0 violations
and 0 opens of 92,760 signal nets. DRC no judged marker on 69 of 345
windows. Die 32,147.9 um2 against the ceiling of 32,150. Clock pin slew
47.0 ps at TT, port registers within 16.8 ps of the mean. ``--record``
wrote its 14 figures to runs/signoff.csv.

The scan-port path has almost no setup margin (the base's flow report gave
+17.0 ps on the same bound). Its cause was traced afterwards from
release-c1's func report at SS and the final DEF of compact-3, against
release-2's report of the base:

- Sign-off takes the port's input delay from the clock arrival at a
  reference flop, here a lane-0 pipeline flop behind its clock gate at
  462.3 ps (the base's at 439.5 ps). With the 625 ps budget the port's
  data starts at 1,087.3 ps, and the 1,250 ps bound of the clk to clk_ing
  crossing, whose capture latency is ignored, leaves 124.8 ps after
  37.9 ps of setup.
- ``scan_in[1]`` sits on the east edge (x = 225.384 um) with the other
  test pins, and the first flop of chain 1, a clk_ing queue flop that the
  re-order chose by clock leaf and location, sits on the west side at
  x = 14.256 um, 211 um away. The port buffer takes 22.2 ps, one BUFx12f
  repeater 38.9 ps and the last wire to the SI pin 57.1 ps (slew
  173.5 ps): 118.3 ps in all, against 101.5 ps on the base's path, which
  had a BUFx16f repeater (25.7 ps) on a 267 um wide die.

Of the 41.2 ps between the two levels' margins, 22.8 ps lie in the later
reference flop and 16.8 ps in the port buffer and the slower repeater. The cures are on the
derivative's side: the ingest chains' scan inputs on the west edge beside
the ingest pins, or a stronger repeater on the two paths; neither was
tried, since either means a new layout from the floorplan. The flow
repeats exactly at its pinned thread counts, so a clean rebuild should
give the same figure, but a change to the derivative's placement is to be
judged against this path first.

``signoff run signoff/gre_compact.toml --release --out
build/release_gre_compact -j 4`` ran on the same build from 09:15 to 10:12
beside signoff-c1 (release-c1) and gave SIGNOFF PASS with 29 checks passed,
``record`` 16 of 16 among them, and the same figures. It was run in the
working tree, not after a clean ``make signoff``, so it is not release
1.1's run.

Sign-offs of clean-8 (signoff-8, signoff-c2, signoff-r6)
--------------------------------------------------------

All three ran inside ``make -j6 signoff`` of clean-8 at 694e412
(Clean runs), ``--record`` with 8 cores each. The base's and the
derivative's took the make's memory lock one after the other: gre
(signoff-8) from about 20:39 to 21:13, gre_compact (signoff-c2) from 21:13
to 21:34. gre_respin (signoff-r6) took no lock and ran from about 21:57 to
22:28, beside the derivative's release run. Each check with its
items, as the tool printed it:

=============  ==================  ==================  ==================
Check          gre (signoff-8)     gre_compact         gre_respin
                                   (signoff-c2)        (signoff-r6)
=============  ==================  ==================  ==================
lock           PASS 3 of 3         PASS 3 of 3         PASS 2 of 2
size           PASS 2 of 2         PASS 2 of 2         PASS 2 of 2
structure      PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
design         PASS 14 of 14       PASS 14 of 14       PASS 14 of 14
bench          PASS 14 of 14       PASS 14 of 14       PASS 16 of 16
coverage       PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
mutants        PASS 2 of 2         PASS 2 of 2         PASS 2 of 2
crossings      PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
equiv          PASS 6 of 6         PASS 6 of 6         PASS 6 of 6
rtl            PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
gatesim        PASS 20 of 20       PASS 20 of 20       PASS 24 of 24
frozen         N/A                 N/A                 PASS 7 of 7
placement      PASS 4 of 4         PASS 4 of 4         PASS 4 of 4
macros         PASS 11 of 11       PASS 11 of 11       PASS 11 of 11
grid           PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
lvs            PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
drc            PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
routing        PASS 6 of 6         PASS 6 of 6         PASS 6 of 6
antenna        N/A                 N/A                 N/A
power          PASS 4 of 4         PASS 4 of 4         PASS 4 of 4
ir             PASS 2 of 2         PASS 2 of 2         PASS 2 of 2
parasitics     PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
electrical     PASS 13 of 13       PASS 13 of 13       PASS 13 of 13
slack          PASS 39 of 39       PASS 39 of 39       PASS 39 of 39
corners        PASS 11 of 11       PASS 11 of 11       PASS 11 of 11
clocks         PASS 16 of 16       PASS 16 of 16       PASS 16 of 16
exceptions     PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
constrained    PASS 19 of 19       PASS 19 of 19       PASS 19 of 19
sdc            PASS 23 of 23       PASS 23 of 23       PASS 23 of 23
goals          PASS 3 of 3         PASS 2 of 2         PASS 3 of 3
rebuilt        N/A                 N/A                 N/A
levels         N/A                 N/A                 N/A
faults         N/A                 N/A                 N/A
record         N/A, written        N/A, written        N/A, written
verdict        SIGNOFF PASS, 28    SIGNOFF PASS, 28    SIGNOFF PASS, 29
               passed              passed              passed
=============  ==================  ==================  ==================

signoff-8's figures equal signoff-7's: setup +37.07 ps at SS
(``u_reduce/prod_i[24]``), +172.2 ps at TT, +246.2 ps at FF, shift +0.93
ns; hold +12.35 ps at SS, +11.42 ps at TT, +8.75 ps at FF; power 75.83 mW
(estimate: typical-only fakeram views); 452,362 um of wire; die 45,125 um2.
signoff-c2's equal signoff-c1's: the scan-port bound +0.28 ps
(``scan_in[1]`` to ``u_ingest/beat_data[123]``), +140.0 ps at TT and
+218.4 ps at FF, shift +0.96 ns; hold +9.70 ps at SS, +17.04 ps at TT,
+8.08 ps at FF (``ing_addr[4]``); power 75.90 mW (estimate); 454,208 um of
wire; die 32,148 um2. signoff-r6's equal
signoff-r5's: setup +37.06 ps at SS, +173.5 ps at TT, +246.2 ps at FF,
shift +0.93 ns; hold +12.35 ps at SS, +11.42 ps at TT, +8.76 ps at FF;
``frozen`` 0 changes in each of its 7 items; power 75.83 mW (estimate);
452,753 um of wire. ``--record`` of the three left runs/signoff.csv
unchanged.

Release run release-c2 (clean-8, 694e412)
-----------------------------------------

``signoff run signoff/gre_compact.toml --release --out
build/release_gre_compact -j 4`` on clean-8's derivative build, in
clean-8's clone at 694e412, from 21:34:56 to 22:13:19, under the make's
memory lock and beside the respin's checks and sign-off. Each check as the
tool printed it::

    PASS  lock         3 of 3      PASS  size         2 of 2
    PASS  structure    7 of 7      PASS  design       14 of 14
    PASS  coverage     3 of 3      PASS  bench        14 of 14
    PASS  crossings    7 of 7      PASS  equiv        6 of 6
    PASS  placement    4 of 4      PASS  lvs          7 of 7
    PASS  grid         7 of 7      PASS  macros       11 of 11
    PASS  electrical   13 of 13    PASS  parasitics   3 of 3
    PASS  slack        39 of 39    PASS  corners      11 of 11
    PASS  power        4 of 4      PASS  rtl          7 of 7
    PASS  clocks       16 of 16    PASS  exceptions   3 of 3
    PASS  constrained  19 of 19    PASS  sdc          23 of 23
    PASS  ir           2 of 2      PASS  gatesim      20 of 20
    PASS  routing      6 of 6      PASS  mutants      2 of 2
    PASS  drc          3 of 3      PASS  goals        2 of 2
    PASS  record       16 of 16
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS gre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures equal signoff-c2's: the scan-port bound +0.28 ps at SS, hold
+8.08 ps at FF, power 75.90 mW (estimate), 454,208 um of wire and
die 32,148 um2.

Release 1.1
-----------

Release 1.1 is commit 694e412 (named by commit; the repository carries no
tag). At that commit one ``make -j6 signoff`` from an empty build folder
(clean-8, Clean runs) built gre, gre_respin and gre_compact, passed
every project check of each level and gave SIGNOFF PASS on each
(signoff-8, signoff-r6 and signoff-c2), and ``signoff run --release``
passed on gre_compact (release-c2). The final DEFs of gre and gre_respin
are equal byte for byte to release 1.0's. The make was not stopped or
restarted; its respin stage was paused by hand for 32 minutes to keep the
machine's memory (Clean runs). Every figure that involves an SRAM
rests on the typical-only fakeram views and is an estimate.

Sign-offs of clean-9 (signoff-9, signoff-c3, signoff-r7)
--------------------------------------------------------

All three ran inside ``make -j6 signoff`` of clean-9 at 99b135a (Clean
runs), ``--record`` with 8 cores each, each under a 16 GB share of the
memory pool: gre (signoff-9) from 09:31 to 10:03, gre_respin (signoff-r7)
from 10:37 to 11:12, gre_compact (signoff-c3) from 11:41 to 12:10. The
DRC deck ran on 92 of the base's 459 windows and on 69 of the
derivative's 345. Each check with its items, as the tool printed it:

=============  ==================  ==================  ==================
Check          gre                 gre_compact         gre_respin
               (signoff-9)         (signoff-c3)        (signoff-r7)
=============  ==================  ==================  ==================
lock           PASS 3 of 3         PASS 3 of 3         PASS 2 of 2
size           PASS 2 of 2         PASS 2 of 2         PASS 2 of 2
structure      PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
design         PASS 14 of 14       PASS 14 of 14       PASS 14 of 14
bench          PASS 14 of 14       PASS 14 of 14       PASS 16 of 16
coverage       PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
mutants        PASS 2 of 2         PASS 2 of 2         PASS 2 of 2
crossings      PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
equiv          PASS 6 of 6         PASS 6 of 6         PASS 6 of 6
rtl            PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
gatesim        PASS 20 of 20       PASS 20 of 20       PASS 24 of 24
frozen         N/A                 N/A                 PASS 7 of 7
placement      PASS 4 of 4         PASS 4 of 4         PASS 4 of 4
macros         PASS 11 of 11       PASS 11 of 11       PASS 11 of 11
grid           PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
lvs            PASS 7 of 7         PASS 7 of 7         PASS 7 of 7
drc            PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
routing        PASS 6 of 6         PASS 6 of 6         PASS 6 of 6
antenna        N/A                 N/A                 N/A
power          PASS 4 of 4         PASS 4 of 4         PASS 4 of 4
ir             PASS 2 of 2         PASS 2 of 2         PASS 2 of 2
parasitics     PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
electrical     PASS 13 of 13       PASS 13 of 13       PASS 13 of 13
slack          PASS 39 of 39       PASS 39 of 39       PASS 39 of 39
corners        PASS 11 of 11       PASS 11 of 11       PASS 11 of 11
clocks         PASS 16 of 16       PASS 16 of 16       PASS 16 of 16
exceptions     PASS 3 of 3         PASS 3 of 3         PASS 3 of 3
constrained    PASS 19 of 19       PASS 19 of 19       PASS 19 of 19
sdc            PASS 23 of 23       PASS 23 of 23       PASS 23 of 23
goals          PASS 3 of 3         PASS 2 of 2         PASS 3 of 3
rebuilt        N/A                 N/A                 N/A
levels         N/A                 N/A                 N/A
faults         N/A                 N/A                 N/A
record         N/A, written        N/A, written        N/A, written
verdict        SIGNOFF PASS, 28    SIGNOFF PASS, 28    SIGNOFF PASS, 29
               passed              passed              passed
=============  ==================  ==================  ==================

signoff-9's figures equal signoff-8's: setup +37.07 ps at SS
(``u_reduce/prod_i[24]``), +172.2 ps at TT, +246.2 ps at FF, shift +0.93
ns; hold +12.35 ps at SS, +11.42 ps at TT, +8.75 ps at FF; power 75.83 mW
(estimate: typical-only fakeram views); 452,362 um of wire; die 45,125 um2.
signoff-r7's equal signoff-r6's: setup +37.06 ps at SS, +173.5 ps at TT,
+246.2 ps at FF, shift +0.93 ns; hold +12.35 ps at SS, +11.42 ps at TT,
+8.76 ps at FF; ``frozen`` 0 changes in each of its 7 items; power 75.83 mW
(estimate); 452,753 um of wire. ``--record`` of these two left their rows
of runs/signoff.csv unchanged.

signoff-c3 gives the derivative's figures on its new scan-port stitch
(compact-5's layout): in func mode at SS the worst setup path is a clk
path, +32.49 ps (``g_lane[1].u_lane/new_i[2]`` to
``g_lane[1].u_lane/p1_ii_low[22]``); the scan ports under their 1.25 ns
bound follow at +40.9 ps (``scan_in[0]``) and +48.9 ps (``scan_in[1]``),
against +0.28 ps in signoff-c2; clk_ing +827.4 ps; +183.0 ps at TT and
+260.7 ps at FF, where ``scan_in[0]`` leads; shift +0.96 ns. Hold +12.53
ps at SS, +16.67 ps at TT and +4.50 ps at FF (the SI pin of
``g_lane[1].u_lane/p2_q[8]``, signoff-c2 +8.08 ps) in both modes. IR drop
0.67% on VDD and 0.72% on VSS, power 75.92 mW (estimate), 457,809 um of
wire (signoff-c2 454,208), die 32,148 um2. ``--record`` wrote the
derivative's changed figures into runs/signoff.csv: setup 0.000281 to
0.032493 ns, hold 0.008082 to 0.004499 ns, power 75.902 to 75.9227 mW,
wire 454,208 to 457,809 um and cell area 12,629 to 12,625.2 um2.

Release 1.2
-----------

Release 1.2 is commit 99b135a (named by commit; the repository carries no
tag). At that commit one ``make -j6 signoff`` from an empty build folder
(clean-9, Clean runs) built gre, gre_respin and gre_compact, passed every
project check and each level's timing-model check, and gave SIGNOFF PASS
on each (signoff-9, signoff-r7 and signoff-c3); ``signoff run --release`` passed on gre_compact (release-c3, Clean runs). The
final DEFs of gre and gre_respin are equal byte for byte to release 1.0's.
The make was not stopped, paused or restarted. Every figure that involves
an SRAM rests on the typical-only fakeram views and is an estimate.
