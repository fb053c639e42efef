#!/usr/bin/env python3
# Prefix floor depth and detection rates

import argparse
import importlib.util
import multiprocessing
import os
import random
import sys
import time

import gen_cases as cases
import ratid_model as model

WORKERS = 4
DEPTHS = range(8)
CHOICE_SEEDS = range(1, 21)
REPORT_SEEDS = range(101, 141)

TONE_OFFSETS = [("DC", 0.0), ("+0.4 MHz", 0.4e6), ("-0.7 MHz", -0.7e6),
                ("+1.5 MHz", 1.5e6), ("-2.5 MHz", -2.5e6),
                ("+7.2 MHz", 7.2e6)]
TONE_SNRS = [30.0, 10.0, 3.0, 0.0, -1.0, -2.0, -3.0, -4.0, -5.0, -6.0]
TONE_LEVELS = [-20.0, -16.0, -12.0, -10.0, -8.0, -6.0, -4.0, -2.0, 0.0]

# Capture classes of the bench: label, builder, expected code
CELLS = [
    ("LTE 10 MHz 20 dB", cases.lte(600, 30, 20.0), model.CODE_OFDM15),
    ("LTE 10 MHz 0 dB", cases.lte(600, 30, 0.0), model.CODE_OFDM15),
    ("LTE 5 MHz 15 dB", cases.lte(300, 25, 15.0), model.CODE_OFDM15),
    ("NR 30 kHz 20 dB", cases.nr(288, 30, 20.0), model.CODE_NR30),
    ("NR 30 kHz 10 dB", cases.nr(132, 22, 10.0), model.CODE_NR30),
    ("WCDMA 25 dB", cases.wcdma_case(30, 25.0), model.CODE_WCDMA),
    ("WCDMA 20 dB", cases.wcdma_case(25, 20.0), model.CODE_WCDMA),
    ("GSM", cases.gsm, model.CODE_GSM),
    ("GSM FCCH", cases.gsm_fcch, model.CODE_GSM),
    ("GSM burst", cases.gsm_burst, model.CODE_GSM),
    ("NB-IoT", cases.nbiot, model.CODE_NBIOT),
    ("weak LTE 10 MHz", cases.lte(600, 10, 20.0, offset_hz=1875.0),
     model.CODE_OFDM15),
    ("weak NR 30 kHz", cases.nr(288, 10, 20.0, offset_hz=3750.0),
     model.CODE_NR30),
    ("weak WCDMA", cases.wcdma_case(10, 25.0), model.CODE_WCDMA),
    ("weak GSM FCCH", cases.weak_gsm_fcch, model.CODE_GSM),
    ("weak GSM step", cases.weak_gsm_step, model.CODE_GSM),
    ("weak NB-IoT", cases.weak_nbiot, model.CODE_NBIOT),
]


def class_table():
    """Return {label: (kind, builder, expected code)} of every class."""
    table = {label: ("cell", build, code) for label, build, code in CELLS}
    table["noise"] = ("noise", cases.noise, model.CODE_NONE)
    for name, offset in TONE_OFFSETS:
        for snr in TONE_SNRS:
            table[f"tone {name} {snr:g} dB"] = (
                "tone", cases.tone_case(offset, snr), model.CODE_NONE)
    for numerology, code in ((15, model.CODE_OFDM15), (30, model.CODE_NR30)):
        for level in TONE_LEVELS:
            table[f"weak {numerology} kHz, tone {level:g} dB"] = (
                "masked", cases.cell_with_tone(numerology, level), code)
    return table


CLASSES = class_table()
LABELS = list(CLASSES)
baseline = None


def load_baseline(directory):
    path = os.path.join(directory, "ratid_model.py")
    if not os.path.exists(path):
        raise SystemExit(f"no baseline model at {path}")
    spec = importlib.util.spec_from_file_location("baseline_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def start_worker(directory):
    global baseline
    baseline = load_baseline(directory)


def floor_ratio(prefix):
    """Return the smallest P[b]/T[b] over the windows with T[b] above 0."""
    ratios = [(score + term) / term
              for score, term in zip(prefix["S"], prefix["T"]) if term > 0]
    return min(ratios) if ratios else float("inf")


def measure(task):
    """Run one capture through both models and every floor depth."""
    label, seed = task
    kind, build, _ = CLASSES[label]
    in_phase, quadrature = build(random.Random(seed * 1000
                                               + LABELS.index(label)))

    # Run both releases at their defaults
    old = baseline.run_engine(in_phase, quadrature, 0,
                              baseline.default_config())
    config = model.default_config()
    new = model.run_engine(in_phase, quadrature, 0, config)

    # Replay the decision at every depth from the scores and terms
    peaked = {n: new[f"p{n}"]["peak_S"] > 0 for n in (15, 30)}
    depths = []
    for depth in DEPTHS:
        flags = dict(new["flags"])
        floors = {}
        for n in (15, 30):
            prefix = new[f"p{n}"]
            floors[n] = any(((score + term) << depth) < term
                            for score, term in zip(prefix["S"], prefix["T"]))
        f15, f30 = model.prefix_flags(new["p15"]["peak_S"],
                                      new["p30"]["peak_S"], floors[15],
                                      floors[30])
        flags.update(f15=int(f15), f30=int(f30))
        code = model.decide(flags, new["p15"]["peak_bin"],
                            new["p30"]["peak_bin"], config)[0]
        depths.append((code, flags["f15"], flags["f30"]))
    if depths[config["floor_depth"]] != (new["code"], new["flags"]["f15"],
                                         new["flags"]["f30"]):
        raise RuntimeError(f"{label} seed {seed}: replayed decision differs")

    return {"label": label, "seed": seed,
            "old": (old["code"], old["flags"]["f15"], old["flags"]["f30"]),
            "new": (new["code"], new["flags"]["f15"], new["flags"]["f30"]),
            "scores": (old["score"], new["score"]),
            "depths": depths, "peaked": peaked,
            "ratio": {n: floor_ratio(new[f"p{n}"]) for n in (15, 30)}}


def run_set(pool, name, labels, seeds):
    tasks = [(label, seed) for seed in seeds for label in labels]
    print(f"set {name}: {len(tasks)} captures", flush=True)
    began = time.time()
    results = []
    step = max(1, len(tasks) // 10)
    for result in pool.imap_unordered(measure, tasks, chunksize=4):
        results.append(result)
        if len(results) % step == 0 or len(results) == len(tasks):
            print(f"set {name}: {len(results)} of {len(tasks)} captures in "
                  f"{time.time() - began:.0f} s", flush=True)
    results.sort(key=lambda r: (LABELS.index(r["label"]), r["seed"]))
    return results


def flagged(entry):
    return bool(entry[1] or entry[2])


def names_cell(entry):
    return entry[0] in (model.CODE_OFDM15, model.CODE_NR30)


def rate(count, total):
    return f"{count:3d}/{total:<3d} {100.0 * count / total:5.1f}%"


# Choice of the depth on set A

def choose_depth(results):
    tones = [r for r in results if CLASSES[r["label"]][0] == "tone"]
    cells = [r for r in results if CLASSES[r["label"]][0] in ("cell", "masked")]
    found = [r for r in cells if r["old"][0] == CLASSES[r["label"]][2]]

    print()
    print(f"Set A, seeds {CHOICE_SEEDS[0]} to {CHOICE_SEEDS[-1]}: "
          f"{len(tones)} tone captures, {len(cells)} cell captures with and "
          f"without a tone ({len(found)} found by 1.0.1)")
    print()
    print("depth  tones flagged  tones naming OFDM/NR  cells lost  errors")
    choice = None
    for depth in DEPTHS:
        tone_flags = sum(flagged(r["depths"][depth]) for r in tones)
        tone_names = sum(names_cell(r["depths"][depth]) for r in tones)
        lost = sum(r["depths"][depth][0] != CLASSES[r["label"]][2]
                   for r in found)
        errors = tone_flags + lost
        print(f"{depth:5d}  {tone_flags:13d}  {tone_names:20d}  {lost:10d}"
              f"  {errors:6d}")
        if choice is None and tone_flags == 0:
            choice = depth

    # Floor ratios of flagged tones and of found OFDM and NR cells
    tone_ratios = [r["ratio"][n] for r in tones for n in (15, 30)
                   if r["peaked"][n]]
    cell_ratios = []
    for r in found:
        if CLASSES[r["label"]][0] != "cell":
            continue
        code = CLASSES[r["label"]][2]
        if code == model.CODE_OFDM15:
            cell_ratios.append(r["ratio"][15])
        elif code == model.CODE_NR30:
            cell_ratios.append(r["ratio"][30])
    print()
    if tone_ratios:
        print(f"lowest floor ratio P/T of a tone whose peak is above 0: "
              f"{min(tone_ratios):.3f} ({len(tone_ratios)} tone flags)")
    print(f"highest floor ratio P/T of a found OFDM or NR cell without a "
          f"tone: {max(cell_ratios):.4f} ({len(cell_ratios)} cells)")
    if choice is None:
        print("no depth keeps every tone of set A unflagged")
    else:
        print(f"chosen floor_depth: {choice} (the smallest that flags no "
              f"tone of set A; a deeper floor only loses more cells)")
    return choice


# Report on set B

def report(results):
    by_label = {}
    for r in results:
        by_label.setdefault(r["label"], []).append(r)
    total = len(REPORT_SEEDS)

    print()
    print(f"Set B, seeds {REPORT_SEEDS[0]} to {REPORT_SEEDS[-1]}, default "
          f"thresholds, 1.1 at floor_depth "
          f"{model.default_config()['floor_depth']}")
    print()
    header = f"{'capture class':<30} {'1.0.1':>15} {'1.1':>15}"

    # Detection of each technology
    print("Detection (record code equals the technology)")
    print(header)
    for label, _, code in CELLS:
        entries = by_label[label]
        old = sum(r["old"][0] == code for r in entries)
        new = sum(r["new"][0] == code for r in entries)
        print(f"{label:<30} {rate(old, total):>15} {rate(new, total):>15}")

    # False alarms on noise and tones
    print()
    print("False alarms (prefix flag set / record names OFDM or NR)")
    print(f"{'capture class':<30} {'1.0.1 flag':>15} {'1.0.1 named':>15} "
          f"{'1.1 flag':>15} {'1.1 named':>15}")
    rows = [("noise alone", by_label["noise"])]
    for name, _ in TONE_OFFSETS:
        rows.append((f"tone {name}, all SNRs",
                     [r for snr in TONE_SNRS
                      for r in by_label[f"tone {name} {snr:g} dB"]]))
    for snr in TONE_SNRS:
        rows.append((f"tones at {snr:g} dB SNR",
                     [r for name, _ in TONE_OFFSETS
                      for r in by_label[f"tone {name} {snr:g} dB"]]))
    for label, entries in rows:
        count = len(entries)
        print(f"{label:<30} "
              f"{rate(sum(flagged(r['old']) for r in entries), count):>15} "
              f"{rate(sum(names_cell(r['old']) for r in entries), count):>15} "
              f"{rate(sum(flagged(r['new']) for r in entries), count):>15} "
              f"{rate(sum(names_cell(r['new']) for r in entries), count):>15}")

    # Weak cells under a +1.5 MHz tone
    print()
    print("Weak cell (rms 10, 20 dB SNR) with a +1.5 MHz tone, level "
          "relative to the cell")
    print(f"{'capture class':<30} {'1.0.1 found':>15} {'1.0.1 wrong':>15} "
          f"{'1.1 found':>15} {'1.1 wrong':>15}")
    for numerology, code in ((15, model.CODE_OFDM15), (30, model.CODE_NR30)):
        for level in TONE_LEVELS:
            label = f"weak {numerology} kHz, tone {level:g} dB"
            entries = by_label[label]
            counts = []
            for release in ("old", "new"):
                found = sum(r[release][0] == code for r in entries)
                wrong = sum(r[release][0] not in (code, model.CODE_NONE)
                            for r in entries)
                counts += [rate(found, total), rate(wrong, total)]
            print(f"{label:<30} " + " ".join(f"{c:>15}" for c in counts))

    # NB-IoT captures that lose the w15 bonus
    print()
    print("NB-IoT w15 bonus (f15 set by 1.0.1, then cleared by 1.1)")
    print(f"{'capture class':<30} {'1.0.1 f15':>15} {'1.1 clears':>15} "
          f"{'code changed':>15} {'score changed':>15}")
    for label in ("NB-IoT", "weak NB-IoT"):
        entries = by_label[label]
        bonus = [r for r in entries if r["old"][1]]
        cleared = sum(not r["new"][1] for r in bonus)
        codes = sum(r["old"][0] != r["new"][0] for r in entries)
        scores = sum(r["scores"][0] != r["scores"][1] for r in entries)
        share = rate(cleared, len(bonus)) if bonus else "-"
        print(f"{label:<30} {rate(len(bonus), total):>15} {share:>15} "
              f"{rate(codes, total):>15} {rate(scores, total):>15}")


def main():
    parser = argparse.ArgumentParser(
        description="choose the prefix floor depth and report rates")
    parser.add_argument("--baseline", required=True,
                        help="directory of the 1.0.1 ratid_model.py")
    arguments = parser.parse_args()
    directory = os.path.abspath(arguments.baseline)
    if "floor_depth" in load_baseline(directory).default_config():
        raise SystemExit(f"{directory} holds a model with the floor test")
    began = time.time()

    with multiprocessing.Pool(WORKERS, start_worker, (directory,)) as pool:
        # Choose the depth on set A
        tone_labels = [label for label in LABELS
                       if CLASSES[label][0] == "tone"]
        cell_labels = [label for label in LABELS
                       if CLASSES[label][0] in ("cell", "masked")]
        choice = choose_depth(run_set(pool, "A", tone_labels + cell_labels,
                                      CHOICE_SEEDS))

        # Report the rates on set B
        report(run_set(pool, "B", LABELS, REPORT_SEEDS))

    print()
    print(f"done in {time.time() - began:.0f} s")
    if choice is None:
        return 1
    if choice != model.default_config()["floor_depth"]:
        print(f"the choice {choice} differs from the default floor_depth "
              f"{model.default_config()['floor_depth']}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
