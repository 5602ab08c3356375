#!/usr/bin/env python3
"""Write the testbench cases tests/cases/NAME.hex from the reference model.

Every case has its own fixed seed, so a second run gives identical files.
"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gre_model import (ANTENNAS, QUADS, USERS, GreModel, beat_leading_signs,
                       pack_beat, score_group)

OP_END = 0x00
OP_BEAT = 0x01
OP_REQUEST = 0x02
OP_RESULT = 0x03
OP_BARRIER = 0x04
OP_CORE_RESET = 0x05
OP_INGEST_RESET = 0x06
OP_BOTH_RESETS = 0x07
OP_OPTIONAL = 0x08
OP_IDLE = 0x09

FULL_SCALE = 32767
CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "tests", "cases")


def clip(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(round(value))))


def unit_gaussian(rng):
    return [(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(ANTENNAS)]


def scale_channel(unit, level):
    """Components at a standard deviation of 2^level / 4, so peaks reach about 2^level."""
    sigma = 2.0 ** level / 4
    return [(clip(i_part * sigma), clip(q_part * sigma)) for i_part, q_part in unit]


def gaussian_channel(rng, level):
    return scale_channel(unit_gaussian(rng), level)


def correlated_channel(rng, base_unit, rho, level):
    spread = math.sqrt(1 - rho * rho)
    unit = [(rho * bi + spread * rng.gauss(0, 1), rho * bq + spread * rng.gauss(0, 1))
            for bi, bq in base_unit]
    return scale_channel(unit, level)


def channel_exponent(channel):
    return min(beat_leading_signs([x for antenna in channel[4 * q:4 * q + 4] for x in antenna])
               for q in range(QUADS))


def snr_config(scale):
    """Nearest (snr_mant, snr_shift) to an SNR scale, mantissa normalized to 16 bits."""
    shift = 15 - math.floor(math.log2(scale))
    shift = max(0, min(63, shift))
    mant = min(0xFFFF, int(round(scale * 2.0 ** shift)))
    return mant, shift


def scale_for(level, snr_db):
    """SNR scale that gives snr_db per antenna for a channel at this level."""
    sigma = 2.0 ** level / 4
    return 10 ** (snr_db / 10) / (2 * sigma * sigma)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = GreModel()
        self.records = []
        self.tags = set()
        self.next_tag = self.rng.randrange(256)
        self.groups = 0
        self.range_flags = 0
        self.clamps = 0

    def record(self, op, address=0, data=0, word=0):
        self.records.append((op, address, data, word))

    # ingest

    def beat(self, user, quad, channel):
        address = (user << 4) | quad
        data = pack_beat(channel[4 * quad:4 * quad + 4])
        self.model.beat(address, data)
        self.record(OP_BEAT, address, data)

    def load(self, user, channel, descending=False):
        quads = range(QUADS - 1, -1, -1) if descending else range(QUADS)
        for quad in quads:
            self.beat(user, quad, channel)

    def load_all(self, channels):
        for user in range(USERS):
            self.load(user, channels[user])

    # requests

    def config(self, mant, shift, filler=0):
        word = (1 << 62) | (filler & ((1 << 40) - 1)) << 22 | (shift & 0x3F) << 16 | (mant & 0xFFFF)
        self.model.request(word)
        self.record(OP_REQUEST, word=word)

    def config_scale(self, scale):
        self.config(*snr_config(scale))

    def reserved(self):
        word = (self.rng.choice((2, 3)) << 62) | self.rng.getrandbits(62)
        assert self.model.request(word) is None
        self.record(OP_REQUEST, word=word)

    def allocate_tag(self):
        assert len(self.tags) < 256
        while self.next_tag in self.tags:
            self.next_tag = (self.next_tag + 1) & 0xFF
        tag = self.next_tag
        self.tags.add(tag)
        return tag

    def group(self, users, optional=False, noise=False):
        word = (len(users) - 1) << 40 | self.allocate_tag() << 48
        for index, user in enumerate(users):
            word |= user << (5 * index)
        if noise:
            # unused user fields and reserved bits must be ignored
            for index in range(len(users), 8):
                word |= self.rng.randrange(32) << (5 * index)
            word |= self.rng.getrandbits(5) << 43
            word |= self.rng.getrandbits(6) << 56
        result = self.model.request(word)
        detail = self.model.last_detail
        self.groups += 1
        self.range_flags += detail["range_flag"]
        self.clamps += detail["clamp"]
        self.record(OP_REQUEST, word=word)
        self.record(OP_OPTIONAL if optional else OP_RESULT, word=result)
        return detail

    # sequencing

    def barrier(self):
        self.record(OP_BARRIER)
        self.tags.clear()

    def idle(self, cycles):
        assert 0 < cycles < 0x1000
        self.record(OP_IDLE, cycles)

    def reset(self, op):
        if op in (OP_CORE_RESET, OP_BOTH_RESETS):
            self.model.core_reset()
        if op in (OP_INGEST_RESET, OP_BOTH_RESETS):
            self.model.ingest_reset()
        self.record(op)

    def write(self, directory):
        self.record(OP_END)
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py, do not edit\n")
            for op, address, data, word in self.records:
                handle.write("%02x %03x %032x %016x\n" % (op, address, data, word))
        return path


def random_levels_channels(rng, levels):
    return [gaussian_channel(rng, level) for level in levels]


def workload_channels(case):
    rng = case.rng
    units = [unit_gaussian(rng) for _ in range(USERS)]
    levels = [8 + user % 8 for user in range(USERS)]
    channels = [scale_channel(units[user], levels[user]) for user in range(USERS)]

    # users 28 to 31 are correlated partners of users 0 to 3
    for index, rho in enumerate((0.95, 0.9, 0.8, 0.7)):
        user = 28 + index
        levels[user] = levels[index]
        channels[user] = correlated_channel(rng, units[index], rho, levels[index])
    return channels


def eight_member_groups(case, count):
    rng = case.rng
    groups = [
        [0, 28, 5, 9, 13, 17, 21, 25],
        [1, 2, 29, 7, 30, 11, 3, 31],
        [28, 4, 8, 12, 16, 0, 20, 24],
    ]
    while len(groups) < count:
        groups.append(rng.sample(range(USERS), 8))
    return groups


def case_workload(case):
    case.load_all(workload_channels(case))
    case.barrier()
    case.config_scale(scale_for(12, 20))
    for users in eight_member_groups(case, 24):
        case.group(users)
    case.barrier()


def case_offset(case):
    case.load_all(workload_channels(case))
    case.barrier()
    case.config_scale(scale_for(12, 15))
    groups = eight_member_groups(case, 18)
    gaps = [37, 171, 403, 666, 1003]
    for index, users in enumerate(groups):
        case.group(users)
        if index < len(gaps):
            case.idle(gaps[index])
    case.barrier()


def mixed_phase(case, requests):
    rng = case.rng
    for _ in range(requests):
        choice = rng.random()
        if choice < 0.1:
            case.reserved()
        elif choice < 0.2:
            case.config_scale(scale_for(rng.randint(9, 15), rng.uniform(0, 30)))
        else:
            size = rng.randint(1, 8)
            if rng.random() < 0.35:
                users = [rng.randrange(USERS) for _ in range(size)]
            else:
                users = rng.sample(range(USERS), size)
            case.group(users, noise=rng.random() < 0.5)


def case_mixed(case):
    rng = case.rng
    case.load_all(random_levels_channels(rng, [rng.randint(7, 15) for _ in range(USERS)]))
    case.barrier()
    case.config_scale(scale_for(12, 10))
    mixed_phase(case, 40)
    case.barrier()
    mixed_phase(case, 30)
    case.barrier()


def case_config(case):
    rng = case.rng
    case.load_all(random_levels_channels(rng, [rng.randint(10, 15) for _ in range(USERS)]))
    case.barrier()

    # the first groups run on the reset configuration
    case.group(rng.sample(range(USERS), 8))
    case.group(rng.sample(range(USERS), 6))

    settings = [
        snr_config(scale_for(12, 20)),
        (0, 20),
        (0xFFFF, 0),
        (1, 63),
        snr_config(scale_for(14, 5)),
        (0x8000, 40),
        (0x1234, 33),
        snr_config(scale_for(11, 30)),
        (0xFFFF, 63),
        (0x0001, 0),
    ]
    for mant, shift in settings:
        case.group(rng.sample(range(USERS), rng.randint(4, 8)))
        case.group(rng.sample(range(USERS), rng.randint(4, 8)))
        case.config(mant, shift, filler=rng.getrandbits(40))
        case.group(rng.sample(range(USERS), rng.randint(1, 3)))
    case.barrier()


def case_ingest(case):
    rng = case.rng
    channels = random_levels_channels(rng, [rng.randint(8, 15) for _ in range(USERS)])
    case.load_all(channels)
    case.config_scale(scale_for(12, 20))
    case.barrier()

    # full load: users 0 to 15 are rewritten with the data they hold while
    # groups read them, users 16 to 31 get new data
    for user in range(16, USERS):
        channels[user] = gaussian_channel(rng, rng.randint(8, 15))
    case.load_all(channels)
    for _ in range(10):
        case.group(rng.sample(range(16), rng.randint(5, 8)))
    case.barrier()

    for _ in range(6):
        case.group(rng.sample(range(USERS), 8))
    case.barrier()

    # descending loads: quads 15 to 1 near 16,000, quad 0 near 100
    for user in (5, 21):
        channel = []
        for quad in range(QUADS):
            low, high = (60, 127) if quad == 0 else (12000, 16000)
            for _ in range(4):
                channel.append(tuple(rng.choice((-1, 1)) * rng.randint(low, high) for _ in range(2)))
        channels[user] = channel
        case.load(user, channel, descending=True)
    case.barrier()
    case.group([5, 21, 0, 16])
    case.group([21])
    case.group([5])
    case.group([3, 5, 7, 21, 30, 11, 2, 19])
    case.barrier()

    fresh = rng.sample(range(USERS), 6)
    for user in fresh:
        channels[user] = gaussian_channel(rng, rng.randint(6, 15))
        case.load(user, channels[user])
    case.barrier()
    for _ in range(6):
        users = rng.sample(fresh, 3) + rng.sample(range(USERS), rng.randint(0, 5))
        rng.shuffle(users)
        case.group(users)
    case.barrier()


def overflow_pair():
    first = [(FULL_SCALE, FULL_SCALE)] * ANTENNAS
    second = [(FULL_SCALE, FULL_SCALE)] + [(-FULL_SCALE, -FULL_SCALE)] * (ANTENNAS - 1)
    return first, second


def range_flag_sets(rng, count):
    """Search for channel triples whose third member gets an out-of-range coefficient.

    The second member differs from the first by a few LSBs on every component, so
    its residual is a basis vector barely above the reciprocal's range. The third
    member is a full-scale vector aligned with that residual.
    """
    found = []
    while len(found) < count:
        while True:
            first = [(rng.randint(-1200, 1200), rng.randint(-1200, 1200)) for _ in range(ANTENNAS)]
            first[rng.randrange(ANTENNAS)] = (1500, -1500)
            second = [(i + rng.choice((-3, 3)), q + rng.choice((-3, 3))) for i, q in first]
            if channel_exponent(first) == 4 and channel_exponent(second) == 4:
                break
        residual = score_group([first, second], [4, 4], 0x8000, 40)["basis"][1]
        sign = -1 if len(found) % 2 else 1
        third = [(sign * (FULL_SCALE if i >= 0 else -FULL_SCALE),
                  sign * (FULL_SCALE if q >= 0 else -FULL_SCALE)) for i, q in residual]
        trio = [first, second, third]
        if score_group(trio, [channel_exponent(c) for c in trio], 0x8000, 40)["range_flag"]:
            found.append(trio)
    return found


def near_repeat_pairs(rng, bits):
    """Search for channel pairs whose second member's residual energy has its leading one at each bit."""
    found = {}
    while len(found) < len(bits):
        level = rng.randint(3, 12)
        first = [(rng.randint(-(1 << level), (1 << level) - 1), rng.randint(-(1 << level), (1 << level) - 1))
                 for _ in range(ANTENNAS)]
        second = list(first)
        for _ in range(rng.randint(1, 3)):
            antenna = rng.randrange(ANTENNAS)
            step = rng.choice((1, 1, 2, 3))
            second[antenna] = (second[antenna][0] + rng.choice((-step, 0, step)),
                               second[antenna][1] + rng.choice((-step, 0, step)))
        pair = [first, second]
        energy = score_group(pair, [channel_exponent(c) for c in pair], 0x8000, 20)["members"][1]["energy"]
        bit = energy.bit_length() - 1
        if bit in bits and bit not in found:
            found[bit] = pair
    return [found[bit] for bit in bits]


def wrapped_channel(rng, bit):
    """Quads 0 and 15 zero, the others small, for a load that writes quads 0 and 15 last.

    The exponent then comes from the zero quads alone (n = 11), and the first pass
    shifts component m to m x 2^11, so the energy is 2^22 times the sum of m^2.
    """
    components = 2 * 4 * (QUADS - 2)
    target = 1.5 * 2.0 ** (bit - 22) / components
    low = max(1, min(16, int(math.sqrt(target))))
    while True:
        values = [rng.choice((low, min(16, low + 1))) for _ in range(components)]
        total = sum(value * value for value in values)
        if (1 << (bit - 22)) <= total < (1 << (bit - 21)):
            break
    values = iter(rng.choice((-1, 1)) * value for value in values)
    channel = [(0, 0)] * 4
    for _ in range(4 * (QUADS - 2)):
        channel.append((next(values), next(values)))
    return channel + [(0, 0)] * 4


def real_energy(detail, member):
    figures = detail["members"][member]
    return figures["energy"] * 2.0 ** (-2 * figures["n"])


def case_extreme(case):
    rng = case.rng

    # level sweep: three users at each level from 2^6 to 2^15
    channels = []
    for level in range(6, 16):
        channels.extend(gaussian_channel(rng, level) for _ in range(3))
    channels.append([(0, 0)] * ANTENNAS)
    channels.append(gaussian_channel(rng, 15))
    zero_user = 30
    case.load_all(channels)
    case.barrier()

    for index, level in enumerate(range(6, 16)):
        users = [3 * index, 3 * index + 1, 3 * index + 2]
        case.config_scale(scale_for(level, 20))
        case.group(users)
        case.group(users[:1])
        case.group([users[1], users[1]])
    case.config_scale(scale_for(10, 20))
    case.group([29, 0, 15, 3, 27, 9, 21, 12])
    case.group([0, 3, 6, 9, 12, 15, 18, 21])
    case.group([zero_user])
    case.group([zero_user, 4, 28])
    case.group([4, zero_user, 28, zero_user])
    case.group([31, 31, 31, 28, 31])
    case.barrier()

    # correlated pairs, overflow pair and range-flag sets
    base = unit_gaussian(rng)
    pair_high = [scale_channel(base, 14), correlated_channel(rng, base, 0.9, 14)]
    base = unit_gaussian(rng)
    pair_low = [scale_channel(base, 9), correlated_channel(rng, base, 0.9, 9)]
    overflow = overflow_pair()
    trios = range_flag_sets(rng, 3)

    reload = [pair_high[0], pair_high[1], pair_low[0], pair_low[1], overflow[0], overflow[1]]
    for trio in trios:
        reload.extend(trio)

    # smallest channels, for the largest normalization shifts (n = 11 and 10)
    reload.append([(rng.choice((-1, 0)), rng.choice((-1, 0))) for _ in range(ANTENNAS)])
    reload.append([(rng.randint(-1, 1), rng.randint(-1, 1)) for _ in range(ANTENNAS)])
    reload.append(gaussian_channel(rng, 3))
    for user, channel in enumerate(reload):
        case.load(user, channel)
    case.barrier()

    case.config_scale(scale_for(14, 20))
    case.group([0, 1])
    case.group([1, 0])
    case.config_scale(scale_for(9, 20))
    case.group([2, 3])
    case.group([2, 3, 0, 1])
    case.config(0x8000, 40)
    case.group([4, 5])
    case.group([5, 4])
    case.group([4, 5, 0, 2])
    case.group([4, 4])
    for index in range(len(trios)):
        first = 6 + 3 * index
        case.group([first, first + 1, first + 2])
        case.group([first + 1, first, first + 2, 20, 24])
    case.group([6, 7])
    case.group([10, 10, 2])
    case.group([zero_user, 6, 7, 8])

    case.config_scale(scale_for(1, 20))
    case.group([15])
    case.group([16])
    case.group([15, 16, 17])
    case.group([17, 15, 2, 16])
    case.barrier()

    # carry between the halves of the rate unit's increment: EM = 1,179,936 gives
    # m16 = 36,873, and 36,873 x 455 = 2^24 - 1, which snr_shift 5 places on bits 16 to 39 of w
    carry = [(1024, 362), (17, 5), (1, 1)] + [(0, 0)] * (ANTENNAS - 3)
    case.load(25, carry)
    case.barrier()
    case.config(455, 5)
    case.group([25])
    case.group([25, 0])
    case.barrier()

    # member energies with their leading one at bits 0 to 4, 9 and 29 to 36, each
    # scored at an SNR scale that puts S x E near 2^8. Energies above 2^29 need a first
    # pass that overflows, so users 12 to 19 are loaded with quads 0 and 15 last, an order
    # outside the supported use whose result the model still fixes bit for bit.
    small_bits = (0, 1, 2, 3, 4, 9)
    for index, pair in enumerate(near_repeat_pairs(rng, small_bits)):
        case.load(2 * index, pair[0])
        case.load(2 * index + 1, pair[1])
    wrapped_bits = range(29, 37)
    wrapped_users = [12 + index for index in range(len(wrapped_bits))]
    for user, bit in zip(wrapped_users, wrapped_bits):
        channel = wrapped_channel(rng, bit)
        for quad in list(range(1, QUADS - 1)) + [0, QUADS - 1]:
            case.beat(user, quad, channel)
    case.barrier()

    sweep = [([2 * index, 2 * index + 1], bit) for index, bit in enumerate(small_bits)]
    sweep += [([user], bit) for user, bit in zip(wrapped_users, wrapped_bits)]
    for users, bit in sweep:
        member = len(users) - 1
        channels = [case.model.channels[user] for user in users]
        exponents = [case.model.exponent(user) for user in users]
        case.config_scale(256 / real_energy(score_group(channels, exponents, 0x8000, 20), member))
        detail = case.group(users)
        assert detail["members"][member]["energy"].bit_length() - 1 == bit
    case.barrier()


def reset_case(case, op):
    rng = case.rng
    dropping = op in (OP_CORE_RESET, OP_BOTH_RESETS)
    channels = random_levels_channels(rng, [rng.randint(9, 15) for _ in range(USERS)])
    case.load_all(channels)
    case.config_scale(scale_for(12, 20))
    case.barrier()
    case.group(rng.sample(range(USERS), 8))
    case.barrier()

    for round_index in range(2):
        # a reload of some users runs while groups on other users are in flight
        moving = list(range(24 + 4 * round_index, 28 + 4 * round_index))
        steady = [user for user in range(USERS) if user not in moving]
        for user in moving:
            channels[user] = gaussian_channel(rng, rng.randint(9, 15))
            case.load(user, channels[user])
        for _ in range(3):
            case.group(rng.sample(steady, rng.randint(4, 8)), optional=dropping)
        case.reset(op)

        # groups on untouched users before the reload
        for _ in range(3):
            case.group(rng.sample(steady, rng.randint(3, 8)))
        if round_index == 0:
            case.config_scale(scale_for(13, 10))
        for user in moving:
            case.load(user, channels[user])
        case.barrier()
        case.group(moving + rng.sample(steady, 4))
        case.group(rng.sample(range(USERS), 8))
        case.barrier()


def case_reset_core(case):
    reset_case(case, OP_CORE_RESET)


def case_reset_ingest(case):
    reset_case(case, OP_INGEST_RESET)


def case_reset_both(case):
    reset_case(case, OP_BOTH_RESETS)


def mgs_score(channels, snr_mant, snr_shift):
    """Double-precision modified Gram-Schmidt of the stored channels, in bit/s/Hz."""
    scale = snr_mant * 2.0 ** -snr_shift
    basis = []
    total = 0.0
    for channel in channels:
        v = [complex(i_part, q_part) for i_part, q_part in channel]
        for q in basis:
            norm = sum(abs(x) ** 2 for x in q)
            if norm > 0:
                c = sum(x.conjugate() * y for x, y in zip(q, v)) / norm
                v = [y - c * x for x, y in zip(q, v)]
        basis.append(v)
        total += math.log2(1 + scale * sum(abs(y) ** 2 for y in v))
    return total


def checked_group(case, users):
    """A group whose score must be in range and within the error bound of double-precision MGS."""
    detail = case.group(users)
    exact = mgs_score([case.model.channels[user] for user in users], case.model.snr_mant,
                      case.model.snr_shift)
    assert not detail["range_flag"]
    assert abs(detail["score"] / 256 - exact) <= 0.05 * len(users), (users, detail["score"] / 256, exact)
    return detail


def loud_quad(rng, low=12000, high=16000):
    return [tuple(rng.choice((-1, 1)) * rng.randint(low, high) for _ in range(2)) for _ in range(4)]


def with_quads(channel, quads, antennas):
    channel = list(channel)
    for quad in quads:
        channel[4 * quad:4 * quad + 4] = antennas
    return channel


def send_quads(case, user, quads, channel):
    for quad in quads:
        case.beat(user, quad, channel)
    case.barrier()


def case_exponent(case):
    rng = case.rng
    channels = random_levels_channels(rng, [rng.randint(8, 12) for _ in range(USERS)])
    case.load_all(channels)
    case.barrier()

    # quad 5 near full scale, then the next load's quad 0 at the old level
    case.config_scale(scale_for(9, 10))
    user = 7
    channels[user] = gaussian_channel(rng, 9)
    case.load(user, channels[user])
    case.barrier()
    channel = with_quads(channels[user], [5], loud_quad(rng))
    checked_group(case, [user])
    case.barrier()
    send_quads(case, user, [5, 0], channel)
    assert case.model.exponent(user) == channel_exponent(channel)
    checked_group(case, [user])
    checked_group(case, [3, user])
    case.barrier()
    case.load(user, channels[user])
    case.barrier()

    # a load cut by an ingest reset after quad 5, then repeated from quad 0
    user = 12
    channel = gaussian_channel(rng, 9)
    for quad in range(1, 6):
        channel = with_quads(channel, [quad], loud_quad(rng))
    send_quads(case, user, range(6), channel)
    case.reset(OP_INGEST_RESET)
    send_quads(case, user, [0], channel)
    checked_group(case, [user])
    checked_group(case, [user, 2, 9])
    case.barrier()
    send_quads(case, user, range(1, 4), channel)
    checked_group(case, [4, user])
    case.barrier()
    send_quads(case, user, range(4, QUADS), channel)
    checked_group(case, [user])
    case.barrier()

    # a rewrite with the data held after a partial load of quad 5 changes no result
    user = 20
    channels[user] = gaussian_channel(rng, 9)
    case.load(user, channels[user])
    case.barrier()
    send_quads(case, user, [5], with_quads(channels[user], [5], loud_quad(rng)))
    held = case.model.channels[user]
    users = [user, 1, 30]
    before = checked_group(case, users)
    case.barrier()
    send_quads(case, user, [0], held)
    assert checked_group(case, users)["score"] == before["score"]
    case.barrier()
    send_quads(case, user, range(1, QUADS), held)
    assert checked_group(case, users)["score"] == before["score"]
    case.barrier()

    # components within 8 of zero, a partial load of quads 1 to 14 at full scale, then the
    # next load's quad 0 at the old level
    user = 25
    quiet = [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(ANTENNAS)]
    quiet[rng.randrange(ANTENNAS)] = (7, -8)
    case.load(user, quiet)
    case.barrier()
    assert case.model.exponent(user) == 12
    case.config_scale(scale_for(4, 10))
    checked_group(case, [user])
    case.barrier()
    case.config_scale(scale_for(15, 10))
    loud = quiet
    for quad in range(1, QUADS - 1):
        loud = with_quads(loud, [quad], loud_quad(rng, 20000, 32767))
    send_quads(case, user, range(1, QUADS - 1), loud)
    checked_group(case, [user])
    case.barrier()
    send_quads(case, user, [0], quiet)
    assert case.model.exponent(user) == 0
    checked_group(case, [user])
    checked_group(case, [6, 11, user])
    case.barrier()
    send_quads(case, user, range(1, QUADS), quiet)
    case.config_scale(scale_for(4, 10))
    checked_group(case, [user])
    case.barrier()

    # partial loads, loads cut after quad 0 and full loads in turn on users 30 and 31
    case.config_scale(scale_for(11, 10))
    for step in range(18):
        user = 30 + step // 3 % 2
        middle = rng.sample(range(1, QUADS - 1), QUADS - 2)
        if step % 3 == 0:
            quads = middle[:rng.randint(1, 6)]
            channel = gaussian_channel(rng, rng.randint(13, 15))
        elif step % 3 == 1:
            quads = [0] + middle[:rng.randint(0, 6)]
            channel = gaussian_channel(rng, rng.randint(6, 8))
        else:
            quads = [0] + middle + [QUADS - 1]
            channel = gaussian_channel(rng, rng.randint(6, 9))
        send_quads(case, user, quads, channel)
        checked_group(case, [user])
        checked_group(case, [user] + rng.sample(range(30), rng.randint(1, 4)))
        case.barrier()


def case_hold(case):
    """Old and new words of one quad of two users, for the bench's back-to-back chain.

    The bench takes the two beats from the third segment, the new words from the fourth and
    the old words from the sixth, which follows full reloads of both users.
    """
    rng = case.rng
    chain_user = 10
    other_user = 21
    channels = random_levels_channels(rng, [rng.randint(9, 12) for _ in range(USERS)])
    case.load_all(channels)
    case.config_scale(scale_for(11, 10))
    case.barrier()

    old = [case.group([chain_user]), case.group([other_user])]
    case.barrier()
    case.beat(chain_user, 7, with_quads(channels[chain_user], [7], loud_quad(rng)))
    case.beat(other_user, 3, with_quads(channels[other_user], [3], gaussian_channel(rng, 12)[:4]))
    case.barrier()
    new = [case.group([chain_user]), case.group([other_user])]
    case.barrier()
    case.load(chain_user, channels[chain_user])
    case.load(other_user, channels[other_user])
    case.barrier()
    again = [case.group([chain_user]), case.group([other_user])]
    case.barrier()
    for before, after, restored in zip(old, new, again):
        assert before["score"] == restored["score"] and before["score"] != after["score"]


CASES = [
    ("workload", 1101, case_workload),
    ("mixed", 1202, case_mixed),
    ("offset", 1303, case_offset),
    ("config", 1404, case_config),
    ("ingest", 1505, case_ingest),
    ("extreme", 1606, case_extreme),
    ("exponent", 2303, case_exponent),
    ("hold", 2404, case_hold),
    ("reset_core", 1707, case_reset_core),
    ("reset_ingest", 1808, case_reset_ingest),
    ("reset_both", 1909, case_reset_both),
]


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, seed, build in CASES:
        if args.names and name not in args.names:
            continue
        case = Case(name, seed)
        build(case)
        path = case.write(args.out)
        beats = sum(1 for record in case.records if record[0] == OP_BEAT)
        print("%-13s %5d records %4d beats %3d groups %2d range %2d clamp %7d bytes" % (
            name, len(case.records), beats, case.groups, case.range_flags, case.clamps,
            os.path.getsize(path)))


if __name__ == "__main__":
    main()
