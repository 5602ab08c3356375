Integration notes
=================

Isabela-GRE is one hard block of the baseband, repeated once per carrier. It
is delivered as a routed layout with its abstract, timing views, netlist and
parasitics, built by ``make`` from this repository. This page gives what the
level above must provide and may expect.

Clocks and resets
-----------------

=============  ==========  ===================================================
Pin            Frequency   Source and relation
=============  ==========  ===================================================
``clk``        800 MHz     core clock of the carrier's cluster
``clk_ing``    491.52 MHz  from the channel estimator; asynchronous to ``clk``
=============  ==========  ===================================================

Both clocks must run while either reset is low. Each reset pin is
synchronized inside the block in both domains, so either may be driven
asynchronously, but it must stay low for at least 24 ns. The outcomes of each
reset are in the interface specification (Resets). The scheduler must be in
reset while ``rst_n`` is low, and the estimator while ``rst_ing_n`` is low,
because ``req_ready`` and ``res_valid`` fall with ``rst_n``, and ``ing_ready``
with ``rst_ing_n``, at no fixed point of their clock. In scan test both clocks
run at 100 MHz and ``test_mode`` makes the reset pins act directly.

Port budgets
------------

The budgets count from the mean arrival of the block's clock at its
registers, which the block's timing views already contain.

=========================  =========  ============  ============================
Ports                      Clock      Input delay   Output delay
=========================  =========  ============  ============================
``ing_*``                  clk_ing    815 ps (40%)  815 ps
``req_*``, ``res_*``       clk        625 ps (50%)  625 ps
``test_mode``, ``scan_*``  clk        50%           50%
=========================  =========  ============  ============================

Inputs are characterized with a BUFx2 driver, with 4 fF of load on the
ingest outputs and 10 fF elsewhere. The estimator abuts the west edge, where
the ingest pins lie; the scheduler's request and result pins lie on the east
edge.

Output slew
-----------

The slew at each output pin at SS, the larger of its rising and falling
slews, from flat timing of the final layout with its extracted SPEF, under
the constraints' loads (4 fF on ``ing_ready``, 10 fF elsewhere), and the
largest load at the pin that keeps it within the cells' 320 ps limit,
interpolated between the timing models' sweep points (1 to 80 fF). The
kit's tables end at 320 ps of input slew, so the cell that receives an
output at a level above must not see more. The scan outputs switch only in
shift mode, at 100 MHz. ``gre_respin`` keeps the base's wires on every net
that its changes do not touch, and was not measured apart.

``gre`` (clean-8, views-2 and ``flow/port_report.tcl``):

==========================  ============  ==============================
Outputs                     Slew (ps)     Largest load for 320 ps (fF)
==========================  ============  ==============================
``ing_ready``               49.9          57.0
``req_ready``, ``res_*``    40.6 worst    over 80
``scan_out[0]``             406.9         2.5
``scan_out[1]`` to ``[6]``  279.5 worst   13.8 (``scan_out[6]``)
``scan_out[7]``             737.9         none (518.4 ps at 1 fF)
==========================  ============  ==============================

The base's scan output buffers stand beside the last flop of each chain, and
its layout is taped out. ``scan_out[7]``'s buffer is 251 um from its pin,
and that wire alone gives 518.4 ps at the pin under 1 fF. A level above
must take ``scan_out[7]`` into one buffer input placed at the pin, with as
little wire as it can, time that path flat from the block's netlist and
SPEF, and accept a slew there beyond the kit's characterized range, in
shift mode only. ``scan_out[0]`` must see at most 2.5 fF, for example a
BUFx2 input (0.5 fF) within 10 um of M4 wire (0.19 fF/um). The other scan
outputs take up to 13.8 fF, ``ing_ready`` up to 57.0 fF and the other
functional outputs more than 80 fF.

``gre_compact`` places its ``scan_out`` buffers at the pins
(``scan_port_ends``). On its layout in release 1.2 (clean-9, whose final
DEF equals that of the development layout compact-5), ``flow/port_report.tcl``
at SS with the flow's extraction reads every scan output's slew at the pin
within 72.54 ps (``scan_out[7]``) and every other output's within 41.59 ps
(``req_ready``) under the constraints' loads, inside the cells' 320 ps
without a buffer at the level above.

Physical
--------

The block uses M1 to M7. Its supply pins are the M7 straps, which lie
between the strips kept free for the fronthaul buses (a third of the M7
tracks, in twelve evenly spaced strips). The level above must not route
over the block on M1 to M7 except in those strips, and feeds VDD and VSS on
the M7 straps. The static drop inside the block is budgeted at 3% of the
supply per rail, so the level above must keep its own drop to the M7 pins
within the share that the chip's budget leaves.

Spare cells
-----------

The layout holds spare groups (inverter, buffer, NAND2, NOR2, AND2, OR2,
XOR2, XNOR2, AOI21, OAI21, AO22, tie cells and a scan flop), so that a
metal-only change can be made without moving any cell.

Revisions
---------

Two revisions are delivered from the same placement. ``gre`` is the base.
``gre_respin`` adds change 1 (saturating coefficient) and change 2 (the
low-energy status in result bit 63), wired from spare cells of the base on
metal and via layers only (M1 to M7 and V1 to V6 in the latest build); its
pins, outline, placement, clock tree and every device layer are those of
the base. The interface specification states how each
revision's result word differs.

Hand-off views
--------------

``make signoff`` writes each revision's views with ``flow/views.tcl``, under
``build/flow/views`` for the base and ``build/respin/flow/views`` for the
respin:

=====================  ======================================================
File                   Contents and what it was checked against
=====================  ======================================================
``gre.gds``            layout, the same file that sign-off's DRC and LVS
                       judge
``gre.lef``            abstract with pins and obstructions, from the final
                       database
``gre.v``              netlist of the final database, which sign-off's
                       ``equiv`` and ``rtl`` prove and gate simulation runs
``gre.spef``           parasitics from the kit's extraction rules; the rules
                       hold one RC corner, so one file serves SS, TT and FF
``gre_SS.lib``,        timing models with the latest clock-to-output arcs,
``gre_TT.lib``,        read for max analysis
``gre_FF.lib``
``gre_SS_early.lib``,  the same models with the earliest clock-to-output
``gre_TT_early.lib``,  arcs, read for min analysis
``gre_FF_early.lib``
``gre_func.sdc``,      constraints of each mode as the flow and sign-off read
``gre_shift.sdc``      them
=====================  ======================================================

The timing models rest on the typical-only fakeram views, so any arc through
an SRAM is an estimate.

Timing models
-------------

Each corner's models are generated by ``flow/views.tcl`` and
``flow/views_lib.py`` from flat timing of the final netlist with its SPEF.
The ports are timed with zero port delays, func mode's case analysis and the
two clocks asynchronous, at seven points of input slew (5 to 320 ps) and
output load (1 to 80 fF), each point in a session of its own. The tables
follow from the slacks:

=====================  ======================================================
Arc                    Value at each point
=====================  ======================================================
``setup_rising``       clock period minus the input's setup slack, by data
                       slew
``hold_rising``        the input's hold slack, negated, by data slew
``rising_edge``        clock period minus the output's setup slack (its
(late model)           latest arrival), by load, with the slew at the pin
``rising_edge``        the output's hold slack (its earliest arrival), by
(early model)          load, with the slew at the pin
=====================  ======================================================

An input's capacitance is given as a range, from the pin capacitance of its
receivers (min) to the whole net with its wire (max). The clock pins, their
insertion delays and the cell's area are those of ``write_timing_model``,
whose other arcs are replaced. A level above must read both libraries of a
corner, since OpenSTA uses only the first of two arcs between the same pins::

    read_liberty -corner SS -max gre_SS.lib
    read_liberty -corner SS -min gre_SS_early.lib

The clock-to-output arcs include the port buffer, the wire to the pin and the
internal clock latency, so a level above times the block's clock pins as
ideal ends of its own tree. These ports carry no arc, and are untimed in flat
timing as well:

===============================  =============================================
Ports                            Reason
===============================  =============================================
``req_data[47:43]``,             reserved request bits, which the netlist
``req_data[61:56]``              leaves unconnected
``res_data[31:24]``,             reserved result bits (and the spare status
``res_data[61:43]``,             bit of the base), driven by tie cells
``res_data[63]``
``test_mode``, ``scan_en``       held at 0 by func mode's case analysis
``scan_in[0]``, ``scan_in[1]``,  timed against clk while their chains start
``scan_out[0]``                  or end on clk_ing flops, so they cross
                                 between the asynchronous clocks in func
                                 mode; shift mode's constraints time them
===============================  =============================================

In the respin, ``res_data[63]`` carries the low-energy status and has arcs.

Timing models against flat timing
---------------------------------

``make views-check`` (``flow/views_check.tcl``) times the block's ports at
SS, TT and FF twice, each side of each corner in a session of its own: flat,
from ``gre.v`` and ``gre.spef``, and through the models, as one cell in a
wrapper with the same ports. Both sides read the same constraints: the two
clocks at their periods and asynchronous to each other, func mode's case
analysis, the block's drivers and loads, and zero port delays. It compares
each port's worst setup and hold slack, and fails where the model's slack is
more than 5 ps more optimistic than the flat one, or where a port is timed on
one side only. ``make views-check-bad`` runs it on flat FF timing against the
SS models, whose slow clock-to-output hides hold misses at a level above, and
passes only if that fails. ``make signoff`` runs both on each level's views.
Neither was run against a level above.
