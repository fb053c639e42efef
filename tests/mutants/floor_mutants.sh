#!/usr/bin/env bash
# Floor mutant runner
# Seen to fail on bad input with make floor-mutants-selftest: an empty patch comes out as a
# survivor and a patch of header text alone does not apply, and the runner exits with 1.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 PATCH_DIR SURVIVORS OUT_DIR" >&2
  exit 2
fi

# Resolve the paths before moving to the root, where the bench must start
patch_dir=$(cd "$1" 2> /dev/null && pwd) || { echo "floor-mutants: FAIL no folder $1"; exit 1; }
case "$2" in /*) survivors=$2 ;; *) survivors=$PWD/$2 ;; esac
mkdir -p "$3" && out=$(cd "$3" && pwd) || exit 1
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# The compile takes four jobs and the runs go one at a time, so that the
# whole target stays within four cores.
jobs=4
run_timeout=300
period=0.9042

# Check the tools and inputs
for command in verilator patch timeout python3; do
  command -v $command > /dev/null || { echo "floor-mutants: FAIL $command is missing"; exit 1; }
done
patches=$(ls "$patch_dir"/*.patch 2> /dev/null | sort)
[ -n "$patches" ] || { echo "floor-mutants: FAIL no patches in $patch_dir"; exit 1; }
started=$(date +%s)

# List the bench runs
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt" \
  || { echo "floor-mutants: FAIL cannot read the runs of design.json"; exit 1; }
run_count=$(grep -c . "$out/runs.txt")
[ "$run_count" -gt 0 ] || { echo "floor-mutants: FAIL design.json lists no runs"; exit 1; }

# Compile the bench on the RTL copy in $1 into $1/obj
compile() {
  local sources
  sources=$(ls "$1"/rtl/*.v | grep -v '_model\.v$')
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
    verilator --binary --timing -Wno-fatal -j $jobs -Itests/cases --top-module ratid_tb \
    --Mdir "$1/obj" -o ratid_sim tb/*.sv tb/models/*.v $sources "$1"/rtl/macros/*.v > "$1/build.log" 2>&1
}

# Run every bench run on the bench in $1, listing the failing runs in $1/failing.txt
run_bench() {
  local plusargs name log code
  : > "$1/failing.txt"
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$1/$name.log"
    timeout $run_timeout "$1/obj/ratid_sim" $plusargs +period_ns=$period > "$log" 2>&1 < /dev/null
    code=$?
    if [ ! -s "$log" ]; then
      echo "floor-mutants: FAIL no log from $plusargs in $1"
      return 1
    fi
    if [ $code -eq 124 ]; then
      echo "$name(timeout)" >> "$1/failing.txt"
    elif ! grep -q '^BENCH PASS' "$log"; then
      echo "$name" >> "$1/failing.txt"
    fi
  done < "$out/runs.txt"
}

# Require the unmutated RTL to pass every run
design=$out/design
rm -rf "$design"
mkdir -p "$design"
cp -r rtl "$design/rtl"
compile "$design" || { tail "$design/build.log"; echo "floor-mutants: FAIL the bench does not compile on rtl/"; exit 1; }
run_bench "$design" || exit 1
if [ -s "$design/failing.txt" ]; then
  echo "floor-mutants: FAIL rtl/ fails $(tr '\n' ' ' < "$design/failing.txt")"
  exit 1
fi
echo "floor-mutants: rtl/ passes $run_count of $run_count runs"

# Read the argued survivors, one line of NAME: argument each
argued() {
  [ -f "$survivors" ] && grep -Eq "^$1:[[:space:]]*[^[:space:]]" "$survivors"
}

# Apply, compile and run each mutant
echo "mutant,caught,failing runs" > "$out/results.csv"
status=0
caught_count=0
mutant_count=0
for patch_file in $patches; do
  mutant=$(basename "$patch_file" .patch)
  mutant_count=$((mutant_count + 1))
  work=$out/$mutant
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"

  if ! patch --batch --fuzz=0 -s -p1 -d "$work" --no-backup-if-mismatch --reject-file=- -i "$patch_file" \
      > "$work/patch.log" 2>&1; then
    echo "floor-mutants: $mutant FAIL the patch does not apply: $(head -1 "$work/patch.log")"
    echo "$mutant,error,\"patch does not apply\"" >> "$out/results.csv"
    status=1
    continue
  fi

  if ! compile "$work"; then
    echo "floor-mutants: $mutant FAIL compile error: $(grep -m1 '%Error' "$work/build.log")"
    echo "$mutant,error,\"compile error\"" >> "$out/results.csv"
    status=1
    continue
  fi

  if ! run_bench "$work"; then
    echo "$mutant,error,\"missing log\"" >> "$out/results.csv"
    status=1
    continue
  fi

  failing=$(tr '\n' ' ' < "$work/failing.txt" | sed 's/ $//')
  failing_count=$(grep -c . "$work/failing.txt")
  if [ "$failing_count" -gt 0 ]; then
    caught_count=$((caught_count + 1))
    echo "$mutant,yes,\"$failing\"" >> "$out/results.csv"
    if argued "$mutant"; then
      echo "floor-mutants: $mutant FAIL caught by $failing_count of $run_count runs but listed as a survivor"
      status=1
    else
      echo "floor-mutants: $mutant caught by $failing_count of $run_count runs: $failing"
    fi
  else
    echo "$mutant,no,\"\"" >> "$out/results.csv"
    if argued "$mutant"; then
      echo "floor-mutants: $mutant survives every run, argued in $survivors"
    else
      echo "floor-mutants: $mutant FAIL survives every run"
      status=1
    fi
  fi
done

# Reject an argued survivor without its patch
if [ -f "$survivors" ]; then
  for listed in $(grep -Eo '^[A-Za-z0-9_]+:' "$survivors" | tr -d :); do
    if [ ! -f "$patch_dir/$listed.patch" ]; then
      echo "floor-mutants: FAIL $listed is argued in $survivors but has no patch"
      status=1
    fi
  done
fi

# Sum up
seconds=$(( $(date +%s) - started ))
if [ $status -eq 0 ]; then
  echo "floor-mutants: PASS $caught_count of $mutant_count mutants caught in $seconds s, results in $out/results.csv"
else
  echo "floor-mutants: FAIL $caught_count of $mutant_count mutants caught in $seconds s, results in $out/results.csv"
fi
exit $status
