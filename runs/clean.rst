==========
Clean runs
==========

Clean run clean-1
=================

``make -j4 signoff`` ran at commit 87174ae in a fresh clone whose ``build``
was a link to an empty folder, from 14:51 to 18:17, and ended with make's
exit status 0 and SIGNOFF PASS on gre. The Makefile of that commit builds
the base only; the respin's stages came later (Respin gre_respin). Each stage
used the thread count that its script pins:

================  =========  ========  ===========================================
Stage             Threads    Minutes   Tool lines
================  =========  ========  ===========================================
synthesis         4          5         93,160 cells (sign-off ``size``)
floorplan, grid   4          2         die 267.408 x 168.750 um
scan swap         4          1
placement         4          12        ``GPL-1001`` finished at iteration 387;
                                       clk WNS +95.1 ps (ideal clocks)
spares, stitch    4          2         1,941 spares; 8 chains
clock tree        8          6         tree built in 53 s, 1,611 buffers;
                                       ``RSZ-0032`` 3,795 hold buffers
global route      8          7         overflow 0 / 0 / 0; ``RSZ-0032`` 211 hold
                                       buffers; clk WNS +7.9 ps (scan_out[7])
detailed route    12         62        detailed route 3636 s, 0 router markers,
                                       0 unrouted nets
ECO               8 and 12   52        10 nets split (30 buffers), 300 hold
                                       buffers, 94,915 wires destroyed; detailed
                                       route 2665 s, 0 markers, 0 unrouted nets
final             8          6         fill, GDS; clk +37.06 ps, clk_ing +820.1
                                       ps at SS, hold +8.75 ps at FF
checks, views     2 to 4     10        every project check passes
sign-off          8 cores    40        SIGNOFF PASS gre: 28 passed
================  =========  ========  ===========================================

The times are wall-clock on a machine that ran other work beside the
run, so they are longer than the stages alone take (detailed route took
2,966 s on route-2).

Against final-3
---------------

Every stage repeated final-3, which had been built stage by stage in the
earlier sessions from the same scripts. The databases of synthesis,
floorplan, grid, scan swap, placement, spares, stitch, global route,
detailed route and ECO, and the final database, DEF and netlist are equal
byte for byte to final-3's. The clock tree stage's database differs in its
bytes but the global route that reads it does not. The SPEF differs only in
its date line, and the GDS in its date records. Nothing therefore needed a
fix, and the sign-off figures equal signoff-3's to the last digit
(``--record`` wrote the same runs/signoff.csv).

Sign-off signoff-4
------------------

::

    SIGNOFF PASS gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1083 s
    PASS  routing      6 of 6 items passed, 2416 s

The locked die-area goal (45,124 to 45,126 um2) is judged: the die is
45,125.1 um2. Setup +37.1 ps at SS (``u_reduce/prod_i[24]``), hold +12.4 ps
at SS, +11.4 ps at TT and +8.75 ps at FF, shift setup +0.93 ns, port
registers within 41.4 ps of their mean, clock pin slew 37.8 ps at TT, IR
drop 0.76% (estimate: typical-only fakeram views), power 75.8 mW, DRC
clean, LVS 7 of 7, 452,362 um of wire. The function checks ran on the bench
of 87174ae (mutants 29 of 30, control 16 of 20). The bench gained two checks
at c674a55 (30 of 30, control 17 of 20), and the function checks of later
commits run in CI.

The project's checks in the same run: spares 1,941 of 96,238 (2.02%), every
cell within 19.93 um of a full group, the quantizer and result clusters in
place, SLVT 27 cells (0.03%), the floorplan check on the final database
(outline, macros, pins, layers, M7 strips 33.6%, taps, 8 chains of 1,280 to
1,281 flops), the broken-copy cases, the scan shift through every chain
(130 bits over 1,297 cycles, and 8 wrong bits with a flop bypassed), and the
views.

Not run in clean-1: the respin, whose stages were run on the same final
database in respin-1 (Respin gre_respin), and the views of TT and of shift
mode, which the views stage of a later commit (3dd8835) writes.

Clean run clean-2
=================

``make -j4 signoff`` at commit c9a3ab1, in a fresh clone with ``build``
linked to an empty folder, from 18:50. Its base stages repeated clean-1's
figures: 93,160 cells at synthesis, ``GPL-1001`` at iteration 387, detailed
route in 1,417 s with 0 markers, 96,238 cells after the ECO stage, setup
+37.06 ps on clk at SS on the flow's extraction. It was stopped in its
respin stage, after the base's final stage, once the route that holds
every other wire (Respin gre_respin) had been tried on its final database:
that route came in with commits 7fde1d8 and 8ce4c26, and clean-3 runs
it. clean-2
signs nothing off; its databases served the probes of respin-2.

Clean run clean-3
=================

``make -j4 signoff`` at commit 8ce4c26, in a fresh clone with ``build``
linked to an empty folder, from 19:42:40. It is the first ``make signoff``
that builds both revisions from nothing: the base from synthesis to GDS,
the respin on the base's final database, both revisions' views, every
project check and both sign-offs. The machine ran CI beside it for 15
minutes. Stage by stage, with each stage's pinned thread count:

================  =========  ========  ===========================================
Stage             Threads    Minutes   Tool lines
================  =========  ========  ===========================================
synthesis         4          4         93,160 cells (sign-off ``size``)
floorplan, grid   4          2         die 267.408 x 168.750 um
scan swap         4          1
placement         4          10        ``GPL-1001`` finished at iteration 387;
                                       88,156 cells, 47.4%
spares, stitch    4          1         1,941 spares; 8 chains
clock tree        8          5         95,696 cells after the tree and repair
global route      8          5         overflow 0; 95,908 cells after repair
detailed route    12         26        detailed route 1504 s, 0 router markers,
                                       0 unrouted nets
ECO               8 and 12   29        30 split and 300 hold buffers, 94,915
                                       wires destroyed; detailed route 1405 s,
                                       0 markers, 0 unrouted nets
final             8          3         fill, GDS; clk +37.06 ps, hold +8.75 ps
                                       at FF (flow extraction)
respin            4          11        18 + 7 spare cells, 77 changed nets, 76
                                       routed in 252 s, 0 markers
respin names,     4 and 8    3         res_data[63]'s old tie net renamed; fill,
final                                  GDS
views             4          8 each    both revisions
checks            2 to 4     37        every project check passes (below)
sign-off gre      8 cores    23        SIGNOFF PASS gre: 28 passed (signoff-5)
sign-off          8 cores    27        SIGNOFF FAIL gre_respin: 27 passed;
gre_respin                             failed: routing, drc (signoff-r2)
================  =========  ========  ===========================================

Against clean-2 and respin-2
----------------------------

The databases of synthesis, floorplan, grid, scan swap, placement,
spares, stitch, global route, detailed route and ECO, and the final
database, DEF and netlist, are equal byte for byte to clean-2's; the clock
tree stage's database differs in its bytes, as it did between clean-1 and
final-3, while the global route that reads it does not. The respin's DEF
after its route equals respin-2's byte for byte. clean-1's files were not
kept, so clean-3 was compared with clean-2 only; its figures equal
clean-1's.

The make ended at 22:54:24, 3 h 12 min after it started, with exit status
2, since the respin's sign-off failed. The views took 8 minutes for each
revision and ran beside other stages.

The project checks, all passed: spares 1,941 of 96,238 (2.02%), every cell
within 19.93 um of a full group, the quantizer and result clusters in
place; SLVT 27 cells (0.03%, with 95.0% LVT and 5.0% RVT); the floorplan
check on the final databases of both revisions; the broken-copy cases; the
scan shift through every chain of the base (130 bits over 1,297 cycles) and
of the respin, and 8 wrong bits with a flop bypassed; and for the respin::

    PASS respin: 25 spare cells rewired, no base cell changed, every untouched net keeps its wires
    PASS xor: 36 layers compared, 11 metal or via layers changed, no other layer differs

with each broken copy failing for its own reason (moved, resized, removed,
tied and output copies; a gate shape added to the GDS).

The sign-offs are recorded in Sign-off passes.

Clean run clean-4 (not complete)
================================

``make -j4 signoff`` at 90d40ab in a fresh clone with ``build`` linked to
an empty folder, from 04:16:48, built the base to its final database; its
synthesis, placement, global route, route and ECO databases are equal byte
for byte to those of a ``make final`` at afb7852 run beside it. The make
was stopped as it started the respin's route, the clone moved to ac3caf5
(which changes only ``eco/``), and ``make -j4 signoff`` went on at 07:12,
redoing nothing of the base. So clean-4 is not one ``make signoff`` from
an empty build folder. Stage times ran long beside the other build and CI.

Results at ac3caf5: the respin stage respin-7 (Respin gre_respin: six route
rounds, 1 corner-spacing marker left by the router's checker, broadcast
stage +745.95 ps, setup +37.06 ps and hold +8.76 ps at FF on the flow's
extraction); every project check passed: spares, SLVT, floorplan, the
broken-copy cases, scan shift of both revisions (130 bits over 1,297
cycles, and 8 wrong bits with a flop bypassed), and::

    rewired pins 198, changed nets 78, new nets 24, untouched nets with other wires 0
    PASS respin: 25 spare cells rewired, no base cell changed, every untouched net keeps its wires
    PASS xor: 36 layers compared, 11 metal or via layers changed, no other layer differs

(the renamed tie net of ``res_data[63]`` counts among the new nets and its
pin among the rewired ones; respin-2's 197, 77 and 23 were counted before
the names stage). The sign-offs of gre and gre_respin had started but not
ended when these records were written, so clean-4 has no verdict.

Clean run clean-5 (interrupted)
===============================

``make -j4 signoff`` at 9ff6936 in a fresh clone with ``build`` linked to
an empty folder, from 11:28. It built the base from RTL to its final
database, GDS and views without a stop. Its respin stage, in the check of
round 5, lost the router's checker (16 GB) to the kernel's out-of-memory
kill, while a sign-off of respin-8 and a ``--release`` run of the base ran
beside it; the stage failed, as it must when a child session fails, and
make stopped with status 2 at 14:39. The release run was stopped, and
``make -j4 signoff`` went on in the same clone at the same commit at 14:53,
redoing the respin stage and nothing of the base. So clean-5, too, is not
one uninterrupted ``make signoff``. Since its sign-offs could not end
before these records, it was stopped at 16:05 in its respin stage, after
round 5 of the route had given the same markers as respin-8's (34, 4, 1,
4, 3); it has no verdict. CI passed at 9ff6936 in 1,807 s beside it.

Lesson kept for the next clean run: the respin's checker needs 16 GB, and a
sign-off up to 10 GB, so a clean run goes with at most one other sign-off
beside it.

Clean run clean-6 (release 1.0)
===============================

``make -j4 signoff`` at 3547ba4 in a fresh clone with ``build`` linked to
an empty folder, from 16:51:21, with nothing else heavy beside it but the
two ``--release`` runs below, each started once its revision's views were
written. The machine ran every stage about 1.7 times slower than in
clean-3 at the same thread counts; nothing else ran during the base's
stages. Stage by stage (wall clock from each stage's log):

================  =========  ========  ===========================================
Stage             Threads    Minutes   Tool lines
================  =========  ========  ===========================================
synthesis         4          9
floorplan, grid   4          4
scan swap         4          1
placement         4          18
spares, stitch    4          1
clock tree        8          11
global route      8          11
detailed route    12         49        detailed route 2829 s, 0 router markers,
                                       0 unrouted nets
ECO               8 and 12   57        300 hold buffers; detailed route 0
                                       violations (42 minutes)
final             8          7         clk +37.06 ps, hold +8.75 ps at FF
                                       (flow extraction)
views             4          17        base, beside the respin stage
respin            4          88        six rounds, rounds and markers as
                                       respin-8; line-end fix: one 18 x 12 nm
                                       M3 patch; detailed route 3505 s, 0
                                       markers, 0 corner markers left
respin names,     4 and 8    6
final
================  =========  ========  ===========================================

The base's final DEF is equal byte for byte to clean-4's, and its final
report (setup and hold paths) equals clean-4's line for line; the GDS
differs only in its bytes. The respin stage (respin-9) repeats respin-8:
change 1 18 AO22x1, change 2 7 cells (NAND2x1, 2 AOI21x1, AND2x2, INVx1, 2
SDFHx1), the same six rounds (45 keep-outs in the last, one dropped), the
same patch ``respin_coef_lane_q_7 M3 143433 79480 -9 0 9 12`` and a
broadcast stage of +745.95 ps at SS; its edit report differs from
respin-8's only in the router's time.

``signoff run signoff/gre.toml --release --out build/release_gre -j 4``
ran on clean-6's base from 19:56 to 21:04 beside the respin stage and gave
SIGNOFF PASS (release-2, Sign-off passes).

Both revisions' views were written 4 h 43 min after the start. The make
was interrupted once. At 21:41, while its first project check
(the floorplan check of the base's final database) ran, the working
session ended and every process with it; the respin's first release run
ended there too. At 22:21 the same command, ``make -j4 signoff``, went on
at the same commit in the same clone and build folder. Every stage's input
digest matched, so no stage of either revision was built again (no
``inputs changed`` line in its log); the continuation ran the model and
RTL checks, wrote the respin's patched sources again, and then ran every
project check and both sign-offs in full. It ended at 01:03:23 with exit
status 0 after 2 h 42 min (15.6 GiB peak resident set). So every stage
of clean-6 was built once from an empty folder at 3547ba4, and every
project check and both sign-offs ran in full on that build in the
continuation (the spare-cell and SLVT checks had passed before the
interruption too).

The project checks, all passed: spares 1,941 of 96,238 (2.02%), every cell
within 19.93 um of a full group, the quantizer and result clusters in
place; SLVT 27 cells (0.03%); the floorplan check on the final databases of
both revisions; the broken-copy cases; the scan shift through every chain
of the base and of the respin (130 bits over 1,297 cycles each), and 8
wrong bits with a flop bypassed; and for the respin::

    change 1: 18 cells, 18 AO22x1
    change 2: 7 cells, 1 AND2x2, 2 AOI21x1, 1 INVx1, 1 NAND2x1, 2 SDFHx1
    rewired pins 198, changed nets 78, new nets 24, untouched nets with other wires 0
    PASS respin: 25 spare cells rewired, no base cell changed, every untouched net keeps its wires
    PASS xor: 36 layers compared, 11 metal or via layers changed, no other layer differs

with each broken copy failing for its own reason (moved, resized, removed,
tied and output copies; a gate shape added to the GDS). The XOR's changed
shapes equal respin-8's: M1 97, V1 327, M2 1,178, V2 2,173, M3 1,581, V3
1,091, M4 603, V4 199, M5 132, V5 72, M6 34.

The sign-offs, ``--record`` with 8 cores each: gre SIGNOFF PASS with 28
checks passed (signoff-7, 23:30 to 00:17) and gre_respin SIGNOFF PASS with
29 checks passed (signoff-r5, 00:17 to 01:03). The respin's release run
``signoff run signoff/gre_respin.toml --release --out
build/release_gre_respin -j 4`` ran again from 22:21 to 23:28 beside the
make and gave SIGNOFF PASS with 30 checks passed (release-r1). Check tables
and figures are in Sign-off passes. With these, clean-6 at 3547ba4 is the
run of release 1.0.

Clean run clean-7 (stopped; the schedule of ``make signoff``)
=============================================================

``make -j4 signoff`` at b99480e in a fresh clone with ``build`` linked to
an empty folder, from 11:20:49, meant as the run of release 1.1. It was
stopped at 13:08 and is not a release run.

With that commit's schedule, every stage on 8 or 12 threads took one lock,
so the two layouts' clock trees, global routes, detailed routes and ECO
stages ran one after the other, and the checks and the three sign-offs
ran one after the other at the end. Read from the databases' dates:

- the base's clock tree waited 6 min behind the derivative's (11:51:51 to
  12:00:18) and ran 12:00:18 to 12:11:12; its global route waited 14 min
  behind the derivative's and ran 12:24:57 to 12:33:53;
- the derivative's detailed route took the lock at 12:33:53, and the
  base's waited behind it.

The base's stages would have waited about 2 hours in all behind the
derivative's (whose detailed route and ECO stage took 47 and 53 minutes in
compact-3), and with the respin, the checks and three sign-offs of about
45 minutes each one after the other, the whole make would have taken about
9 hours, longer than a working session. The make and the
derivative's detailed route (34 minutes in) were stopped at 13:08, and the
schedule changed at 418717f: the derivative builds at nice 10 with no lock
and each level's checks and sign-off start once that level is built. At
13:08:16 ``make -j6 signoff`` went on at 418717f in the same clone and
folder. Every stage through global route matched its input digest and was
not rebuilt. From there:

=====================  ================  ======================================
Stage                  Wall clock        Result
=====================  ================  ======================================
base detailed route    13:08:30 to       2,476 s, 0 router markers, 0 unrouted
(12 threads)           13:49:58          nets; database equal byte for byte to
                                         clean-6's
base ECO (8 and 12)    to 14:38:15
base final (8)         to 14:43:05       final DEF equal byte for byte to
                                         clean-6's (release 1.0)
derivative detailed    13:08 to          6,017 s at nice 10 beside the base, 0
route (12, nice 10)    14:49:06          router markers; database equal byte
                                         for byte to compact-3's
base checks            14:45 to 15:19    all passed (below)
base sign-off          15:19 to 16:05    SIGNOFF PASS gre, 28 passed
(``--record``, 8)
respin stage (4)       14:47 to 16:02    six rounds of about 10 min each;
                                         stopped with the make before its
                                         names and final stages
derivative ECO         14:49:06 to       killed by the kernel out of memory
(8 and 12, nice 10)    about 15:29       in its detailed route, at 17.8 GB
=====================  ================  ======================================

The base's checks passed as in clean-6: spares 1,941 of 96,238 (2.02%),
every cell within 19.93 um of a full group, the quantizer and result
clusters in place; SLVT 27 cells (0.03%); the floorplan check on the
final database; the broken-copy cases; the scan shift of 130 bits over
1,297 cycles, and 8 wrong bits with a flop bypassed. ``--record`` left
runs/signoff.csv unchanged.

When the derivative's ECO stage was killed, the respin stage (4.4 and
4.2 GB in two processes), the base's sign-off and a local CI run at nice
15 ran beside it. The make then ended with exit status 2 at 16:05:52, once
its running jobs had ended. A sign-off of the base alone on 8 cores
(``signoff run signoff/gre.toml -j 8``, outside the make, sampled every
10 s) used up to 15.6 GB above the idle machine in its first 10 minutes,
before a CI run started beside it; it ended at 16:46 with SIGNOFF PASS,
29 passed (``record`` among them, within 2% of runs/signoff.csv). From these figures, 77f53dd puts the
derivative's detailed route and ECO stage and the sign-offs of the base
and the derivative under one memory lock; the base's stages and the
respin's never wait for it.

The base's stage times without waits, from synthesis to its final stage,
come to about 2 h 28 min (synthesis 10, floorplan and grid 4, placement
14.5, spares and stitch 5, clock tree 11, global route 9, detailed route
41.5, ECO 48, final 5 minutes). With the respin stage (75 minutes here,
plus its names and final stages), the respin's checks and its sign-off,
a full ``make -j6 signoff`` should take about 5 hours, started with
nothing beside it; this was not run.

Clean run clean-8 (release 1.1)
===============================

``make -j6 signoff`` at 694e412 in a fresh clone with ``build`` linked to
an empty folder, started at 17:23:29 with nothing else running on the
machine. The make was not stopped or restarted. One of its jobs was paused
by hand (below). Stage by stage, read from the databases' dates:

=====================  ================  ======================================
Stage                  Wall clock        Result
=====================  ================  ======================================
synthesis (4)          17:23 to 17:31    93,160 cells
base floorplan to      to 18:07:17       clock tree 18:00:06, global route
global route                             18:07:17
derivative floorplan   to 18:07:25       placement 17:46:52, clock tree
to global route                          17:57:40
(nice 10)
base detailed route    18:07 to          0 router markers; database equal byte
(12 threads)           18:49:06          for byte to clean-6's
base ECO (8 and 12)    to 19:42:00       peak 22.3 GB
base final (8)         to 19:48:29       final DEF equal byte for byte to
                                         release 1.0's
derivative detailed    18:07 to          database equal byte for byte to
route (12, nice 10)    19:47:17          compact-3's
derivative ECO         19:47 to          peak 18.8 GB; final DEF equal byte
(8 and 12, nice 10)    20:36:14          for byte to compact-3's
and final              20:42:46
respin stage (4)       19:50 to          six rounds; paused from 20:08:13 to
                       21:23:44          20:39:57 (below)
respin names, final    to 21:30:07       final DEF equal byte for byte to
                                         release 1.0's respin
base checks, views     19:48 to 20:18    all passed
base sign-off (8)      about 20:39 to    SIGNOFF PASS gre, 28 passed
                       21:13             (signoff-8)
derivative views and   20:40 to 21:11    all passed
checks
derivative sign-off    21:13 to 21:34    SIGNOFF PASS gre_compact, 28 passed
(8)                                      (signoff-c2)
respin checks          21:30 to 21:57    all passed
respin sign-off (8)    about 21:57 to    SIGNOFF PASS gre_respin, 29 passed
                       22:28             (signoff-r6)
=====================  ================  ======================================

The make ended with exit status 0 at 22:28:36, 5 h 5 min after its
start, and ``build/status`` held ``checks and sign-off passed`` for each of
the three levels. ``--record`` of the three sign-offs left
runs/signoff.csv unchanged.

The pause
---------

A memory sample every 20 s from 20:03 showed, at 20:04:01, 41.7 GB in
use of 47 GB: the respin's checker session ``eco/held_check.tcl`` at
18.6 GB, the derivative's ECO stage at 14.8 GB and still growing (its peak
in clean-8 was 18.8 GB), the respin's stage at 4.3 GB and the base's
checks. The memory lock of 694e412 covers the derivative's detailed route
and ECO stage and the sign-offs of the base and the derivative, but not
the respin's checker sessions, which ``eco/respin.tcl`` starts once per
round. With the derivative's ECO stage at its peak, the next round's
checker would have needed about 5 GB more than the machine had. At
20:08:13, between two checker sessions, ``eco/respin.tcl`` and its scratch
route ``eco/held_route.tcl`` were paused with SIGSTOP, and a watch on the
derivative's ECO stage sent SIGCONT when it ended, at 20:39:57. No process
was killed and no stage was rerun. The respin's rounds have no time-outs
and its route runs on its pinned thread count, and its final DEF is equal
byte for byte to release 1.0's, so the pause did not change its result.
The largest use after the pause was 40.9 GB at 20:59, with a checker
session beside the base's sign-off. This is listed under Open in the
README: the make needs the lock on the respin's checker sessions too.

Project checks
--------------

The base's checks passed as in clean-6: spares 1,941 of 96,238 (2.02%),
every cell within 19.93 um of a full group, the quantizer and result
clusters in place; SLVT 27 cells (0.03%); the floorplan check on the final
database; the broken-copy cases; the scan shift of 130 bits over 1,297
cycles, and 8 wrong bits with a flop bypassed. The derivative's: spares
1,983 of 93,470 (2.12%), every cell within 18.36 um of a full group, 21
AO22 and 10 NOR2 or inverters at the quantizer, 5 spare flops at the
result register; SLVT 27 of 93,470 (0.03%); the floorplan check with
chains; its hold-buffer report; the scan shift of 135 bits over 1,298
cycles, and 10 wrong bits with a flop bypassed. The respin's: ``eco/check_respin.py`` found 25 spare
cells rewired (change 1: 18 AO22; change 2: NAND2, 2 AOI21, AND2, inverter
and 2 spare scan flops), 198 rewired pins, 78 changed nets and 24 new
nets, no base cell changed, and no untouched net with other wires; its
broken copies (a cell moved, resized or removed, a spare input left tied,
a base output rewired) fail. The layer XOR found 11 metal or via layers
changed and no other layer, and its broken copy with a gate shape added
fails. The scan shift of the respin's netlist passed, 130 bits over 1,297
cycles.

Final DEFs against release 1.0
------------------------------

``cmp`` and ``sha256sum`` of the final DEFs in clean-8's build against
those of clean-6 (the run of release 1.0 at 3547ba4)::

    0029c24bd97c6da2f7ee24b65f8ee7b3c7dfdbf71b8164e8803c487774e1e270  clean-8 flow/final.def
    0029c24bd97c6da2f7ee24b65f8ee7b3c7dfdbf71b8164e8803c487774e1e270  clean-6 flow/final.def
    df882cf8e65a0eea92a5bdf5ace3b3b7b53232f4dacd8da47338e6177c271225  clean-8 respin/flow/final.def
    df882cf8e65a0eea92a5bdf5ace3b3b7b53232f4dacd8da47338e6177c271225  clean-6 respin/flow/final.def
    4e512e67a5bc285f1ea1a3282bc25b8750861c1afbc99936b1de70e70f683116  clean-8 compact/flow/final.def
    4e512e67a5bc285f1ea1a3282bc25b8750861c1afbc99936b1de70e70f683116  compact-3 flow/final.def

Both revisions of the base are equal byte for byte to release 1.0's, and
the derivative's final DEF is equal to compact-3's, whose sign-off and
release run are signoff-c1 and release-c1.

Layout pictures
---------------

The final stage of each level draws its layout into ``reports/final.png``
of its build folder (``flow/final.tcl``, 0.25 um a pixel). clean-8's three
pictures are equal byte for byte to the three that ``runs/`` kept for the
README until release 1.1:

===================  ===================================  ================
Picture              Run, commit                          clean-8's copy
===================  ===================================  ================
``final-3.png``      final-3, 7a634d6 (clean-3 built the  ``flow``
                     same database)
``respin-8.png``     respin-8, 9ff6936                    ``respin/flow``
``compact-3.png``    compact-3, ce0fb3c                   ``compact/flow``
===================  ===================================  ================

``save_image`` with the final stage's options, run again on clean-8's
three final databases outside the make (2 threads), wrote the same three
files. Since every build of 694e412 draws them again, the three files
(0.9 to 1.2 MB each) left ``runs/``. The README shows ``runs/gre.png``
instead, which ``make picture`` (``flow/picture.tcl``,
``flow/png_palette.py``) draws from clean-8's base at 800 pixels across
the die and reduces to 64 colors: 850 x 555 pixels and 140,493 bytes,
against 647,366 bytes as ``save_image`` wrote it.

Release run release-c2
----------------------

``signoff run signoff/gre_compact.toml --release --out
build/release_gre_compact -j 4`` in clean-8's clone at 694e412, from a
script that waited for the derivative's result in the make (``checks and
sign-off passed`` in ``build/status/gre_compact`` at 21:34:56) and then
took the make's memory lock. It ran from 21:34:56 to 22:13:19 beside the
respin's checks and sign-off and ended with exit status 0::

    SIGNOFF PASS gre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 16 of 16 among them, and its figures equal signoff-c2's
(Sign-off passes). The script chose 4 cores rather than 8 because its
test for a running respin sign-off matched the make's shell line, which
names that command, while the respin's checks still ran; this cost time
only.

plumb-1: the schedule of make signoff on a built copy
------------------------------------------------------

A test of ``make signoff``'s new schedule before a clean run: ``make -j4
signoff SIGNOFF="echo signoff"`` at 923de7e, in a fresh clone whose
``build`` was a copy of clean-8's build folder (the base, the respin and
the derivative through their final stages), from 00:40:47 to 01:30:18
(2,971 s), exit status 0. The sign-off command was replaced by ``echo``,
so no sign-off ran, while every project check did. It ran beside a
derivative's clock tree, global route and placement experiments (4 to 8
threads).

No stage of the three levels ran again, since their inputs' content was
unchanged. The views of the three levels were written anew, each under a
10 GB share of the pool, from 00:41 to about 01:02, and equal byte for
byte the models of views-2. Each level's ``views-check`` passed and its
broken copy failed, as each level's status file says::

    make signoff: gre checks and sign-off passed
    make signoff: gre_views views checked
    make signoff: gre_respin checks and sign-off passed
    make signoff: gre_respin_views views checked
    make signoff: gre_compact checks and sign-off passed
    make signoff: gre_compact_views views checked
    memory peak 29.8 GB of 47.2 GB at 2026-12-26 01:00:30 (5654:/tmp/scanmeas/sweep2.tcl 2198:flow/cts.tcl 1744:flow/views.tcl 1741:flow/views.tcl 1727:flow/views.tcl)

The peak counts every process on the machine, the experiments beside the
make among them. No session reported a wait of more than a minute, which
the pool prints: the three views (10 GB each) had ended before the first
stand-in sign-off (16 GB) at 01:09. What this leaves untested: the respin
stage, the derivative's ECO stage and its order after the respin stage, and
real sign-offs under the pool; clean-9 is to show them.

Clean run clean-9 (release 1.2)
===============================

``make -j6 signoff`` at 99b135a in a fresh clone with ``build`` linked to
an empty folder, started at 06:59 with nothing else running on the
machine. The make was not stopped, paused or restarted, and no process of
it was touched by hand. Every session that can take more than a few GB held
its share of the 41 GB memory pool (``flow/memory.py``). Stage by stage,
read from the databases' and logs' dates:

=====================  ================  ======================================
Stage                  Wall clock        Result
=====================  ================  ======================================
synthesis (4)          06:59 to 07:04    93,160 cells
base floorplan to      to 07:31:04       clock tree 07:25:14
global route
derivative floorplan   to 07:29:24       stitched, clock tree and global route
to global route                          databases equal byte for byte to
(nice 10)                                compact-5's
base detailed route    07:31 to          database equal byte for byte to
(12 threads)           08:11:08          clean-8's
base ECO (8 and 12)    to 08:57:11
base final (8)         to 09:01:39       final DEF equal byte for byte to
                                         release 1.0's
derivative detailed    07:29 to          database equal byte for byte to
route (12, nice 10)    09:00:07          compact-5's
respin stage (4)       09:05 to          six rounds, no pause
                       10:04:33
respin names, final    to 10:10:51       final DEF equal byte for byte to
                                         release 1.0's respin
base checks, views     09:01 to 09:29    all passed
base sign-off (8)      09:31 to 10:03    SIGNOFF PASS gre, 28 passed
                                         (signoff-9)
derivative ECO         10:08 to          started once the respin stage had
(8 and 12, nice 10)    11:06:36          ended; final DEF equal byte for byte
and final              11:12:12          to compact-5's
respin checks, views   10:10 to 10:37    all passed
respin sign-off (8)    10:37 to 11:12    SIGNOFF PASS gre_respin, 29 passed
                                         (signoff-r7)
derivative views and   11:12 to 11:41    all passed
checks
derivative sign-off    11:41 to 12:10    SIGNOFF PASS gre_compact, 28 passed
(8)                                      (signoff-c3)
=====================  ================  ======================================

The make ended with exit status 0 at 12:10:51, 5 h 12 min after its
start, and ``build/status`` held ``checks and sign-off passed`` for each of
the three levels and ``views checked`` for each level's models::

    make signoff: gre checks and sign-off passed
    make signoff: gre_views views checked
    make signoff: gre_respin checks and sign-off passed
    make signoff: gre_respin_views views checked
    make signoff: gre_compact checks and sign-off passed
    make signoff: gre_compact_views views checked
    memory peak 40.4 GB of 47.2 GB at 2026-12-26 10:46:56 (18571:flow/eco.tcl 14777:signoff/gre_respin.toml 3501:/var/cache/gre-rel9/signoff/gre_respin/timing/func/TT/sta.tcl 2867:/var/cache/gre-rel9/signoff/gre_respin/timing/shift/FF/sta.tcl 396:klayout.bin)

The peak came with the derivative's ECO stage (20 GB share) beside the
respin's sign-off (16 GB share), inside the 41 GB pool. No session printed
the pool's wait message, which comes after a minute of waiting. Against
clean-8, which needed the respin stage paused by hand for 32 minutes, the
pool and the schedule ordered the derivative's ECO stage after the respin
stage (10:08, once the respin stage's recipe had ended), and the whole make
took 7 minutes longer. ``--record`` of the base's and the respin's sign-offs left
their rows of runs/signoff.csv unchanged; the derivative's wrote its new
figures (Sign-off passes, signoff-c3).

Project checks
--------------

The base's and the respin's checks passed with clean-8's figures (above):
spares 1,941 of 96,238 (2.02%), SLVT 27 cells, the scan shift of 130 bits
over 1,297 cycles and its bypassed copy; the respin's 25 rewired spare cells
(18 AO22 for change 1; NAND2, 2 AOI21, AND2, inverter and 2 spare scan
flops for change 2), 198 rewired pins, 78 changed and 24 new nets, no base
cell changed, 0 untouched nets with other wires, the broken copies
failing, and the layer XOR with 11 metal or via layers changed. The
derivative's: spares 1,983 of 93,390 (2.12%), every cell within 18.36 um
of a full group, 21 AO22 and 10 NOR2 or inverters at the quantizer, 5
spare flops at the result register; SLVT 31 of 93,390 (0.03%); the
floorplan check with chains; its hold-buffer report; the scan shift of 135
bits over 1,298 cycles and its bypassed copy. Each level's timing models
passed ``views-check`` and each broken copy failed (Timing models against
flat timing, views-3).

Final DEFs and pictures
-----------------------

``sha256sum`` of the final DEFs in clean-9's build against those of
clean-6 (release 1.0) and the development build of compact-5::

    0029c24bd97c6da2f7ee24b65f8ee7b3c7dfdbf71b8164e8803c487774e1e270  clean-9 flow/final.def
    0029c24bd97c6da2f7ee24b65f8ee7b3c7dfdbf71b8164e8803c487774e1e270  clean-6 flow/final.def
    df882cf8e65a0eea92a5bdf5ace3b3b7b53232f4dacd8da47338e6177c271225  clean-9 respin/flow/final.def
    df882cf8e65a0eea92a5bdf5ace3b3b7b53232f4dacd8da47338e6177c271225  clean-6 respin/flow/final.def
    3e93a051e2d4bcd4771ea8a26d4ddbb958b8ff9ff09f4b915f6d4dad5a796773  clean-9 compact/flow/final.def
    3e93a051e2d4bcd4771ea8a26d4ddbb958b8ff9ff09f4b915f6d4dad5a796773  compact-5 flow/final.def

The base's detailed-route database equals clean-8's, and the derivative's
stitched, clock-tree, global-route and detailed-route databases equal
compact-5's, byte for byte (``cmp``). ``make picture`` in clean-9's clone
after the make wrote ``runs/gre.png`` equal byte for byte to the committed
file.

Release run release-c3
----------------------

``signoff run signoff/gre_compact.toml --release --out
build/release_gre_compact -j 8`` in clean-9's clone at 99b135a, from a
script that waited for the derivative's result in the make (``checks and
sign-off passed`` in ``build/status/gre_compact``, so that the make's
``--record`` had written runs/signoff.csv) and took a 16 GB share of the
make's memory pool. It ran from 12:11:07 to 12:40:21, after the make had ended,
beside a CI run at nice 5, and ended with exit status 0::

    SIGNOFF PASS gre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-c3's (Sign-off passes).


Clean run clean-10 (the ingest mends)
=====================================

The ingest mends of 0e8dfd1 change the RTL that the three levels share, so
every level was built again. ``make -j6 signoff`` started at 0e8dfd1 at
18:31:47, in a fresh clone with ``build`` linked to an empty folder. The
clone moved to bff9a30 at 19:23 (the bench runs ``exponent`` and ``hold``,
the model and the documents), before any check or sign-off had begun, and
to a8631d1 at 21:10; neither move touched a layout input. Stage by stage:

=====================  ================  ======================================
Stage                  Wall clock        Result
=====================  ================  ======================================
synthesis (4)          18:31 to 18:37    93,776 cells (93,160 before the
                                         mends)
base floorplan to      to 19:16:03       0 overflow; clk +26.09 ps at SS
global route                             (flow estimate, ``u_reduce/prod_i``)
derivative floorplan   to 19:13:30       0 overflow; clk +14.29 ps
to global route
(nice 10)
base detailed route    19:16 to          2,801 s, 0 router markers, 0
(12 threads)           20:03:27          unrouted nets
base ECO (8 and 12)    to 20:47:31       16 nets split at 272 ps, 135 hold
                                         buffers, 0 markers
base final (8)         to 20:53:36       clk +62.64 ps, clk_ing +825.66 ps
                                         at SS (flow extraction)
derivative detailed    19:13 to          5,991 s, 0 router markers, 0
route (12, nice 10)    20:54:47          unrouted nets
respin stage (4)       20:55 to 20:59    stopped: ``u_seq/res_load is not
                                         driven by an inverter``
base checks, views     20:53 to 21:19    checks passed (scan shift 135 bits
                                         over 1,298 cycles); views written,
                                         ``views-check`` not started
base sign-off (8)      21:19 to 22:07    SIGNOFF FAIL gre, 27 passed,
                                         ``electrical`` failed (signoff-10)
=====================  ================  ======================================

The make ended at 22:07:00 with exit status 2. Once the respin stage had
failed it started no new job, so the base's ``views-check`` and everything
after the derivative's detailed route were left to later makes (below). Its
memory peak was 34.9 GB of 47.2 GB at 21:55:33.

The respin stage stopped in ``eco/respin.tcl`` because synthesis of the
mended sequencer drives ``u_seq/res_load`` from an OA21 rather than an
inverter, and change 2 took its complement from the input of that inverter.
a8631d1 lets a spare inverter make a complement that no inverter drives.
The script's edits alone, run on the base's final database outside the make
(its route left out), gave change 1 18 AO22 and change 2 8 cells: two
INVx1, NAND2, two AOI21, AND2 and the two spare flops.

signoff-10 failed ``electrical`` on 16 SE pins of the ingest queue's entry
flops at FF, in both modes::

    fail slew/func/FF: 16 pins over; worst u_ingest/g_entry[6].entry_data[96]$_DFF_P_/SE 0.3266 ns (at most 0.32)

Their net (``net9178``, driven by the BUFx24 ``load_slew9179``, 67 loads)
read under the ECO stage's split target of 272 ps on the routed database,
so the stage left it whole; after the stage's full route and with
sign-off's extraction it read 307.2 ps at SS, 310.9 ps at TT and 326.6 ps
at FF. Every other check passed: setup +24.38 ps at SS (``scan_in[1]`` to
``u_ingest/g_entry[4].entry_data[37]``), hold +5.13 ps at FF, IR drop
0.39% on VDD and 0.60% on VSS, power 75.96 mW (estimate). 234d81f lowers
the split target to 240 ps, which leaves 80 ps for the new route and
sign-off's extraction.

Later makes in the same clone and build folder
----------------------------------------------

With the make ended, the remaining stages ran in makes of their own, each
of them under the same memory pool:

=====================  ================  ======================================
Stage                  Wall clock        Result
=====================  ================  ======================================
derivative ECO and     21:07 to          ``make compact-final`` at a8631d1
final (8 and 12,       22:27:52          (no ``COMPACT_AFTER``); 24 nets split
nice 10)                                 at 272 ps, 80 hold buffers, route
                                         3,942 s with 0 markers
derivative sign-off    22:28 to          SIGNOFF PASS gre_compact, 29 passed
(8)                    22:53:04          (signoff-c4, by hand, no
                                         ``--record``)
base ECO again (8 and  22:09 to          ``make ECO_GB=21 build/flow/final.gds``
12), at 234d81f        23:12:01          at 234d81f: 46 nets split at 240 ps
                                         (``net9178`` at 261.6 ps among them),
                                         135 split and 135 hold buffers, route
                                         3,215 s with 0 markers
base final (8)         to 23:22:51       clk +52.64 ps, clk_ing +823.95 ps at
                                         SS (flow extraction)
derivative checks      22:56 to          by ``make -o
                       23:25:02          build/compact/flow/final.gds``, so
                                         that the ECO stage of 234d81f was not
                                         run on it; all passed (scan shift 132
                                         bits over 1,298 cycles, 9 wrong with a
                                         flop bypassed)
=====================  ================  ======================================

After the base's second final stage its checks passed (spares 1,941 of
96,888 cells, 2.00%, farthest 18.31 um; SLVT 28 cells; the floorplan with
chains; the broken copy; the scan shift of 135 bits over 1,298 cycles and
its bypassed copy). Its sign-off, signoff-11 (``signoff run
signoff/gre.toml --record -j 8`` from 23:22:53), gave SIGNOFF PASS with
28 checks passed, ``electrical`` 13 of 13 (worst slew 307.5 ps) and ``slack``
39 of 39 among them: setup +26.50 ps at SS, shift mode +0.95 ns, hold
+14.67 ps at SS, +12.19 ps at TT and +4.73 ps at FF. ``--record`` wrote
the base's figures into runs/signoff.csv.

The base's second ECO stage ran with a 21 GB share instead of the Makefile's
23.5 GB, so that it fitted beside the derivative's ECO stage (20 GB) in the
41 GB pool; the base's ECO stage had peaked at 21.24 GB resident in the
make. The respin's make, started by the same script once the base's final
stage had ended, was stopped at once (exit status 143), since its stage,
checks and sign-off could not end within the session.



Clean run clean-11
==================

``make -j6 signoff`` started at ddb794f at 00:27:43, in a fresh clone with
``build`` linked to an empty folder. At 00:57 the clone moved to 3aee764,
which adds the bench's second case (``+then``) and gives the respin's runs
``saturate`` and ``low_energy`` the cases ``exponent`` and ``hold``. No
layout input changed. Since the make had already copied the respin's
sources, ``make respin-src respin-check-model`` was run by hand in the
clone at that moment, between the respin's synthesis and its next stage;
the respin's RTL still matched the digest of its synthesis
(``sha256sum -c``). Stage by stage:

=====================  ================  ======================================
Stage                  Wall clock        Result
=====================  ================  ======================================
synthesis (4)          00:27 to 00:34    93,776 cells, netlist equal byte for
                                         byte to clean-10's
base floorplan to      to 01:04:10       0 overflow
global route
derivative floorplan   to 01:03:10       0 overflow
to global route
base detailed route    01:04 to          2,650 s, 0 router markers, 0
(12 threads)           01:49:10          unrouted nets; database equal byte
                                         for byte to clean-10's
base ECO (8 and 12)    to 02:43:44       135 hold buffers, 0 markers
base final (8)         to 02:49:03       final DEF equal byte for byte to the
                                         one signed off in signoff-11
derivative detailed    01:03 to          6,520 s, 0 router markers, 0
route (12, nice 10)    02:52:38          unrouted nets; database equal byte
                                         for byte to clean-10's
base checks, views     02:49 to 03:19    all passed
base sign-off (8)      03:19 to 03:58    SIGNOFF PASS gre, 28 passed
                                         (signoff-12)
respin stage (4)       02:49 to 04:37    shorts on M2 in every round of the
                                         held route; stopped during round 5
=====================  ================  ======================================

The base's checks passed: spares 1,941 of 96,888 cells (2.00%), farthest
cell 18.31 um from a full group, quantizer cluster 20 AO22 and 8 NOR2 or
inverters, result cluster 5 spare flops, SLVT 28 cells, the floorplan
with chains, the broken copies, and the scan shift of 135 bits over 1,298
cycles, which fails with a flop bypassed (10 bits wrong). ``views-check`` passed at SS, TT and FF
with no model slack more than 0.04 ps optimistic and the inputs' hold up
to 13.68 ps pessimistic (``ing_addr[2]``), and the broken copy failed with
152 optimistic slacks (views-6). signoff-12 gave the figures of
signoff-11: setup +26.50 ps at SS, hold +4.73 ps at FF, worst slew 307.5
ps, and its ``bench`` ran the new bench's twelve runs.

The respin stage could not end clean (Respin gre_respin, On the mended
base (clean-11)). Its rounds of the held route showed the same shorts
from round 1, and the stage fails when the round it keeps has router
markers. At 04:37:06 the make was stopped (``kill`` of its process group,
exit status 143) during round 5, so that the derivative's ECO stage,
which ``make signoff`` holds back until the respin stage ends, could run
at once. Until then the machine's memory in use had peaked at 42.2 GB of
47.2 GB at 03:44:24, with a checker session of the respin's rounds (22.7
GB), the base's sign-off and the respin stage's own session.

The derivative's stages then ran in a make of their own, ``make -j4
signoff-compact views-compact`` in the same clone and build folder from
04:37:30, with ``COMPACT_AFTER`` empty. Its ECO stage found 61 nets over
the 240 ps split target, split 48 of them and left 13 to
``repair_design``, and inserted 80 hold buffers. Its detailed route had
not ended when the session's time for runs ran out, and the make was
stopped. The derivative's checks and sign-off did not run on this
database, so signoff-c4 (a8631d1, 272 ps) remains its latest sign-off.

Release run release-3
---------------------

``signoff run signoff/gre.toml --release --out build/release_gre -j 8`` in
clean-11's clone at 3aee764, from a script that waited for ``checks and
sign-off passed`` in ``build/status/gre`` and took a 16 GB share of the
make's memory pool. It ran from 03:58:45 to 04:35:28, beside the respin
stage, and ended with exit status 0::

    SIGNOFF PASS gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
