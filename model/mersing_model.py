#!/usr/bin/env python3
# ============================================================================
# mersing_model.py
# Bit-exact reference model of the Mersing-EXC datapath
# ============================================================================

import argparse
import math
import pathlib
import sys

import numpy as np

CAPTURE_LENGTH = 1024
TABLE_COUNT = 4
TABLE_SIZE = 256
SAMPLES_PER_SYMBOL = 3

# ============================================================================
# Integer arithmetic
# ============================================================================


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_word(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


# ============================================================================
# Symbol map
# ============================================================================


def symbol_value(code):
    return 8 * (code & 7) - 23


# ============================================================================
# VSB filter
# ============================================================================

VSB_LENGTH = 48
VSB_CENTRE = 24
VSB_TAPS_PER_PHASE = VSB_LENGTH // SAMPLES_PER_SYMBOL
VSB_SCALE = 2048
VSB_ROLL_OFF = 0.115


def root_raised_cosine(t):
    beta = VSB_ROLL_OFF
    if t == 0:
        return 1 - beta + 4 * beta / math.pi
    numerator = math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta))
    return numerator / (math.pi * t * (1 - (4 * beta * t) ** 2))


def vsb_response():
    response = []
    for k in range(VSB_LENGTH):
        t = (k - VSB_CENTRE) / SAMPLES_PER_SYMBOL
        gain = root_raised_cosine(t / 2) / root_raised_cosine(0)
        response.append(complex(gain * math.cos(math.pi * t / 2), gain * math.sin(math.pi * t / 2)))
    return response


def vsb_coefficients():
    return [(round_half_away(VSB_SCALE * h.real), round_half_away(VSB_SCALE * h.imag)) for h in vsb_response()]


VSB_COEFFICIENTS = vsb_coefficients()


def vsb_filter(codes):
    history = [0] * VSB_TAPS_PER_PHASE
    output = []
    for code in codes:
        history = [symbol_value(code)] + history[:-1]
        for phase in range(SAMPLES_PER_SYMBOL):
            acc_i = 0
            acc_q = 0
            for i in range(VSB_TAPS_PER_PHASE):
                coefficient = VSB_COEFFICIENTS[SAMPLES_PER_SYMBOL * i + phase]
                acc_i += coefficient[0] * history[i]
                acc_q += coefficient[1] * history[i]
            output.append((sat16(round_shift(acc_i, 3)), sat16(round_shift(acc_q, 3))))
    return output


# ============================================================================
# Pre-equalizer
# ============================================================================


def pre_equalizer_sums(samples, taps):
    line = [(0, 0)] * len(taps)
    sums = []
    for sample in samples:
        line = [sample] + line[:-1]
        acc_i = 0
        acc_q = 0
        for weight, delayed in zip(taps, line):
            product = complex_multiply(weight, delayed)
            acc_i += product[0]
            acc_q += product[1]
        sums.append((round_shift(acc_i, 14), round_shift(acc_q, 14)))
    return sums


def pre_equalize(samples, taps):
    return [(sat16(i), sat16(q)) for i, q in pre_equalizer_sums(samples, taps)]


# ============================================================================
# Predistorter
# ============================================================================


def magnitude_bin(sample):
    high = max(abs(sample[0]), abs(sample[1]))
    low = min(abs(sample[0]), abs(sample[1]))
    return min(TABLE_SIZE - 1, (high + low // 2) >> 6)


def predistorter_sums(samples, tables):
    line = [(0, 0)] * TABLE_COUNT
    sums = []
    for sample in samples:
        line = [sample] + line[:-1]
        acc_i = 0
        acc_q = 0
        for m, delayed in enumerate(line):
            product = complex_multiply(delayed, tables[m][magnitude_bin(delayed)])
            acc_i += product[0]
            acc_q += product[1]
        sums.append((round_shift(acc_i, 14), round_shift(acc_q, 14)))
    return sums


def predistort(samples, tables, enabled):
    if not enabled:
        return list(samples)
    return [(sat16(i), sat16(q)) for i, q in predistorter_sums(samples, tables)]


def run_datapath(codes, taps, tables, dpd_enabled):
    filtered = vsb_filter(codes)
    equalized = pre_equalize(filtered, taps)
    return filtered, equalized, predistort(equalized, tables, dpd_enabled)


# ============================================================================
# Testbench loop and captures
# ============================================================================


def loop_feedback(sample):
    return ((3 * sample[0]) >> 4, (3 * sample[1]) >> 4)


def capture(equalized, dac, mark):
    reference = equalized[mark:mark + CAPTURE_LENGTH]
    feedback = [loop_feedback(sample) for sample in dac[mark:mark + CAPTURE_LENGTH]]
    if len(reference) != CAPTURE_LENGTH or len(feedback) != CAPTURE_LENGTH:
        raise ValueError("stream too short for a capture from sample %d" % mark)
    return reference, feedback


# ============================================================================
# Dither and update
# ============================================================================

DITHER_SEED = 0xACE12468
DITHER_TAPS = 0x80200003


class Dither:
    def __init__(self, state=DITHER_SEED):
        self.state = state

    def take(self):
        word = self.state
        self.state = (word >> 1) ^ (DITHER_TAPS if word & 1 else 0)
        return word & 0xFFFF, word >> 16


class HalfDither:
    # Constant half words turn the dithered update into plain rounding.
    def take(self):
        return 0x8000, 0x8000


def lms_block(reference, feedback, tables, mu_shift, norm_gain, dither):
    shift = 16 + mu_shift
    for n in range(len(reference)):
        # normalized error
        scaled = (4 * feedback[n][0], 4 * feedback[n][1])
        product = complex_multiply(norm_gain, scaled)
        normalized = (round_shift(product[0], 14), round_shift(product[1], 14))
        error = (sat16(reference[n][0] - normalized[0]), sat16(reference[n][1] - normalized[1]))

        # dither offsets
        dither_i, dither_q = dither.take()
        offset_i = dither_i << mu_shift
        offset_q = dither_q << mu_shift

        # table updates
        for m in range(TABLE_COUNT):
            delayed = reference[n - m] if n >= m else (0, 0)
            entry_bin = magnitude_bin(delayed)
            update = complex_multiply(error, (delayed[0], -delayed[1]))
            entry = tables[m][entry_bin]
            tables[m][entry_bin] = (sat16(entry[0] + ((update[0] + offset_i) >> shift)),
                                    sat16(entry[1] + ((update[1] + offset_q) >> shift)))


# ============================================================================
# Hex files
# ============================================================================


def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(folder):
    folder = pathlib.Path(folder)
    config = read_hex(folder / "config.hex")
    case = {
        "ctrl": config[0],
        "mu_shift": config[1] & 0xF,
        "norm_gain": unpack_word(config[2]),
        "loop_delay": config[3],
        "symbol_count": config[4],
        "mark": config[5],
        "eq_taps": config[6],
        "fixed": config[7],
        "symbols": read_hex(folder / "symbols.hex"),
        "taps": [unpack_word(word) for word in read_hex(folder / "taps.hex")],
        "gain": [unpack_word(word) for word in read_hex(folder / "gain.hex")],
        "dac": [unpack_word(word) for word in read_hex(folder / "dac.hex")],
    }
    for name in ("ref", "fb", "gain_after"):
        path = folder / (name + ".hex")
        if path.exists():
            case[name] = [unpack_word(word) for word in read_hex(path)]
    return case


def split_tables(entries):
    return [list(entries[TABLE_SIZE * m:TABLE_SIZE * (m + 1)]) for m in range(TABLE_COUNT)]


# ============================================================================
# Coefficient listing
# ============================================================================


def print_coefficients():
    # Flat vectors, because Icarus and the native Yosys reader take no
    # array parameters. The concatenation lists k = 47 first.
    width = max(abs(value) for pair in VSB_COEFFICIENTS for value in pair).bit_length() + 1
    print("// VSB filter hq[k], %d-bit signed, k in bits [%dk+%d:%dk]" % (width, width, width - 1, width))
    for part, name in ((0, "VSB_COEFF_I"), (1, "VSB_COEFF_Q")):
        print("localparam logic [%d*%d-1:0] %s = {" % (VSB_LENGTH, width, name))
        for high in range(VSB_LENGTH - 1, -1, -8):
            literals = ["%s%d'sd%d" % ("-" if VSB_COEFFICIENTS[k][part] < 0 else "", width,
                                       abs(VSB_COEFFICIENTS[k][part])) for k in range(high, high - 8, -1)]
            tail = "," if high >= 8 else " "
            print("    %s%s  // k = %d to %d" % (", ".join("%10s" % literal for literal in literals), tail,
                                               high, high - 7))
        print("};")


# ============================================================================
# Random sequence
# ============================================================================


class Random:
    # splitmix64, so the sequences do not depend on the NumPy version
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def uniform(self):
        return (self.next() >> 11) / float(1 << 53)


# ============================================================================
# Self-test
# ============================================================================


class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, condition, text):
        print("%s  %s" % ("pass" if condition else "FAIL", text))
        if not condition:
            self.failures += 1


def direct_datapath(codes, taps, tables, dpd_enabled, indices):
    # Zero-stuffed symbols convolved with all 48 coefficients, then each
    # stage evaluated as its formula at the wanted sample indices only.
    stuffed = np.zeros(SAMPLES_PER_SYMBOL * len(codes), dtype=np.int64)
    stuffed[::SAMPLES_PER_SYMBOL] = [symbol_value(code) for code in codes]
    coefficient_i = np.array([pair[0] for pair in VSB_COEFFICIENTS], dtype=np.int64)
    coefficient_q = np.array([pair[1] for pair in VSB_COEFFICIENTS], dtype=np.int64)
    acc_i = np.convolve(stuffed, coefficient_i)[:len(stuffed)]
    acc_q = np.convolve(stuffed, coefficient_q)[:len(stuffed)]
    filtered_i = np.clip((acc_i + 4) >> 3, -32768, 32767)
    filtered_q = np.clip((acc_q + 4) >> 3, -32768, 32767)

    def equalized(n):
        if n < 0:
            return (0, 0)
        sum_i = 0
        sum_q = 0
        for t, (weight_i, weight_q) in enumerate(taps):
            if n - t >= 0:
                y_i = int(filtered_i[n - t])
                y_q = int(filtered_q[n - t])
                sum_i += weight_i * y_i - weight_q * y_q
                sum_q += weight_i * y_q + weight_q * y_i
        return (sat16((sum_i + 8192) >> 14), sat16((sum_q + 8192) >> 14))

    def output(n):
        if not dpd_enabled:
            return equalized(n)
        sum_i = 0
        sum_q = 0
        for m in range(TABLE_COUNT):
            x_i, x_q = equalized(n - m)
            a = max(abs(x_i), abs(x_q)) + min(abs(x_i), abs(x_q)) // 2
            gain_i, gain_q = tables[m][min(255, a // 64)]
            sum_i += x_i * gain_i - x_q * gain_q
            sum_q += x_i * gain_q + x_q * gain_i
        return (sat16((sum_i + 8192) >> 14), sat16((sum_q + 8192) >> 14))

    return {n: (equalized(n), output(n)) for n in indices}


def check_arithmetic(test):
    test.check(round_shift(-3, 1) == -1 and round_shift(3, 1) == 2 and round_shift(-5, 2) == -1,
               "round() rounds halves up")
    test.check(sat16(40000) == 32767 and sat16(-40000) == -32768, "sat16() limits to 16 bits")
    test.check([symbol_value(c) for c in range(8)] == [-23, -15, -7, 1, 9, 17, 25, 33],
               "level map with pilot, s = 8c - 23")
    test.check(magnitude_bin((-32768, -32768)) == 255 and magnitude_bin((100, -63)) == 2
               and magnitude_bin((0, 0)) == 0, "magnitude bin")


def check_coefficients(test):
    response = vsb_response()
    margin = min(abs(abs(VSB_SCALE * value) % 1 - 0.5)
                 for h in response for value in (h.real, h.imag))
    test.check(VSB_COEFFICIENTS[VSB_CENTRE] == (VSB_SCALE, 0), "centre coefficient is 2048")
    test.check(all(VSB_COEFFICIENTS[VSB_LENGTH - k] == (VSB_COEFFICIENTS[k][0], -VSB_COEFFICIENTS[k][1])
                   for k in range(1, VSB_LENGTH)), "hq[48 - k] is the conjugate of hq[k]")
    test.check(margin > 1e-6, "no coefficient within 1e-6 of a half LSB (closest %.4f)" % margin)
    bound = max(sum(abs(VSB_COEFFICIENTS[SAMPLES_PER_SYMBOL * i + p][part]) for i in range(VSB_TAPS_PER_PHASE))
                for p in range(SAMPLES_PER_SYMBOL) for part in (0, 1))
    print("      filter output bound %d LSB, so the filter never saturates" % round_shift(33 * bound, 3))
    test.check(round_shift(33 * bound, 3) <= 32767, "VSB filter output fits 16 bits")


def check_datapath(test):
    source = Random(7)
    codes = [source.below(8) for _ in range(200)]
    taps = [(source.between(-6000, 6000), source.between(-6000, 6000)) for _ in range(8)]
    taps[1:4] = [(30000, 0), (30000, -3000), (30000, 3000)]
    tables = [[(source.between(-3000, 3000), source.between(-3000, 3000)) for _ in range(TABLE_SIZE)]
              for _ in range(TABLE_COUNT)]
    for b in range(TABLE_SIZE):
        tables[0][b] = (16384 + 24 * b, 7 * b - 900)
    filtered, equalized, output = run_datapath(codes, taps, tables, True)
    direct = direct_datapath(codes, taps, tables, True, range(len(output)))
    test.check(all(direct[n] == (equalized[n], output[n]) for n in direct),
               "polyphase, pre-equalizer and predistorter match direct evaluation (%d samples)" % len(output))

    def clipped(sums):
        return sum(1 for pair in sums if pair != (sat16(pair[0]), sat16(pair[1])))

    equalizer_clips = clipped(pre_equalizer_sums(filtered, taps))
    predistorter_clips = clipped(predistorter_sums(equalized, tables))
    test.check(0 < equalizer_clips < len(output) and 0 < predistorter_clips < len(output),
               "that run saturates %d pre-equalizer and %d predistorter outputs"
               % (equalizer_clips, predistorter_clips))


def check_dither(test):
    state = [(DITHER_SEED >> bit) & 1 for bit in range(32)]
    dither = Dither()
    match = True
    for _ in range(5000):
        expected = sum(bit << position for position, bit in enumerate(state))
        word_i, word_q = dither.take()
        match = match and word_i == expected & 0xFFFF and word_q == expected >> 16
        feedback = state[0]
        state = state[1:] + [0]
        if feedback:
            for position in (31, 21, 1, 0):
                state[position] ^= 1
    test.check(match, "dither LFSR matches a bitwise model over 5000 steps")


def check_update(test):
    # Reorder the walk table by table and compare, since the four tables
    # only share the error and the dither of each n.
    source = Random(11)
    reference = [(source.between(-32768, 32767), source.between(-32768, 32767)) for _ in range(CAPTURE_LENGTH)]
    feedback = [(source.between(-8192, 8191), source.between(-8192, 8191)) for _ in range(CAPTURE_LENGTH)]
    start = [[(source.between(-32768, 32767), source.between(-32768, 32767)) for _ in range(TABLE_SIZE)]
             for _ in range(TABLE_COUNT)]
    norm_gain = (21845, -1200)
    largest = 0
    saturated = 0
    matched = True
    for mu_shift in (0, 15):
        tables = [list(table) for table in start]
        expected = [list(table) for table in start]
        lms_block(reference, feedback, tables, mu_shift, norm_gain, Dither())
        for m in range(TABLE_COUNT):
            dither = Dither()
            for n in range(CAPTURE_LENGTH):
                word = dither.take()
                x = reference[n]
                y = feedback[n]
                q_i = (norm_gain[0] * 4 * y[0] - norm_gain[1] * 4 * y[1] + 8192) >> 14
                q_q = (norm_gain[0] * 4 * y[1] + norm_gain[1] * 4 * y[0] + 8192) >> 14
                e_i = sat16(x[0] - q_i)
                e_q = sat16(x[1] - q_q)
                d = reference[n - m] if n >= m else (0, 0)
                sum_i = e_i * d[0] + e_q * d[1] + word[0] * 2 ** mu_shift
                sum_q = e_q * d[0] - e_i * d[1] + word[1] * 2 ** mu_shift
                largest = max(largest, abs(sum_i), abs(sum_q))
                b = magnitude_bin(d)
                g = expected[m][b]
                expected[m][b] = (sat16(g[0] + math.floor(sum_i / 2 ** (16 + mu_shift))),
                                  sat16(g[1] + math.floor(sum_q / 2 ** (16 + mu_shift))))
        matched = matched and expected == tables
        saturated += sum(1 for table in tables for entry in table if 32767 in entry or -32768 in entry)
    test.check(matched, "update walk matches a table-by-table evaluation")
    test.check(largest.bit_length() + 1 >= 33, "update sums reach %d bits" % (largest.bit_length() + 1))
    test.check(saturated > 0, "update saturates %d entries" % saturated)


def convergence_run(dither_factory, mu_shift, blocks, seed):
    # Every sample lies in one bin at |x| near 0.3 of full scale, so the
    # entries of that bin see every update. The loop is the testbench's.
    source = Random(seed)
    norm_gain = (21845, 0)
    target_bin = 154
    tables = [[(0, 0)] * TABLE_SIZE for _ in range(TABLE_COUNT)]
    tables[0] = [(11469, 1638)] * TABLE_SIZE
    dither = dither_factory()
    history = []
    for _ in range(blocks):
        reference = []
        while len(reference) < CAPTURE_LENGTH:
            angle = 2 * math.pi * source.uniform()
            target = 64 * target_bin + 2 + 59 * source.uniform()
            cosine = abs(math.cos(angle))
            sine = abs(math.sin(angle))
            scale = max(cosine, sine) + min(cosine, sine) / 2
            sample = (round(target / scale * math.cos(angle)), round(target / scale * math.sin(angle)))
            if magnitude_bin(sample) == target_bin:
                reference.append(sample)
        output = predistort(reference, tables, True)
        feedback = [loop_feedback(sample) for sample in output]
        lms_block(reference, feedback, tables, mu_shift, norm_gain, dither)
        history.append([tables[m][target_bin] for m in range(TABLE_COUNT)])
    power = sum(x * x + y * y for x, y in reference) / len(reference)
    return history, power


def gain_error(entries):
    # The loop gain is 21845 * 4 * 3 / 16 / 2^14, so G_0 settles at 2^32 / 262140.
    optimum = 2 ** 32 / 262140
    total = (entries[0][0] - optimum) ** 2 + entries[0][1] ** 2
    total += sum(entry[0] ** 2 + entry[1] ** 2 for entry in entries[1:])
    return math.sqrt(total)


def check_convergence(test, dither_off):
    mu_shift = 8
    blocks = 48
    factory = HalfDither if dither_off else Dither
    dithered, power = convergence_run(factory, mu_shift, blocks, 5)
    rounded, _ = convergence_run(HalfDither, mu_shift, blocks, 5)

    floor = 2 ** (16 + mu_shift - 1) * 2 ** 14 / power
    print("      R7 experiment: |x| = %.3f of full scale, MU_SHIFT = %d, one bin, %d blocks"
          % (math.sqrt(power) / 32768, mu_shift, blocks))
    print("      rounding floor 2^(s-1) / |x|^2 = %.0f LSB of gain" % floor)
    print("      %6s  %18s  %18s" % ("block", "dither error (LSB)", "rounding error (LSB)"))
    for block in (0, 1, 3, 7, 15, 23, 31, 39, 47):
        print("      %6d  %18.1f  %18.1f" % (block + 1, gain_error(dithered[block]), gain_error(rounded[block])))

    tail = dithered[blocks // 2:]
    mean_error = gain_error([tuple(sum(entries[m][part] for entries in tail) / len(tail) for part in (0, 1))
                             for m in range(TABLE_COUNT)])
    final_dither = gain_error(dithered[-1])
    final_round = gain_error(rounded[-1])
    spread = math.sqrt(sum(gain_error(entries) ** 2 for entries in tail) / len(tail))
    print("      dither: last block %.1f LSB, blocks %d to %d %.1f LSB rms, their mean %.1f LSB" % (
        final_dither, blocks // 2 + 1, blocks, spread, mean_error))
    test.check(final_round > floor / 4, "rounding stalls near its floor (%.0f LSB)" % final_round)
    test.check(final_dither < floor / 20 and final_dither < final_round / 20,
               "dither converges below the rounding floor (%.1f against %.0f LSB)" % (final_dither, final_round))
    test.check(mean_error < 8, "dithered mean lies within 8 LSB of the optimum (%.1f LSB)" % mean_error)


def check_cases(test, root):
    folders = sorted(path for path in (root / "tests" / "cases").glob("*") if path.is_dir())
    test.check(len(folders) > 0, "cases present under tests/cases")
    for folder in folders:
        case = read_case(folder)
        tables = split_tables(case["gain"])
        dpd_enabled = bool(case["ctrl"] & 1)
        count = len(case["dac"])
        fixed = case["fixed"] or count
        test.check(count == SAMPLES_PER_SYMBOL * case["symbol_count"] == SAMPLES_PER_SYMBOL * len(case["symbols"])
                   and len(case["taps"]) == case["eq_taps"] and len(case["gain"]) == TABLE_COUNT * TABLE_SIZE
                   and fixed <= count, "%s: file lengths" % folder.name)
        direct = direct_datapath([code & 7 for code in case["symbols"]], case["taps"], tables, dpd_enabled,
                                 range(count))
        wrong = [n for n in range(count) if direct[n][1] != case["dac"][n]]
        test.check(not wrong, "%s: %d DAC samples by direct evaluation%s" % (
            folder.name, count, ", first wrong %d" % wrong[0] if wrong else ""))
        if "ref" in case:
            mark = case["mark"]
            picks = [0, 1, 511, 1023]
            direct = direct_datapath([code & 7 for code in case["symbols"]], case["taps"], tables, dpd_enabled,
                                     [mark + n for n in picks])
            test.check(all(case["ref"][n] == direct[mark + n][0] for n in picks),
                       "%s: reference samples from the marked sample %d" % (folder.name, mark))
            test.check(all(case["fb"][n] == loop_feedback(case["dac"][mark + n]) for n in range(CAPTURE_LENGTH)),
                       "%s: feedback is the loop model of the DAC samples" % folder.name)
            after = split_tables(case["gain"])
            lms_block(case["ref"], case["fb"], after, case["mu_shift"], case["norm_gain"], Dither())
            test.check(sum(after, []) == case["gain_after"], "%s: tables after one block" % folder.name)


def selftest(dither_off):
    test = SelfTest()
    check_arithmetic(test)
    check_coefficients(test)
    check_datapath(test)
    check_dither(test)
    check_update(test)
    check_convergence(test, dither_off)
    check_cases(test, pathlib.Path(__file__).resolve().parent.parent)
    print("SELFTEST %s (%d failed)" % ("PASS" if test.failures == 0 else "FAIL", test.failures))
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Mersing-EXC reference model")
    parser.add_argument("--coefficients", action="store_true", help="print the VSB coefficients as localparams")
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    parser.add_argument("--no-dither", action="store_true", help="self-test with the dither replaced by rounding")
    arguments = parser.parse_args()
    if not (arguments.coefficients or arguments.selftest):
        parser.error("give --coefficients or --selftest")
    if arguments.coefficients:
        print_coefficients()
    if arguments.selftest and not selftest(arguments.no_dither):
        sys.exit(1)


if __name__ == "__main__":
    main()
