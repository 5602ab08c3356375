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
reset are in the interface specification (Resets). In scan test both clocks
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
M1 to M6 only; its pins, outline, placement, clock tree and every device
layer are those of the base. The interface specification states how each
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
``gre_SS.lib``,        timing models, each written in a session with only its
``gre_TT.lib``,        corner loaded and without a driving cell on the clock
``gre_FF.lib``         ports, so that the fast view keeps the fast
                       clock-to-output
``gre_func.sdc``,      constraints of each mode as the flow and sign-off read
``gre_shift.sdc``      them
=====================  ======================================================

The timing models rest on the typical-only fakeram views, so any arc through
an SRAM is an estimate.

Timing models against flat timing
---------------------------------

``make views-check`` (``flow/views_check.tcl``) times the block's ports at
SS, TT and FF twice, each side of each corner in a session of its own: flat,
from ``gre.v`` and ``gre.spef``, and through the model, as one cell of
``gre_CORNER.lib`` in a wrapper with the same ports. Both sides read the
same constraints: the two clocks at their periods and asynchronous to each
other, func mode's case analysis, the block's drivers and loads, and zero
port delays. It compares each port's worst setup and hold slack, and fails
where the model's slack is more than 5 ps more optimistic than the flat one,
or where a port is timed on one side only. It was not run against a level
above.

On release 1.0's views (run views-1, runs/views.rst) the check fails. The
most optimistic model slacks against flat timing, in ps:

======  =============  =================  ================  ===============
Corner  Setup, inputs  Setup, outputs     Hold, inputs      Hold, outputs
======  =============  =================  ================  ===============
SS      none           61.2 scan_out[7]   11.0 ing_valid    93.7 req_ready
TT      none           64.2 scan_out[7]   7.2 ing_valid     63.5 req_ready
FF      none           65.8 scan_out[7]   5.3 ing_valid     47.9 res_valid
======  =============  =================  ================  ===============

The causes, read from the check's paths and from the source of OpenSTA's
``write_timing_model``, which writes the models:

- An output has one clock-to-output arc, made from its latest arrival, so a
  level above reads the latest arrival as the earliest too. Hold on
  ``req_ready``, ``res_valid``, ``res_data`` and ``ing_ready`` at a level
  above is optimistic by up to 93.7 ps at SS and 47.9 ps at FF, since their
  earliest paths are shorter than their latest.
- An input pin carries its whole net's capacitance as one lumped load, so the
  driver's delay into it comes out longer than on the real RC net: setup is
  pessimistic by up to 20.8 ps (``rst_ing_n`` at SS), and hold optimistic by
  up to 11.0 ps at SS and 5.3 ps at FF (``ing_valid``, the widest fanout).
- An output's arc is made at no external load, and the load enters only
  through the port buffer's own table, not through the wire behind it. The
  scan outputs' buffers sit beside the last flop of each chain, and
  ``scan_out[7]``'s lies 251 um across the block from its pin (slew 738 ps at
  the pin at SS), where the 10 fF load adds about 61 ps that the model
  misses. Setup on the scan outputs is optimistic by up to 65.8 ps; in
  shift mode at 100 MHz they have a 5 ns output budget, and sign-off's
  shift setup at SS passed in release-2.

Until the models carry early arcs, a level above should time the block's
ports flat, from ``gre.v`` and ``gre.spef``, or take each output's earliest
arrival from the check's ``views/check/flat_CORNER.tsv``: with zero output
delay, an output's hold slack there is its earliest clock-to-output under the
characterized load.
