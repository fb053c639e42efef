#!/usr/bin/env python3
# Locked bench with a choice of memory models

import argparse
import json
import os
import re
import subprocess
import sys
import time

NOTE = re.compile(r"^\[(\d+(?:\.\d+)?) ns\] ")


def write_files(path, design, memories):
    bench = design["bench"]
    lines = list(design["files"])
    if memories == "x":
        lines += ["+define+RATID_MEMORY_X", "tests/xmem/memories.v"]
    else:
        lines += sorted(os.path.join("rtl/macros", name) for name in os.listdir("rtl/macros") if name.endswith(".v"))
    lines += list(bench["files"])
    lines += [f"+incdir+{folder}" for folder in bench.get("inc", [])]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def test_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def last_note(log_path):
    stamp = None
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = NOTE.match(line)
            if match:
                stamp = match.group(1)
    return stamp


def judge(log_path, status):
    problems = []
    passes = 0
    with open(log_path, errors="replace") as handle:
        for line in handle:
            text = line.rstrip("\n")
            if "BENCH FAIL" in text:
                problems.append(text)
            elif text == "BENCH PASS":
                passes += 1
    if status != 0:
        problems.append(f"simulator exit {status}")
    if passes != 1:
        problems.append(f"{passes} BENCH PASS lines")
    return problems


def run_test(label, command, plusargs, period, log_path, timeout):
    seed = re.search(r"\+seed=(\d+)", plusargs)
    arguments = command + [seed.group(1) if seed else "1"] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(arguments) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            return f"none, cannot start ({error.strerror})", 0.0

        # Report the bench time once a minute
        status = None
        while status is None:
            try:
                status = process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                elapsed = time.time() - start
                print(f"{label}: {plusargs} at {elapsed:.0f} s, bench at {last_note(log_path) or 'no note yet'} ns")
                if elapsed > timeout:
                    process.kill()
                    process.wait()
                    status = "time-out"
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Run bench tests with the project's or the X memory models")
    parser.add_argument("--design", required=True)
    parser.add_argument("--memories", choices=["project", "x"], required=True)
    parser.add_argument("--test", action="append", help="plusargs of one test; every test of the design without it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one test")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="simulator command up to the seed")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    label = args.label
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    files = os.path.join(args.out, "files.f")
    if files not in command:
        print(f"{label}: FAIL the simulator command does not read {files}")
        sys.exit(1)

    # Write the file list
    with open(args.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    tests = args.test or design["bench"]["plusargs"]
    models = "X" if args.memories == "x" else "project's"
    os.makedirs(args.out, exist_ok=True)
    write_files(files, design, args.memories)
    print(f"{label}: {len(tests)} test{'s' if len(tests) > 1 else ''} of {args.design} with the {models} memory models, "
          f"core_clk {period} ns")

    # Run the tests one at a time
    failed = []
    for index, plusargs in enumerate(tests, 1):
        log_path = os.path.join(args.out, test_name(plusargs) + ".log")
        print(f"{label}: [{index}/{len(tests)}] {plusargs}, log in {log_path}")
        status, seconds = run_test(label, command, plusargs, period, log_path, args.timeout)
        problems = judge(log_path, status)
        for problem in problems[:8]:
            print(f"{label}:     {problem}")
        verdict = "FAIL" if problems else "PASS"
        print(f"{label}: {verdict} {plusargs} with the {models} memory models in {seconds:.1f} s")
        if problems:
            failed.append(plusargs)

    # Sum up
    if failed:
        print(f"{label}: FAIL {len(failed)} of {len(tests)} tests: {', '.join(failed)}")
        sys.exit(1)
    print(f"{label}: PASS {len(tests)} test{'s' if len(tests) > 1 else ''}")


if __name__ == "__main__":
    main()
