gre_respin change 2: low-energy status in result bit 63.

The sticky register low_energy in gre_seq is set in the cycle after the
reciprocal unit takes a member energy below its table's range
(recip_in_valid AND recip_clamp, the new gre_recip output low_energy_set) and
is cleared only by the core reset. The register res_low_energy loads it with
the result register's res_load and drives res_data[63]. The model's status,
its self-tests, the case low_energy and the specification follow. Applies
after change 1 with -p1.

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -15,6 +15,8 @@
 
 - A coefficient out of the update shifter's range is saturated instead of
   wrapped (see Result word).
+- Result bit 63 is a low-energy status bit instead of 0 (see Result word and
+  Resets).
 
 Ports
 -----
@@ -237,7 +239,8 @@
 [61:43]         reserved, 0
 [62]            coefficient range flag: 1 if any coefficient of the group
                 was out of the update shifter's range
-[63]            spare status bit, 0 in this revision
+[63]            low-energy status, as it stood when the word was loaded
+                into the output register (see Low-energy status)
 ==============  ==========================================================
 
 The score is the sum over the members of their rate terms, as the
@@ -247,6 +250,36 @@
 exact value that the reference model gives. In the base revision such a
 component wrapped instead.
 
+Low-energy status
+~~~~~~~~~~~~~~~~~
+
+The block keeps one low-energy status bit. It is set in the cycle after the
+reciprocal unit takes a member's residual energy EM below its table's range,
+EM < 2^10 (see the specification, Reciprocal unit), and it is cleared only
+by a core reset. The energy of every member, the last member's included, is
+taken once, and a member of either group in flight can set the status. The
+energy of 0 that the reciprocal unit holds after a reset is not taken, so a
+reset alone never sets it. An ingest reset, a configuration packet and a
+taken result leave it unchanged.
+
+Bit 63 of a result word is the status as it stood when the word was loaded
+into the block's output register, and a word held while ``res_ready`` is 0
+keeps its bit 63. Because a group's score is formed only after all of its
+members' energies have been taken, after a core reset:
+
+- The word of the first group that holds a low-energy member is the first
+  word certain to show 1, and every word loaded after it shows 1, until the
+  next core reset.
+- Every word loaded before that group was accepted shows 0.
+- A word loaded between that group's acceptance and the load of its own
+  word shows 0 or 1, depending on whether the status was set before the
+  load. Such a word belongs to an earlier group that was still being
+  processed or waiting in the result queue, or to a later, shorter group
+  that finished first.
+
+After a core reset, words show 0 again until the next low-energy member. In
+the base revision bit 63 is always 0.
+
 Result order and backpressure
 -----------------------------
 
@@ -278,12 +311,13 @@
                    the cycle in which the pin falls. The ingest queue is
                    emptied on both sides: ``ing_ready`` falls within 3 clk_ing
                    edges of the pin falling, from a clk_ing register, and
-                   beats accepted but not yet written are dropped. Stored
-                   channels are kept.
+                   beats accepted but not yet written are dropped. The
+                   low-energy status is cleared. Stored channels are kept.
 ``rst_ing_n``      ``ing_ready`` falls in the cycle in which the pin falls. The
 alone              ingest queue is emptied and beats accepted but not yet
                    written are dropped. Groups in flight, results,
-                   configuration, exponents and stored channels are kept.
+                   configuration, exponents, the low-energy status and stored
+                   channels are kept.
 both               Both outcomes above.
 =================  ============================================================
 
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -30,6 +30,10 @@
         shifter's range reaches the lanes saturated to      and Saturation),
         +511 or -512 instead of wrapped.                    Pipeline and the
                                                             coefficient loop
+2       Result bit 63, 0 in the base, is a low-energy       Reciprocal unit,
+        status, set by a member energy below the            Result path
+        reciprocal's range and cleared only by the core
+        reset.
 ======  ==================================================  =======================
 
 Sizes
@@ -121,8 +125,8 @@
   m = floor(EM x 2^(11-k)) (2^11 to 2^12 - 1), the reciprocal mantissa is
   r = floor((2^23 - 1) / m), from 2048 to 4095, so 1/EM is close to
   r x 2^(-12-k). The reciprocal of every member's energy is computed,
-  including the last member's, because the clamp condition with its input
-  strobe is a respin connection point.
+  including the last member's, so that every member energy reaches the
+  low-energy status (see Reciprocal unit).
 
 Coefficient
   The coefficient is c = A / EM(p) on mantissas, because the member exponents
@@ -238,6 +242,53 @@
 edge 4 of member k+1's pass k, at least 32 cycles after member k's energy pass,
 so the reciprocal unit may take up to 20 cycles.
 
+Reciprocal unit
+---------------
+
+The reciprocal unit, ``gre_recip``, takes each member energy EM from the
+reduction with the input strobe ``recip_in_valid``. The strobe is 1 for one
+cycle for every member of every group, the last member's included, and
+never for anything else, so whatever stands at the input between energies,
+such as the 0 after a reset, is not taken. The unit runs one division at a
+time and needs its strobes at least 8 cycles apart, which the 16-cycle slots
+give.
+
+The clamp condition ``recip_clamp`` is 1 when bits 38 to 10 of the 39-bit
+input are all 0, which is EM < 2^10 since EM is never negative. The output
+``low_energy_set``, new in this revision, is ``recip_in_valid`` AND
+``recip_clamp``, so it is 1 for one cycle for each member energy below the
+table's range that the unit takes.
+
+Result path
+-----------
+
+A finished group's score, tag, size and range flag go through a three-entry
+result queue to the output register, which drives ``res_data``. The output
+register loads a word, with the load enable ``res_load``, when it is empty
+or its word is being taken and a word is waiting in the queue or arriving
+from the rate unit. A word held under backpressure is therefore never
+reloaded. Bit 62 is the OR of the range flags of every coefficient of the
+group, gathered in the group's context.
+
+Bit 63 comes from two registers in ``gre_seq`` that this revision adds, both
+on the ungated core clock ``clk`` like the output register:
+
+==================  ===========================  ==============================
+Register            Next value                   Reset
+==================  ===========================  ==============================
+``low_energy``      1 in the cycle after         cleared by the core reset
+                    ``low_energy_set`` is 1,     ``core_rst`` and by nothing
+                    else held                    else
+``res_low_energy``  ``low_energy`` when          none, like the rest of the
+                    ``res_load`` is 1, else      output register
+                    held
+==================  ===========================  ==============================
+
+``res_low_energy`` drives ``res_data[63]``, which the base ties to 0.
+``low_energy`` is one status for the block, so a member of either context
+can set it. The words that show it follow from these two registers and are
+listed in the interface specification (Isabela-GRE interface, Result word).
+
 Memories
 --------
 
@@ -314,7 +365,9 @@
 ``res_load`` (result register load enable) and ``core_rst`` (the core's
 synchronous reset). The nets keep their drivers in this revision. The four
 quantizer nets feed the saturation in ``gre``, whose outputs ``coef_lane_i``
-and ``coef_lane_q`` drive the lanes' coefficient inputs.
+and ``coef_lane_q`` drive the lanes' coefficient inputs. ``recip_clamp`` and
+``recip_in_valid`` form ``low_energy_set``, and ``core_rst`` and ``res_load``
+clear and load the status registers ``low_energy`` and ``res_low_energy``.
 
 Clocks, resets and crossings
 ----------------------------
@@ -449,13 +502,22 @@
 carries a switch for each respin change, and both are off by default. Its
 generator writes the cases in ``tests/cases/``, which the top-level testbench
 in ``tb/`` replays. With ``--respin`` it writes the expected results of this
-revision instead, and adds the case ``saturate``. Its groups have
-coefficients saturated in +I, +Q, -I and -Q, and in I and Q at once in each
-of the four sign pairs. A full-scale channel loaded in the supported order
-does not reach both at once, so for those groups the case loads one member
-with quads 0 and 15 last, an order outside the supported use (Isabela-GRE
-interface, Block exponent) whose overflowing first pass the model still
-gives bit for bit.
+revision instead, with both changes, and adds two cases. The groups of
+``saturate`` have coefficients saturated in +I, +Q, -I and -Q, and in I and
+Q at once in each of the four sign pairs. A full-scale channel loaded in the
+supported order does not reach both at once, so for those groups the case
+loads one member with quads 0 and 15 last, an order outside the supported
+use (Isabela-GRE interface, Block exponent) whose overflowing first pass the
+model still gives bit for bit. In ``low_energy`` low-energy members set the
+status around core resets, an ingest reset and a configuration packet.
+
+The model sets the low-energy status in request order. In an expected word
+of the respin, bit 63 is 0 for the groups accepted before the first group
+since the last core reset that holds a low-energy member, and 1 from that
+group on. The block itself may set the status while earlier words are still
+to be loaded, so a word loaded between that group's acceptance and the load
+of the group's own word may carry either value (Isabela-GRE interface,
+Result word), and the testbench accepts either there.
 
 Case files
   A case is a text file for ``$readmemh`` into a 128-bit memory. Each record
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -80,13 +80,14 @@
         self.name = name
         self.respin = respin
         self.rng = random.Random(seed)
-        self.model = GreModel(change1=respin)
+        self.model = GreModel(change1=respin, change2=respin)
         self.records = []
         self.tags = set()
         self.next_tag = self.rng.randrange(256)
         self.groups = 0
         self.range_flags = 0
         self.clamps = 0
+        self.lows = 0
 
     def record(self, op, address=0, data=0, word=0):
         self.records.append((op, address, data, word))
@@ -146,6 +147,7 @@
         self.groups += 1
         self.range_flags += detail["range_flag"]
         self.clamps += detail["clamp"]
+        self.lows += detail["low_energy"]
         self.record(OP_REQUEST, word=word)
         self.record(OP_OPTIONAL if optional else OP_RESULT, word=result)
         return detail
@@ -655,6 +657,106 @@
     case.barrier()
 
 
+def plain_group(case, users, size, optional=False):
+    """A group of distinct users in which no member's energy is below the reciprocal's range."""
+    while True:
+        members = case.rng.sample(users, size)
+        channels = [case.model.channels[user] for user in members]
+        exponents = [case.model.exponent(user) for user in members]
+        if not score_group(channels, exponents, 0x8000, 40)["low_energy"]:
+            break
+    detail = case.group(members, optional)
+    assert not detail["low_energy"]
+    return detail
+
+
+def low_group(case, users, optional=False):
+    detail = case.group(users, optional)
+    assert detail["low_energy"]
+    return detail
+
+
+def case_low_energy(case):
+    rng = case.rng
+    zero_user = USERS - 1
+    channels = random_levels_channels(rng, [rng.randint(9, 15) for _ in range(USERS)])
+    channels[zero_user] = [(0, 0)] * ANTENNAS
+    normal = list(range(zero_user))
+    case.load_all(channels)
+    case.config_scale(scale_for(12, 20))
+    case.barrier()
+
+    # a reset alone leaves the status clear, and a repeated last member sets it
+    for size in (8, 3, 8, 1, 5, 8):
+        plain_group(case, normal, size)
+    user = rng.choice(normal)
+    low_group(case, [user, user])
+    for size in (8, 2, 8, 6, 8, 4):
+        plain_group(case, normal, size)
+    case.barrier()
+
+    # kept up to the core reset, clear after it until a low member inside a group
+    plain_group(case, normal, 8, optional=True)
+    plain_group(case, normal, 4, optional=True)
+    case.reset(OP_CORE_RESET)
+    case.load_all(channels)
+    case.barrier()
+    for size in (8, 8, 2, 8, 5, 8):
+        plain_group(case, normal, size)
+    first, second = rng.sample(normal, 2)
+    others = rng.sample([other for other in normal if other not in (first, second)], 5)
+    low_group(case, [first, second, first] + others)
+    for size in (8, 3, 8, 8):
+        plain_group(case, normal, size)
+    case.barrier()
+
+    # an ingest reset and a configuration packet leave it set
+    case.reset(OP_INGEST_RESET)
+    case.barrier()
+    for size in (8, 1, 8):
+        plain_group(case, normal, size)
+    case.config_scale(scale_for(13, 10))
+    for size in (8, 6):
+        plain_group(case, normal, size)
+    case.barrier()
+
+    # both resets clear it, and a low member in flight at a core reset leaves nothing behind
+    case.reset(OP_BOTH_RESETS)
+    case.load_all(channels)
+    case.barrier()
+    for size in (8, 4, 8):
+        plain_group(case, normal, size)
+    user = rng.choice(normal)
+    others = rng.sample([other for other in normal if other != user], 6)
+    plain_group(case, normal, 8, optional=True)
+    low_group(case, [user] + others + [user], optional=True)
+    plain_group(case, normal, 2, optional=True)
+    case.reset(OP_CORE_RESET)
+    case.load_all(channels)
+    case.barrier()
+    for size in (8, 8, 3):
+        plain_group(case, normal, size)
+
+    # an all-zero first member sets it
+    low_group(case, [zero_user] + rng.sample(normal, 7))
+    for size in (8, 8, 2):
+        plain_group(case, normal, size)
+    case.barrier()
+
+    # a low member in the middle of a run, with groups before it still in flight
+    case.reset(OP_CORE_RESET)
+    case.load_all(channels)
+    case.barrier()
+    for size in (8, 8, 8, 3):
+        plain_group(case, normal, size)
+    user = rng.choice(normal)
+    others = rng.sample([other for other in normal if other != user], 6)
+    low_group(case, others[:3] + [user, user] + others[3:])
+    for size in (8, 1, 8, 8):
+        plain_group(case, normal, size)
+    case.barrier()
+
+
 def reset_case(case, op):
     rng = case.rng
     dropping = op in (OP_CORE_RESET, OP_BOTH_RESETS)
@@ -716,6 +818,7 @@
 # written with --respin only, after the base cases
 RESPIN_CASES = [
     ("saturate", 2101, case_saturate),
+    ("low_energy", 2202, case_low_energy),
 ]
 
 
@@ -734,9 +837,9 @@
         build(case)
         path = case.write(args.out)
         beats = sum(1 for record in case.records if record[0] == OP_BEAT)
-        print("%-13s %5d records %4d beats %3d groups %2d range %2d clamp %7d bytes" % (
+        print("%-13s %5d records %4d beats %3d groups %2d range %2d clamp %2d low %7d bytes" % (
             name, len(case.records), beats, case.groups, case.range_flags, case.clamps,
-            os.path.getsize(path)))
+            case.lows, os.path.getsize(path)))
 
 
 if __name__ == "__main__":
diff -ruN a/model/gre_model.py b/model/gre_model.py
--- a/model/gre_model.py
+++ b/model/gre_model.py
@@ -18,6 +18,7 @@
 RESET_SNR_SHIFT = 40
 
 CLAMP_ENERGY = 1 << 10
+ENERGY_BITS = 39
 MAX_SHIFT = 24
 U_SATURATED = (1 << 64) - 1
 
@@ -59,6 +60,11 @@
 
 # reciprocal
 
+def low_energy(energy):
+    """Clamp condition on the reciprocal unit's 39-bit input: bits 38 to 10 all zero."""
+    return (energy & ((1 << ENERGY_BITS) - 1)) >> 10 == 0
+
+
 def reciprocal(energy):
     clamp = energy < CLAMP_ENERGY
     if clamp:
@@ -211,6 +217,7 @@
     members = []
     range_flag = False
     clamp_seen = False
+    low_seen = False
     score = 0
 
     for k in range(size):
@@ -239,14 +246,16 @@
                 recip = reciprocal(energy)
                 recips.append(recip)
                 clamp_seen |= recip[2]
+                low = low_energy(energy)
+                low_seen |= low
                 term = rate_term(energy, shift_n, snr_mant, snr_shift)
                 score += term
                 members.append(dict(exponent=exponents[k], n=shift_n, energy=energy,
                                     recip_mant=recip[0], recip_exp=recip[1],
-                                    clamp=recip[2], term=term, coefs=coefs))
+                                    clamp=recip[2], low_energy=low, term=term, coefs=coefs))
 
     return dict(score=score & 0xFFFFFF, range_flag=range_flag,
-                clamp=clamp_seen, members=members, basis=basis)
+                clamp=clamp_seen, low_energy=low_seen, members=members, basis=basis)
 
 
 class GreModel:
@@ -323,8 +332,9 @@
         return detail
 
     def group(self, word):
+        # the group's own members count, the last one included
         detail = self.debug(word)
-        if self.change2 and detail["clamp"]:
+        if self.change2 and detail["low_energy"]:
             self.sticky = True
         self.last_detail = detail
         result = detail["score"]
@@ -336,9 +346,10 @@
 
 
 def format_detail(detail):
-    lines = ["tag %02x users %s snr %d/2^%d score %d (%.4f b/s/Hz) range %d clamp %d" % (
+    lines = ["tag %02x users %s snr %d/2^%d score %d (%.4f b/s/Hz) range %d clamp %d low %d" % (
         detail["tag"], detail["users"], detail["snr_mant"], detail["snr_shift"],
-        detail["score"], detail["score"] / 256, detail["range_flag"], detail["clamp"])]
+        detail["score"], detail["score"] / 256, detail["range_flag"], detail["clamp"],
+        detail["low_energy"])]
     for index, member in enumerate(detail["members"]):
         lines.append("  member %d user %d e %d n %d EM %d r %d k %d clamp %d term %d" % (
             index, detail["users"][index], member["exponent"], member["n"], member["energy"],
diff -ruN a/rtl/gre.sv b/rtl/gre.sv
--- a/rtl/gre.sv
+++ b/rtl/gre.sv
@@ -111,6 +111,7 @@
   logic              score_valid;
   logic [23:0]       score;
   logic              score_ctx;
+  logic              low_energy_set;
 
   gre_seq u_seq (
     .clk           (clk),
@@ -154,7 +155,8 @@
     .coef_oor_q    (coef_oor_q),
     .score_valid   (score_valid),
     .score         (score),
-    .score_ctx     (score_ctx)
+    .score_ctx     (score_ctx),
+    .low_energy_set (low_energy_set)
   );
 
   // ingest
@@ -341,21 +343,22 @@
     .coef_oor_q       (coef_oor_q)
   );
 
-  // the clamp flag is used only inside the reciprocal unit, where the respin taps it
+  // out_clamp stays unused, the status takes the strobed clamp condition instead
   /* verilator lint_off PINCONNECTEMPTY */
   gre_recip u_recip (
-    .clk       (clk),
-    .rst       (core_rst),
-    .in_valid  (energy_valid),
-    .in_energy (energy),
-    .in_ctx    (energy_ctx),
-    .in_slot   (energy_member),
-    .out_valid (recip_valid),
-    .out_mant  (recip_mant),
-    .out_exp   (recip_exp),
-    .out_clamp (),
-    .out_ctx   (recip_ctx),
-    .out_slot  (recip_slot)
+    .clk            (clk),
+    .rst            (core_rst),
+    .in_valid       (energy_valid),
+    .in_energy      (energy),
+    .in_ctx         (energy_ctx),
+    .in_slot        (energy_member),
+    .out_valid      (recip_valid),
+    .out_mant       (recip_mant),
+    .out_exp        (recip_exp),
+    .out_clamp      (),
+    .out_ctx        (recip_ctx),
+    .out_slot       (recip_slot),
+    .low_energy_set (low_energy_set)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
diff -ruN a/rtl/gre_recip.sv b/rtl/gre_recip.sv
--- a/rtl/gre_recip.sv
+++ b/rtl/gre_recip.sv
@@ -10,7 +10,8 @@
   output logic [5:0]  out_exp,
   output logic        out_clamp,
   output logic        out_ctx,
-  output logic [2:0]  out_slot
+  output logic [2:0]  out_slot,
+  output logic        low_energy_set
 );
 
   // one division at a time, so inputs must be at least 8 cycles apart
@@ -25,6 +26,9 @@
   assign recip_in_valid = in_valid;
   assign recip_clamp = (in_energy[38:10] == '0);
 
+  // the energy of 0 left after a reset is never strobed, so it cannot set the status
+  assign low_energy_set = recip_in_valid & recip_clamp;
+
   // sequencing
 
   logic       busy;
diff -ruN a/rtl/gre_seq.sv b/rtl/gre_seq.sv
--- a/rtl/gre_seq.sv
+++ b/rtl/gre_seq.sv
@@ -57,7 +57,10 @@
   // scores from the rate unit
   input  logic               score_valid,
   input  logic [23:0]        score,
-  input  logic               score_ctx
+  input  logic               score_ctx,
+
+  // member energy below the reciprocal's range
+  input  logic               low_energy_set
 );
 
   localparam logic [1:0] KIND_V  = 2'd0;
@@ -496,7 +499,25 @@
     end
   end
 
+  // low-energy status, cleared only by the core reset
+  logic low_energy;
+  logic res_low_energy;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      low_energy <= 1'b0;
+    end else if (low_energy_set) begin
+      low_energy <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (res_load) begin
+      res_low_energy <= low_energy;
+    end
+  end
+
   assign res_valid = out_valid && !core_rst_a && !rst;
-  assign res_data = {1'b0, out_entry[35], 19'd0, out_entry[34:32], out_entry[31:24], 8'd0, out_entry[23:0]};
+  assign res_data = {res_low_energy, out_entry[35], 19'd0, out_entry[34:32], out_entry[31:24], 8'd0, out_entry[23:0]};
 
 endmodule
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -5,8 +5,9 @@
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
 
-from gre_model import (LOG_TABLE, GreModel, leading_signs, pack_beat, place_component,
-                       quantize, rate_term, reciprocal, saturate, update_element)
+from gre_model import (LOG_TABLE, GreModel, leading_signs, low_energy, pack_beat,
+                       place_component, quantize, rate_term, reciprocal, saturate,
+                       update_element)
 from gen_cases import channel_exponent, range_flag_sets
 
 
@@ -271,6 +272,62 @@
         model = self.build(False)
         self.assertEqual(model.request(group_word([1, 1], 2)) >> 63, 0)
 
+    def test_low_member_inside_group(self):
+        model = self.build(True)
+        result = model.request(group_word([1, 1, 0], 5))
+        self.assertEqual([m["low_energy"] for m in model.last_detail["members"]], [False, True, False])
+        self.assertEqual(result >> 63, 1)
+
+    def test_zero_channel_sets(self):
+        # an all-zero member is strobed with energy 0, unlike the input left after a reset
+        model = self.build(True)
+        load(model, 2, [(0, 0)] * 64)
+        self.assertEqual(model.request(group_word([0], 6)) >> 63, 0)
+        self.assertEqual(model.request(group_word([2, 0], 7)) >> 63, 1)
+        self.assertEqual(model.last_detail["members"][0]["energy"], 0)
+
+    def test_only_core_reset_clears(self):
+        model = self.build(True)
+        model.request(group_word([1, 1], 8))
+        model.ingest_reset()
+        self.assertEqual(model.request(group_word([0, 1], 9)) >> 63, 1)
+        model.request(1 << 62 | 32768)
+        self.assertEqual(model.request(group_word([0], 10)) >> 63, 1)
+        model.core_reset()
+        self.assertEqual(model.request(group_word([0, 1], 11)) >> 63, 0)
+
+    def test_other_fields_unchanged(self):
+        base = self.build(False)
+        respin = self.build(True)
+        for users, tag in (([0, 1], 1), ([1, 1], 2), ([0], 3)):
+            word = group_word(users, tag)
+            self.assertEqual(respin.request(word) & ~(1 << 63), base.request(word))
+
+
+class LowEnergy(unittest.TestCase):
+    def test_range_ends(self):
+        self.assertTrue(low_energy(0))
+        self.assertTrue(low_energy(1))
+        self.assertTrue(low_energy(1023))
+        self.assertFalse(low_energy(1024))
+        self.assertFalse(low_energy(1025))
+        self.assertFalse(low_energy(1 << 37))
+        self.assertFalse(low_energy((1 << 39) - 1))
+
+    def test_input_bits(self):
+        # one bit set anywhere in 38 to 10 ends the condition
+        for bit in range(10, 39):
+            self.assertFalse(low_energy(1 << bit), bit)
+            self.assertFalse(low_energy(1 << bit | 0x3FF), bit)
+        for bit in range(10):
+            self.assertTrue(low_energy(1 << bit), bit)
+
+    def test_matches_reciprocal_clamp(self):
+        rng = random.Random(11)
+        energies = [rng.randrange(1 << rng.randint(1, 38)) for _ in range(2000)] + list(range(1000, 1050))
+        for energy in energies:
+            self.assertEqual(low_energy(energy), reciprocal(energy)[2], energy)
+
 
 if __name__ == "__main__":
     unittest.main()
