Respin gre_respin
=================

The respin adds change 1 (saturating coefficient) and change 2 (low-energy
status in result bit 63) to the base's routed and filled database by
rewiring spare cells. ``make respin-final`` runs three stages: respin-1
(``eco/respin.tcl`` on the base's final database, 4 threads), the renaming
of one orphaned net (``eco/respin_names.tcl``), and the base's final stage
on the result. The base's final database was final-3 of the base folder,
byte for byte the database that the clean run clean-1 built
(runs/clean.rst), so the respin stands on what ``make`` builds.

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

Route
-----

The wires of the 77 changed nets (the 23 new ones, the coefficient and
range-flag nets, the tie nets that lost inputs and the nets that gained
them) were destroyed, the incremental global route gave the new nets
guides, and the detailed router ran on the whole block. It took 3,513 s on
4 threads, most of it in pin access of every instance, and ended with 0
markers. It also rerouted one untouched net, ``g_lane[1].u_lane/_01323_``,
beside the quantizer clusters, where the new wiring needed its tracks (15
of its 64 segments and vias differ). ``eco/check_respin.py`` fails on that
net, so the respin's wires are not yet held to the changed nets. Holding
the other wires, by making them special nets in a scratch session read from
the DEF and splicing the routed changed nets back, has not been tried.

In the first GDS, the port ``res_data[63]`` moved to the new inverter's
net, and the base's tie net kept the port's name. The netlist written from
it named both ``res_data[63]``, and sign-off's structure check failed it
("nets with drivers that can fight ... res_data[63]"). The stage
``eco/respin_names.tcl`` now renames that tie net, a name change only.

Layer XOR
---------

``eco/xor.py`` compares every GDS layer of the respin with the base's. Only
M1 to M6 and V1 to V5 differ, and every device, contact and
local-interconnect layer is equal:

=====  =======  ==========
Layer  Shapes   Area um2
=====  =======  ==========
M1        106      0.0203
V1        356      0.1153
M2        895      5.0971
V2       1594      0.5165
M3       1131     29.5944
V3        798      0.3447
M4        438     19.0385
V4        162      0.0933
M5         92     27.1944
V5         27      0.0207
M6         13      2.6796
=====  =======  ==========

M7 and V6, and well, fin, gate, gate cut, active, the select layers, LIG,
LISD and V0, show no difference. ``tests/cases/xor_bad.py`` adds one
gate-layer shape to a copy of the base GDS, and the XOR fails it.

Timing
------

The same paths before the change (base, flow extraction of final-3) and
after it (flow extraction of respin-1), setup at SS and hold at FF:

=======================================================  ==========  ==========
Path                                                     Before ps   After ps
=======================================================  ==========  ==========
quantizer register to lane coefficient registers, setup      +877.1      +757.9
through ``recip_clamp``, setup                               +766.8      +713.0
through ``res_load``, setup                                  +127.1       +75.4
sticky flop D, setup / hold                                  unused  +713.0 / +33.8
bit 63 flop D, setup / hold                                  unused  +75.4 / +39.0
``res_data[63]``, setup / hold                               tied 0  +438.7 / +67.7
whole block, setup (all corners) / hold                  +17.04 / +8.75  +17.01 / +8.74
=======================================================  ==========  ==========

The broadcast stage keeps 757.9 ps for change 1 against the 300 ps that the
plan asks for. The tightest new path is bit 63's, where ``res_load``
arrives late, with 75.4 ps to spare.

Sign-off signoff-r1
-------------------

``signoff run signoff/gre_respin.toml`` on respin-1 (at c9a3ab1, 6 cores)
was cut off with the machine before its verdict. Every check that had
reported by then passed, among them structure, equiv and rtl against the
patched RTL, frozen (7 of 7 items against the base's final database),
gatesim (24 of 24), slack (39 of 39), clocks, electrical, IR, LVS and the
function checks on the patched bench. DRC, routing and goals had not
reported, so signoff-r1 has no verdict and signs nothing off.
