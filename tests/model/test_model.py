import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from gre_model import (LOG_TABLE, GreModel, leading_signs, pack_beat, place_component,
                       quantize, rate_term, reciprocal, update_element)


def load(model, user, channel, quads=range(16)):
    for quad in quads:
        model.beat((user << 4) | quad, pack_beat(channel[4 * quad:4 * quad + 4]))


def group_word(users, tag):
    word = (len(users) - 1) << 40 | tag << 48
    for index, user in enumerate(users):
        word |= user << (5 * index)
    return word


def random_channel(rng, sigma):
    return [(int(rng.gauss(0, sigma)), int(rng.gauss(0, sigma))) for _ in range(64)]


class Reciprocal(unittest.TestCase):
    def test_range_ends(self):
        self.assertEqual(reciprocal(1024), (4095, 10, False))
        self.assertEqual(reciprocal(4095), (2048, 11, False))
        self.assertEqual(reciprocal((1 << 38) - 1), (2048, 37, False))

    def test_mid_value(self):
        self.assertEqual(reciprocal(3 << 20), (2730, 21, False))

    def test_clamp(self):
        self.assertEqual(reciprocal(1023), (4095, 10, True))
        self.assertEqual(reciprocal(0), (4095, 10, True))


class Quantizer(unittest.TestCase):
    def test_in_range(self):
        coef_i, coef_q, shift_h, flag_i, flag_q, _ = quantize(1 << 19, 0, 4095, 20)
        self.assertEqual((coef_i, coef_q, shift_h, flag_i, flag_q), (511, 0, 10, False, False))

    def test_zero_sum(self):
        self.assertEqual(quantize(0, 0, 4095, 10)[:5], (0, 0, 24, False, False))

    def test_below_shifter(self):
        self.assertEqual(quantize(1, 0, 4095, 37)[:5], (0, 0, 24, False, False))

    def test_wrap_positive(self):
        # t = 18, N = (2402, 17), P = (9836190, 69615), s = 15, q = (300, 2), ce = 1
        coef_i, coef_q, shift_h, flag_i, flag_q, detail = quantize(614912, 4352, 4095, 10)
        self.assertEqual((detail["q_i"], detail["q_q"], detail["ce"]), (300, 2, 1))
        self.assertEqual((coef_i, coef_q, shift_h, flag_i, flag_q), (88, 4, 0, True, False))

    def test_wrap_negative(self):
        coef_i, coef_q, shift_h, flag_i, flag_q, _ = quantize(-614912, 4352, 4095, 10)
        self.assertEqual((coef_i, coef_q, shift_h, flag_i, flag_q), (-90, 4, 0, True, False))

    def test_saturate(self):
        self.assertEqual(quantize(614912, 4352, 4095, 10, change1=True)[:5], (511, 4, 0, True, False))
        self.assertEqual(quantize(-614912, 4352, 4095, 10, change1=True)[:5], (-512, 4, 0, True, False))

    def test_component_top_of_range(self):
        field, flag = place_component(600, 0)
        self.assertEqual((field, field >> 9 & 1, flag), (88, 0, True))
        self.assertEqual(place_component(5, 0), (5, False))
        self.assertEqual(place_component(600, 0, change1=True), (511, True))
        self.assertEqual(place_component(5, 0, change1=True), (5, False))

    def test_component_far_above_range(self):
        self.assertEqual(place_component(-1, 10), (-512, True))
        self.assertEqual(place_component(-1, 9), (-512, False))
        self.assertEqual(place_component(0, 12), (0, False))


class Update(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(update_element((0, 0), (3, 0), (2, 0), 2), (-2, 0))
        self.assertEqual(update_element((0, 0), (-3, 0), (2, 0), 2), (1, 0))
        self.assertEqual(update_element((0, 0), (-7, 0), (1, 0), 2), (2, 0))

    def test_residual_wrap(self):
        self.assertEqual(update_element((32000, 0), (-1, 0), (1000, 0), 0), (-32536, 0))

    def test_complex_product(self):
        # u = (1 * 2 - 1 * 3, 1 * 3 + 1 * 2)
        self.assertEqual(update_element((10, 10), (1, 1), (2, 3), 0), (11, 5))


class RateUnit(unittest.TestCase):
    def test_table_end_points(self):
        self.assertEqual(len(LOG_TABLE), 256)
        self.assertEqual(LOG_TABLE[0], 0)
        self.assertEqual(LOG_TABLE[128], 150)
        self.assertEqual(LOG_TABLE[255], 255)
        self.assertTrue(all(b >= a for a, b in zip(LOG_TABLE, LOG_TABLE[1:])))

    def test_known_terms(self):
        self.assertEqual(rate_term(1 << 20, 0, 32768, 40), 11)
        self.assertEqual(rate_term(1 << 25, 0, 32768, 40), 256)
        self.assertEqual(rate_term(1 << 25, 2, 32768, 40), 22)
        self.assertEqual(rate_term(1 << 26, 0, 32768, 40), 406)

    def test_saturation_and_zero(self):
        self.assertEqual(rate_term((1 << 38) - 1, -4, 0xFFFF, 0), 12287)
        self.assertEqual(rate_term(0, 0, 32768, 40), 0)
        self.assertEqual(rate_term(1 << 30, 0, 0, 40), 0)


class Exponent(unittest.TestCase):
    def test_leading_signs(self):
        cases = {0: 15, -1: 15, 1: 14, 16383: 1, 16384: 0, -16384: 1, -16385: 0,
                 32767: 0, -32768: 0, 100: 8}
        for value, count in cases.items():
            self.assertEqual(leading_signs(value, 16), count, value)

    def test_ascending_load(self):
        model = GreModel()
        channel = [(100, -100)] * 64
        channel[29] = (16000, 5)
        load(model, 3, channel, range(4))
        self.assertEqual((model.running[3], model.committed[3], model.exponent(3)), (8, 0, 0))
        load(model, 3, channel, range(4, 16))
        self.assertEqual((model.running[3], model.committed[3], model.exponent(3)), (1, 1, 1))

    def test_descending_load(self):
        model = GreModel()
        load(model, 7, [(100, 100)] * 64)
        self.assertEqual(model.exponent(7), 8)
        channel = [(100, -90)] * 4 + [(16000, -15000)] * 60
        load(model, 7, channel, range(15, -1, -1))
        self.assertEqual((model.running[7], model.committed[7], model.exponent(7)), (8, 1, 1))

    def test_core_reset(self):
        model = GreModel()
        load(model, 2, [(100, 100)] * 64)
        model.request(1 << 62 | 5 << 16 | 77)
        model.core_reset()
        self.assertEqual((model.running[2], model.committed[2]), (0, 0))
        self.assertEqual((model.snr_mant, model.snr_shift), (32768, 40))
        self.assertEqual(model.channels[2][0], (100, 100))

    def test_partial_quad_lowers_committed(self):
        model = GreModel()
        load(model, 7, [(100, -100)] * 64)
        load(model, 7, [(16000, 5)] * 64, [5])
        self.assertEqual((model.running[7], model.committed[7]), (1, 1))
        load(model, 7, [(100, -100)] * 64, [0])
        self.assertEqual((model.running[7], model.committed[7], model.exponent(7)), (8, 1, 1))

    def test_quad_zero_keeps_committed(self):
        model = GreModel()
        load(model, 4, [(100, 100)] * 64)
        load(model, 4, [(16000, 0)] * 64, [0])
        self.assertEqual((model.running[4], model.committed[4]), (1, 8))

    def test_quad_fifteen_sets_committed(self):
        # quads 0 and 15 alone are outside the supported use, and quad 15 raises the exponent
        model = GreModel()
        load(model, 4, [(16000, 0)] * 64)
        load(model, 4, [(3, -3)] * 64, [0, 15])
        self.assertEqual((model.running[4], model.committed[4], model.exponent(4)), (13, 13, 13))

    def test_cut_load_repeated(self):
        model = GreModel()
        cut = [(100, 100)] * 4 + [(-16000, 200)] * 20 + [(100, 100)] * 40
        load(model, 9, [(100, 100)] * 64)
        load(model, 9, cut, range(6))
        load(model, 9, cut, [0])
        self.assertEqual((model.running[9], model.committed[9], model.exponent(9)), (8, 1, 1))

    def test_rewrite_keeps_result_until_quad_15(self):
        model = GreModel()
        load(model, 3, random_channel(random.Random(5), 128))
        load(model, 3, [(12000, -14000)] * 64, [5])
        held = list(model.channels[3])
        word = group_word([3], 1)
        before = model.request(word)
        for quad in range(16):
            load(model, 3, held, [quad])
            self.assertEqual(model.request(word), before, quad)
        self.assertEqual(model.exponent(3), 1)

    def test_supported_orders_cover_every_quad(self):
        # full loads, partial loads of quads 1 to 14 and loads cut after quad 0, in a random mix
        rng = random.Random(29)
        model = GreModel()
        for user in range(2):
            load(model, user, random_channel(rng, 64))
        for _ in range(400):
            user = rng.randrange(2)
            middle = rng.sample(range(1, 15), 14)
            kind = rng.randrange(3)
            if kind == 0:
                quads = [0] + middle + [15]
            elif kind == 1:
                quads = middle[:rng.randint(1, 14)]
            else:
                quads = [0] + middle[:rng.randint(0, 13)]
            sigma = 2 ** rng.randint(0, 12)
            for quad in quads:
                channel = [(max(-32768, min(32767, i)), max(-32768, min(32767, q)))
                           for i, q in random_channel(rng, sigma)]
                load(model, user, channel, [quad])
                stored = model.channels[user]
                counts = [min(leading_signs(x, 16) for antenna in stored[4 * q:4 * q + 4] for x in antenna)
                          for q in range(16)]
                self.assertLessEqual(model.exponent(user), min(counts), (kind, quad))


class Requests(unittest.TestCase):
    def setUp(self):
        self.model = GreModel()
        load(self.model, 0, [(1024, 0)] * 64)
        load(self.model, 1, [(1024, 0)] * 32 + [(-1024, 0)] * 32)

    def test_one_member(self):
        self.assertEqual(self.model.request(group_word([0], 0x5A)), 0x5A << 32 | 406)

    def test_orthogonal_pair(self):
        self.assertEqual(self.model.request(group_word([0, 1], 0x11)), 1 << 40 | 0x11 << 32 | 812)

    def test_ignored_fields(self):
        word = group_word([0, 1], 0x11) | 0x3FFFFFFF << 10 | 0x1F << 43 | 0x3F << 56
        self.assertEqual(self.model.request(word), 1 << 40 | 0x11 << 32 | 812)

    def test_reserved_and_config(self):
        self.assertIsNone(self.model.request(2 << 62 | 12345))
        self.assertIsNone(self.model.request(3 << 62))
        self.assertIsNone(self.model.request(1 << 62 | 0x3FF << 22 | 39 << 16 | 32768))
        self.assertEqual((self.model.snr_mant, self.model.snr_shift), (32768, 39))
        self.assertEqual(self.model.request(group_word([0], 1)) & 0xFFFFFF, 594)


class StickyStatus(unittest.TestCase):
    def setUp(self):
        rng = random.Random(4)
        self.channels = [random_channel(rng, 3000), random_channel(rng, 3000)]

    def build(self, change2):
        model = GreModel(change2=change2)
        for user, channel in enumerate(self.channels):
            load(model, user, channel)
        return model

    def test_sticky_after_low_last_member(self):
        model = self.build(True)
        model.core_reset()
        self.assertEqual(model.request(group_word([0, 1], 1)) >> 63, 0)

        result = model.request(group_word([1, 1], 2))
        self.assertLess(model.last_detail["members"][-1]["energy"], 1 << 10)
        self.assertEqual(result >> 63, 1)
        self.assertEqual(model.request(group_word([0], 3)) >> 63, 1)

        model.core_reset()
        load(model, 0, self.channels[0])
        self.assertEqual(model.request(group_word([0], 4)) >> 63, 0)

    def test_base_keeps_bit_clear(self):
        model = self.build(False)
        self.assertEqual(model.request(group_word([1, 1], 2)) >> 63, 0)


if __name__ == "__main__":
    unittest.main()
