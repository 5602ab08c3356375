RTL freeze
==========

The RTL is frozen at commit ad93a88. No file under ``rtl/`` has changed
since, and a later change needs a reason from a report, a review or a failing
test.

With the testbench of commit 9db0d5e the frozen RTL passes every bench run, reaches 100% of lines and branches
(``signoff run --only coverage``), and the mutant bars (29 of 30 over all
modules, 16 of 20 in control logic).

=======================  ====================================================
Figure                   Value
=======================  ====================================================
Synthesized instances    93,364 (93,352 standard cells and 12 macros)
Standard-cell area       11,476 um2, macros 8,427 um2
Core                     263.088 x 164.430 um (46.01%, aspect 1.6000)
Die                      267.408 x 168.750 um (45,125 um2)
=======================  ====================================================

The core follows from 46% utilization at an aspect of 1.6, as the
specification derives (Floorplan, Outline). The floorplan script now takes
this outline as fixed, and the floorplan check fails any database whose core
or die differs from it.

Changes after freeze
--------------------

- ``rtl/gre_ingest.sv``: each Gray pointer keeps only its low three bits in
  registers, and its top bit is the binary pointer's top bit. Reason: the
  sign-off ``rtl`` check of run signoff-1 (Sign-off passes) found that
  synthesis had merged the two equal registers, so the netlist had no
  partner for the RTL's top Gray bit, and the queue's read side differed
  from the RTL from there on. The hardware is the same; the bench, coverage
  and mutant checks pass again with the same five survivors, and the
  four-state check passes.
- ``flow/synth.tcl`` (not RTL): arrays are mapped to one register per word
  before generic synthesis, for the same check: the memory passes had
  merged words of the lanes' element pipeline into wide words with other
  indices.

The synthesis after both changes has 93,172 instances (11,480 um2 of standard
cells); from it the outline would be 263.142 um wide, so the frozen outline
stands at 46.02%.

Mutants that survive are listed with the reason no port shows them. The
list is that of ``signoff run signoff/gre.toml --only
lock,design,bench,coverage,mutants``, with the ingest run's reload and
stalled-burst phases in the testbench: 30 of 30 caught over all modules and
17 of 20 in control logic. That run catches the read pointer bit 0 stuck at
0 on the queue's write side (``ing_ready`` then falls after the eighth beat of
a stalled burst instead of the ninth) and ``hold_user`` never loaded (a
one-beat reload then gives a result that is neither the old channel nor the
new one).

- The lane pipeline's clock gate held on (``access_ce`` stuck at 1 in the
  enable of lane 0) only loads pipeline registers on idle cycles, and every
  such value is replaced before an element uses it, so it costs power only.
- A lane accumulator loading on idle cycles (lane 2) is overwritten by
  element 0 of the next pass before it is read. The last element of a pass
  enters the accumulators at the edge that ends cycle 10 of the next slot,
  and the reduction takes the sums at the following edge.
- A lane's ``stage_valid`` without reset (lane 3) is cleared within every
  legal reset. The shortest, 24 ns, holds ``rst_n`` low over at least 19 clk
  edges. The registered core reset rises at the first of them and is then
  sampled high at 21 edges, 18 with the pin low and 3 while the synchronizer
  releases (19 in test mode, which bypasses it). ``issue_valid`` is cleared
  at the first of these edges, and the nine stages shift its 0 through by the
  tenth, so ``stage_valid`` is 0 well before the reset ends, and from then on
  the design and the mutant hold the same state. Only a reset shorter than
  the interface allows, which the proof may apply, leaves elements in the
  pipeline.

The specification states the first two rules (Scan and clock gating). The
testbench may not reach inside the design, and the mutant netlist is
flattened without the names of the lane's enable and accumulators, so
neither rule is checked there. Since 9d2b65a ``tests/acc_read`` (part of
``make ci``) proves the read side of the second with the sequencer's inputs
free after a reset: each read of the accumulators follows a load by element
0, and no clk edge since has found the ACC stage empty. A copy whose read
comes one cycle late fails it. That the mutant's accumulator then equals the
design's at each read follows from the accumulator's ten lines, and was seen
in simulation (all twelve bench runs pass with every lane's ``acc_q``
mutated by hand), but is not part of the proof. The clock-gate rule is not
checked.

With the mended RTL the sign-off's draw differs from run to run. In
signoff-13, signoff-c6 and release-4 it sets the clock-gate mutant (101)
aside by its own rule, as a change of a RAM's idle pins, unused reads,
order of words or scan mode only, and draws the lane 2 accumulator (111)
in its place, so 111 and lane 3's ``stage_valid`` (102) survive. In
signoff-r8, release-r2, release-c4 and the ``--only`` runs of CI at
901210d, 101 and 102 survive. Each run catches 18 of 20 in control logic.
