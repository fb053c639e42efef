#!/usr/bin/env python3
# Stale-value run of the locked bench

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

RESULT = re.compile(r"stale: group (\d+) row (\d+) (\S+) registers (\d+) bits (\d+) deposits (\d+)$")


def load_design(path):
    with open(path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    return bench, period


def write_files(path, bench, rtl, module):
    lines = list(rtl) + list(bench["files"])
    if module:
        lines.append(module)
    lines += [f"+incdir+{folder}" for folder in bench.get("inc", [])]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def test_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def run_test(command, plusargs, period, log_path, timeout):
    seed = re.search(r"\+seed=(\d+)", plusargs)
    arguments = command + [seed.group(1) if seed else "1"] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(arguments) + "\n")
        log.flush()
        try:
            status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"none, cannot start ({error.strerror})"
    return status, time.time() - start


def judge(log_path, status, expected):
    problems = []
    deposits = {}
    passes = 0
    with open(log_path) as handle:
        for line in handle:
            text = line.rstrip("\n")
            if "BENCH FAIL" in text:
                problems.append(text)
            elif text == "BENCH PASS":
                passes += 1
            elif text.startswith("stale:"):
                match = RESULT.match(text)
                if not match:
                    problems.append(f"unparsed line: {text}")
                    continue
                key = (int(match.group(1)), int(match.group(2)))
                if key not in expected or key in deposits:
                    problems.append(f"unexpected line: {text}")
                    continue
                deposits[key] = int(match.group(6))
    if status != 0:
        problems.append(f"simulator exit {status}")
    if passes != 1:
        problems.append(f"{passes} BENCH PASS lines")
    missing = [key for key in expected if key not in deposits]
    if missing:
        problems.append(f"{len(missing)} deposit rows did not report, first group {missing[0][0]} row {missing[0][1]}")
    return problems, deposits


def main():
    parser = argparse.ArgumentParser(description="Run every bench test with the stale-value deposits")
    parser.add_argument("--design", required=True)
    parser.add_argument("--gen", help="generator folder; without it the bench runs plain")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one test")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command up to the seed")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    label = "stale" if args.gen else "stale-plain"
    if not command:
        print(f"{label}: FAIL no simulator command")
        sys.exit(1)

    # Read the groups and write the file list
    bench, period = load_design(args.design)
    os.makedirs(os.path.join(args.out, "tests"), exist_ok=True)
    groups = []
    module = None
    if args.gen:
        with open(os.path.join(args.gen, "groups.json")) as handle:
            groups = json.load(handle)
        module = os.path.join(args.gen, "ratid_stale.sv")
        if not groups or sum(part["registers"] for part in groups) == 0:
            print(f"{label}: FAIL the generator found no gated register")
            sys.exit(1)
    expected = {(part["group"], part["row"]): part for part in groups}
    write_files(os.path.join(args.out, "files.f"), bench, args.rtl, module)
    tests = bench["plusargs"]
    gates = len({part["group"] for part in groups})
    print(f"{label}: {len(tests)} tests, {gates} gates in {len(expected)} rows, core_clk {period} ns, "
          f"{args.jobs} at a time")

    # Run the tests
    totals = {key: 0 for key in expected}
    failed = []
    start = time.time()

    def one(plusargs):
        log_path = os.path.join(args.out, "tests", test_name(plusargs) + ".log")
        status, seconds = run_test(command, plusargs, period, log_path, args.timeout)
        return plusargs, log_path, status, seconds

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(one, plusargs) for plusargs in tests]
        for done, run in enumerate(as_completed(runs), 1):
            plusargs, log_path, status, seconds = run.result()
            problems, deposits = judge(log_path, status, expected if args.gen else {})
            for key, count in deposits.items():
                totals[key] += count
            verdict = "FAIL" if problems else "PASS"
            print(f"{label}: [{done}/{len(tests)}] {plusargs} {verdict} in {seconds:.1f} s, "
                  f"{sum(deposits.values())} deposits")
            for problem in problems[:6]:
                print(f"{label}:     {problem}")
            if problems:
                failed.append(plusargs)
    elapsed = time.time() - start

    # Sum the deposits per gate
    idle = []
    if args.gen:
        print(f"{label}: {'group':>5}  {'gate':<58} {'registers':>9} {'bits':>5} {'deposits':>10}")
        by_group = {}
        for key, part in sorted(expected.items()):
            by_group.setdefault(part["group"], []).append(part)
        for number, parts in sorted(by_group.items()):
            registers = sum(part["registers"] for part in parts)
            bits = sum(part["bits"] for part in parts)
            live = [part for part in parts if part["dead"] != "never"]
            count = sum(totals[(part["group"], part["row"])] for part in live)
            shown = str(count) if live else "held"
            held = sum(part["registers"] for part in parts if part["dead"] == "never")
            note = f"  ({held} held)" if live and held else ""
            print(f"{label}: {number:>5}  {parts[0]['gate']:<58} {registers:>9} {bits:>5} {shown:>10}{note}")
            for part in live:
                if totals[(part["group"], part["row"])] == 0:
                    idle.append(f"{part['gate']} row {part['row']}")
        for entry in idle:
            print(f"{label}:     no deposit in the whole run: {entry}")
        registers = sum(part["registers"] for part in groups)
        bits = sum(part["bits"] for part in groups)
        held = sum(part["registers"] for part in groups if part["dead"] == "never")
        held_bits = sum(part["bits"] for part in groups if part["dead"] == "never")
        print(f"{label}: {len(by_group)} gates, {registers} registers of {bits} bits "
              f"({held} of {held_bits} bits held), {sum(totals.values())} deposits, {elapsed:.1f} s")

    passed = len(tests) - len(failed)
    print(f"{label}: {passed} passed, {len(failed)} failed")
    if failed or idle:
        print(f"{label}: FAIL" + (f" tests: {', '.join(failed)}" if failed else "")
              + (f" {len(idle)} rows without a deposit" if idle else ""))
        sys.exit(1)
    print(f"{label}: PASS")


if __name__ == "__main__":
    main()
