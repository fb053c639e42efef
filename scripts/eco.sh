#!/usr/bin/env bash
# Hold trim, hold ECO rounds and threshold-voltage recovery on the routed ratid
#
# Each timing round writes the layout as DEF and times it in six sessions (two modes, three corners, one
# each; flow/eco_check.tcl). Round 0 is followed by the trim of the hold buffers that the sign-off timer
# shows unneeded (flow/hold_trim.tcl). Each later round, while a register data pin lies under the hold
# margin, puts delay cells before the pins that fail (flow/eco.tcl). The mends end when no pin lies
# under the margin, and fail when one still lies under zero after the last round or an output port fails
# hold. The recovery then moves cells to slower flavours where the slack allows (flow/recover.tcl), a
# slew stage gives the drivers of pins near their transition limit a larger size (flow/slew_eco.tcl), and
# a last round times the result and fails on any pin over its transition limit.
#
# Environment: RESULTS_DIR, ECO_DIR (work folder), LAYOUT_CMD (runs a layout script on the router),
# TIMING_CMD (runs a script in the sign-off timer), ECO_ROUNDS, ECO_HOLD_MARGIN, ECO_HOLD_TARGET,
# ECO_SETUP_GUARD, ECO_SETUP_WINDOW, ECO_TRIM_KEEP, ECO_TRIM_SETUP, ECO_RECOVER_SETUP, ECO_RECOVER_HOLD,
# ECO_SLEW_MARGIN (ps).
set -euo pipefail

: "${RESULTS_DIR:?}" "${ECO_DIR:?}" "${LAYOUT_CMD:?}" "${TIMING_CMD:?}"
rounds=${ECO_ROUNDS:-3}
export ECO_HOLD_MARGIN=${ECO_HOLD_MARGIN:-3} ECO_HOLD_TARGET=${ECO_HOLD_TARGET:-6}
export ECO_SETUP_GUARD=${ECO_SETUP_GUARD:-15} ECO_SETUP_WINDOW=${ECO_SETUP_WINDOW:-150}
export ECO_TRIM_KEEP=${ECO_TRIM_KEEP:-8} ECO_TRIM_SETUP=${ECO_TRIM_SETUP:-60}
export ECO_RECOVER_SETUP=${ECO_RECOVER_SETUP:-10} ECO_RECOVER_HOLD=${ECO_RECOVER_HOLD:-8}
export ECO_SLEW_MARGIN=${ECO_SLEW_MARGIN:-15}

rm -rf "$ECO_DIR"
mkdir -p "$ECO_DIR"
current="$RESULTS_DIR/5_route_before_eco.odb"
summary="$ECO_DIR/summary.tsv"
printf 'round\tpins under margin\tpins under zero\tports\tworst setup\tworst hold\n' > "$summary"

time_layout() {
  local round=$1 odb=$2 folder="$ECO_DIR/round$1"
  mkdir -p "$folder"
  DEF_SOURCE="$odb" PLACED_DEF="$folder/layout.def" $LAYOUT_CMD flow/write_def.tcl > "$folder/def.log" 2>&1 \
    || { tail "$folder/def.log"; echo "eco: FAIL writing DEF of $odb"; exit 1; }
  local pids=()
  for mode in func shift; do
    for corner in SS TT FF; do
      ECO_DEF="$folder/layout.def" ECO_MODE=$mode ECO_CORNER=$corner ECO_REPORT="$folder/${mode}_$corner.tsv" \
        $TIMING_CMD flow/eco_check.tcl > "$folder/${mode}_$corner.log" 2>&1 &
      pids+=($!)
    done
  done
  local status=0
  for pid in "${pids[@]}"; do wait "$pid" || status=1; done
  grep -h "^eco_check:" "$folder"/*.log || true
  if [ $status -ne 0 ]; then echo "eco: FAIL a timing session of round $round stopped"; exit 1; fi
}

# Pins under a bound in a round's tables
count_under() {
  awk -F'\t' -v bound="$2" '$1 == "hold" && $5 < bound { print $4 }' "$ECO_DIR/round$1"/*.tsv | sort -u | wc -l
}

# Trim the hold buffers that the sign-off timer shows unneeded
time_layout 0 "$current"
ECO_IN="$current" ECO_OUT="$ECO_DIR/trim.odb" ECO_REPORTS="$ECO_DIR/round0" ECO_TRIM_LIST="$ECO_DIR/trimmed.txt" \
  $LAYOUT_CMD flow/hold_trim.tcl > "$ECO_DIR/trim.log" 2>&1 || { tail -20 "$ECO_DIR/trim.log"; echo "eco: FAIL hold trim"; exit 1; }
grep "^trim:" "$ECO_DIR/trim.log"
current="$ECO_DIR/trim.odb"

round=1
while :; do
  time_layout $round "$current"
  folder="$ECO_DIR/round$round"
  under=$(count_under $round "$ECO_HOLD_MARGIN")
  negative=$(count_under $round 0)
  ports=$(awk -F'\t' '$1 == "port" && $5 < 0' "$folder"/*.tsv | wc -l)
  setup=$(awk -F'\t' '$1 == "worst" { print $4 }' "$folder"/*.tsv | sort -g | head -1)
  hold=$(awk -F'\t' '$1 == "worst" { print $5 }' "$folder"/*.tsv | sort -g | head -1)
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' $round "$under" "$negative" "$ports" "$setup" "$hold" >> "$summary"
  echo "eco: round $round: $under pins under the ${ECO_HOLD_MARGIN} ps margin, $negative under zero, $ports output ports failing, worst setup $setup ps, worst hold $hold ps"
  if [ "$ports" -ne 0 ]; then echo "eco: FAIL output ports fail hold, which delay cells before register pins can't mend"; exit 1; fi
  if [ "$under" -eq 0 ]; then break; fi
  if [ $round -gt "$rounds" ]; then
    if [ "$negative" -ne 0 ]; then echo "eco: FAIL $negative pins still under zero after $rounds rounds"; exit 1; fi
    echo "eco: $under pins left between zero and the margin after $rounds rounds"
    break
  fi
  next="$ECO_DIR/round$round.odb"
  ECO_IN="$current" ECO_OUT="$next" ECO_REPORTS="$folder" ECO_ROUND=$round \
    $LAYOUT_CMD flow/eco.tcl > "$folder/eco.log" 2>&1 || { tail -20 "$folder/eco.log"; echo "eco: FAIL round $round"; exit 1; }
  grep "^eco:" "$folder/eco.log"
  current="$next"
  round=$((round + 1))
done

# Choose the flavour changes in func at SS, make them, and undo those that any session shows on a short
# path of the changed layout
recover="$ECO_DIR/recover"
mkdir -p "$recover"
DEF_SOURCE="$current" PLACED_DEF="$recover/layout.def" $LAYOUT_CMD flow/write_def.tcl > "$recover/def.log" 2>&1 \
  || { tail "$recover/def.log"; echo "eco: FAIL writing DEF of $current"; exit 1; }
ECO_DEF="$recover/layout.def" ECO_MODE=func ECO_CORNER=SS ECO_RECOVER_STEP=choose ECO_RECOVER_OUT="$recover/chosen.tsv" \
  $TIMING_CMD flow/recover.tcl > "$recover/choose.log" 2>&1 || { tail "$recover/choose.log"; echo "eco: FAIL recovery choice"; exit 1; }
grep "^recover:" "$recover/choose.log"
ECO_IN="$current" ECO_OUT="$recover/chosen.odb" ECO_RECOVER_LIST="$recover/chosen.tsv" \
  $LAYOUT_CMD flow/recover_apply.tcl > "$recover/apply_chosen.log" 2>&1 || { tail "$recover/apply_chosen.log"; echo "eco: FAIL recovery"; exit 1; }
DEF_SOURCE="$recover/chosen.odb" PLACED_DEF="$recover/chosen.def" $LAYOUT_CMD flow/write_def.tcl > "$recover/chosen_def.log" 2>&1 \
  || { tail "$recover/chosen_def.log"; echo "eco: FAIL writing DEF of the chosen changes"; exit 1; }
pids=()
for mode in func shift; do
  for corner in SS TT FF; do
    ECO_DEF="$recover/chosen.def" ECO_MODE=$mode ECO_CORNER=$corner ECO_RECOVER_STEP=verify ECO_RECOVER_LIST="$recover/chosen.tsv" \
      ECO_RECOVER_OUT="$recover/refused_${mode}_$corner.tsv" $TIMING_CMD flow/recover.tcl > "$recover/verify_${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
grep -h "^recover:" "$recover"/verify_*.log || true
if [ $status -ne 0 ]; then echo "eco: FAIL a recovery session stopped"; exit 1; fi
cut -f1 "$recover"/refused_*.tsv | sort -u > "$recover/refused.txt"
awk -F'\t' 'FILENAME == ARGV[1] { refused[$1] = 1; next } !($1 in refused)' "$recover/refused.txt" "$recover/chosen.tsv" > "$recover/changes.tsv"
echo "eco: recovery keeps $(wc -l < "$recover/changes.tsv") of $(wc -l < "$recover/chosen.tsv") chosen changes, $(wc -l < "$recover/refused.txt") refused"
ECO_IN="$current" ECO_OUT="$ECO_DIR/recovered.odb" ECO_RECOVER_LIST="$recover/changes.tsv" \
  $LAYOUT_CMD flow/recover_apply.tcl > "$recover/apply.log" 2>&1 || { tail "$recover/apply.log"; echo "eco: FAIL recovery"; exit 1; }
grep "^recover:" "$recover/apply.log"
current="$ECO_DIR/recovered.odb"

# Give the drivers of pins within ECO_SLEW_MARGIN ps of their transition limit at SS the next drive
# strength (flow/slew_check.tcl, flow/slew_eco.tcl)
slew="$ECO_DIR/slew"
mkdir -p "$slew"
DEF_SOURCE="$current" PLACED_DEF="$slew/layout.def" $LAYOUT_CMD flow/write_def.tcl > "$slew/def.log" 2>&1 \
  || { tail "$slew/def.log"; echo "eco: FAIL writing DEF of $current"; exit 1; }
ECO_DEF="$slew/layout.def" ECO_REPORT="$slew/pins.tsv" $TIMING_CMD flow/slew_check.tcl > "$slew/check.log" 2>&1 \
  || { tail "$slew/check.log"; echo "eco: FAIL slew check"; exit 1; }
grep "^slew_check:" "$slew/check.log"
if [ -s "$slew/pins.tsv" ]; then
  ECO_IN="$current" ECO_OUT="$ECO_DIR/slew.odb" ECO_SLEW_LIST="$slew/pins.tsv" \
    $LAYOUT_CMD flow/slew_eco.tcl > "$slew/eco.log" 2>&1 || { tail -20 "$slew/eco.log"; echo "eco: FAIL slew ECO"; exit 1; }
  grep "^slew_eco:" "$slew/eco.log"
  current="$ECO_DIR/slew.odb"
fi

# Time the result once more
final=$((round + 1))
time_layout $final "$current"
folder="$ECO_DIR/round$final"
negative=$(count_under $final 0)
setup=$(awk -F'\t' '$1 == "worst" { print $4 }' "$folder"/*.tsv | sort -g | head -1)
hold=$(awk -F'\t' '$1 == "worst" { print $5 }' "$folder"/*.tsv | sort -g | head -1)
printf '%s\t%s\t%s\t%s\t%s\t%s\n' $final "$(count_under $final "$ECO_HOLD_MARGIN")" "$negative" "-" "$setup" "$hold" >> "$summary"
echo "eco: after recovery worst setup $setup ps, worst hold $hold ps, $negative pins under zero"
if [ "$negative" -ne 0 ]; then echo "eco: FAIL $negative pins under zero after the recovery"; exit 1; fi
ECO_DEF="$folder/layout.def" ECO_REPORT="$folder/slew.tsv" ECO_SLEW_MARGIN=0 $TIMING_CMD flow/slew_check.tcl \
  > "$folder/slew.log" 2>&1 || { tail "$folder/slew.log"; echo "eco: FAIL slew check of the result"; exit 1; }
grep "^slew_check:" "$folder/slew.log"
if [ -s "$folder/slew.tsv" ]; then echo "eco: FAIL $(wc -l < "$folder/slew.tsv") pins over their transition limit at SS"; exit 1; fi
if awk -v slack="$setup" 'BEGIN { exit !(slack < 0) }'; then echo "eco: FAIL setup $setup ps after the recovery"; exit 1; fi
cp "$current" "$RESULTS_DIR/5_route.odb"
echo "eco: wrote $RESULTS_DIR/5_route.odb after $((round - 1)) rounds of mends and the recovery"
