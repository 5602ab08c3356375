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
  sign-off ``rtl`` check of run signoff-1 (runs/signoff.rst) found that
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

Mutants that survive are listed with the reason no port shows them:

- The lane pipeline's clock gate held on saves power only.
- A lane's ``stage_valid`` without reset clears within 9 cycles of the 19
  that the shortest legal reset lasts.
- A lane accumulator loading on idle cycles is overwritten by element 0 of
  the next pass before it is read.
- The ingest queue's read pointer bit 0 stuck at 0 makes the queue act as 7
  entries, which only moves when ``ing_ready`` falls.
- ``hold_user`` never loaded lets a reload land in a member's first pass,
  whose outcome the interface leaves free.
