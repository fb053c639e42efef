#!/usr/bin/env python3
# WCDMA line threshold and detection rates

import argparse
import concurrent.futures
import random
import sys
import time

import gen_cases as cases
import ratid_model as model

MAX_WORKERS = 5
CHOICE_SEEDS = range(1, 41)
REPORT_SEEDS = range(101, 141)

# Reset values of release 2.0
RELEASE_20 = {"thr_w": 16, "w_wcdma": 100}

# Reset value of thr_w chosen for release 2.0.1
THR_W_201 = 13

# Classes that are worse at 2.0.1, each a listed miss of the release
KNOWN_WORSE = {
    "wcdma_plus_lte": "an OFDM capture with a stronger WCDMA cell is named WCDMA",
}

SHORT_NAMES = ["none", "GSM", "WCDMA", "OFDM", "NR", "NB-IoT"]

# Line thresholds replayed for the choice
THRESHOLDS = range(4, 18)

# Tones, and weak cells under a +1.5 MHz tone
TONE_OFFSETS = [("DC", 0.0), ("+0.4 MHz", 0.4e6), ("-0.7 MHz", -0.7e6),
                ("+1.5 MHz", 1.5e6), ("-2.5 MHz", -2.5e6),
                ("+7.2 MHz", 7.2e6)]
TONE_SNRS = [30.0, 10.0, 3.0, 0.0, -1.0, -2.0, -3.0, -4.0, -5.0, -6.0]
TONE_LEVELS = [-20.0, -16.0, -12.0, -10.0, -8.0, -6.0, -4.0, -2.0, 0.0]

# WCDMA classes of the bench, alone and with LTE
WCDMA_ALONE = ["wcdma", "wcdma_b", "wcdma_weak"]
WCDMA_MIXED = ["wcdma_plus_lte"]

# The same WCDMA classes 3 dB under the bench's signal-to-noise ratio
MARGIN_DB = 3.0
MARGIN_CLASSES = [("wcdma", 30, 25.0), ("wcdma_b", 25, 20.0),
                  ("wcdma_weak", 10, 25.0)]

RULE = [
    "Rule: the highest thr_w at which every WCDMA capture at the bench's",
    f"levels is found at thr_w and at thr_w + 1, every one {MARGIN_DB:g} dB "
    "under the",
    "bench's SNR is found at thr_w, and no capture of another class changes",
    "its code. WCDMA with LTE is counted but not required. Among values with",
    "the same codes on set A, the fewest changed bits of thr_w wins. If no",
    "value keeps the other classes, the highest that finds every WCDMA",
    "capture is taken.",
]


def release_20():
    return dict(model.default_config(), **RELEASE_20)


def release_201():
    return dict(release_20(), thr_w=THR_W_201)


def changed_bits(old, new):
    difference = old ^ new
    return [bit for bit in range(7, -1, -1) if difference >> bit & 1]


def bit_text(value):
    bits = changed_bits(RELEASE_20["thr_w"], value)
    return f"0b{value:08b}, bits {' '.join(map(str, bits)) or 'none'}"


def class_table():
    """Return {label: (kind, builder)} of every class."""
    table = {}
    for name, _, build in cases.CASES:
        if name in WCDMA_ALONE:
            table[name] = ("wcdma", build)
        elif name in WCDMA_MIXED:
            table[name] = ("mixed", build)
        else:
            table[name] = ("other", build)
    for name, rms, snr in MARGIN_CLASSES:
        table[f"{name} at {snr - MARGIN_DB:g} dB"] = (
            "margin", cases.wcdma_case(rms, snr - MARGIN_DB))
    for name, offset in TONE_OFFSETS:
        for snr in TONE_SNRS:
            table[f"tone {name} {snr:g} dB"] = (
                "other", cases.tone_case(offset, snr))
    for numerology in (15, 30):
        for level in TONE_LEVELS:
            table[f"weak {numerology} kHz, tone {level:g} dB"] = (
                "other", cases.cell_with_tone(numerology, level))
    return table


CLASSES = class_table()
LABELS = list(CLASSES)


def line_statistic(result):
    """Return 4096 (lr^2 + li^2) / es^2 and the highest thr_w that sets fw."""
    lr = result["Lre"] >> 12
    li = result["Lim"] >> 12
    es = result["Pw"] >> 12
    line = (lr * lr + li * li) << 12
    if es == 0:
        return (float("inf") if line else 0.0), (255 if line else -1)
    return line / (es * es), min(255, (line - 1) // (es * es))


def replay(result, config):
    """Return the code and record of a result under another thr_w."""
    flags = dict(result["flags"])
    flags["fw"] = int(model.line_flag(result["Pw"], result["Lre"],
                                      result["Lim"], config["thr_w"]))
    code, offset, score, _ = model.decide(flags, result["p15"]["peak_bin"],
                                          result["p30"]["peak_bin"], config)
    return code, model.build_record(0, code, offset, score, flags)


def measure(task):
    """Run one capture at 2.0 and replay it at every line threshold."""
    label, seed = task
    try:
        _, build = CLASSES[label]
        in_phase, quadrature = build(random.Random(seed * 1000
                                                   + LABELS.index(label)))
        old = model.run_engine(in_phase, quadrature, 0, release_20())
        new = model.run_engine(in_phase, quadrature, 0, release_201())

        # Replay the decision, and check it against the model at 2.0.1
        codes = {}
        for value in THRESHOLDS:
            codes[value] = replay(old, dict(release_20(), thr_w=value))[0]
        if replay(old, release_201())[1] != new["record"]:
            raise RuntimeError("replayed 2.0.1 record differs from the model")
        if replay(old, release_20())[1] != old["record"]:
            raise RuntimeError("replayed 2.0 record differs from the model")

        ratio, top = line_statistic(old)
        flags = old["flags"]
        return {"label": label, "seed": seed, "ratio": ratio, "top": top,
                "codes": codes, "old": old["code"], "new": new["code"],
                "records": (old["record"], new["record"]),
                "ofdm": bool((flags["f15"] or flags["f30"])
                             and not flags["fnb"]),
                "fnb": flags["fnb"], "error": None}
    except Exception as error:
        return {"label": label, "seed": seed, "error": repr(error)}


def run_set(pool, name, labels, seeds):
    tasks = [(label, seed) for seed in seeds for label in labels]
    print(f"set {name}: {len(tasks)} captures", flush=True)
    began = time.time()
    results = []
    step = max(1, len(tasks) // 10)
    for result in pool.map(measure, tasks, chunksize=8):
        results.append(result)
        if len(results) % step == 0 or len(results) == len(tasks):
            print(f"set {name}: {len(results)} of {len(tasks)} captures in "
                  f"{time.time() - began:.0f} s", flush=True)
    return results


def rate(count, total):
    return f"{count:3d}/{total:<4d} {100.0 * count / total:5.1f}%"


def group(results, kinds):
    return [r for r in results if CLASSES[r["label"]][0] in kinds]


# Choice of thr_w on set A

def choose(results):
    alone = group(results, ("wcdma",))
    margin = group(results, ("margin",))
    mixed = group(results, ("mixed",))
    others = group(results, ("other",))
    old = RELEASE_20["thr_w"]

    print()
    print(f"Set A, seeds {CHOICE_SEEDS[0]} to {CHOICE_SEEDS[-1]}: "
          f"{len(alone)} WCDMA captures at the bench's levels, {len(margin)} "
          f"at {MARGIN_DB:g} dB less SNR, {len(mixed)} WCDMA with LTE, "
          f"{len(others)} of other classes")
    print()
    for line in RULE:
        print(line)
    print()
    print("thr_w  bits  WCDMA missed  missed at +1  missed -3 dB  "
          "WCDMA+LTE found  others WCDMA  others changed")
    outcome = {}
    for value in THRESHOLDS[:-1]:
        missed = sum(r["codes"][value] != model.CODE_WCDMA for r in alone)
        above = sum(r["codes"][value + 1] != model.CODE_WCDMA for r in alone)
        weaker = sum(r["codes"][value] != model.CODE_WCDMA for r in margin)
        found = sum(r["codes"][value] == model.CODE_WCDMA for r in mixed)
        named = sum(r["codes"][value] == model.CODE_WCDMA
                    and r["old"] != model.CODE_WCDMA for r in others)
        moved = sum(r["codes"][value] != r["old"] for r in others)
        bits = len(changed_bits(old, value))
        print(f"{value:5d}  {bits:4d}  {missed:12d}  {above:12d}  "
              f"{weaker:12d}  {found:15d}  {named:12d}  {moved:14d}")
        outcome[value] = (missed + above + weaker, moved)

    # Line statistic against the thresholds
    lowest = min(alone + margin, key=lambda r: r["ratio"])
    live = [r for r in others if not r["fnb"]]
    highest = max(live, key=lambda r: r["ratio"])
    print()
    print(f"lowest line statistic of a WCDMA capture: {lowest['ratio']:.2f} "
          f"({lowest['label']}, seed {lowest['seed']}, fw up to thr_w "
          f"{lowest['top']})")
    print(f"highest line statistic of another capture with fnb clear: "
          f"{highest['ratio']:.2f} ({highest['label']}, seed "
          f"{highest['seed']}, fw up to thr_w {highest['top']})")

    # Highest value that meets the rule, then the fewest changed bits
    found = [value for value, (misses, _) in outcome.items() if misses == 0]
    good = [value for value in found if outcome[value][1] == 0]
    print()
    if not found:
        print("no thr_w finds every WCDMA capture")
        return None
    if good:
        print("values meeting the rule: " + ", ".join(
            f"{value} ({len(changed_bits(old, value))} bits)"
            for value in good))
        best = max(good)
    else:
        best = max(found)
        print(f"no thr_w finds every WCDMA capture and keeps the other "
              f"classes. {best} is the smallest change that finds them, and "
              f"changes {outcome[best][1]} other captures")
    same = [value for value in found
            if codes_of(results, value) == codes_of(results, best)]
    choice = min(same, key=lambda value: (len(changed_bits(old, value)),
                                          -value))
    print(f"highest: {best}, with the same codes on set A: "
          f"{', '.join(map(str, sorted(same)))}")
    print(f"chosen thr_w: {choice} ({bit_text(choice)})")

    # Keep w_wcdma unless WCDMA now loses to OFDM
    # A tie of equal scores goes to the lower code, WCDMA, so at equal weights
    # the lower threshold can only take captures from OFDM, never lose them.
    wcdma = alone + margin + mixed
    before = lost_ties(wcdma, old)
    after = lost_ties(wcdma, choice)
    print(f"WCDMA captures with fw and an OFDM flag whose code is not WCDMA:"
          f" {before} at thr_w {old}, {after} at {choice}")
    print(f"captures with an OFDM flag whose code moves from OFDM or NR to "
          f"WCDMA: {taken_ties(results, old, choice)} of {len(results)}")
    if after > before:
        print(f"w_wcdma {RELEASE_20['w_wcdma']} loses the tie with OFDM at "
              f"thr_w {choice}")
        return None
    print(f"w_wcdma stays {RELEASE_20['w_wcdma']}, since a tie goes to the "
          f"lower code and WCDMA is 2")
    return choice


def codes_of(results, value):
    return [r["codes"][value] for r in results]


# Report on set B

def report(results):
    by_label = {}
    for r in results:
        by_label.setdefault(r["label"], []).append(r)
    total = len(REPORT_SEEDS)

    print()
    print(f"Set B, seeds {REPORT_SEEDS[0]} to {REPORT_SEEDS[-1]}: 2.0 "
          f"(thr_w {RELEASE_20['thr_w']}) against 2.0.1 (thr_w {THR_W_201}),"
          f" w_wcdma {RELEASE_20['w_wcdma']}")

    # WCDMA detection
    print()
    print("WCDMA detection (record code is WCDMA / code differs from 2.0)")
    print(f"{'capture class':<30} {'2.0':>16} {'2.0.1':>16} "
          f"{'code changed':>16} {'lowest stat':>12}  changes")
    worse = []
    for label in WCDMA_ALONE + WCDMA_MIXED + [
            f"{name} at {snr - MARGIN_DB:g} dB"
            for name, _, snr in MARGIN_CLASSES]:
        entries = by_label[label]
        old = sum(r["old"] == model.CODE_WCDMA for r in entries)
        new = sum(r["new"] == model.CODE_WCDMA for r in entries)
        moved = sum(r["old"] != r["new"] for r in entries)
        lowest = min(r["ratio"] for r in entries)
        print(f"{label:<30} {rate(old, total):>16} {rate(new, total):>16} "
              f"{rate(moved, total):>16} {lowest:12.2f}  "
              f"{transitions(entries)}")
        if new < old:
            worse.append((label, f"WCDMA found {old} -> {new} of {total}"))

        # With LTE present, OFDM was a right answer too
        dropped = sum(r["old"] not in (model.CODE_WCDMA, model.CODE_NONE)
                      and r["new"] != r["old"] for r in entries)
        if CLASSES[label][0] == "mixed" and dropped:
            worse.append((label, f"{dropped} of {total} no longer name the "
                          f"technology that 2.0 named"))

    # Other classes
    print()
    print("Other classes (record code is WCDMA / code differs from 2.0)")
    print(f"{'capture class':<30} {'2.0 WCDMA':>16} {'2.0.1 WCDMA':>16} "
          f"{'code changed':>16} {'record changed':>16} {'highest stat':>12}")
    for label in LABELS:
        if CLASSES[label][0] != "other":
            continue
        entries = by_label[label]
        old = sum(r["old"] == model.CODE_WCDMA for r in entries)
        new = sum(r["new"] == model.CODE_WCDMA for r in entries)
        moved = sum(r["old"] != r["new"] for r in entries)
        flagged = sum(r["records"][0] != r["records"][1] for r in entries)
        highest = max(r["ratio"] for r in entries)
        print(f"{label:<30} {rate(old, total):>16} {rate(new, total):>16} "
              f"{rate(moved, total):>16} {rate(flagged, total):>16} "
              f"{highest:12.2f}")
        if new > old or moved or flagged:
            worse.append((label, f"reported as WCDMA {old} -> {new} of "
                          f"{total}, code changed {moved}, record changed "
                          f"{flagged}"))

    # Classes that lose with the new default
    print()
    if worse:
        print("Classes that change for the worse at 2.0.1")
        for label, text in worse:
            print(f"  {label}: {text}")
    else:
        print("No class changes for the worse at 2.0.1")

    # WCDMA against OFDM at equal weights, both ways
    wcdma = group(results, ("wcdma", "mixed", "margin"))
    print(f"WCDMA captures with fw and an OFDM flag whose code is not WCDMA:"
          f" 2.0 {lost_ties(wcdma, RELEASE_20['thr_w'])}, 2.0.1 "
          f"{lost_ties(wcdma, THR_W_201)}")
    print(f"captures with an OFDM flag whose code moves from OFDM or NR to "
          f"WCDMA: {taken_ties(results, RELEASE_20['thr_w'], THR_W_201)} of "
          f"{len(results)}")
    return worse


def transitions(entries):
    counts = {}
    for r in entries:
        if r["old"] != r["new"]:
            pair = (r["old"], r["new"])
            counts[pair] = counts.get(pair, 0) + 1
    return ", ".join(f"{SHORT_NAMES[old]} > {SHORT_NAMES[new]} {count}"
                     for (old, new), count in sorted(counts.items())) or "-"


def lost_ties(results, value):
    return sum(r["top"] >= value and r["ofdm"]
               and r["codes"][value] != model.CODE_WCDMA for r in results)


def taken_ties(results, old, new):
    return sum(r["ofdm"] and r["codes"][old] in (model.CODE_OFDM15, model.CODE_NR30)
               and r["codes"][new] == model.CODE_WCDMA for r in results)


def main():
    parser = argparse.ArgumentParser(
        description="choose the WCDMA line threshold and report rates")
    parser.add_argument("-j", "--jobs", type=int, default=MAX_WORKERS,
                        help=f"worker processes, 1 to {MAX_WORKERS}")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= MAX_WORKERS:
        parser.error(f"-j takes 1 to {MAX_WORKERS}")
    began = time.time()

    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        choice_set = run_set(pool, "A", LABELS, CHOICE_SEEDS)
        report_set = run_set(pool, "B", LABELS, REPORT_SEEDS)

    # Stop on any capture that did not run
    errors = [r for r in choice_set + report_set if r["error"]]
    for r in errors:
        print(f"ERROR {r['label']} seed {r['seed']}: {r['error']}")
    if errors:
        print(f"{len(errors)} captures failed")
        return 1

    choice = choose(choice_set)
    worse = report(report_set)

    print()
    print(f"done in {time.time() - began:.0f} s")
    if choice is None:
        return 1
    unlisted = sorted({label for label, _ in worse} - set(KNOWN_WORSE))
    if unlisted:
        print(f"classes worse at 2.0.1 and not listed: {', '.join(unlisted)}")
        return 1
    if choice != THR_W_201:
        print(f"the choice {choice} differs from THR_W_201 {THR_W_201}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
