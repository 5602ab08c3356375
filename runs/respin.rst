Respin gre_respin
=================

The respin adds change 1 (saturating coefficient) and change 2 (low-energy
status in result bit 63) to the base's routed and filled database by
rewiring spare cells. ``make respin-final`` runs three stages: respin-1
(``eco/respin.tcl`` on the base's final database, 4 threads), the renaming
of one orphaned net (``eco/respin_names.tcl``), and the base's final stage
on the result. The base's final database was final-3 of the base folder,
byte for byte the database that the clean run clean-1 built
(Clean runs), so the respin stands on what ``make`` builds.

Changes
-------

``eco/respin.tcl`` prints each change by cell:

::

    change1: 18 cells: AO22x1 18
    change2: 7 cells: NAND2x1 1 AOI21x1 2 AND2x2 1 INVx1 1 SDFHx1 2
    changed nets: 77, wires destroyed: 54
    detailed route: 3513 s, 0 markers, 0 unrouted nets

Change 1 uses 18 AO22 of the four quantizer clusters, one per bit 8 to 0 of
each component: (flag AND NOT sign) OR (NOT flag AND bit). The complements
of the sign and of the range flag are the QN nets of the quantizer flops,
which already drive the inverters that form the kept nets, so no inverter is
used. Each AO22 takes over the lanes' loads of its coefficient net: the
lanes' coefficient registers and the buffers in front of them. Where a
buffer also fed the quantizer's own hold logic, that load goes back to the
register's net, so the quantizer keeps its unsaturated value.

Change 2 uses two spare flops of the result cluster and five gates. The
flops hold their bits true, so their QN nets carry the complements:

- sticky bit D = AOI21 (NOT sticky, NAND2 (recip_in_valid, recip_clamp),
  core_rst), which is NOT core_rst AND (sticky OR set);
- bit 63 D = AOI21 (NOT res_load, NOT bit, res_load AND NOT sticky), which
  is res_load ? sticky : bit;
- ``res_data[63]`` = an inverter of NOT bit.

The spare flops keep their clock (the ungated leaf of clk) and their scan
connections. No base cell is added, removed, moved or resized, and the fill
is untouched (``eco/check_respin.py``).

Route of respin-1
-----------------

The wires of the 77 changed nets (the 23 new ones, the coefficient and
range-flag nets, the tie nets that lost inputs and the nets that gained
them) were destroyed, the incremental global route gave the new nets
guides, and the detailed router ran on the whole block. It took 3,513 s on
4 threads, most of it in pin access of every instance, and ended with 0
markers. It also rerouted one untouched net, ``g_lane[1].u_lane/_01323_``,
beside the quantizer clusters, where the new wiring needed its tracks (15
of its 64 segments and vias differ). ``eco/check_respin.py`` fails on that
net. The route of respin-2, below, holds every other wire.

Route holding every other wire (respin-2)
-----------------------------------------

Since 7fde1d8 the route runs in a scratch session. ``eco/respin.tcl``
destroys the changed nets' wires as before and writes the edited database
as DEF; ``eco/held_def.py special`` moves every net that still has wires
into the DEF's special nets, each segment written with its layer's width
(or its non-default rule's) and its end extensions, each via at its point
and each patch as a rectangle; ``eco/held_route.tcl`` reads that DEF and
runs the global and detailed routers, which route only the regular nets and
cannot move a special net's shapes; ``eco/held_def.py wires`` takes the
routed changed nets from the scratch DEF, and ``eco/respin.tcl`` encodes
those wires into the respin's database. No other net's wires are written,
so an untouched net cannot change.

Three probes on clean-2's databases (Clean runs) came first, none of
them part of ``make``:

- The special wiring matches the wires: for 3,001 nets drawn at random
  from clean-2's routed database, every segment and via of the database's
  wires equals a special shape of the DEF that ``held_def.py`` wrote from
  it, and the DEF holds 5,046 more shapes, the wires' patches, which the
  database's path iterator does not list.
- Three routed nets, ``g_lane[1].u_lane/_01323_`` among them, stripped of
  their wires in that DEF, routed in 35 s on 4 threads with 0 violations,
  and the encoding of their wires into the database wrote them back to
  DEF exactly as the scratch session had.
- ``eco/respin.tcl`` at 8ce4c26 on clean-2's final database (respin-2):

::

    change1: 18 cells: AO22x1 18
    change2: 7 cells: NAND2x1 1 AOI21x1 2 AND2x2 1 INVx1 1 SDFHx1 2
    changed nets: 77, wires destroyed: 54
    held 95499 routed nets as special nets; 90 nets stay regular
    nets routed: 76
    wires encoded: 76 nets
    detailed route: 228 s, 0 markers, 0 unrouted nets

and ``eco/check_respin.py`` on its DEF against the base's::

    rewired pins 197, changed nets 77, new nets 23, untouched nets with other wires 0
    PASS respin: 25 spare cells rewired, no base cell changed, every untouched net keeps its wires

Of the 77 changed nets, 76 have two pins or more and were routed; the
base's tie net that loses the port ``res_data[63]`` keeps one pin. The
route took 228 s against respin-1's 3,513 s; respin-1's router had worked
on the whole block's regular nets, the scratch session's on 76. Setup at SS on the
flow's extraction stayed +37.06 ps on clk and +820.07 ps on clk_ing, and
hold at FF +8.76 ps.

Names
-----

In the first GDS, the port ``res_data[63]`` moved to the new inverter's
net, and the base's tie net kept the port's name. The netlist written from
it named both ``res_data[63]``, and sign-off's structure check failed it
("nets with drivers that can fight ... res_data[63]"). The stage
``eco/respin_names.tcl`` now renames that tie net, a name change only.

Layer XOR
---------

``eco/xor.py`` compares every GDS layer of the respin with the base's. In
clean-3 (respin-3, the route that holds every other wire) only M1 to M6 and
V1 to V5 differ, and every device, contact and local-interconnect layer is
equal::

    PASS xor: 36 layers compared, 11 metal or via layers changed, no other layer differs

=====  =======  ==========
Layer  Shapes   Area um2
=====  =======  ==========
M1         92      0.0175
V1        322      0.1043
M2       1191      8.2899
V2       2199      0.7125
M3       1583     30.4521
V3       1069      0.4618
M4        588     18.6214
V4        177      0.1020
M5        121      5.2354
V5         66      0.0507
M6         31      3.1929
=====  =======  ==========

M7 and V6, and well, fin, gate, gate cut, active, the select layers, LIG,
LISD and V0, show no difference. ``tests/cases/xor_bad.py`` adds one
gate-layer shape to a copy of the base GDS, and the XOR fails it::

    FAIL xor: gate 7/0 differ

respin-1's XOR, with the whole-block route, had also changed only M1 to M6
and V1 to V5 (M2 895 shapes, V2 1,594, M3 1,131).

Timing
------

The same paths before the change (the base's final database, flow
extraction) and after it (respin-3 in clean-3, flow extraction of the
respin's route), setup at SS and hold at FF:

=======================================================  ==========  ================
Path                                                     Before ps   After ps
=======================================================  ==========  ================
quantizer register to lane coefficient registers, setup      +877.1      +743.9
through ``recip_clamp``, setup                               +766.8      +704.2
through ``recip_in_valid``, setup                            +807.9      +776.3
through ``res_load``, setup                                  +127.1       +68.1
through ``core_rst``, setup                                  +144.3      +137.7
sticky flop D, setup / hold                                  unused  +704.2 / +34.3
bit 63 flop D, setup / hold                                  unused  +68.1 / +39.8
``res_data[63]``, setup / hold                               tied 0  +429.8 / +71.8
=======================================================  ==========  ================

The broadcast stage keeps 743.9 ps for change 1 against the 300 ps that the
plan asks for (respin-1 had kept 757.9 ps). The tightest new path is bit
63's, where ``res_load`` arrives late, with 68.1 ps to spare. The whole
block's worst setup slack on the flow's extraction stays +37.06 ps on clk,
and its hold at FF +8.76 ps; sign-off's figures are in the next section.

Sign-off signoff-r1
-------------------

``signoff run signoff/gre_respin.toml`` on respin-1 (at c9a3ab1, 6 cores)
was cut off with the machine before its verdict. Every check that had
reported by then passed, among them structure, equiv and rtl against the
patched RTL, frozen (7 of 7 items against the base's final database),
gatesim (24 of 24), slack (39 of 39), clocks, electrical, IR, LVS and the
function checks on the patched bench. DRC, routing and goals had not
reported, so signoff-r1 has no verdict and signs nothing off.

Sign-off signoff-r2 (clean-3)
-----------------------------

``signoff run signoff/gre_respin.toml --record -j 8`` inside clean-3 at
8ce4c26::

    SIGNOFF FAIL gre_respin (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Everything but the layout rules passes: ``frozen`` 7 of 7 items with 0
changes against the base's final database, ``equiv`` 6 of 6 and ``rtl`` 7
of 7 against the patched RTL, ``gatesim`` 24 of 24, ``bench`` 16 of 16,
coverage 100%, mutants 30 of 30 and 18 of 20 in control logic, setup
+37.1 ps at SS and hold +8.76 ps at FF in both modes, ``clocks``,
``electrical``, ``ir``, ``lvs``. The failures::

    fail rules/Corner_Spacing/M2: 3 ... coef_i[1] and u_reduce/_05365_ at 148.416 81.099 um, u_seq/_0367_ and u_seq/res_load at 263.261 63.009 um, ...
    fail rules/Corner_Spacing/M3: 31 ... clknet_leaf_20_g_lane[3].u_lane/pipe_clk and respin_coef_lane_q_8 at 140.751 56.190 um, ...
    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (148.42, 81.10)
    fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (148.56, 108.91), ...

Each of the 34 routing misses names one of the 76 routed changed nets and
one held net. The wires at (148.42, 81.10) show the pattern: the held net
``u_reduce/_05365_`` ends its M3 wire and its V2 via at y = 81.095 um, and
the new M3 wire of ``coef_i[1]`` starts 13 nm above that, on the next
track, 18 nm to the side. The router kept its 18 nm spacing from the held
wire, which it read as a special net's shape, but did not apply the 20 nm
corner-to-corner rule to it, as it does between two of its own wires: the
base, routed as one, has none of these misses.

Trial respin-4
--------------

A trial on clean-3's final database grew every held shape by 2 nm on each
side (an option of ``eco/held_def.py`` in the working copy, not committed),
so that the 18 nm the router keeps would leave 20 nm. The router met 1,784
violations in its first pass and still 269 in its fifth (metal spacing,
shorts and end-of-line keep-outs at pins, where the grown shapes closed the
neighbouring tracks), and the trial was stopped. The next attempt is a
keep-out only at the ends of held wires on M2 and M3 beside the changed
nets' routes; until then the misses stand in ``signoff/pending``.

Trial respin-5 and signoff-r3
-----------------------------

A second trial (working copy, not committed) put a 20 nm square off each
convex corner of every held M2 and M3 shape. The router started with 2,505
violations and still had 136 to 265 after twenty passes; it was stopped at
its 25-minute limit. With the misses listed in ``signoff/pending``, the
respin's sign-off at f35d07d on clean-3's build (signoff-r3) ends::

    SIGNOFF OPEN gre_respin (not signed off): 28 passed; open: routing, drc; not applicable: antenna, rebuilt, levels, faults

Route in rounds (respin-6, respin-7)
------------------------------------

Since 90d40ab the route of ``eco/respin.tcl`` runs in rounds. After each
held route, the routed changed nets' wires are encoded into the respin's
database, and a child session (``eco/held_check.tcl``) runs the router's
own checker, ``drt::check_drc``, on that database, where every net is
regular again, over the box of the new wires widened by 2 um. Each
corner-spacing marker on M2 or above that names a changed net becomes a
keep-out (a routing obstruction of the marker's box, rounded out to whole
nanometres) in the next round's scratch session, and the changed nets are
routed again from the same held DEF. Since ac3caf5, a keep-out that the
router cannot route around (a short with it among the router's markers) is
dropped for good, a round's router stops after 24 passes, and the round
kept is the one with the fewest router markers, then the fewest
corner-spacing markers. At most six rounds run. The markers that name held
nets only are the base's and are not acted on; the checker's markers are
the flow's guide, and sign-off judges the final database on its own.

respin-6 was a trial of 90d40ab on a base that ``make final`` had rebuilt
at afb7852 (byte-identical to clean-4's: synthesis, placement, global
route, route and ECO databases compared). Round 1 repeated respin-3 and
the checker found the same 34 corner-spacing markers as signoff-r2 (3 on
M2, 31 on M3); round 2 left 4, and round 3's router stuck for 64 passes on
one short with a keep-out on M2 at (144.131, 81.702) that
``coef_i[5]`` needed, and its check found 2 corner-spacing markers; the
trial was stopped there and led to ac3caf5.

respin-7 is the respin stage of clean-4 at ac3caf5
(``build/respin/flow/reports/respin_edits.txt``)::

    route round 1: 0 keep-outs, 34 corner-spacing markers and 4 other markers on changed nets
    route round 2: 34 keep-outs, 4 corner-spacing markers and 4 other markers on changed nets
    route round 3: 38 keep-outs, 1 corner-spacing markers and 4 other markers on changed nets
      router: Short M2 144.1310 81.7010 144.1340 81.7030 {obstruction:  obstruction:  net:coef_i\[5\]}
      keep-out dropped: M2 144131 81702 144134 81720
    route round 4: 38 keep-outs, 4 corner-spacing markers and 4 other markers on changed nets
    route round 5: 42 keep-outs, 3 corner-spacing markers and 4 other markers on changed nets
    route round 6: 45 keep-outs, 1 corner-spacing markers and 4 other markers on changed nets
      {Corner Spacing} M3 143.4420 79.4800 143.4600 79.4830 {net:g_lane\[1\].u_lane/net8426 net:respin_coef_lane_q_7}
    route rounds: 6, round kept: 6, keep-outs: 45, dropped: 1, router markers: 0, corner-spacing markers left: 1
    detailed route: 2910 s, 0 markers, 0 unrouted nets

=====  =========  ==============  ===============  =========  =========
Round  Keep-outs  Corner markers  Router markers   Route (s)  Check (s)
=====  =========  ==============  ===============  =========  =========
1              0              34                0        397        122
2             34               4                0        396        145
3             38               1   1 (keep-out)          794        106
4             38               4                0        366        115
5             42               3                0        385        110
6             45               1                0        403        132
=====  =========  ==============  ===============  =========  =========

From round 3 on, every corner-spacing marker lies in the quantizer's
corner of the die (x 142 to 150 um, y 79 to 82 um), where the 18 change-1
gates, the coefficient nets and the held wires of ``u_reduce`` and lane 1
are densest; each later round's markers name other pairs of nets there.
The four other markers of every round are end-of-line markers of the
changed net ``net7542`` alone, on M4 near (128.73, 37.87) um (128.77 in
round 1). Sign-off's routing check, which leaves out the bare checker's
false markers at its tiles' edges, reported none there in signoff-r2; the
rounds do not act on them, and clean-4's sign-off judges them. The six
rounds' scratch sessions took 2,910 s (2,741 s of it in the detailed
router, the Route column) and their checks 730 s, against respin-3's one
detailed route of 252 s.

Line-end fix (respin-8) and signoff-r4
--------------------------------------

Since 6d573a9 the corner-spacing markers that the rounds leave get a
line-end fix (``eco/corner_fix.tcl``). The changed wire whose corner lies
on the marker gets a patch on the marker's layer that runs its end past
the held wire's corner by half the layer's minimum width, so that the two
wires face each other edge to edge at the ordinary 18 nm spacing, to which
the corner-to-corner rule does not apply; the held wire keeps its shape.
The patch is kept only if the router's checker, in a child session over the
markers' box widened by 1 um, finds no marker that names a changed net;
otherwise a patch of a full width is tried, and then the kept round's wires
stand as they were. On respin-7's database the checker found the M3 marker
at (143.44, 79.48) in that box before the patch and none after it; a
marker placed where no changed wire has a corner got no patch and left the
round's wires unchanged.

respin-8 is ``make respin-final`` at 9ff6936 on clean-4's base build
(base databases unchanged since 90d40ab, so make redid only the respin). The
rounds repeated respin-7 exactly, and the fix took the last marker
(``build/respin/flow/reports/respin_edits.txt``)::

    route round 6: 45 keep-outs, 1 corner-spacing markers and 4 other markers on changed nets
    line-end fix at 1 half widths: 1 patches, 0 markers without a changed wire's corner
      patch: respin_coef_lane_q_7 M3 143433 79480 -9 0 9 12
      check over 142442 78480 144460 80483: 0 markers of changed nets
    route rounds: 6, round kept: 6, keep-outs: 45, dropped: 1, router markers: 0, corner-spacing markers left: 0
    detailed route: 3149 s, 0 markers, 0 unrouted nets

The patch is 18 x 12 nm of M3 on ``respin_coef_lane_q_7``, whose wire end
now runs 9 nm past the start of the held wire of
``g_lane[1].u_lane/net8426`` on the next track. The broadcast stage keeps
+745.95 ps at SS (flow extraction). The six rounds' scratch sessions took
3,149 s (2,947 s of it in the detailed router) and their checks 793 s,
beside other runs; the fix's check took 10 s.

The respin's project checks on respin-8 (``make -k respin-checks``)::

    change 1: 18 cells, 18 AO22x1
    change 2: 7 cells, 1 AND2x2, 2 AOI21x1, 1 INVx1, 1 NAND2x1, 2 SDFHx1
    rewired pins 198, changed nets 78, new nets 24, untouched nets with other wires 0
    PASS respin: 25 spare cells rewired, no base cell changed, every untouched net keeps its wires
    PASS xor: 36 layers compared, 11 metal or via layers changed, no other layer differs

with the broken copies failing as they must, and the scan shift
simulation of respin-8's netlist passes (130 bits over 1,297 cycles), as
does the floorplan check of its final database. Shapes changed by layer: M1
97, V1 327, M2 1,178, V2 2,173, M3 1,581, V3 1,091, M4 603, V4 199, M5 132,
V5 72, M6 34; V6, M7 and every device, contact and local-interconnect layer
equal.

The four end-of-line markers of ``net7542`` on M4 that every round reports
lie on a 72 nm M4 jog between two V3 vias whose M4 pads are as tall as the
wire, so the jog and its pads form one rectangle; the checker flags the
gap between the pads, which has metal. They are not acted on.

``signoff run signoff/gre_respin.toml -j 6`` on this build (signoff-r4,
9ff6936, with ``signoff/pending`` empty) passed every check::

    PASS  frozen       7 of 7 items passed, 661 s
    PASS  slack        39 of 39 items passed, 1342 s
    PASS  gatesim      24 of 24 items passed, 2138 s
    PASS  routing      6 of 6 items passed, 3057 s
    PASS  drc          3 of 3 items passed, 3338 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gre_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Routing: 0 violations, 0 shorts, 0 of 95,587 signal nets open. DRC: the
deck's 258 rules on 92 of the die's 459 windows, no judged marker. Setup
+37.06 ps at SS (func, ``u_reduce/prod_i[24]``), +0.93 ns (shift); hold
+12.35 ps at SS, +11.42 ps at TT, +8.76 ps at FF in both modes; IR drop
0.76% on VSS and 0.39% on VDD (estimates: typical-only fakeram views);
``equiv`` and ``rtl`` pass against the patched RTL (``rtl``: 9,298 of
10,386 registers proved, the rest on 64 random runs of 20,000 cycles);
``mutants`` 30 of 30, and 17 of 20 in control logic with one proved
equivalent: the three survivors are the ones that RTL freeze
lists, the lane pipeline's clock gate held on among them, which this
version of sign-off counts. signoff-r4 is not part of a clean run: its
base was built by clean-4 at 90d40ab.

On the mended base (clean-10)
-----------------------------

The ingest mends changed the sequencer's netlist, and on clean-10's base
``u_seq/res_load`` is driven by an OA21 (``u_seq/_2563_``), not an
inverter. The respin stage stopped at its first check::

    Error: u_seq/res_load is not driven by an inverter

Change 2 took NOT res_load from the input of that inverter. Since a8631d1
``complement`` takes a spare INVx1 near the cell that needs the
complement wherever no inverter drives the net, and counts it with its
change. The edits of ``eco/respin.tcl`` alone, run on clean-10's first base
final database outside the make, printed::

    change1: 18 cells: AO22x1 18
    change2: 8 cells: INVx1 2 NAND2x1 1 AOI21x1 2 AND2x2 1 SDFHx1 2

Its route, rounds and checks have not run on the mended base, whose ECO
stage was then run again with a lower split target (Clean runs, clean-10).

On the mended base (clean-11)
-----------------------------

In clean-11 the respin stage ran on the mended base's final database, whose
DEF equals the one signed off in signoff-11. The edits took the cells of
a8631d1's trial (change 1 18 AO22, change 2 8 cells), and the rounds of
the held route began at 02:59. Every round left shorts on M2 between
changed nets and held wires of lane 1, above the spare gates
``spare_quant3_ao22_5`` and ``spare_quant3_ao22_3`` (x 152.0 to 152.7 um,
y 81.63 to 81.74 um), which change 1 takes for ``q[0]`` and ``q[1]``:

=====  =========  ==============  =================  ==============
Round  Keep-outs  Corner markers  Other markers      Router markers
=====  =========  ==============  =================  ==============
1      0          28              2 (shorts)         2
2      28         10              2                  5
3      37         5               3                  12
4      37         3               3 (shorts)         not printed
=====  =========  ==============  =================  ==============

Round 1, from the checker and from the router::

    Short M2 152.1850 81.6840 152.2310 81.7020 {net:coef_q\[1\] net:g_lane\[1\].u_lane/_09789_}
    Short M2 152.6710 81.6840 152.7350 81.7020 {net:coef_q\[0\] net:g_lane\[1\].u_lane/_09789_}

The rounds add keep-outs only for corner-spacing markers, so nothing
moves the new wires off the held M2 wire of ``_09789_`` and later
``_01358_``, which run over the input pins of both gates. The stage keeps
the round with the fewest router markers and stops when any are left, so
it could not end clean. The make was stopped during round 5, at 04:37,
to give the derivative's ECO stage the memory. The quantizer cluster holds
20 spare AO22 and change 1 takes 18, so the two cells whose pins lie under
held wires can be left out. A trial run outside the make, with both cells
marked as used in a scratch copy of ``eco/respin.tcl`` (not committed) and
stopped after round 1's route, took ``spare_quant3_ao22_4`` and
``spare_quant3_ao22_1`` for ``q[0]`` and ``q[1]`` and moved most other
bits to other cells. Its router left one short in another place::

    Short M2 151.5550 78.6780 151.6190 78.6960 {net:net7625 net:coef_q\[8\]}

So leaving out the cells of one round does not clear the shorts, and the
stage needs a rule that keeps new wires off held wires over pins, or
another choice of spares, before it can end clean on the mended base.

Spare cells under held wires (respin-10, clean-12)
--------------------------------------------------

The shorts of clean-11 come from the input pins of the spare AO22. Their
B1 and B2 pins reach only the three M2 tracks at 81, 117 and 153 nm above
the row, and the two pins lie 54 nm apart, closer than a VIA12 pad (28 nm)
and M2's end-to-end spacing (31 nm) allow on one track. In the base the
group's tie net reaches every input along the 81 nm track. Over
``spare_quant3_ao22_5`` the held wires of ``g_lane[1].u_lane/_01358_`` and
``_09789_`` run along the other two, so once B1 and B2 are on different
nets one of them has no track without a short. ``spare_quant3_ao22_3``
and ``spare_quant1_ao22_2`` (under ``net7625`` and ``net8848``) are in
the same state.

Since 6ba87ae the stage runs ``eco/spare_access.py`` on the base's DEF
before the edits. For each spare cell it lists the M2 tracks over each
input pin where a VIA12 pad fits inside the pin and no held M2 shape lies
within the spacing of the pad, and it marks the cell blocked when its
inputs cannot all take a free track, with pins closer than a pad and the
end-to-end spacing on different tracks. The tie nets' wires do not count.
``take`` passes over blocked cells, and change 1 takes the nearest AO22 of
any spare group when its quantizer cluster has none left. On the mended
base the rule marks exactly the three cells above among the 20 quantizer
AO22, and three AO22 of the spare grid::

    spare cells with input pins: 1664, blocked by held M2 wires: 6
      blocked spare_quant1_ao22_2: A1 189,225 A2 189 B1 189 B2 189
      blocked spare_quant3_ao22_3: A1 45,81,117 A2 81 B1 81 B2 81
      blocked spare_quant3_ao22_5: A1 81 A2 81 B1 81 B2 81
    ...
      no usable AO22x1 left in spare_quant*: spare_r06c10_ao22 taken
    change 1 q[8]: spare_r06c10_ao22 drives place7613/A ...

The four quantizer AO22 that clean-11 used with no short
(``spare_quant2_ao22_3``, ``_4``, ``_5`` and ``spare_quant3_ao22_4``) pass.
``tests/cases/spare_access_cases.py`` (part of ``make ci``) runs the rule
on small DEFs: a held wire on one of the three tracks leaves both cells
usable, two or three blocked tracks block both, the tie net's wires block
none, and a via that the tech LEF lacks fails the script. A copy of the
rule that never blocks fails two of these cases.

respin-10 is the stage inside clean-12 (Clean runs), on clean-11's base
final database. Change 1 takes 17 quantizer AO22 and ``spare_r06c10_ao22``
for ``q[8]``, change 2 the same 8 cells as before. The rounds:

=====  =========  ==============  =============  ==============  ==========
Round  Keep-outs  Corner markers  Other markers  Router markers  Route (s)
=====  =========  ==============  =============  ==============  ==========
1      0          21              0              0               407
2      21         4               0              0               466
3      25         5               0              6 (keep-outs)   746
4      26         2               0              0               407
=====  =========  ==============  =============  ==============  ==========

Round 3's router markers lie on four keep-outs at ``coef_i[5]`` and
``spare_r05c19_tie_low``, which round 4 dropped. Round 4 is kept, and the
line-end fix took its two corners::

    line-end fix at 1 half widths: 2 patches, 0 markers without a changed wire's corner
      check over 145008 71486 260478 80794: 0 markers of changed nets
    route rounds: 4, round kept: 4, keep-outs: 26, dropped: 4, router markers: 0, corner-spacing markers left: 0
    detailed route: 2119 s, 0 markers, 0 unrouted nets

The broadcast stage keeps +741.06 ps at SS on the flow's extraction
(``g_lane[0].u_lane/coef0_i[5]``, through ``spare_quant0_ao22_2``). The
respin's project checks in clean-12::

    change 1: 18 cells, 18 AO22x1
    change 2: 8 cells, 1 AND2x2, 2 AOI21x1, 2 INVx1, 1 NAND2x1, 2 SDFHx1
    rewired pins 178, changed nets 76, new nets 25, untouched nets with other wires 0
    PASS respin: 26 spare cells rewired, no base cell changed, every untouched net keeps its wires
    PASS xor: 36 layers compared, 11 metal or via layers changed, no other layer differs

with each broken copy failing. Shapes changed by layer: M1 93, V1 313, M2
965, V2 1,732, M3 1,272, V3 936, M4 539, V4 197, M5 133, V5 72, M6 36; V6,
M7 and every device, contact and local-interconnect layer equal.

signoff-r8, ``signoff run signoff/gre_respin.toml --record -j 8`` inside
clean-12, passed every check::

    PASS  frozen       7 of 7 items passed, 597 s
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  routing      6 of 6 items passed, 2445 s
    SIGNOFF PASS gre_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +24.43 ps at SS (func, ``scan_in[1]`` to
``u_ingest/g_entry[4].entry_data[37]``), +0.95 ns (shift); hold +12.99 ps
at SS, +13.53 ps at TT, +4.74 ps at FF in both modes; IR drop 0.60% on VSS
and 0.39% on VDD (estimates: typical-only fakeram views); ``equiv`` 6 of 6
and ``rtl`` 7 of 7 against the patched RTL (9,303 of 10,391 registers
proved, the rest on 64 random runs of 20,000 cycles); ``bench`` 16 of 16
with ``saturate`` followed by ``exponent`` and ``low_energy`` by ``hold``;
coverage 100% of lines and branches; ``mutants`` 30 of 30, and 18 of 20 in
control logic with one proved equivalent (survivors 101 and 102, RTL
freeze).

Corners mended in every round (respin-11, clean-13)
---------------------------------------------------

clean-13 (Clean runs) built the base from an empty build folder on this
machine. Its inputs are those of clean-11, stage digest for stage digest,
but its layout is not: the final stage read +52.30 ps on clk and +824.01 ps
on clk_ing at SS (clean-11: +52.64 and +823.95), with 96,889 cells against
96,888. Earlier clean runs repeated each other byte for byte at the pinned
thread counts; this one, from the same files, routes the base differently.
On it ``eco/spare_access.py`` blocks seven AO22 rather than six::

    spare cells with input pins: 1664, blocked by held M2 wires: 7
      blocked spare_quant1_ao22_2: A1 225 A2 81,189 B1 189 B2 189
      blocked spare_quant2_ao22_5: A1 45,81,153 A2 81,153 B1 81 B2 81
      blocked spare_quant3_ao22_2: A1 81,189,225 A2 81,189 B1 189 B2 189
      blocked spare_quant3_ao22_3: A1 81,117 A2 81,189 B1 81 B2 81
      blocked spare_quant3_ao22_4: A1 81,189,225 A2 81,189 B1 189 B2 189
      blocked spare_quant3_ao22_5: A1 45,81,189 A2 81 B1 81 B2 81
      blocked spare_r03c11_ao22: A1 81,117 A2 81,117 B1 117 B2 117

so change 1 takes 14 quantizer AO22 and four of the spare grid
(``spare_r06c10_ao22``, ``spare_r05c11_ao22``, ``spare_r04c10_ao22`` and
``spare_r05c09_ao22`` for ``q[5]`` to ``q[8]``). Round 1 of the held
route then leaves 32 corner-spacing markers on changed nets, 30 on M3 and 2
on M2. Each of the 30 on M3 is a line end of a changed wire level with, or
at most 3 nm from, the end of a held wire on the next track 18 nm to the
side (a marker box 18 nm wide and 0 to 3 nm tall), such as
``g_lane[2].u_lane/_00108_`` against ``net7618`` at (124.506, 36.893) um,
``net8848`` against ``net7607`` at (149.022, 79.277) um and
``u_seq/res_load`` against ``u_seq/_1562_`` at (261.378, 70.871) um. At
the first of these the changed wire's corner is a patch of the router 2 nm
tall under a VIA23 pad.

Until 378b722 the stage fixed line ends only after its last round, and
kept the fix only if the patch of every remaining marker passed the
checker; every corner that the fix did not take went to a keep-out and a
new route of every changed net. It now works as follows (``eco/respin.tcl``
and ``eco/corner_fix.tcl``):

- After each round the line-end fix runs on that round's corner markers.
  Each patch runs the changed wire's end along its layer's preferred
  direction (vertical on M3, horizontal on M2) past the held corner by half
  the layer's minimum width, and keeps the width of the shape at the
  corner, a via's pad or the router's own patch. The checker then runs once
  over the markers' box widened by 1 um; a patch is kept unless its own
  marker stands or a new marker lies within 0.1 um of it, and the rejected
  ones are tried again at a full width.
- Only the corners that no patch mends become keep-outs. The next round
  starts from the best round so far and routes again only the changed nets
  that its remaining markers name, from a held DEF written for that round in
  which every other changed net is held with its wires and patches. After a
  round whose router left markers of its own, every changed net is routed
  again from the first held DEF.
- The round kept is the one with the fewest router markers, then the
  fewest markers of changed nets left after its fix, corner or other. A
  route that leaves any prints a warning; sign-off's ``routing`` and
  ``drc`` checks judge the final database.

A first try of this in clean-13, at 378b722, ran each patch along the
longer side of the shape at the corner, and the router's 2 nm patches sent
most of them across M3's gap: its check found 175 markers of changed nets
(shorts, rect-only and minimum-width markers among them) and kept 8 of 32
patches. That stage was stopped in its second round. Since e3e1ab9 the
patch follows the layer's direction, and ``tests/cases/corner_fix.sh``
(part of ``make ci``) runs the rule on cases of its own, that geometry
among them, and the acceptance against a scripted checker; a copy that
patches along the marker's shorter side fails it.

respin-12 is a trial of the stage as it stood at 1b89582, run by hand
from a checkout of that commit on clean-13's base database, outside the
make, from 00:41 to 01:21 (4 threads, under the make's memory pool). Its
first round found the same 32 markers as respin-11's. Round 2, with 32
keep-outs, left 7 corner markers and 2 other markers (an end-of-line
keep-out and a minimum-width marker of ``u_seq/res_load`` on M2). Round 3
left no corner marker, but its router ended on a short of
``u_seq/res_load`` with ``u_seq/_1566_`` on M2, so round 2 was kept. The
line-end fix of that round then left 8 and 6 markers of changed nets at one
and two half widths, end-of-line markers of ``net7611`` on M3 among them,
and was not kept::

    route rounds: 3, round kept: 2, keep-outs: 39, dropped: 0, router markers: 0, corner-spacing markers left: 7
    detailed route: 1273 s, 0 markers, 0 unrouted nets

The seven corners it leaves are ``g_lane[2].u_lane/_00108_`` with
``net7618`` at (124.551, 36.893) um, ``net7618`` with ``net7064`` at
(142.695, 125.083), ``net8848`` with ``net7607`` at (149.067, 79.279),
``net7611`` with ``u_reduce/_01414_`` at (148.779, 78.505), ``net9224``
with ``respin_coef_lane_i_1``, ``spare_extra1_tie_low`` with
``u_seq/net6651`` on M3, and ``u_seq/_0389_`` with ``u_seq/res_load`` on
M2 at (261.349, 71.109) um (centres of the markers' boxes). Its database
went no further than the stage.

respin-11 is the stage at e3e1ab9 on clean-13's base, from 22:58 to 23:15
(``build/respin/flow/reports/respin_edits.txt``)::

    route round 1: 0 keep-outs, 32 corner-spacing markers and 0 other markers on changed nets
      line-end fix at 1 half widths: 32 patches, 0 markers without a changed wire's corner
        check over 123506 34038 264664 126455: 0 markers of changed nets, 32 of 32 patches kept
      line-end fix of round 1: 32 patches kept, 0 markers of changed nets left
    route rounds: 1, round kept: 1, keep-outs: 0, dropped: 0, router markers: 0, markers of changed nets left: 0
    detailed route: 338 s, 0 markers, 0 unrouted nets

The held route took 316 s, the round's check 122 s and the check of the
patches 80 s, so no second round ran. The broadcast stage keeps +624.79 ps
at SS on the flow's extraction (``g_lane[2].u_lane/coef0_q[6]``, fed from
``spare_r05c11_ao22`` of the grid), against 300 ps asked (design review,
R4). The respin's project checks in clean-13::

    change 1: 18 cells, 18 AO22x1
    change 2: 8 cells, 1 AND2x2, 2 AOI21x1, 2 INVx1, 1 NAND2x1, 2 SDFHx1
    rewired pins 178, changed nets 79, new nets 25, untouched nets with other wires 0
    PASS respin: 26 spare cells rewired, no base cell changed, every untouched net keeps its wires
    PASS xor: 36 layers compared, 13 metal or via layers changed, no other layer differs

with each broken copy failing. Shapes changed by layer: M1 97, V1 365, M2
1,017, V2 1,820, M3 1,351, V3 1,015, M4 595, V4 232, M5 167, V5 106, M6
54, V6 4, M7 2; every device, contact and local-interconnect layer equal.
The new wires of ``core_rst`` and ``respin_coef_lane_q_8`` (from
``spare_r05c09_ao22``) each take one M7 segment, a layer that the respin on
clean-11's base left alone.
