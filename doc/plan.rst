Isabela-GRE specification
=========================

Isabela-GRE is a massive-MIMO group rate evaluator. It holds the channel
estimates of 32 users, each over 64 antennas, and scores candidate groups of
up to eight users. For each member in order, the projections of its channel
onto the members already chosen are removed by modified Gram-Schmidt, and the
member's residual energy E is turned into a rate term log2(1 + S x E), where S
is the configured SNR scale. The group's score is the sum of the terms. The
block is one flat level, ``gre``, in ASAP7 at 800 MHz with 12 SRAM macros. A
metal-only respin of it, ``gre_respin``, carries two late changes.

The ports, packet formats and ordering rules are in the interface
specification (Isabela-GRE interface). This document gives the structure,
the numerics that the reference model fixes bit for bit, the timing plan,
and the floorplan.

Sizes
-----

The design has four complex lanes (``LANES`` = 4). A pass streams the 64
antennas of one vector through the four lanes, one antenna per lane per cycle,
so a pass takes 16 cycles. Member k of a group needs k passes, so an
eight-member group needs 1 + 2 + ... + 8 = 36 passes.

Two groups are in flight, in contexts A and B, which alternate 16-cycle slots.
With both contexts busy an eight-member group takes 36 x 32 = 1152 cycles in
its context, which is 576 cycles per group for the block. The requirement is
640 cycles or better.

``LANES`` is a parameter of ``gre``, and elaboration stops on any value but 4,
because only four lanes fit the memory plan:

==========  ======  ==========  =====================================================
Lanes       Pass    Per group   Reason against
==========  ======  ==========  =====================================================
3           22      792         over 640 cycles; 24 residual accesses per 22 cycles
4           16      576         chosen
5           13      468         passes do not fill four-antenna words, both channel
                                banks busy in every cycle, 7 cycles left for the lane
                                stages in the loop, 13 macros
6           11      396         5 cycles left in the loop against 6 for the multipliers
==========  ======  ==========  =====================================================

Pass schedule
-------------

A context runs the passes of its group in the order member 1 pass 1, member 2
passes 1 and 2, and so on up to member K pass K. In pass p of member k:

- The working residual v is read. In pass 1 it is the member's channel,
  normalized by the member's exponent. In later passes it is the residual
  written by the previous pass.
- For p > 1 the update v = v - c(p-1) q(p-1) is made with the coefficient of the
  previous pass, and the new v is written back.
- For p < k the lanes accumulate conj(q(p)) v over the 64 antennas. At the end
  of the pass the reduction turns the sum into the coefficient c(p).
- For p = k the lanes accumulate ``|v|^2``, which is the member's residual
  energy, and v is written as basis vector q(k).

In cycle t of a pass (t = 0 to 15), lane l handles antenna 4t + l. A context
starts a new group in its first slot after the previous one ends, so slots are
never left empty while groups are waiting, except for a slot in which a first
pass waits for an ingest beat on its user (see the interface specification,
Ingest queue). A context whose partner is idle still waits one slot between
its own passes.

Numerics
--------

Every format below is fixed by the reference model. Integer division rounds
toward minus infinity (floor), and every shift of a signed value is
arithmetic.

Block exponent and normalization
  The user's exponent e (0 to 15) is defined in the interface specification.
  A member's normalization shift is n = e - 4 (from -4 to 11). In the first
  pass each channel component x becomes x << n for n >= 0 and x >> -n for
  n < 0. The normalized channel's largest component is then below 2^11, and
  since projection never increases the norm, no residual element can exceed
  sqrt(128) x 2^11 = 23,170, which leaves the 16-bit residual its headroom.
  The residuals of a member are mantissas under its own n.

Update
  In pass p > 1, with coefficient mantissa (cI, cQ) (10-bit signed each) and
  shift h (0 to 24) from the previous pass, and basis element (qI, qQ) of
  q(p-1):

  - uI = cI qI - cQ qQ and uQ = cI qQ + cQ qI, exact (27-bit signed).
  - dX = (uX + 2^(h-1)) >> h for h > 0, and dX = uX for h = 0.
  - The new vX is (vX - dX) modulo 2^16, read as a signed 16-bit value.

  The modulo only matters after an out-of-range coefficient.

Projection and energy
  Each lane accumulates, over its 16 antennas, the products conj(q) v
  (real part qI vI + qQ vQ, imaginary part qI vQ - qQ vI), or vI^2 + vQ^2 in
  the energy pass, into a 37-bit signed accumulator for each part, which
  holds 16 products of full-scale 16-bit values without overflow. The
  reduction adds the four lanes into a 39-bit signed sum (AI, AQ). For the
  energy pass the energy EM is AI, which is never negative.

Reciprocal
  For a basis energy EM, the clamp condition is EM < 2^10. A clamped energy is
  taken as 2^10. With k = floor(log2 EM) (10 to 37) and
  m = floor(EM x 2^(11-k)) (2^11 to 2^12 - 1), the reciprocal mantissa is
  r = floor((2^23 - 1) / m), from 2048 to 4095, so 1/EM is close to
  r x 2^(-12-k). The reciprocal of every member's energy is computed,
  including the last member's, because the clamp condition with its input
  strobe is a respin connection point.

Coefficient
  The coefficient is c = A / EM(p) on mantissas, because the member exponents
  cancel between projection and update. From the lane sum (AI, AQ):

  1. t is the smaller of the leading-sign counts of AI and AQ in 39 bits. The
     mantissa is NX = floor(AX x 2^(t-26)) (13-bit signed), with the
     sum's exponent 26 - t.
  2. PX = NX x r (25-bit signed).
  3. s = 15 if the larger of ``|PI|`` and ``|PQ|`` is at least 2^23, else 14. The
     quantized mantissa is qX = PX >> s (10-bit signed).
  4. The coefficient exponent is ce = s + 14 - t - k, and the update shift is
     h = -ce.

  The update shifter covers ce from -24 to 0. Below -24 the coefficient is
  zero (qI = qQ = 0, h = 24). If AI = AQ = 0 the coefficient is zero with
  h = 24. Above 0, with d = ce, component X is out of range if qX x 2^d lies
  outside -512 to 511. An in-range component is qX x 2^d. An out-of-range
  component keeps its true sign in bit 9, and bits 8 to 0 are bits 8 to 0 of
  qX x 2^min(d,9), so it wraps. Its range flag is set, and h = 0. Each
  component has its own flag, and the result word reports their OR over
  every coefficient of the group.

Rate unit
  For member energy EM > 0 with normalization shift n and configuration
  (snr_mant, snr_shift):

  1. j = floor(log2 EM), m16 = floor(EM x 2^(15-j)) (16 bits).
  2. z = m16 x snr_mant (32 bits), and S x E = z x 2^X with
     X = j - 15 - 2n - snr_shift.
  3. w = floor(z x 2^(X+16)), and u = 2^16 + w, which is 1 + S x E with 16
     fraction bits. If w >= 2^64 - 2^16, u = 2^64 - 1.
  4. b = floor(log2 u) (16 to 63), f is the 8 bits of u below its leading
     one, and the term is (b - 16) x 256 + T(f), with the table
     T(f) = round(256 x log2(1 + f/256)) (0 to 255, halves rounded up).

  For EM = 0 or snr_mant = 0 the term is 0. A term is at most 12,287
  (48 bit/s/Hz), and the score, the sum of up to eight terms, fits in 24 bits.

Error bound
  For users whose I and Q components are independent Gaussian values with a
  standard deviation of 2^L/4, L from 6 to 15, at an SNR of 0 to 30 dB per
  antenna (S x 2^(2L-3) from 1 to 1000), and groups of up to eight, every
  in-range result's score must lie within 0.05 bit/s/Hz per member of
  double-precision modified Gram-Schmidt with the same SNR scale, for members
  whose exact residual energy times 4^(e-4) is at least 2^10. The reference
  model's own sweep measures the margin
  (see Verification).

Pipeline and the coefficient loop
---------------------------------

The lane pipeline has these stages, counted from the cycle in which an
element's residual SRAM word or channel SRAM data enters the lane:

======  =======================================================
Stage   Work
======  =======================================================
R1      channel SRAM output registered, or residual word element selected
R2      normalize (pass 1) or hold v; select q(p-1) and q(p) elements
U1      update products cI qI, cQ qQ, cI qQ, cQ qI
U2      product sums uI, uQ
U3      shift by h with rounding, subtract from v; new v registered
P1      projection products (or squares)
P2      product sums
ACC     accumulator
======  =======================================================

The update, subtract and projection stages (U1 to P2) take at most 10 cycles,
as the loop inequality 15 + L_acc + 6 < 32 + L_upd requires, where L_acc is
the latency from read to accumulator and L_upd from read to the update
multiplier. The loop then has six register stages from the last element's
product entering the accumulator to the coefficient in the lane:

======  ==================================================================
Edge    Register
======  ==================================================================
1       lane accumulators (closed in one cycle)
2       reduction sum (AI, AQ), at the block's center
3       normalized mantissa (NI, NQ), t
4       products (PI, PQ), exponent sum, reciprocal looked up
5       quantizer register: qI, qQ, h, range flags
6       lane coefficient register of the pass's context
======  ==================================================================

Edge 6 does only the broadcast. Its path from the quantizer register to the
lanes must keep at least 300 ps of setup slack at SS, because the first
respin change puts two levels of gates on it. Each lane holds one
coefficient register per context. The reciprocal of E(k) is first needed at
edge 4 of member k+1's pass k, at least 32 cycles after member k's energy pass,
so the reciprocal unit may take up to 20 cycles.

Memories
--------

==========================  =====  ===============================================
Macro                       Count  Use
==========================  =====  ===============================================
``fakeram7_256x32``         8      channel estimates, one antenna per word
``fakeram_256x128``         4      basis and working residuals, one per lane
==========================  =====  ===============================================

Antenna a of user u lives in channel SRAM a mod 8 at address 8u + a/8, with I
in bits 15 to 0. SRAMs 0 to 3 form bank 0 and 4 to 7 bank 1. In cycle t of a
first pass, lane l reads SRAM 4(t mod 2) + l, so the lanes read one bank per
cycle and the banks alternate. Lane l is wired to SRAMs l and l + 4. An ingest
beat for quad q fills the four SRAMs of bank q mod 2 at address 8u + q/2, in a
cycle in which that bank is not read.

Residual SRAM l holds the 16 antennas of lane l for each vector in four
128-bit words, word w holding antennas 4(4w + i) + l for i = 0 to 3 in bits
32i + 31 to 32i (I low). The address is {context, slot, word}, with slots 0
to 7 for the basis vectors q(1) to q(8) and slot 8 for the working residual.
The SRAM is single-port, so each four-cycle frame holds four accesses: read
v, read q(p-1), read q(p) and write the new v. The writes of one pass fall in
the frames of the next slot, which belongs to the other context, and the next
pass of the same context reads v only after its last write. Every SRAM sits
behind a wrapper. The fakeram views are typical only, so every figure that
rests on them is an estimate.

Units
-----

The first column of counts is the estimate made before the RTL, and the
second the first synthesis of the whole RTL (ASAP7, LVT, before scan and the
clock tree).

======================  =============================================  ========  ==========
Module                  Function                                       Planned   Synthesis
======================  =============================================  ========  ==========
``gre_lane`` x 4        normalize, update multiplier, subtract,        8,500     17,842 to
                        projection multiplier, accumulator, residual             17,917 each
                        word packing
``gre_reduce``          lane sum, normalization, reciprocal product,   4,000     6,257
                        quantizer, broadcast, reciprocal store
``gre_recip``           exact reciprocal of a basis energy             1,500     1,074
``gre_rate``            S x E, log2 by leading one and table, score    2,500     5,372
``gre_seq``             request decode, configuration, two contexts,   3,500     2,759
                        slot schedule, SRAM addressing, result queue
``gre_ingest``          asynchronous queue, exponents, channel writes  2,500     6,265
wrappers                ``gre_sram_256x32``, ``gre_sram_256x128``,               in parents
                        ``gre_clock_gate``, ``gre_sync``,
                        ``gre_reset_sync``
total                   logic before scan and the clock tree           48,000    93,352
======================  =============================================  ========  ==========

Cell count
  The synthesis of the current RTL gives 93,352 standard cells (11,476 um2),
  of which
  10,116 are flip-flops (8 in the reset synchronizers) and 55 clock gates,
  against the estimate of 48,000.
  The planned size is corrected to about 93,000 cells before scan and the
  tree. Almost all of the difference is in the lanes. Each lane holds four
  10 x 16 update products and eight 16 x 8 projection partial products in
  single pipeline stages, which the 1.25 ns period at SS needs, and the
  synthesis maps their adders to parallel-prefix carry trees for the same
  reason. The queue of ``gre_ingest`` alone holds 1,128 flip-flops. The
  design is neither padded nor cut to meet the estimate. The sign-off limit
  on the synthesized size is 1.5 times the specification's ceiling of
  100,000 cells.

The respin connects to nets that keep their names through synthesis:
``coef_oor_i`` and ``coef_oor_q`` (quantizer range flags), ``coef_i`` and
``coef_q`` (quantizer mantissas), ``recip_clamp`` (clamp condition),
``recip_in_valid`` (reciprocal input strobe, one per member energy),
``res_load`` (result register load enable) and ``core_rst`` (the core's
synchronous reset).

Clocks, resets and crossings
----------------------------

``clk`` (1.25 ns) and ``clk_ing`` (2.0345 ns) are asynchronous. Ingest beats
cross in an eight-entry queue with Gray-coded pointers, each pointer bit
passing a two-stage synchronizer. Every crossing is bounded by a maximum
delay of 1.25 ns.

Each reset pin has a synchronizer in each domain, four in all, asserted
asynchronously and released after two edges of its clock. The logic of a
domain resets synchronously from one register stage after its synchronizers,
so the whole domain enters and leaves reset on one edge, and every clock gate
is on while its domain is in reset.

- ``req_ready`` and ``res_valid`` are gated by the core synchronizer's output
  and by the registered core reset, so they fall in the cycle in which
  ``rst_n`` falls and rise only after the logic behind them has left reset.
- ``ing_ready`` comes from a clk_ing register. It falls at once with
  ``rst_ing_n``, through that synchronizer's output, but a core-only reset
  reaches it through the clk_ing copy of ``rst_n``, so ``ing_ready`` never
  changes out of step with clk_ing while the estimator runs. The queue's write
  side resets one cycle after ``ing_ready`` has closed.
- Either reset empties the queue on both sides.

The minimum reset length follows from the slowest path that a reset must
clear: ``rst_n`` reaches the queue's write side through two synchronizer
stages, the registered reset and one more stage, four clk_ing edges or
8.1 ns, and the queue's read side must stay in reset until the write side is
empty. 24 ns covers that with margin, plus the clk edges.

Scan and clock gating
---------------------

Every register of the logic has a scan twin, because all logic resets
synchronously. The four reset synchronizers are the only asynchronous
flip-flops; ASAP7 has no scan flop with an asynchronous reset, so they stay
out of the chains, and in test mode the reset pins bypass them. Scan flops
are swapped in after the floorplan and stitched by location after global
placement into 8 chains balanced within one flop, with a lockup latch where
a chain changes clock. Clock gates are instances of ``gre_clock_gate`` with
their test enable on ``scan_en``. In shift both clocks run at 10 ns.

The pipeline registers of a lane share one clock gate. Its enable is 1 while
the lane is in reset, while an element is issued to the lane or stands in
any of its nine stages, and while a residual access is issued, at the SRAM
or being read back. In every other cycle the lane is idle and the enable is
0, so its pipeline registers, the accumulators among them, keep their
values. The accumulators load only in a cycle in which an element stands in
the ACC stage. The reduction reads them only in the cycle after element 15
of a pass has loaded them, and each pass's 16 elements follow each other
through the ACC stage without a gap, from element 0, so what they hold
between passes is never used.

Spare cells
-----------

Spare groups hold every spare type: inverter, buffer, NAND2, NOR2, AND2, OR2,
XOR2, XNOR2, AOI21, OAI21, AO22, tie cells and a scan flop on ``clk``,
stitched into a chain. They stand on a grid that puts every standard cell
within 20 um of a group. About 2% of the instances are inserted at placement,
so that at least 1.5% of the final standard cells, fill, taps and decap aside,
remain spares after repair, the tree and hold buffering. A cluster of at least
20 AO22 and 4 NOR2 or inverters stands beside the quantizer register, and
spare flops stand beside the result register.

Floorplan
---------

Outline
  The outline is a rectangle 1.6 times as wide as high, at 46% starting
  utilization, counting synthesized standard cells and macros over the core.
  The synthesis gives 11,476 um2 of cells, and the macros take
  8 x 351.1 + 4 x 1404.5 = 8,427 um2, so the core needs 43,267 um2. Rounded to
  the site and row grid it is 263.088 x 164.430 um (46.01%, aspect 1.6000),
  inside a die of 267.408 x 168.750 um with a margin of 2.16 um, a common
  multiple of the row height and the M4 pitch. The floorplan script derives
  the outline from each synthesis until RTL freeze. Since then the script
  takes this outline as fixed and prints the one a new synthesis would give,
  and the floorplan check holds every database to this core and die, to the
  nanometre.

Macros
  Macros may stand only in R0, MY, MX or R180, because the fins and gates of a
  FinFET layout run in one direction, so the residual SRAMs stand upright. Two
  upright residual SRAMs (84 um each) do not fit above one another in a core
  164 um high, so they are staggered: RES0 and RES1 hang from the north edge
  and RES2 and RES3 stand on the south edge, shifted along x so that no two
  overlap. Each channel pair stands at a corner. Every macro has its pin edge
  toward its lane and the center, with a pin channel of 10.8 um in front of
  it, which leaves 6.48 um of rows between the halos for the hold buffers of
  the SRAM inputs. Each macro is moved by whole rows until its pins lie on M4
  tracks.

  ======  =======================  ======  ================  =================
  Macro   Instance                 Orient  Core x, y (um)    Lane
  ======  =======================  ======  ================  =================
  CH0     ``g_lane[0].u_chan0``    R180    0.000, 122.040    0, north-west
  CH4     ``g_lane[0].u_chan1``    R180    19.170, 122.040   0, north-west
  CH1     ``g_lane[1].u_chan0``    MX      254.718, 122.040  1, north-east
  CH5     ``g_lane[1].u_chan1``    MX      235.548, 122.040  1, north-east
  CH2     ``g_lane[2].u_chan0``    MY      0.000, 0.000      2, south-west
  CH6     ``g_lane[2].u_chan1``    MY      19.170, 0.000     2, south-west
  CH3     ``g_lane[3].u_chan0``    R0      254.718, 0.000    3, south-east
  CH7     ``g_lane[3].u_chan1``    R0      235.548, 0.000    3, south-east
  RES0    ``g_lane[0].u_resid``    R180    65.880, 78.840    0, north
  RES1    ``g_lane[1].u_resid``    MX      180.468, 78.840   1, north
  RES2    ``g_lane[2].u_resid``    MY      38.340, 0.000     2, south
  RES3    ``g_lane[3].u_resid``    R0      208.008, 0.000    3, south
  ======  =======================  ======  ================  =================

Pins
  The 141 ingest pins (``ing_*``, ``clk_ing`` and ``rst_ing_n``) are on the west
  edge on M4 at a pitch of 0.48 um, between the corner macros (y from 47.7 to
  120.6 um). The 152 request, result, clock, reset and test pins are on the
  east edge on M4 at a pitch of 0.384 um (y from 49.8 to 118.5 um).

Routing layers
  Signals use M1 to M7. M7 runs vertically, and a third of its tracks, in
  evenly spaced strips across the width, carry no project shape: routing
  blockages keep signals out and the M7 supply straps lie between the strips.
  Of the 4,178 M7 tracks, strips of 117 tracks repeat every 348 tracks, which
  reserves 33.6%. Macros obstruct M1 to M4, so M5 to M7 pass over them.

Power grid
  M1 rails, M2 rails joined to them, M5 and M6 straps over the whole core and
  the macros, and M7 straps as the block's supply pins. Static drop at SS with
  each SRAM at 1.5 mW must stay within 3% per rail.

Compact derivative
------------------

``gre_compact`` is the released RTL, testbench, constraints and ports in a
smaller outline for a cost-reduced SoC. Every target of the base stands,
except that the die-area goal becomes a ceiling of 32,150 um2. Synthesis is
shared: the derivative's stages start from the base's synthesized netlist
and build in a folder of their own. The flow takes the outline, macro plan,
pin pitch, placement density, spare pitch and two clock-tree options from
``flow/variant_gre_compact.tcl``. Without it every option keeps the base's
value, so the base's stage outputs are unchanged.

Outline
  1.6:1 at 65% starting utilization by the base's accounting: the 19,903 um2
  of synthesized cells and macros need 30,620 um2 of core. On the site and
  row grid that is 4,096 sites by 512 rows, 221.184 x 138.240 um (65.10%,
  aspect 1.6000), in a die of 225.504 x 142.560 um (32,148 um2, 28.8% below
  the base) with the base's 2.16 um margin. The floorplan check holds every
  database of the derivative to this core and die.

Macros
  The orientation rules, corner channel pairs and pin edges are the base's.
  Two upright residual SRAMs span 168 um against the 138.24 um core, so the
  north and south residuals of each side overlap over 31.1 um of y (north
  residuals from y = 52.92 um, once on M4 tracks). Over that overlap RES2's
  pin edge faces RES0's back, and RES3's faces RES1's. The north residuals
  are therefore moved 10.8 um toward the center, which doubles that channel
  to 21.6 um and leaves 34.4 um between the north residuals.

  ======  ======  =================  ======  ================
  Macro   Orient  Core x, y (um)     Macro   Core x, y (um)
  ======  ======  =================  ======  ================
  CH0     R180    0.000, 96.120      CH1     212.814, 96.120
  CH4     R180    19.170, 96.120     CH5     193.644, 96.120
  CH2     MY      0.000, 0.000       CH3     212.814, 0.000
  CH6     MY      19.170, 0.000      CH7     193.644, 0.000
  RES0    R180    76.680, 52.920     RES1    127.764, 52.920
  RES2    MY      38.340, 0.000      RES3    166.104, 0.000
  ======  ======  =================  ======  ================

Pins
  Each edge has 49.8 um free between the corner channel pairs and their
  halos (y from 46.32 to 96.12 um). The pin script leaves four empty slots
  between groups, so the 141 ingest pins take 153 slots and the 152 east
  pins 180. The west edge uses 0.288 um (six M4 tracks, y from 49.3 to
  93.1 um) and the east edge 0.240 um (five tracks, y from 49.7 to 92.7 um).

Density
  The placeable area is about 30,580 - 8,427 - 3,000 um2 of halos and
  channels, about 19,150 um2. About 13,000 um2 of standard cells after the
  tree, spares and hold buffers give a local density of about 68% (63% at
  global placement), against 41% in the base. Global placement's target
  density is set to 0.68. At the base's 0.62, below the rows' fill, the
  placer would spread the cells uniformly.

Spare cells
  The spare grid's pitch is derived from the instance count. Groups aim at
  2% of the final cells, taken as the cells at the spare stage times 1.09
  (the growth from tree, repair and hold buffers in the base), on half the
  squares of a checkerboard, with the pitch capped at 13 um for the 20 um
  reach. The quantizer and result clusters are the base's.

Scan
  8 chains balanced within one flop, stitched by location after global
  placement as in the base, except at their ends. Each chain starts on the
  suitable flop nearest its ``scan_in`` pin and ends on the one nearest its
  ``scan_out`` pin, under the base's clock rules, and every scan port buffer
  stands at its pin. The scan pins lie in the middle of the east edge and
  every clk_ing flop within 37 um of the west edge, so the wires of
  ``scan_in[0]``, ``scan_in[1]`` and ``scan_out[0]`` cross about 190 um of
  the die. Each gets one BUFx12f repeater at its middle, and the two
  ``scan_in`` wires a BUFx12f port buffer. At SS a BUFx12f stage takes about
  35 ps however light its load, against about 20 ps for 95 um of wire, so a
  single cut is the fastest. After the clock tree and before hold repair each
  chain is re-ordered within each clock's segment by clock leaf and location,
  so that a hop joins flops whose clock arrivals differ by less than the SI
  hold margin of about 10 ps at FF. Chain membership, balance and the lockup
  latch stay.

Clock tree
  The tree builder balances the levels of the gated branches against each
  other (``-balance_levels``). Skew by branch is reported by the clock report
  of the final database.

Routing layers and power grid
  The base's rules. Of the 3,524 M7 tracks, 12 strips of 98 tracks repeat
  every 293 tracks, which reserves 33.4%.

Verification
------------

The reference model in ``model/`` is a transaction-level Python model of the
block: ingest beats, request words and resets go in, result words come out. It
carries a switch for each respin change. Its generator writes the cases in
``tests/cases/``, which the top-level testbench in ``tb/`` replays.

Case files
  A case is a text file for ``$readmemh`` into a 128-bit memory. Each record
  is four words: operation, address, data and word, one hexadecimal token
  each, so record i starts at index 4i.

  ====  ===================  ==============================================
  Op    Name                 Meaning
  ====  ===================  ==============================================
  00    end                  end of the case
  01    beat                 ingest beat: address is ing_addr, data is ing_data
  02    request              request word (group, configuration or reserved)
  03    result               expected result of the latest group request
  04    barrier              wait for every expected result, then for the
                             ingest side to be idle for 256 clk cycles
  05    core reset           pulse rst_n
  06    ingest reset         pulse rst_ing_n
  07    both resets          pulse both
  08    optional result      as 03, but a reset that follows may drop it
  09    idle                 send no request for address clk cycles
  ====  ===================  ==============================================

  Tags are unique between barriers, and results are matched by tag. A group
  whose expected result is optional must either return that word before the
  reset ends or never return. The testbench chooses the handshake timing and
  the reset phase and length from its seed.

Runs
  A run replays the case that ``+test`` names, with the handshake timing and
  reset phases that its ``+seed`` gives. With ``+then`` it replays a second
  case once the first has passed, its closing phase and drain included. Both
  resets are then pulsed as at the start of a run, and the second case takes
  the traffic, closing phase and watchdog allowance that a run of its own
  name and seed would take. The clocks keep their phases, and the test-mode
  reset that opens a run is not repeated. The run passes only if both cases
  pass.
