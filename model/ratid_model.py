#!/usr/bin/env python3
# RAT identification reference model

import argparse
import json
import os
import sys

CAPTURE_LENGTH = 4096
BEATS = 512
SAMPLES_PER_BEAT = 8
RING_BITS = 256
CONFIG_BITS = 125

# Numerology constants
NUMEROLOGY = {
    15: {"lag": 1024, "products": 3072, "bins": 274, "window": 18},
    30: {"lag": 512, "products": 3584, "bins": 137, "window": 9},
}

# Decimating filter, first half
FIR_HALF = [0, -1, -2, -4, -6, -8, -7, -4, 5, 18, 36, 58, 81, 102, 118, 126]
FIR = FIR_HALF + FIR_HALF[::-1]
DECIMATION = 8
DECIMATED_LENGTH = 512

# Configuration fields: name, lsb, width, default
CONFIG_FIELDS = [
    ("thr15", 0, 8, 40),
    ("thr30", 8, 8, 40),
    ("thr_w", 16, 8, 13),
    ("thr_nb", 24, 8, 96),
    ("thr_cm", 32, 8, 96),
    ("thr_fc", 40, 8, 28),
    ("thr_be", 48, 8, 64),
    ("w15", 56, 8, 100),
    ("w30", 64, 8, 100),
    ("w_wcdma", 72, 8, 100),
    ("w_gsm", 80, 8, 100),
    ("w_fcch", 88, 8, 20),
    ("w_burst", 96, 8, 10),
    ("w_nbiot", 104, 8, 110),
    ("min_score", 112, 10, 50),
    ("floor_depth", 122, 3, 3),
]

CODE_NONE, CODE_GSM, CODE_WCDMA, CODE_OFDM15, CODE_NR30, CODE_NBIOT = range(6)

# Record flag bits
FLAG_BITS = [("f15", 9), ("f30", 8), ("fw", 7), ("fnb", 6), ("fcm", 5),
             ("ffc", 4), ("fbe", 3)]


def default_config():
    return {name: default for name, _, _, default in CONFIG_FIELDS}


def check_config(config):
    for name, _, width, _ in CONFIG_FIELDS:
        value = config[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")


# Configuration ring image

def pack_config(config, filler=0):
    """Return the 256-bit ring image, bit 0 being the first bit shifted in.

    Bits 255 to 125 pass through the ring unused; filler sets them so that a
    test can show that they are ignored.
    """
    check_config(config)
    image = (filler >> CONFIG_BITS) << CONFIG_BITS
    image &= (1 << RING_BITS) - 1
    for name, lsb, _, _ in CONFIG_FIELDS:
        image |= config[name] << lsb
    return image


def unpack_config(image):
    return {name: (image >> lsb) & ((1 << width) - 1)
            for name, lsb, width, _ in CONFIG_FIELDS}


def shift_ring(image):
    """Shift an image into a zeroed ring bit by bit and return ring_upd."""
    ring = 0
    for position in range(RING_BITS):
        bit = (image >> position) & 1
        ring = (bit << (RING_BITS - 1)) | (ring >> 1)
    return ring & ((1 << CONFIG_BITS) - 1)


# Capture beats

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def beat_to_samples(beat):
    samples = []
    for j in range(SAMPLES_PER_BEAT):
        word = (beat >> (16 * j)) & 0xFFFF
        samples.append((signed8(word), signed8(word >> 8)))
    return samples


def samples_to_beat(samples):
    beat = 0
    for j, (i_value, q_value) in enumerate(samples):
        word = ((q_value & 0xFF) << 8) | (i_value & 0xFF)
        beat |= word << (16 * j)
    return beat


def capture_from_beats(beats):
    if len(beats) != BEATS:
        raise ValueError(f"capture has {len(beats)} beats, expected {BEATS}")
    in_phase, quadrature = [], []
    for beat in beats:
        for i_value, q_value in beat_to_samples(beat):
            in_phase.append(i_value)
            quadrature.append(q_value)
    return in_phase, quadrature


def capture_to_beats(in_phase, quadrature):
    check_capture(in_phase, quadrature)
    return [samples_to_beat(list(zip(in_phase[8 * b:8 * b + 8],
                                      quadrature[8 * b:8 * b + 8])))
            for b in range(BEATS)]


def check_capture(in_phase, quadrature):
    if len(in_phase) != CAPTURE_LENGTH or len(quadrature) != CAPTURE_LENGTH:
        raise ValueError("a capture holds exactly 4096 samples")
    for value in in_phase + quadrature:
        if not -128 <= value <= 127:
            raise ValueError(f"sample {value} is not 8-bit")


# Prefix correlation and bins

def prefix_bins(in_phase, quadrature, numerology):
    constants = NUMEROLOGY[numerology]
    lag, bins = constants["lag"], constants["bins"]
    bin_re = [0] * bins
    bin_im = [0] * bins
    bin_en = [0] * bins
    for n in range(constants["products"]):
        i0, q0 = in_phase[n], quadrature[n]
        i1, q1 = in_phase[n + lag], quadrature[n + lag]
        b = (n >> 2) % bins
        bin_re[b] += i0 * i1 + q0 * q1
        bin_im[b] += q0 * i1 - i0 * q1
        bin_en[b] += i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1
    return bin_re, bin_im, bin_en


def bin_word(bin_re, bin_im, bin_en):
    """Return the 64-bit bin memory word {1'b0, Ben, Bim, Bre}."""
    mask = (1 << 21) - 1
    return ((bin_en & mask) << 42) | ((bin_im & mask) << 21) | (bin_re & mask)


# Prefix window and peak

def prefix_windows(bin_re, bin_im, bin_en, numerology):
    constants = NUMEROLOGY[numerology]
    bins, length = constants["bins"], constants["window"]
    sums = []
    for start in range(bins):
        window = [(start + i) % bins for i in range(length)]
        sums.append((sum(bin_re[b] for b in window),
                     sum(bin_im[b] for b in window),
                     sum(bin_en[b] for b in window)))
    return sums


def prefix_score(window_sums, threshold, floor_depth):
    """Return the scores, the subtracted terms, the peak bin and the floor
    bit of one numerology."""
    scores = []
    terms = []
    floor = False
    for c_re, c_im, c_en in window_sums:
        cr = c_re >> 8
        ci = c_im >> 8
        ce = c_en >> 8
        power = cr * cr + ci * ci
        energy = ce * ce
        term = (threshold * energy) >> 10
        scores.append(power - term)
        terms.append(term)

        # Look for a window well under the threshold
        if (power << floor_depth) < term:
            floor = True

    # Keep the first bin of the largest score
    peak_bin = 0
    for b, value in enumerate(scores):
        if value > scores[peak_bin]:
            peak_bin = b
    return scores, terms, peak_bin, floor


def prefix_flags(peak15, peak30, floor15, floor30):
    """Return f15 and f30 from the peak scores and the floor bits."""
    both = floor15 and floor30
    return peak15 > 0 and both, peak30 > 0 and both


# Wideband power and chip-rate line

def line_sums(in_phase, quadrature):
    power = 0
    line_re = 0
    line_im = 0
    for n in range(CAPTURE_LENGTH):
        energy = in_phase[n] ** 2 + quadrature[n] ** 2
        power += energy
        phase = n & 3
        if phase == 0:
            line_re += energy
        elif phase == 2:
            line_re -= energy
        elif phase == 3:
            line_im += energy
        else:
            line_im -= energy
    return power, line_re, line_im


def line_flag(power, line_re, line_im, threshold):
    lr = line_re >> 12
    li = line_im >> 12
    es = power >> 12
    return ((lr * lr + li * li) << 12) > threshold * es * es


# Decimating filter

def decimate(samples):
    output = []
    for m in range(DECIMATED_LENGTH):
        newest = DECIMATION * m + 7
        y = 0
        for k, tap in enumerate(FIR):
            n = newest - k
            if n >= 0:
                y += tap * samples[n]
        output.append(y)
    return output


# Narrowband tests

def narrowband_sums(dec_i, dec_q):
    u = [(i * i + q * q) >> 4 for i, q in zip(dec_i, dec_q)]
    u2 = sum(u)
    u4 = sum(value * value for value in u)
    aq = sum(dec_q[m] * dec_i[m - 1] - dec_i[m] * dec_q[m - 1]
             for m in range(1, DECIMATED_LENGTH))
    windows = [sum(u[32 * k:32 * k + 32]) for k in range(16)]
    return u, u2, u4, aq, windows


def narrowband_flags(u2, u4, aq, windows, power, config):
    fnb = (u2 << 10) > config["thr_nb"] * power

    a = u2 >> 9
    b = u4 >> 9
    fcm = (b << 6) < config["thr_cm"] * a * a

    ffc = ((aq >> 4) << 8) > config["thr_fc"] * u2

    fbe = (max(windows) << 4) > config["thr_be"] * min(windows)
    return fnb, fcm, ffc, fbe


# Decision

def decide(flags, peak15, peak30, config):
    """Return code, offset, score and the candidate list."""
    candidates = []
    if flags["fnb"] and flags["fcm"]:
        score = config["w_gsm"]
        if flags["ffc"]:
            score += config["w_fcch"]
        if flags["fbe"]:
            score += config["w_burst"]
        candidates.append((CODE_GSM, score))
    if flags["fw"] and not flags["fnb"]:
        candidates.append((CODE_WCDMA, config["w_wcdma"]))
    if flags["f15"] and not flags["fnb"]:
        candidates.append((CODE_OFDM15, config["w15"]))
    if flags["f30"] and not flags["fnb"]:
        candidates.append((CODE_NR30, config["w30"]))
    if flags["fnb"] and not flags["fcm"]:
        score = config["w_nbiot"]
        if flags["f15"]:
            score += config["w15"]
        candidates.append((CODE_NBIOT, score))

    # Pick the highest score, ties to the lower code
    code, score = CODE_NONE, 0
    for candidate_code, candidate_score in candidates:
        if code == CODE_NONE or candidate_score > score:
            code, score = candidate_code, candidate_score
    if code == CODE_NONE or score < config["min_score"]:
        return CODE_NONE, 0, 0, candidates

    if code in (CODE_OFDM15, CODE_NBIOT):
        offset = peak15
    elif code == CODE_NR30:
        offset = peak30
    else:
        offset = 0
    return code, offset, score, candidates


def build_record(header, code, offset, score, flags, sequence=0):
    record = (header & 0xFFFFFFFF) << 32
    record |= (code & 0x7) << 29
    record |= (offset & 0x1FF) << 20
    record |= (score & 0x3FF) << 10
    for name, bit in FLAG_BITS:
        if flags[name]:
            record |= 1 << bit
    return record | (sequence & 0x7)


def split_record(record):
    fields = {
        "header": record >> 32,
        "code": (record >> 29) & 0x7,
        "offset": (record >> 20) & 0x1FF,
        "score": (record >> 10) & 0x3FF,
        "sequence": record & 0x7,
    }
    for name, bit in FLAG_BITS:
        fields[name] = (record >> bit) & 1
    return fields


# Whole engine

def run_engine(in_phase, quadrature, header, config):
    """Return the record and every intermediate value of one capture."""
    check_capture(in_phase, quadrature)
    check_config(config)
    result = {"header": header}
    flags = {}

    # Prefix tests
    peaks = {}
    floors = {}
    for numerology in (15, 30):
        bin_re, bin_im, bin_en = prefix_bins(in_phase, quadrature, numerology)
        window_sums = prefix_windows(bin_re, bin_im, bin_en, numerology)
        threshold = config["thr15"] if numerology == 15 else config["thr30"]
        scores, terms, peak_bin, floor = prefix_score(
            window_sums, threshold, config["floor_depth"])
        peaks[numerology] = peak_bin
        floors[numerology] = floor
        result[f"p{numerology}"] = {
            "Bre": bin_re, "Bim": bin_im, "Ben": bin_en,
            "Cre": [c[0] for c in window_sums],
            "Cim": [c[1] for c in window_sums],
            "Cen": [c[2] for c in window_sums],
            "S": scores, "T": terms, "peak_S": scores[peak_bin],
            "peak_bin": peak_bin, "floor": int(floor),
        }

    # Both flags need both floors
    flags["f15"], flags["f30"] = prefix_flags(
        result["p15"]["peak_S"], result["p30"]["peak_S"], floors[15],
        floors[30])

    # Chip-rate line
    power, line_re, line_im = line_sums(in_phase, quadrature)
    flags["fw"] = line_flag(power, line_re, line_im, config["thr_w"])
    result.update(Pw=power, Lre=line_re, Lim=line_im)

    # Decimator and narrowband tests
    y_i = decimate(in_phase)
    y_q = decimate(quadrature)
    dec_i = [y >> 8 for y in y_i]
    dec_q = [y >> 8 for y in y_q]
    u, u2, u4, aq, windows = narrowband_sums(dec_i, dec_q)
    fnb, fcm, ffc, fbe = narrowband_flags(u2, u4, aq, windows, power, config)
    flags.update(fnb=fnb, fcm=fcm, ffc=ffc, fbe=fbe)
    result.update(yI=y_i, yQ=y_q, dI=dec_i, dQ=dec_q, u=u, U2=u2, U4=u4,
                  AQ=aq, W=windows, Wmax=max(windows), Wmin=min(windows))

    # Decision and record
    code, offset, score, candidates = decide(flags, peaks[15], peaks[30],
                                             config)
    record = build_record(header, code, offset, score, flags)
    result.update(flags={k: int(v) for k, v in flags.items()},
                  candidates=[{"code": c, "score": s} for c, s in candidates],
                  code=code, offset=offset, score=score, record=record)
    return result


def record_of(in_phase, quadrature, header, config):
    return run_engine(in_phase, quadrature, header, config)["record"]


# Case files

def read_hex_file(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def load_cases(directory):
    beats = read_hex_file(os.path.join(directory, "captures.hex"))
    headers = read_hex_file(os.path.join(directory, "headers.hex"))
    images = read_hex_file(os.path.join(directory, "configs.hex"))
    if len(beats) != BEATS * len(headers):
        raise ValueError("captures.hex and headers.hex disagree")
    captures = [capture_from_beats(beats[BEATS * c:BEATS * (c + 1)])
                for c in range(len(headers))]
    return captures, headers, images


def dump_case(directory, case, config_index, full):
    captures, headers, images = load_cases(directory)
    if not 0 <= case < len(captures):
        raise SystemExit(f"case {case} out of range 0 to {len(captures) - 1}")
    if not 0 <= config_index < len(images):
        raise SystemExit(f"config {config_index} out of range")
    config = unpack_config(images[config_index])
    in_phase, quadrature = captures[case]
    result = run_engine(in_phase, quadrature, headers[case], config)

    # Add bin memory words, or trim to the values that units hand on
    if full:
        for key in ("p15", "p30"):
            prefix = result[key]
            prefix["words"] = [f"{bin_word(*bins):016x}" for bins in
                               zip(prefix["Bre"], prefix["Bim"], prefix["Ben"])]
    else:
        for key in ("p15", "p30"):
            for name in ("Cre", "Cim", "Cen"):
                del result[key][name]
        for name in ("yI", "yQ", "u"):
            del result[name]

    result["case"] = case
    result["config_index"] = config_index
    result["config"] = config
    result["ring_image"] = f"{images[config_index]:064x}"
    result["header"] = f"{headers[case]:08x}"
    result["record"] = f"{result['record']:016x}"
    return result


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    default_directory = os.path.join(here, "..", "tests", "cases")

    parser = argparse.ArgumentParser(description="RAT identification model")
    commands = parser.add_subparsers(dest="command", required=True)

    dump = commands.add_parser("dump", help="print intermediate values")
    dump.add_argument("--case", type=int, required=True)
    dump.add_argument("--config", type=int, default=0)
    dump.add_argument("--cases", default=default_directory)
    dump.add_argument("--full", action="store_true",
                      help="add window sums, filter outputs and u[m]")

    records = commands.add_parser("records", help="print every record")
    records.add_argument("--cases", default=default_directory)

    arguments = parser.parse_args()

    if arguments.command == "dump":
        result = dump_case(arguments.cases, arguments.case, arguments.config,
                           arguments.full)
        json.dump(result, sys.stdout, indent=1)
        sys.stdout.write("\n")
        return 0

    captures, headers, images = load_cases(arguments.cases)
    for config_index, image in enumerate(images):
        config = unpack_config(image)
        for case, (in_phase, quadrature) in enumerate(captures):
            record = record_of(in_phase, quadrature, headers[case], config)
            print(f"{config_index} {case:2d} {record:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
