#!/usr/bin/env python3
# RAT identification model self-check

import os
import random
import sys
import time

import ratid_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

# Coefficients retyped in full, k = 0 to 31
TAPS = [0, -1, -2, -4, -6, -8, -7, -4, 5, 18, 36, 58, 81, 102, 118, 126,
        126, 118, 102, 81, 58, 36, 18, 5, -4, -7, -8, -6, -4, -2, -1, 0]

# Field positions retyped: name, msb, lsb, default
FIELDS = [("thr15", 7, 0, 40), ("thr30", 15, 8, 40), ("thr_w", 23, 16, 13),
          ("thr_nb", 31, 24, 96), ("thr_cm", 39, 32, 96),
          ("thr_fc", 47, 40, 28), ("thr_be", 55, 48, 64),
          ("w15", 63, 56, 100), ("w30", 71, 64, 100),
          ("w_wcdma", 79, 72, 100), ("w_gsm", 87, 80, 100),
          ("w_fcch", 95, 88, 20), ("w_burst", 103, 96, 10),
          ("w_nbiot", 111, 104, 110), ("min_score", 121, 112, 50),
          ("floor_depth", 124, 122, 3)]

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"pass  {name}")
    else:
        results["failed"] += 1
        print(f"FAIL  {name} {detail}")


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def random_capture(rng, low=-128, high=127):
    return ([rng.randint(low, high) for _ in range(4096)],
            [rng.randint(low, high) for _ in range(4096)])


# Direct reference arithmetic

def direct_windows(in_phase, quadrature, lag, products, bins, length):
    """Sum every product whose bin falls in each window, without bins."""
    terms = []
    for n in range(products):
        a = complex(in_phase[n], quadrature[n])
        b = complex(in_phase[n + lag], quadrature[n + lag])
        product = a.conjugate() * b
        energy = a.real ** 2 + a.imag ** 2 + b.real ** 2 + b.imag ** 2
        terms.append(((n // 4) % bins, int(product.real), -int(product.imag),
                      int(energy)))

    sums = []
    for start in range(bins):
        members = {(start + i) % bins for i in range(length)}
        c_re = c_im = c_en = 0
        for bin_index, term_re, term_im, term_en in terms:
            if bin_index in members:
                c_re += term_re
                c_im += term_im
                c_en += term_en
        sums.append((c_re, c_im, c_en))
    return sums


def direct_filter(samples):
    full = [0] * (len(samples) + len(TAPS) - 1)
    for n, value in enumerate(samples):
        for k, tap in enumerate(TAPS):
            full[n + k] += tap * value
    return [full[8 * m + 7] for m in range(512)]


def direct_peak(window_sums, threshold, depth):
    scores = []
    terms = []
    for c_re, c_im, c_en in window_sums:
        cr, ci, ce = c_re // 256, c_im // 256, c_en // 256
        terms.append((threshold * ce * ce) // 1024)
        scores.append(cr * cr + ci * ci - terms[-1])
    floor = any((score + term) * 2 ** depth < term
                for score, term in zip(scores, terms))
    return scores, terms, scores.index(max(scores)), floor


def paired_blocks(seed, block, lag, period, span):
    """Return a capture of random blocks, each sent twice, with the first
    span samples of every period copied lag samples later."""
    rng = random.Random(seed)
    samples = []
    while len(samples) < 4096:
        body = [(rng.randint(-40, 40), rng.randint(-40, 40))
                for _ in range(block)]
        samples += body + body
    for start in range(0, 4096 - lag, period):
        for n in range(start, min(start + span, 4096 - lag)):
            samples[n + lag] = samples[n]
    return [s[0] for s in samples], [s[1] for s in samples]


# Checks

def check_ring():
    rng = random.Random(7)
    defaults = {name: default for name, _, _, default in FIELDS}
    check("defaults match the field table", model.default_config() == defaults)

    # Place each field alone at its retyped position
    for name, msb, lsb, _ in FIELDS:
        config = {field[0]: 0 for field in FIELDS}
        config[name] = (1 << (msb - lsb + 1)) - 1
        image = model.pack_config(config)
        expected = ((1 << (msb + 1)) - 1) ^ ((1 << lsb) - 1)
        check(f"ring field {name} at bits {msb}:{lsb}", image == expected,
              f"{image:x}")

    # Fill every unused bit and keep the fields
    ones = (1 << 256) - 1
    image = model.pack_config(defaults, ones)
    check("filler starts at bit 125",
          image >> 125 == ones >> 125 and (image >> 122) & 7 == 3
          and model.unpack_config(image) == defaults, f"{image:064x}")

    # Shift random images through a bit-level ring
    for trial in range(20):
        config = {name: rng.getrandbits(msb - lsb + 1)
                  for name, msb, lsb, _ in FIELDS}
        filler = rng.getrandbits(256)
        image = model.pack_config(config, filler)
        ring = [0] * 256
        for position in range(256):
            ring = ring[1:] + [(image >> position) & 1]
        update = sum(bit << index for index, bit in enumerate(ring[:125]))
        same = model.unpack_config(update) == config
        same = same and model.unpack_config(image) == config
        same = same and image >> 125 == filler >> 125
        same = same and model.shift_ring(image) == update
        check(f"ring round trip {trial}", same)


def check_beats():
    beat = 0
    samples = [(-128, 127), (1, -1), (0, 0), (-1, 5), (100, -100), (7, 8),
               (-2, -3), (127, -128)]
    for j, (i_value, q_value) in enumerate(samples):
        beat |= ((q_value & 0xFF) << (16 * j + 8)) | ((i_value & 0xFF) << 16 * j)
    check("beat packing", model.samples_to_beat(samples) == beat)
    check("beat unpacking", model.beat_to_samples(beat) == samples)


def check_prefix(in_phase, quadrature, label):
    direct = {}
    for numerology, lag, products, bins, length in (
            (15, 1024, 3072, 274, 18), (30, 512, 3584, 137, 9)):
        bin_re, bin_im, bin_en = model.prefix_bins(in_phase, quadrature,
                                                   numerology)
        windows = model.prefix_windows(bin_re, bin_im, bin_en, numerology)
        direct[numerology] = direct_windows(in_phase, quadrature, lag,
                                            products, bins, length)
        check(f"{label} {numerology} kHz windows against direct sums",
              windows == direct[numerology])

        for threshold, depth in ((40, 3), (40, 0), (200, 7)):
            check(f"{label} {numerology} kHz score, peak and floor at "
                  f"{threshold}, depth {depth}",
                  model.prefix_score(windows, threshold, depth)
                  == direct_peak(direct[numerology], threshold, depth))

    # Compare the engine flags with both direct floors
    result = model.run_engine(in_phase, quadrature, 0, model.default_config())
    peaks = {n: direct_peak(direct[n], 40, 3) for n in (15, 30)}
    both = peaks[15][3] and peaks[30][3]
    expected = tuple(int(max(peaks[n][0]) > 0 and both) for n in (15, 30))
    flags = (result["flags"]["f15"], result["flags"]["f30"])
    check(f"{label} f15 and f30 from both floors", flags == expected,
          f"{flags}")


def check_filter(in_phase, quadrature, label):
    for name, samples in (("I", in_phase), ("Q", quadrature)):
        check(f"{label} filter {name} against direct convolution",
              model.decimate(samples) == direct_filter(samples))


def check_line(in_phase, quadrature, label):
    rotation = [(1, 0), (0, -1), (-1, 0), (0, 1)]
    power = line_re = line_im = 0
    for n in range(4096):
        energy = in_phase[n] ** 2 + quadrature[n] ** 2
        power += energy
        line_re += energy * rotation[n % 4][0]
        line_im += energy * rotation[n % 4][1]
    check(f"{label} line sums", model.line_sums(in_phase, quadrature)
          == (power, line_re, line_im))


def check_narrowband(label, result):
    dec_i, dec_q = result["dI"], result["dQ"]
    u = [(i * i + q * q) // 16 for i, q in zip(dec_i, dec_q)]
    aq = 0
    for m in range(1, 512):
        product = complex(dec_i[m], dec_q[m]) * complex(dec_i[m - 1],
                                                        -dec_q[m - 1])
        aq += int(product.imag)
    windows = [sum(u[k:k + 32]) for k in range(0, 512, 32)]
    same = (result["U2"] == sum(u) and result["U4"] == sum(x * x for x in u)
            and result["AQ"] == aq and result["W"] == windows)
    check(f"{label} narrowband sums", same)


def check_widths(label, result):
    bounds = []
    for numerology in (15, 30):
        prefix = result[f"p{numerology}"]
        bounds.append(("Bre", all(fits_signed(v, 21) for v in prefix["Bre"])))
        bounds.append(("Bim", all(fits_signed(v, 21) for v in prefix["Bim"])))
        bounds.append(("Ben", all(fits_unsigned(v, 21)
                                  for v in prefix["Ben"])))
        bounds.append(("Cre", all(fits_signed(v, 24) for v in prefix["Cre"])))
        bounds.append(("Cim", all(fits_signed(v, 24) for v in prefix["Cim"])))
        bounds.append(("Cen", all(fits_unsigned(v, 24)
                                  for v in prefix["Cen"])))
        for c_re, c_im, c_en in zip(prefix["Cre"], prefix["Cim"],
                                    prefix["Cen"]):
            cr, ci, ce = c_re >> 8, c_im >> 8, c_en >> 8
            bounds.append(("cr ci ce", fits_signed(cr, 16)
                           and fits_signed(ci, 16) and fits_unsigned(ce, 16)))
            bounds.append(("P E2", fits_unsigned(cr * cr + ci * ci, 32)
                           and fits_unsigned(ce * ce, 32)))
    bounds.append(("Pw", fits_unsigned(result["Pw"], 28)))
    bounds.append(("y", all(fits_signed(v, 19)
                            for v in result["yI"] + result["yQ"])))
    bounds.append(("d", all(fits_signed(v, 11)
                            for v in result["dI"] + result["dQ"])))
    bounds.append(("u", all(fits_unsigned(v, 16) for v in result["u"])))
    bounds.append(("U2", fits_unsigned(result["U2"], 26)))
    bounds.append(("U4", fits_unsigned(result["U4"], 41)))
    bounds.append(("AQ", fits_signed(result["AQ"], 30)))
    bounds.append(("W", all(fits_unsigned(v, 21) for v in result["W"])))
    failing = sorted({name for name, ok in bounds if not ok})
    check(f"{label} widths within the stated bounds", not failing,
          " ".join(failing))


def check_bin_counts():
    for numerology, products, bins, most in ((15, 3072, 274, 12),
                                             (30, 3584, 137, 28)):
        counts = [0] * bins
        for n in range(products):
            counts[(n >> 2) % bins] += 1
        check(f"{numerology} kHz bins hold at most {most} products",
              max(counts) == most)


def check_floor():
    # Windows as (cr, ci, ce), then threshold, depth, expected peak bin and
    # floor bit
    table = [
        ([(1, 0, 32), (16, 0, 32)], 40, 3, (1, True)),
        ([(16, 0, 32), (-1, 0, 32)], 40, 3, (0, True)),
        ([(16, 0, 32), (16, 0, 32)], 40, 3, (0, False)),
        ([(5, 0, 64), (64, 0, 64)], 50, 3, (1, False)),
        ([(5, 0, 64), (64, 0, 64)], 50, 2, (1, True)),
        ([(0, 3, 64), (64, 0, 64)], 50, 4, (1, True)),
        ([(0, 3, 64), (64, 0, 64)], 50, 5, (1, False)),
        ([(0, 0, 31), (30, 0, 31)], 1, 0, (1, False)),
        ([(0, 0, 32), (30, 0, 32)], 1, 7, (1, True)),
        ([(1, 0, 32), (1, 0, 32)], 40, 3, (0, True)),
        ([(7, 0, 32)] * 3, 40, 0, (0, False)),
        ([(-128, 0, 256)] * 5 + [(0, 0, 256)], 255, 7, (0, True)),
    ]
    for index, (windows, threshold, depth, expected) in enumerate(table):
        sums = [(cr << 8, ci << 8, ce << 8) for cr, ci, ce in windows]
        outcome = model.prefix_score(sums, threshold, depth)[2:]
        check(f"floor case {index}", outcome == expected, f"{outcome}")

    # Pair 15 and 30 kHz windows with a peak, a floor, both or neither, at
    # threshold 40 and depth 3, and expect fl15, fl30, f15 and f30
    both = [(16, 0, 32), (1, 0, 32)]
    peak = [(16, 0, 32), (3, 0, 32)]
    floor = [(1, 0, 32), (3, 0, 32)]
    neither = [(3, 0, 32), (3, 0, 32)]
    table = [
        (both, both, (1, 1, 1, 1)),
        (both, peak, (1, 0, 0, 0)),
        (peak, both, (0, 1, 0, 0)),
        (both, floor, (1, 1, 1, 0)),
        (floor, both, (1, 1, 0, 1)),
        (floor, floor, (1, 1, 0, 0)),
        (peak, peak, (0, 0, 0, 0)),
        (both, neither, (1, 0, 0, 0)),
        (neither, both, (0, 1, 0, 0)),
    ]
    for index, (windows15, windows30, expected) in enumerate(table):
        outcome = []
        for windows in (windows15, windows30):
            sums = [(cr << 8, ci << 8, ce << 8) for cr, ci, ce in windows]
            scores, _, peak_bin, bit = model.prefix_score(sums, 40, 3)
            outcome.append((scores[peak_bin], bit))
        flags = model.prefix_flags(outcome[0][0], outcome[1][0],
                                   outcome[0][1], outcome[1][1])
        outcome = (int(outcome[0][1]), int(outcome[1][1])) + tuple(
            int(flag) for flag in flags)
        check(f"shared floor case {index}", outcome == expected,
              f"{outcome}")

    # Hold every window at a quarter of its energy, as a clean tone does
    sums = [(16 << 8, 0, 32 << 8)] * 137
    flags = []
    for depth in range(8):
        scores, _, peak_bin, bit = model.prefix_score(sums, 40, depth)
        flags.append(model.prefix_flags(scores[peak_bin], scores[peak_bin],
                                        bit, bit))
    check("clean tone never flagged", flags == [(False, False)] * 8,
          f"{flags}")

    # Meet one floor only in the engine, with both peaks above 0
    for label, seed, block, lag, period, span, expected in (
            ("30 kHz correlation in every window", 1, 512, 1024, 1096, 72,
             (1, 0)),
            ("15 kHz correlation in every window", 2, 1024, 512, 548, 36,
             (0, 1))):
        in_phase, quadrature = paired_blocks(seed, block, lag, period, span)
        result = model.run_engine(in_phase, quadrature, 0,
                                  model.default_config())
        outcome = (result["p15"]["floor"], result["p30"]["floor"],
                   int(result["p15"]["peak_S"] > 0),
                   int(result["p30"]["peak_S"] > 0),
                   result["flags"]["f15"], result["flags"]["f30"],
                   result["code"])
        check(f"{label}: fl15 {expected[0]}, fl30 {expected[1]}, both "
              f"peaks above 0, no flag", outcome == expected + (1, 1, 0, 0, 0),
              f"{outcome}")

    # Run a tone at -1.6 dB SNR through every depth
    rng = random.Random(11)
    in_phase, quadrature = [], []
    for n in range(4096):
        value = complex(40, -25) * complex(0.6, 0.8) ** n
        in_phase.append(max(-128, min(127, round(value.real
                                                 + rng.gauss(0, 40)))))
        quadrature.append(max(-128, min(127, round(value.imag
                                                   + rng.gauss(0, 40)))))
    floors = []
    flags = []
    for depth in range(8):
        config = dict(model.default_config(), floor_depth=depth)
        result = model.run_engine(in_phase, quadrature, 0, config)
        floors.append((result["p15"]["floor"], result["p30"]["floor"]))
        flags.append((result["flags"]["f15"], result["flags"]["f30"]))
    check("noisy tone flagged at depth 0 and not at depth 3",
          flags[0] == (1, 1) and flags[3] == (0, 0), f"{flags}")
    check("floor bits do not rise with depth",
          all(high[0] >= low[0] and high[1] >= low[1]
              for high, low in zip(floors, floors[1:])), f"{floors}")


def check_decision():
    defaults = model.default_config()
    none = dict(f15=False, f30=False, fw=False, fnb=False, fcm=False,
                ffc=False, fbe=False)

    # Flag set, config changes, expected code, offset and score
    table = [
        ({}, {}, (0, 0, 0)),
        ({"f15": True}, {}, (3, 11, 100)),
        ({"f30": True}, {}, (4, 22, 100)),
        ({"fw": True}, {}, (2, 0, 100)),
        ({"f15": True, "f30": True}, {}, (3, 11, 100)),
        ({"f15": True, "f30": True}, {"w30": 101}, (4, 22, 101)),
        ({"fw": True, "f15": True}, {}, (2, 0, 100)),
        ({"fw": True, "f15": True}, {"w15": 101}, (3, 11, 101)),
        ({"fnb": True, "fcm": True}, {}, (1, 0, 100)),
        ({"fnb": True, "fcm": True, "ffc": True, "fbe": True}, {},
         (1, 0, 130)),
        ({"fnb": True, "fcm": True, "f15": True, "fw": True}, {},
         (1, 0, 100)),
        ({"fnb": True}, {}, (5, 11, 110)),
        ({"fnb": True, "f15": True, "f30": True}, {}, (5, 11, 210)),
        ({"fnb": True, "ffc": True, "fbe": True}, {"w_nbiot": 49},
         (0, 0, 0)),
        ({"fnb": True}, {"w_nbiot": 50}, (5, 11, 50)),
        ({"fnb": True, "fcm": True}, {"w_gsm": 0, "min_score": 0}, (1, 0, 0)),
        ({"fnb": True, "fcm": True, "ffc": True, "fbe": True},
         {"w_gsm": 255, "w_fcch": 255, "w_burst": 255, "min_score": 765},
         (1, 0, 765)),
        ({"f15": True}, {"min_score": 1023}, (0, 0, 0)),
    ]
    for index, (flags, changes, expected) in enumerate(table):
        config = dict(defaults, **changes)
        code, offset, score, _ = model.decide(dict(none, **flags), 11, 22,
                                              config)
        check(f"decision {index} {sorted(k for k in flags)}",
              (code, offset, score) == expected, f"{(code, offset, score)}")


def check_record():
    flags = dict(f15=True, f30=False, fw=True, fnb=False, fcm=True,
                 ffc=False, fbe=True)
    record = model.build_record(0x12345678, 5, 273, 765, flags)
    expected = (0x12345678 << 32) | (5 << 29) | (273 << 20) | (765 << 10)
    expected |= (1 << 9) | (1 << 7) | (1 << 5) | (1 << 3)
    check("record layout", record == expected, f"{record:016x}")


def check_bin_word():
    mask = (1 << 21) - 1
    words = [model.bin_word(-1, 0, 0), model.bin_word(0, -1, 0),
             model.bin_word(0, 0, mask), model.bin_word(-1, -1, mask)]
    expected = [mask, mask << 21, mask << 42, (1 << 63) - 1]
    check("bin memory word layout", words == expected)


def check_zero_capture():
    result = model.run_engine([0] * 4096, [0] * 4096, 0,
                              model.default_config())
    check("zero capture gives an empty record",
          result["record"] == 0 and result["p15"]["peak_bin"] == 0
          and result["p30"]["peak_bin"] == 0)


def check_case_files():
    paths = [os.path.join(CASES, name) for name in
             ("captures.hex", "headers.hex", "configs.hex", "expected.hex")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        check("case files present", False, " ".join(missing))
        return
    captures, headers, images = model.load_cases(CASES)
    expected = model.read_hex_file(paths[3])
    check("expected.hex has one record per configuration and capture",
          len(expected) == len(captures) * len(images))
    mismatches = 0
    for config_index, image in enumerate(images):
        config = model.unpack_config(image)
        for case, (in_phase, quadrature) in enumerate(captures):
            record = model.record_of(in_phase, quadrature, headers[case],
                                     config)
            if expected[config_index * len(captures) + case] != record:
                mismatches += 1
    check("expected.hex matches the model", mismatches == 0,
          f"{mismatches} records differ")


def main():
    began = time.time()
    rng = random.Random(2024)

    check_ring()
    check_floor()
    check_beats()
    check_bin_counts()
    check_decision()
    check_record()
    check_bin_word()
    check_zero_capture()

    # Compare arithmetic with direct forms
    captures = [("random", random_capture(rng)),
                ("fullscale", ([rng.choice((-128, 127)) for _ in range(4096)],
                               [rng.choice((-128, 127)) for _ in range(4096)]))]
    for label, (in_phase, quadrature) in captures:
        check_prefix(in_phase, quadrature, label)
        check_filter(in_phase, quadrature, label)
        check_line(in_phase, quadrature, label)
        result = model.run_engine(in_phase, quadrature, 0,
                                  model.default_config())
        check_narrowband(label, result)

    # Drive the widest values each sum can reach
    worst_filter = [-128 if TAPS[(7 - p) % 32] > 0 else 127
                    for p in range(32)] * 128
    extremes = [
        ("all -128", ([-128] * 4096, [-128] * 4096)),
        ("I -128, Q 127", ([-128] * 4096, [127] * 4096)),
        ("alternating sign", ([(-128, 127)[n % 2] for n in range(4096)],
                              [(127, -128)[n % 2] for n in range(4096)])),
        ("filter worst case", (worst_filter, worst_filter[::-1])),
        ("fullscale random", captures[1][1]),
    ]
    for label, (in_phase, quadrature) in extremes:
        result = model.run_engine(in_phase, quadrature, 0,
                                  model.default_config())
        check_widths(label, result)

    # Repeat the direct comparisons on the generated captures
    if os.path.exists(os.path.join(CASES, "captures.hex")):
        captures, _, _ = model.load_cases(CASES)
        for case, (in_phase, quadrature) in enumerate(captures):
            label = f"case {case}"
            check_prefix(in_phase, quadrature, label)
            check_filter(in_phase, quadrature, label)
            check_line(in_phase, quadrature, label)
            result = model.run_engine(in_phase, quadrature, 0,
                                      model.default_config())
            check_narrowband(label, result)
            check_widths(label, result)

    check_case_files()

    print(f"{results['passed']} passed, {results['failed']} failed "
          f"in {time.time() - began:.1f} s")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
