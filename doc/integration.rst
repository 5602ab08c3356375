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
an SRAM is an estimate. The models were not compared with flat timing of a
level above.
