#!/usr/bin/env python3
"""Bit-exact transaction-level model of the Isabela-GRE block.

Groups are scored when their request is issued, on the channel state of
that moment.
"""

import argparse
import math
import sys

USERS = 32
ANTENNAS = 64
QUADS = 16
LANES = 4

RESET_SNR_MANT = 32768
RESET_SNR_SHIFT = 40

CLAMP_ENERGY = 1 << 10
MAX_SHIFT = 24
U_SATURATED = (1 << 64) - 1


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def leading_signs(value, bits):
    if value < 0:
        value = -value - 1
    return bits - 1 - value.bit_length()


def beat_leading_signs(components):
    return min(leading_signs(x, 16) for x in components)


def pack_beat(antennas):
    data = 0
    for index, (i_part, q_part) in enumerate(antennas):
        data |= (i_part & 0xFFFF) << (32 * index)
        data |= (q_part & 0xFFFF) << (32 * index + 16)
    return data


def unpack_beat(data):
    antennas = []
    for index in range(4):
        i_part = wrap(data >> (32 * index), 16)
        q_part = wrap(data >> (32 * index + 16), 16)
        antennas.append((i_part, q_part))
    return antennas


# reciprocal

def reciprocal(energy):
    clamp = energy < CLAMP_ENERGY
    if clamp:
        energy = CLAMP_ENERGY
    exponent = energy.bit_length() - 1
    mantissa = energy >> (exponent - 11) if exponent >= 11 else energy << (11 - exponent)
    return (((1 << 23) - 1) // mantissa), exponent, clamp


# quantizer

def place_component(mantissa, scale, change1=False):
    """Fit qX * 2^d into the 10-bit field and return (field, flag)."""
    value = mantissa << scale
    if -512 <= value <= 511:
        return value, False
    if change1:
        return (-512 if mantissa < 0 else 511), True
    low = (mantissa << min(scale, 9)) & 0x1FF
    return (low - 512 if mantissa < 0 else low), True


def quantize(sum_i, sum_q, recip_mant, recip_exp, change1=False):
    """Coefficient from the lane sum and the basis reciprocal.

    Returns (coef_i, coef_q, shift_h, flag_i, flag_q, detail).
    """
    detail = {}
    if sum_i == 0 and sum_q == 0:
        return 0, 0, MAX_SHIFT, False, False, detail

    t = min(leading_signs(sum_i, 39), leading_signs(sum_q, 39))
    if t >= 26:
        norm_i, norm_q = sum_i << (t - 26), sum_q << (t - 26)
    else:
        norm_i, norm_q = sum_i >> (26 - t), sum_q >> (26 - t)

    prod_i = norm_i * recip_mant
    prod_q = norm_q * recip_mant
    s = 15 if max(abs(prod_i), abs(prod_q)) >= (1 << 23) else 14
    mant_i = prod_i >> s
    mant_q = prod_q >> s
    ce = s + 14 - t - recip_exp
    detail.update(t=t, n_i=norm_i, n_q=norm_q, p_i=prod_i, p_q=prod_q,
                  s=s, q_i=mant_i, q_q=mant_q, ce=ce)

    if ce < -MAX_SHIFT:
        return 0, 0, MAX_SHIFT, False, False, detail
    if ce <= 0:
        return mant_i, mant_q, -ce, False, False, detail

    coef_i, flag_i = place_component(mant_i, ce, change1)
    coef_q, flag_q = place_component(mant_q, ce, change1)
    return coef_i, coef_q, 0, flag_i, flag_q, detail


# rate unit

LOG_TABLE = [math.floor(256 * math.log2(1 + f / 256) + 0.5) for f in range(256)]


def rate_term(energy, shift_n, snr_mant, snr_shift):
    if energy == 0 or snr_mant == 0:
        return 0
    j = energy.bit_length() - 1
    m16 = energy >> (j - 15) if j >= 15 else energy << (15 - j)
    z = m16 * snr_mant
    x = j - 15 - 2 * shift_n - snr_shift
    if x + 16 >= 0:
        w = z << (x + 16)
    else:
        w = z >> -(x + 16)
    if w >= (1 << 64) - (1 << 16):
        u = U_SATURATED
    else:
        u = (1 << 16) + w
    b = u.bit_length() - 1
    f = (u >> (b - 8)) & 0xFF
    return (b - 16) * 256 + LOG_TABLE[f]


# lane datapath

def update_element(v, coef, q, shift_h):
    coef_i, coef_q = coef
    q_i, q_q = q
    products = (coef_i * q_i - coef_q * q_q, coef_i * q_q + coef_q * q_i)
    result = []
    for v_part, u in zip(v, products):
        if shift_h > 0:
            d = (u + (1 << (shift_h - 1))) >> shift_h
        else:
            d = u
        result.append(wrap(v_part - d, 16))
    return tuple(result)


def lane_sums(vector, basis):
    """Four 37-bit lane accumulators reduced to a 39-bit (AI, AQ)."""
    total_i = 0
    total_q = 0
    for lane in range(LANES):
        acc_i = 0
        acc_q = 0
        for cycle in range(ANTENNAS // LANES):
            antenna = LANES * cycle + lane
            v_i, v_q = vector[antenna]
            if basis is None:
                acc_i = wrap(acc_i + v_i * v_i + v_q * v_q, 37)
            else:
                q_i, q_q = basis[antenna]
                acc_i = wrap(acc_i + q_i * v_i + q_q * v_q, 37)
                acc_q = wrap(acc_q + q_i * v_q - q_q * v_i, 37)
        total_i = wrap(total_i + acc_i, 39)
        total_q = wrap(total_q + acc_q, 39)
    return total_i, total_q


def normalize(channel, shift_n):
    out = []
    for i_part, q_part in channel:
        if shift_n >= 0:
            out.append((wrap(i_part << shift_n, 16), wrap(q_part << shift_n, 16)))
        else:
            out.append((i_part >> -shift_n, q_part >> -shift_n))
    return out


def score_group(channels, exponents, snr_mant, snr_shift, change1=False):
    """Run the pass schedule of one group and return its figures.

    channels and exponents are per member, in member order.
    """
    size = len(channels)
    basis = []
    recips = []
    members = []
    range_flag = False
    clamp_seen = False
    score = 0

    for k in range(size):
        shift_n = exponents[k] - 4
        v = normalize(channels[k], shift_n)
        coefs = []
        coef = None

        for p in range(k + 1):
            if p > 0:
                q_prev = basis[p - 1]
                v = [update_element(v[a], coef[:2], q_prev[a], coef[2]) for a in range(ANTENNAS)]
            if p < k:
                sum_i, sum_q = lane_sums(v, basis[p])
                recip_mant, recip_exp, _ = recips[p]
                coef_i, coef_q, shift_h, flag_i, flag_q, detail = quantize(
                    sum_i, sum_q, recip_mant, recip_exp, change1)
                coef = (coef_i, coef_q, shift_h)
                range_flag |= flag_i or flag_q
                coefs.append(dict(pass_index=p + 1, a_i=sum_i, a_q=sum_q,
                                  coef_i=coef_i, coef_q=coef_q, h=shift_h,
                                  flag_i=flag_i, flag_q=flag_q, **detail))
            else:
                energy, _ = lane_sums(v, None)
                basis.append(v)
                recip = reciprocal(energy)
                recips.append(recip)
                clamp_seen |= recip[2]
                term = rate_term(energy, shift_n, snr_mant, snr_shift)
                score += term
                members.append(dict(exponent=exponents[k], n=shift_n, energy=energy,
                                    recip_mant=recip[0], recip_exp=recip[1],
                                    clamp=recip[2], term=term, coefs=coefs))

    return dict(score=score & 0xFFFFFF, range_flag=range_flag,
                clamp=clamp_seen, members=members, basis=basis)


class GreModel:
    def __init__(self, change1=False, change2=False):
        self.change1 = change1
        self.change2 = change2
        self.channels = [[(0, 0)] * ANTENNAS for _ in range(USERS)]
        self.loaded = [False] * USERS
        self.core_reset()
        self.last_detail = None

    # resets

    def core_reset(self):
        self.snr_mant = RESET_SNR_MANT
        self.snr_shift = RESET_SNR_SHIFT
        self.running = [0] * USERS
        self.committed = [0] * USERS
        self.sticky = False

    def ingest_reset(self):
        pass

    # ingest

    def beat(self, address, data):
        user = (address >> 4) & 0x1F
        quad = address & 0xF
        antennas = unpack_beat(data)
        count = beat_leading_signs([x for pair in antennas for x in pair])
        if quad == 0:
            self.running[user] = count
        else:
            self.running[user] = min(self.running[user], count)
        if quad == 15:
            self.committed[user] = self.running[user]
        elif quad != 0:
            self.committed[user] = min(self.committed[user], count)
        channel = list(self.channels[user])
        channel[4 * quad:4 * quad + 4] = antennas
        self.channels[user] = channel
        self.loaded[user] = True

    def exponent(self, user):
        return min(self.running[user], self.committed[user])

    # requests

    def request(self, word):
        kind = (word >> 62) & 3
        if kind == 1:
            self.snr_mant = word & 0xFFFF
            self.snr_shift = (word >> 16) & 0x3F
            return None
        if kind != 0:
            return None
        return self.group(word)

    def decode_group(self, word):
        size = ((word >> 40) & 7) + 1
        users = [(word >> (5 * m)) & 0x1F for m in range(size)]
        tag = (word >> 48) & 0xFF
        return users, tag

    def debug(self, word):
        """Score a group word on the current state without changing it."""
        users, tag = self.decode_group(word)
        for user in users:
            if not self.loaded[user]:
                raise ValueError("group reads user %d that was never loaded" % user)
        detail = score_group([self.channels[u] for u in users],
                             [self.exponent(u) for u in users],
                             self.snr_mant, self.snr_shift, self.change1)
        detail.update(users=users, tag=tag, snr_mant=self.snr_mant,
                      snr_shift=self.snr_shift)
        return detail

    def group(self, word):
        detail = self.debug(word)
        if self.change2 and detail["clamp"]:
            self.sticky = True
        self.last_detail = detail
        result = detail["score"]
        result |= detail["tag"] << 32
        result |= (len(detail["users"]) - 1) << 40
        result |= int(detail["range_flag"]) << 62
        result |= int(self.change2 and self.sticky) << 63
        return result


def format_detail(detail):
    lines = ["tag %02x users %s snr %d/2^%d score %d (%.4f b/s/Hz) range %d clamp %d" % (
        detail["tag"], detail["users"], detail["snr_mant"], detail["snr_shift"],
        detail["score"], detail["score"] / 256, detail["range_flag"], detail["clamp"])]
    for index, member in enumerate(detail["members"]):
        lines.append("  member %d user %d e %d n %d EM %d r %d k %d clamp %d term %d" % (
            index, detail["users"][index], member["exponent"], member["n"], member["energy"],
            member["recip_mant"], member["recip_exp"], member["clamp"], member["term"]))
        for coef in member["coefs"]:
            lines.append("    pass %d A (%d, %d) c (%d, %d) h %d flags %d%d" % (
                coef["pass_index"], coef["a_i"], coef["a_q"], coef["coef_i"], coef["coef_q"],
                coef["h"], coef["flag_i"], coef["flag_q"]))
    return "\n".join(lines)


def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            words.extend(int(token, 16) for token in line.split())
    return [tuple(words[i:i + 4]) for i in range(0, len(words), 4)]


def replay(path, change1=False, change2=False, tags=None, verbose=False):
    """Run a case file through the model, compare every expected result."""
    model = GreModel(change1, change2)
    mismatches = 0
    last = None
    for op, address, data, word in read_case(path):
        if op == 0:
            break
        if op == 1:
            model.beat(address, data)
        elif op == 2:
            last = model.request(word)
            if verbose and last is not None and (tags is None or model.last_detail["tag"] in tags):
                print(format_detail(model.last_detail))
        elif op in (3, 8):
            if word != last:
                mismatches += 1
                print("mismatch: expected %016x, model %016x" % (word, last or 0))
        elif op in (5, 7):
            model.core_reset()
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="replay a case file through the model")
    parser.add_argument("case")
    parser.add_argument("--tag", type=lambda text: int(text, 16), action="append",
                        help="print the figures of this tag (hex), can repeat")
    parser.add_argument("--all", action="store_true", help="print every group")
    parser.add_argument("--change1", action="store_true")
    parser.add_argument("--change2", action="store_true")
    args = parser.parse_args()
    verbose = args.all or bool(args.tag)
    mismatches = replay(args.case, args.change1, args.change2, args.tag, verbose)
    print("%d mismatches" % mismatches)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
