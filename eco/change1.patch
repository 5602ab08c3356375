gre_respin change 1: saturating coefficient.

Each coefficient component out of the update shifter's range reaches the
lanes as +511 or -512, chosen by its bit 9, instead of its wrapped value.
The saturation sits between the quantizer register and the lanes' coefficient
inputs in gre (coef_lane_i, coef_lane_q), with no new register. The model's
saturation, its self-tests, the case generator's --respin option with the
case saturate, and the specification follow. Applies to the base with -p1.

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -10,6 +10,12 @@
 that raises valid must hold valid and its data until the transfer. Ready may
 rise and fall at any time.
 
+This revision describes the respin, ``gre_respin``. The ports are unchanged,
+and it differs from the base revision, ``gre``, in the following:
+
+- A coefficient out of the update shifter's range is saturated instead of
+  wrapped (see Result word).
+
 Ports
 -----
 
@@ -236,8 +242,10 @@
 
 The score is the sum over the members of their rate terms, as the
 specification's Rate unit defines them. A result whose range flag is 1 has
-used wrapped coefficients and is not a correct score, but it is still the
-exact value that the reference model gives.
+used at least one coefficient component saturated to +511 or -512 (see the
+specification, Saturation) and is not a correct score, but it is still the
+exact value that the reference model gives. In the base revision such a
+component wrapped instead.
 
 Result order and backpressure
 -----------------------------
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -15,6 +15,23 @@
 the numerics that the reference model fixes bit for bit, the timing plan,
 and the floorplan.
 
+Revision
+--------
+
+This revision of the specification describes the respin, ``gre_respin``.
+It differs from the base revision, ``gre``, in the changes below and in
+nothing else. The ports and the floorplan are the base's, and every change
+is made in metal from spare cells.
+
+======  ==================================================  =======================
+Change  Rule                                                Sections
+======  ==================================================  =======================
+1       A coefficient component out of the update           Numerics (Coefficient
+        shifter's range reaches the lanes saturated to      and Saturation),
+        +511 or -512 instead of wrapped.                    Pipeline and the
+                                                            coefficient loop
+======  ==================================================  =======================
+
 Sizes
 -----
 
@@ -122,12 +139,34 @@
 
   The update shifter covers ce from -24 to 0. Below -24 the coefficient is
   zero (qI = qQ = 0, h = 24). If AI = AQ = 0 the coefficient is zero with
-  h = 24. Above 0, with d = ce, component X is out of range if qX x 2^d lies
-  outside -512 to 511. An in-range component is qX x 2^d. An out-of-range
-  component keeps its true sign in bit 9, and bits 8 to 0 are bits 8 to 0 of
-  qX x 2^min(d,9), so it wraps. Its range flag is set, and h = 0. Each
-  component has its own flag, and the result word reports their OR over
-  every coefficient of the group.
+  h = 24. Above 0, with d = ce, h = 0 and component X is out of range if
+  qX x 2^d lies outside -512 to 511. An in-range component is qX x 2^d. The
+  quantizer register holds an out-of-range component with its true sign in
+  bit 9 and bits 8 to 0 of qX x 2^min(d,9) below it, which is the wrapped
+  value, and sets the component's range flag. Each component has its own
+  flag, and the result word reports their OR over every coefficient of the
+  group.
+
+Saturation
+  Between the quantizer register and the lanes, each component is saturated
+  by its own range flag alone. If the flag is 1, the lanes receive +511 when
+  bit 9 is 0 and -512 when bit 9 is 1, that is, bit 9 is kept and bits 8 to
+  0 are all the inverse of bit 9. If the flag is 0, the component passes
+  unchanged. The shift h always passes unchanged, and the range flags still
+  reach the result word as above. In the base revision the lanes received
+  the wrapped value. The coefficient +600 + 5j (Design review, S1) and its
+  mirror images reach the lanes as follows:
+
+  ==============  ==============  ==============
+  Coefficient     Base            Respin
+  ==============  ==============  ==============
+  +600 + 5j       +88 + 5j        +511 + 5j
+  -600 + 5j       -88 + 5j        -512 + 5j
+  +5 + 600j       +5 + 88j        +5 + 511j
+  +5 - 600j       +5 - 88j        +5 - 512j
+  +600 - 600j     +88 - 88j       +511 - 512j
+  -600 + 600j     -88 + 88j       -512 + 511j
+  ==============  ==============  ==============
 
 Rate unit
   For member energy EM > 0 with normalization shift n and configuration
@@ -189,9 +228,12 @@
 6       lane coefficient register of the pass's context
 ======  ==================================================================
 
-Edge 6 does only the broadcast. Its path from the quantizer register to the
-lanes must keep at least 300 ps of setup slack at SS, because the first
-respin change puts two levels of gates on it. Each lane holds one
+Edge 6 does the broadcast and the saturation. The saturation is two levels
+of gates on the path from the quantizer register to the lanes: an inverter
+on each range flag and on each bit 9, and an AO22 on each of bits 8 to 0 of
+both components (``coef_lane_i`` and ``coef_lane_q``), 18 AO22 and 4
+inverters in all. The base keeps at least 300 ps of setup slack at SS on
+this path for them. Each lane holds one
 coefficient register per context. The reciprocal of E(k) is first needed at
 edge 4 of member k+1's pass k, at least 32 cycles after member k's energy pass,
 so the reciprocal unit may take up to 20 cycles.
@@ -270,7 +312,9 @@
 ``coef_q`` (quantizer mantissas), ``recip_clamp`` (clamp condition),
 ``recip_in_valid`` (reciprocal input strobe, one per member energy),
 ``res_load`` (result register load enable) and ``core_rst`` (the core's
-synchronous reset).
+synchronous reset). The nets keep their drivers in this revision. The four
+quantizer nets feed the saturation in ``gre``, whose outputs ``coef_lane_i``
+and ``coef_lane_q`` drive the lanes' coefficient inputs.
 
 Clocks, resets and crossings
 ----------------------------
@@ -402,8 +446,16 @@
 
 The reference model in ``model/`` is a transaction-level Python model of the
 block: ingest beats, request words and resets go in, result words come out. It
-carries a switch for each respin change. Its generator writes the cases in
-``tests/cases/``, which the top-level testbench in ``tb/`` replays.
+carries a switch for each respin change, and both are off by default. Its
+generator writes the cases in ``tests/cases/``, which the top-level testbench
+in ``tb/`` replays. With ``--respin`` it writes the expected results of this
+revision instead, and adds the case ``saturate``. Its groups have
+coefficients saturated in +I, +Q, -I and -Q, and in I and Q at once in each
+of the four sign pairs. A full-scale channel loaded in the supported order
+does not reach both at once, so for those groups the case loads one member
+with quads 0 and 15 last, an order outside the supported use (Isabela-GRE
+interface, Block exponent) whose overflowing first pass the model still
+gives bit for bit.
 
 Case files
   A case is a text file for ``$readmemh`` into a 128-bit memory. Each record
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -76,10 +76,11 @@
 
 
 class Case:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, respin=False):
         self.name = name
+        self.respin = respin
         self.rng = random.Random(seed)
-        self.model = GreModel()
+        self.model = GreModel(change1=respin)
         self.records = []
         self.tags = set()
         self.next_tag = self.rng.randrange(256)
@@ -170,7 +171,7 @@
         self.record(OP_END)
         path = os.path.join(directory, self.name + ".hex")
         with open(path, "w") as handle:
-            handle.write("// generated by model/gen_cases.py, do not edit\n")
+            handle.write("// generated by model/gen_cases.py%s, do not edit\n" % (" --respin" if self.respin else ""))
             for op, address, data, word in self.records:
                 handle.write("%02x %03x %032x %016x\n" % (op, address, data, word))
         return path
@@ -339,6 +340,16 @@
     return first, second
 
 
+def close_pair(rng):
+    """Two channels of exponent 4 that differ by 3 LSBs on every component."""
+    while True:
+        first = [(rng.randint(-1200, 1200), rng.randint(-1200, 1200)) for _ in range(ANTENNAS)]
+        first[rng.randrange(ANTENNAS)] = (1500, -1500)
+        second = [(i + rng.choice((-3, 3)), q + rng.choice((-3, 3))) for i, q in first]
+        if channel_exponent(first) == 4 and channel_exponent(second) == 4:
+            return first, second
+
+
 def range_flag_sets(rng, count):
     """Search for channel triples whose third member gets an out-of-range coefficient.
 
@@ -348,12 +359,7 @@
     """
     found = []
     while len(found) < count:
-        while True:
-            first = [(rng.randint(-1200, 1200), rng.randint(-1200, 1200)) for _ in range(ANTENNAS)]
-            first[rng.randrange(ANTENNAS)] = (1500, -1500)
-            second = [(i + rng.choice((-3, 3)), q + rng.choice((-3, 3))) for i, q in first]
-            if channel_exponent(first) == 4 and channel_exponent(second) == 4:
-                break
+        first, second = close_pair(rng)
         residual = score_group([first, second], [4, 4], 0x8000, 40)["basis"][1]
         sign = -1 if len(found) % 2 else 1
         third = [(sign * (FULL_SCALE if i >= 0 else -FULL_SCALE),
@@ -364,6 +370,76 @@
     return found
 
 
+def saturation_sets(rng, turns):
+    """Triples as in range_flag_sets, with the third member turned by a number of quarter turns.
+
+    Turns 0 to 3 put the out-of-range part in +I, +Q, -I and -Q. A triple is kept only if
+    every flagged coefficient of the group has that one part out of range.
+    """
+    wanted = {0: (True, False, 1), 1: (False, True, 1), 2: (True, False, -1), 3: (False, True, -1)}
+    found = []
+    for turn in turns:
+        flag_i, flag_q, sign = wanted[turn]
+        while True:
+            first, second = close_pair(rng)
+            residual = score_group([first, second], [4, 4], 0x8000, 40)["basis"][1]
+            third = []
+            for i, q in residual:
+                aligned = complex(FULL_SCALE if i >= 0 else -FULL_SCALE, FULL_SCALE if q >= 0 else -FULL_SCALE)
+                turned = aligned * 1j ** turn
+                third.append((clip(turned.real), clip(turned.imag)))
+            trio = [first, second, third]
+            detail = score_group(trio, [channel_exponent(c) for c in trio], 0x8000, 40)
+            flagged = [coef for member in detail["members"] for coef in member["coefs"]
+                       if coef["flag_i"] or coef["flag_q"]]
+            if flagged and all((coef["flag_i"], coef["flag_q"]) == (flag_i, flag_q)
+                               and (coef["q_i"] if flag_i else coef["q_q"]) * sign > 0
+                               for coef in flagged):
+                found.append(trio)
+                break
+    return found
+
+
+def both_saturation_sets(rng, signs):
+    """Triples whose third member gets a coefficient out of range in I and Q at once.
+
+    A full-scale third member loaded in the supported order leaves the smaller part far
+    inside the range, so the third member here has quads 0 and 15 zero and the others at
+    +-3, set 45 degrees off the residual of a close pair by the wanted signs. Loaded with
+    quads 0 and 15 last, as in case_extreme, it gets exponent 15 and its first pass
+    overflows. A triple is kept only if every flagged coefficient of the group has both
+    parts out of range with the wanted signs, and with the opposite signs once the close
+    pair is swapped, which negates its residual.
+    """
+    found = []
+    for sign_i, sign_q in signs:
+        while True:
+            first, second = close_pair(rng)
+            residual = score_group([first, second], [4, 4], 0x8000, 40)["basis"][1]
+            third = [(0, 0)] * 4
+            for i, q in residual[4:ANTENNAS - 4]:
+                turned = complex(i, q) * complex(sign_i, sign_q)
+                third.append((3 if turned.real >= 0 else -3, 3 if turned.imag >= 0 else -3))
+            third += [(0, 0)] * 4
+            kept = both_saturated(score_group([first, second, third], [4, 4, 15], 0x8000, 40),
+                                  sign_i, sign_q, every=True)
+            swapped = both_saturated(score_group([second, first, third], [4, 4, 15], 0x8000, 40),
+                                     -sign_i, -sign_q, every=True)
+            if kept and swapped:
+                found.append([first, second, third])
+                break
+    return found
+
+
+def both_saturated(detail, sign_i, sign_q, every=False):
+    """Some flagged coefficient, or with every each one, has both parts out of range with these signs."""
+    flagged = [coef for member in detail["members"] for coef in member["coefs"]
+               if coef["flag_i"] or coef["flag_q"]]
+    matches = [coef["flag_i"] and coef["flag_q"] and coef["q_i"] * sign_i > 0 and coef["q_q"] * sign_q > 0
+               for coef in flagged]
+    return bool(matches) and (all(matches) if every else any(matches))
+
+
 def near_repeat_pairs(rng, bits):
     """Search for channel pairs whose second member's residual energy has its leading one at each bit."""
     found = {}
@@ -523,6 +599,62 @@
     case.barrier()
 
 
+def case_saturate(case):
+    rng = case.rng
+    turns = [0, 1, 2, 3, 2, 3, 0, 1]
+    trios = saturation_sets(rng, turns)
+    channels = random_levels_channels(rng, [rng.randint(9, 15) for _ in range(USERS)])
+    for index, trio in enumerate(trios):
+        channels[3 * index:3 * index + 3] = trio
+    others = list(range(3 * len(trios), USERS))
+    case.load_all(channels)
+    case.barrier()
+
+    case.config(0x8000, 40)
+    for index in range(len(trios)):
+        first = 3 * index
+        case.group([first, first + 1, first + 2])
+        case.group([first + 1, first, first + 2] + rng.sample(others, 2))
+    case.barrier()
+
+    # eight-member groups, so later members update with the saturated coefficient
+    case.config_scale(scale_for(12, 20))
+    for index in range(len(trios)):
+        first = 3 * index
+        users = [first, first + 1, first + 2] + rng.sample(others, 5)
+        case.group(users)
+        case.group(users[:3] + [users[2]] + users[3:7])
+    case.barrier()
+
+    # I and Q out of range at once, with third members loaded with quads 0 and 15 last, an order
+    # outside the supported use like the wrapped users of case_extreme
+    signs = [(1, 1), (-1, -1), (1, -1), (-1, 1)]
+    for index, trio in enumerate(both_saturation_sets(rng, signs)):
+        first = 3 * index
+        case.load(first, trio[0])
+        case.load(first + 1, trio[1])
+        for quad in list(range(1, QUADS - 1)) + [0, QUADS - 1]:
+            case.beat(first + 2, quad, trio[2])
+        assert case.model.exponent(first + 2) == 15
+    case.barrier()
+
+    # an SNR scale for the small third members, so their own terms show the saturated coefficient
+    case.config_scale(scale_for(1, 20))
+    for index, (sign_i, sign_q) in enumerate(signs):
+        first = 3 * index
+        assert both_saturated(case.group([first, first + 1, first + 2]), sign_i, sign_q)
+        users = [first + 1, first, first + 2] + rng.sample(others, 3)
+        assert both_saturated(case.group(users), -sign_i, -sign_q)
+    case.barrier()
+
+    case.config_scale(scale_for(12, 20))
+    for index, (sign_i, sign_q) in enumerate(signs):
+        first = 3 * index
+        users = [first, first + 1, first + 2] + rng.sample(others, 5)
+        assert both_saturated(case.group(users), sign_i, sign_q)
+    case.barrier()
+
+
 def reset_case(case, op):
     rng = case.rng
     dropping = op in (OP_CORE_RESET, OP_BOTH_RESETS)
@@ -581,17 +713,24 @@
     ("reset_both", 1909, case_reset_both),
 ]
 
+# written with --respin only, after the base cases
+RESPIN_CASES = [
+    ("saturate", 2101, case_saturate),
+]
+
 
 def main():
     parser = argparse.ArgumentParser(description="write the testbench cases")
     parser.add_argument("names", nargs="*", help="cases to write, all by default")
     parser.add_argument("--out", default=CASE_DIR)
+    parser.add_argument("--respin", action="store_true",
+                        help="expected results of gre_respin, with the saturating coefficient")
     args = parser.parse_args()
     os.makedirs(args.out, exist_ok=True)
-    for name, seed, build in CASES:
+    for name, seed, build in CASES + (RESPIN_CASES if args.respin else []):
         if args.names and name not in args.names:
             continue
-        case = Case(name, seed)
+        case = Case(name, seed, args.respin)
         build(case)
         path = case.write(args.out)
         beats = sum(1 for record in case.records if record[0] == OP_BEAT)
diff -ruN a/model/gre_model.py b/model/gre_model.py
--- a/model/gre_model.py
+++ b/model/gre_model.py
@@ -70,15 +70,28 @@
 
 # quantizer
 
+def saturate(field, flag):
+    """Component as the respin's broadcast stage passes it to the lanes.
+
+    A flagged field keeps bit 9, its true sign, and gets the inverse of bit 9
+    in bits 8 to 0, which is +511 or -512.
+    """
+    if not flag:
+        return field
+    sign = (field >> 9) & 1
+    return wrap(sign << 9 | (0 if sign else 0x1FF), 10)
+
+
 def place_component(mantissa, scale, change1=False):
     """Fit qX * 2^d into the 10-bit field and return (field, flag)."""
     value = mantissa << scale
     if -512 <= value <= 511:
         return value, False
-    if change1:
-        return (-512 if mantissa < 0 else 511), True
     low = (mantissa << min(scale, 9)) & 0x1FF
-    return (low - 512 if mantissa < 0 else low), True
+    field = low - 512 if mantissa < 0 else low
+    if change1:
+        field = saturate(field, True)
+    return field, True
 
 
 def quantize(sum_i, sum_q, recip_mant, recip_exp, change1=False):
diff -ruN a/rtl/gre.sv b/rtl/gre.sv
--- a/rtl/gre.sv
+++ b/rtl/gre.sv
@@ -186,6 +186,14 @@
     .exp_value      (exp_value)
   );
 
+  // coefficient saturation
+  // bit 9 of an out-of-range part is its true sign, so it alone picks +511 or -512
+  logic [9:0] coef_lane_i;
+  logic [9:0] coef_lane_q;
+
+  assign coef_lane_i = coef_oor_i ? {coef_i[9], {9{!coef_i[9]}}} : coef_i;
+  assign coef_lane_q = coef_oor_q ? {coef_q[9], {9{!coef_q[9]}}} : coef_q;
+
   // lanes, each with channel SRAMs l and l+4 and residual SRAM l
   logic [37*LANES-1:0] lane_acc_i;
   logic [37*LANES-1:0] lane_acc_q;
@@ -229,8 +237,8 @@
       .access_addr   (access_addr),
       .access_kind   (access_kind),
       .coef_load     (coef_load),
-      .coef_in_i     (coef_i),
-      .coef_in_q     (coef_q),
+      .coef_in_i     (coef_lane_i),
+      .coef_in_q     (coef_lane_q),
       .coef_in_shift (coef_shift),
       .chan0_ce      (chan0_ce),
       .chan0_we      (chan0_we),
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -6,7 +6,8 @@
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
 
 from gre_model import (LOG_TABLE, GreModel, leading_signs, pack_beat, place_component,
-                       quantize, rate_term, reciprocal, update_element)
+                       quantize, rate_term, reciprocal, saturate, update_element)
+from gen_cases import channel_exponent, range_flag_sets
 
 
 def load(model, user, channel, quads=range(16)):
@@ -77,6 +78,78 @@
         self.assertEqual(place_component(0, 12), (0, False))
 
 
+class Saturation(unittest.TestCase):
+    # +600 + 5j and its mirror images, placed at d = 0
+    S1_CASES = [
+        ((600, 5), (88, 5), (511, 5), (True, False)),
+        ((-600, 5), (-88, 5), (-512, 5), (True, False)),
+        ((5, 600), (5, 88), (5, 511), (False, True)),
+        ((5, -600), (5, -88), (5, -512), (False, True)),
+        ((600, 600), (88, 88), (511, 511), (True, True)),
+        ((-600, 600), (-88, 88), (-512, 511), (True, True)),
+        ((600, -600), (88, -88), (511, -512), (True, True)),
+        ((-600, -600), (-88, -88), (-512, -512), (True, True)),
+    ]
+
+    def place(self, coefficient, change1):
+        fields = [place_component(part, 0, change1) for part in coefficient]
+        return tuple(field for field, _ in fields), tuple(flag for _, flag in fields)
+
+    def test_s1_base_wraps(self):
+        for coefficient, wrapped, _, flags in self.S1_CASES:
+            fields, found = self.place(coefficient, False)
+            self.assertEqual((fields, found), (wrapped, flags), coefficient)
+            for part, field in zip(coefficient, fields):
+                self.assertEqual(field >> 9 & 1, int(part < 0), coefficient)
+
+    def test_s1_respin_saturates(self):
+        for coefficient, _, saturated, flags in self.S1_CASES:
+            self.assertEqual(self.place(coefficient, True), (saturated, flags), coefficient)
+
+    def test_broadcast_rule(self):
+        # bit 9 is kept and bits 8 to 0 become its inverse
+        for field in range(-512, 512):
+            self.assertEqual(saturate(field, False), field)
+            bits = saturate(field, True) & 0x3FF
+            sign = (field & 0x3FF) >> 9
+            self.assertEqual(bits >> 9, sign, field)
+            self.assertEqual(bits & 0x1FF, 0 if sign else 0x1FF, field)
+
+    def test_quantizer_mirrors(self):
+        # q = (300, 2) or (-301, 2) at ce = 1, and the same with I and Q exchanged
+        cases = [
+            ((614912, 4352), (88, 4, True, False), (511, 4)),
+            ((-614912, 4352), (-90, 4, True, False), (-512, 4)),
+            ((4352, 614912), (4, 88, False, True), (4, 511)),
+            ((4352, -614912), (4, -90, False, True), (4, -512)),
+            ((614912, 614912), (88, 88, True, True), (511, 511)),
+            ((-614912, -614912), (-90, -90, True, True), (-512, -512)),
+        ]
+        for sums, base, respin in cases:
+            coef_i, coef_q, shift_h, flag_i, flag_q, _ = quantize(*sums, 4095, 10)
+            self.assertEqual((coef_i, coef_q, flag_i, flag_q, shift_h), base + (0,), sums)
+            coef_i, coef_q, shift_h, flag_i, flag_q, _ = quantize(*sums, 4095, 10, change1=True)
+            self.assertEqual((coef_i, coef_q, flag_i, flag_q, shift_h), respin + base[2:] + (0,), sums)
+
+    def test_group_with_flagged_coefficient(self):
+        trio = range_flag_sets(random.Random(7), 1)[0]
+        model = {}
+        for change1 in (False, True):
+            model[change1] = GreModel(change1=change1)
+            for user, channel in enumerate(trio):
+                load(model[change1], user, channel)
+        self.assertEqual([channel_exponent(channel) for channel in trio], [4, 4, 0])
+
+        results = {change1: model[change1].request(group_word([0, 1, 2], 9)) for change1 in model}
+        passes = {change1: model[change1].last_detail["members"][2]["coefs"] for change1 in model}
+        self.assertEqual([(c["coef_i"], c["coef_q"], c["flag_i"], c["flag_q"]) for c in passes[False]],
+                         [(207, 498, False, False), (28, 12, True, False)])
+        self.assertEqual([(c["coef_i"], c["coef_q"], c["flag_i"], c["flag_q"]) for c in passes[True]],
+                         [(207, 498, False, False), (511, 12, True, False)])
+        self.assertEqual((results[False] >> 62 & 1, results[False] & 0xFFFFFF), (1, 3474))
+        self.assertEqual((results[True] >> 62 & 1, results[True] & 0xFFFFFF), (1, 2946))
+
+
 class Update(unittest.TestCase):
     def test_rounding(self):
         self.assertEqual(update_element((0, 0), (3, 0), (2, 0), 2), (-2, 0))
