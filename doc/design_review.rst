Design review
=============

The plan was reviewed before the RTL was written, against the requirements,
by working concrete cases through it: sustained operation; limits, errors and
mode changes; and the budgets of area, pins, timing, power and cells. A
second reading of the plan added cases S1 to S6. Each finding below was shown
with a failing case, and the plan was corrected. The last column names the
test or run that covers the fix; "open" means that it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 30 28

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the coefficient's exponent taken from the basis energy alone, two
       users at correlation 0.9 give a mantissa of 461 at 2^14 per antenna
       and 0.45 at 2^9, which rounds to 0, so nothing is subtracted and the
       rate term is 2.3 bits high.
     - serious
     - Coefficient formed on mantissas and normalized to a 10-bit I/Q
       mantissa under one shared exponent (Numerics, Coefficient).
     - Bench run ``extreme`` (the pair at 2^14 and 2^9, and the level sweep
       from 2^6 to 2^15) against the model; the model's error-bound sweep.
       The bench passes in the sign-off of the clean run (signoff-5).
   * - R2
     - Member 1 at +32767 everywhere and member 2 with antenna 0 at +32767
       and the rest at -32767 give c = -0.96875 and v0 = 64,510, which wraps
       in 16 bits, so E2 is 18 dB low.
     - serious
     - Block exponent for each user and normalization with 4 bits of
       headroom (Numerics, Block exponent and normalization).
     - Bench run ``extreme`` (the overflow pair), passing in signoff-5.
   * - R3
     - With synchronous resets only, req_ready stays 1 for an edge after
       rst_n falls and a group is accepted and dropped; a reset spread over
       thousands of flops splits a domain across two edges; a gated register
       whose clock is off is never reset.
     - serious
     - Four reset synchronizers gating the ready and valid outputs, logic
       reset from one register after them, clock gates on during reset.
     - Bench runs ``reset_core``, ``reset_ingest`` and ``reset_both``, and a
       test-mode reset in every run; the four-state simulation from all-X
       (``tests/xcheck``), which also fails on a copy with a reset removed.
       All pass, on the RTL after the Gray pointer change too. Sign-off
       crossings passes on the final-1 netlist (run signoff-1), the final-3
       netlist (run signoff-3) and the netlist of the clean run clean-3
       (signoff-5), whose gate simulation passes its 20 runs.
   * - R4
     - Saturating raw upper bits needs 4W + 18 gates, over 30 for the W that
       small basis vectors need, and the spares would sit 45 to 68 um from a
       loop stage without slack.
     - serious
     - Shared exponent and timed range flags in the base; change 1 is 18 AO22
       and a few inverters on the broadcast stage, which keeps 300 ps of
       slack at SS; a spare cluster beside the quantizer register.
     - Spare cluster of 20 AO22, 4 NOR2 and 4 inverters placed beside the
       quantizer register (run stitch-1), and still there on the final-1
       database: ``flow/check_spares.tcl`` finds all 20 AO22 within 5.3 um
       and the 8 NOR2 or inverters within 4.9 um of the coefficient flops.
       On the database of the clean run clean-3 it finds 21 AO22 within
       9.57 um and 8 NOR2 or inverters within 5.18 um of their center.
       The kept nets survive synthesis and placement, where the placement
       stage keeps each name on its logical driver. The respin stage
       (respin-3) wires change 1 from 18 of these AO22 and leaves 743.9 ps
       of setup slack at SS on the broadcast stage; the respin's bench runs
       ``saturate`` and ``extreme`` pass (signoff-r2). respin-8, whose
       route runs in rounds and ends with a line-end fix, leaves 745.95 ps
       there, and its sign-off signoff-r4 passes, these runs included.
       Release 1.0's respin stage respin-9 (clean-6) leaves 745.95 ps
       again, and its sign-offs signoff-r5 and release-r1 pass, these runs
       included. On the mended base, held M2 wires leave three of the 20
       AO22 without free tracks over their inputs, so respin-10 (clean-12)
       takes 17 of them and one AO22 of the spare grid. It leaves 741.06 ps,
       and signoff-r8 passes. On clean-13's base the rule blocks six of the
       20, so respin-11 takes 14 of them and four AO22 of the grid; it
       leaves 624.79 ps, and signoff-r9 passes.
   * - R5
     - A sticky bit from the bare range flag reads 1 after reset, because the
       reciprocal's input is 0, and bit 63 driven straight to the port
       changes under backpressure.
     - moderate
     - Clamp condition qualified by the input strobe; bit 63 from a spare
       flop loaded with the result register; spare flops beside it.
     - Spare flops beside the result register: 5 within 2.5 um of its
       center on the final-1 database and within 3.02 um on the final-3
       database and on clean-3's (``flow/check_spares.tcl``). respin-3
       builds the change from two of these flops and five gates, and the
       bit-63 checks of every respin bench run pass, with ``low_energy``
       covering resets and backpressure (signoff-r2, and signoff-r4 on
       respin-8, whose gate simulation passes all twelve runs too; in
       release 1.0, signoff-r5 and release-r1 on respin-9 pass them in RTL
       and gate simulation).
   * - R6
     - Three lanes take 792 cycles a group; five need 13 macros and leave 7
       loop cycles; six leave 5 loop cycles against the 6 needed.
     - moderate
     - LANES fixed at 4; elaboration stops on any other value.
     - ``tests/elab/lanes.sh`` (LANES = 3, 5 and 6 stop elaboration);
       ``FIGURE cycles_per_group`` of run ``workload`` gives 576, in
       signoff-5 as well.
   * - R7
     - Two contexts loaded together finish 16 cycles apart, so single result
       intervals alternate between 16 and 1136 cycles.
     - moderate
     - Throughput is the mean (t[n+2m] - t[n]) / 2m with m of at least 4; a
       second run starts the contexts at other offsets.
     - Bench runs ``workload`` and ``offset``, both 576 (signoff-5).
   * - R8
     - 756 spares are 1.5% of 50,000 cells, but hold buffers and the tree
       bring the count above 55,000, which leaves 1.36%.
     - moderate
     - About 2% inserted at placement; count and distance checked on the
       final database.
     - 1,955 spares (2.21%) inserted at placement (run stitch-1). On the
       final-1 database ``flow/check_spares.tcl`` (in ``make signoff``, and
       failing on the broken copies of ``tests/cases/spares_bad.tcl``) counts
       1,955 of 96,331 cells (2.03%) and puts every cell within 18.58 um of
       a full group; on the signed-off final-3 database, 1,941 of 96,238
       (2.02%), every cell within 19.93 um, and the same on clean-3.
   * - S1
     - At the top of the shifter's range a coefficient of +600 + 5j wraps to
       -424 in I; saturating by bit 9 then gives -512, and one shared flag
       also saturates Q, so the lanes get -512 + 511j.
     - serious
     - Bit 9 keeps the true sign and only bits 8 to 0 wrap; one range flag
       for each component, ORed for the result word.
     - Model self-test of that case and its mirror images with and without
       change 1; bench run ``extreme`` (groups with the flag set, signoff-5);
       respin bench run ``saturate`` with I, Q and both components
       saturated in every sign (signoff-r2).
   * - S2
     - Quads 15 to 1 written near 16,000 and then quad 0 near 100 leave an
       exponent of 8 from quad 0 alone, and the first pass overflows.
     - serious
     - Loads specified quad 0 first and quad 15 last; running and committed
       exponents, the smaller of the two used, which also covers that
       descending case; beats of a user held during its members' first
       passes, and the exponent kept with the member.
     - Bench run ``ingest`` (the descending load and rewrites of users in
       flight, signoff-5); model self-test of the exponent rules.
   * - S3
     - A core-only reset closes ing_ready asynchronously to clk_ing, inside
       the setup window of the running estimator.
     - serious
     - ing_ready comes from a clk_ing register, closed through the clk_ing
       copy of rst_n; the write side resets after the port has closed.
     - Bench check that ing_ready changes only at clk_ing edges, in runs
       ``reset_core`` and ``reset_both`` (signoff-5).
   * - S4
     - The ports open at the synchronizer's release, one edge before the
       registered reset lets the logic go, so the first word is lost.
     - serious
     - Ready and valid are gated by the registered reset as well.
     - Bench check of an access in the first ready cycle after each reset
       (signoff-5).
   * - S5
     - Residual SRAMs turned by 90 degrees have gates across those of the
       rest of the die, which a FinFET process cannot make.
     - serious
     - Only R0, MY, MX and R180; residual SRAMs upright and staggered.
     - Floorplan check on the placed database, and on clean-3's final
       database.
   * - S6
     - A sequencer that sends only the energies it needs to the reciprocal
       gives no strobe for a group's last member, so change 2 can't see its
       low energy.
     - moderate
     - Every member's energy is strobed into the reciprocal unit, the last
       one included.
     - A probe of the base RTL counted one reciprocal strobe per member in
       runs workload (192) and mixed (266). The respin bench run
       ``low_energy`` has low-energy members first, in the middle and
       last, and ``mixed`` and ``ingest`` have one last (signoff-r2;
       signoff-r4 on respin-8 and, in release 1.0, signoff-r5 and
       release-r1 on respin-9, in RTL and gate simulation).

The plan of the compact derivative ``gre_compact`` (specification, Compact
derivative) was read the same way and gave D1 to D5. Run names refer to the
run record Compact derivative gre_compact.

.. list-table::
   :header-rows: 1
   :widths: 5 28 9 30 28

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The pin script leaves four empty slots between groups, so the 152
       east pins need 180 slots. At 0.288 um that is 51.6 um against the
       49.8 um free between the corner channel pairs.
     - serious
     - East pins at 0.240 um (five M4 tracks), west pins at 0.288 um; the
       pin script stops if the pins would not fit.
     - Floorplan check on compact-3's placed database (pins on their
       edges, inside the free span, on M4 tracks, no closer than the
       edge's pitch), and its broken copies with a pin on the wrong edge,
       beside a corner macro, off its track and crowded, each failing.
   * - D2
     - A 13 um spare grid gives 94 groups in the smaller core, about 1.41%
       of the cells, under the 1.5% floor.
     - serious
     - Pitch derived from the instance count (10.56 um, 139 groups,
       2.25% at the spare stage); the 20 um reach holds.
     - Spare-cell check on compact-3's final database.
   * - D3
     - The SI hold margin at FF (about 10 ps) is below the clock spread
       inside one gated branch, so most SI hold buffers stay; the rows are
       69% full at global placement, above the base's density setting,
       where the placer falls back to uniform density.
     - moderate
     - Chains re-ordered after the tree by clock leaf and location,
       membership and balance kept; placement density 0.74, set from the
       measured 0.69 minimum.
     - compact-1r (hold buffers by kind with and without the re-order),
       compact-3 (hold buffers, clock arrival by branch); global-route
       overflow of compact-1, compact-2 and compact-3.
   * - D4
     - The plan's base section called the residual SRAMs turned, which
       needs R90 or R270.
     - moderate
     - Base section rewritten: upright and staggered, as built.
     - Floorplan check's orientation rule on every level, and its broken
       copy with a residual SRAM in R90 on both levels.
   * - D5
     - Where the residuals overlap in y, 91 of the 267 pins of each south
       residual face the north residual's back across one 10.8 um channel.
     - moderate
     - North residuals moved 10.8 um toward the center, so the channel is
       21.6 um wide over the overlap.
     - Trial route of compact-1 (pin access of every pin), and the
       markers and unrouted nets at the residual pins in compact-3's
       detailed route.
