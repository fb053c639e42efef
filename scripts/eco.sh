#!/usr/bin/env bash
# Hold ECO rounds on the routed ratid
#
# Each round writes the layout as DEF, times it in six sessions (two modes, three corners, one each;
# flow/eco_check.tcl) and, while a register data pin lies under the hold margin, puts delay cells
# before the pins that fail (flow/eco.tcl). It ends when no pin lies under the margin, and fails when
# one still lies under zero after the last round or an output port fails hold.
#
# Environment: RESULTS_DIR, ECO_DIR (work folder), LAYOUT_CMD (runs a layout script on the router),
# TIMING_CMD (runs a script in the sign-off timer), ECO_ROUNDS, ECO_HOLD_MARGIN, ECO_HOLD_TARGET,
# ECO_SETUP_GUARD, ECO_SETUP_WINDOW (ps).
set -euo pipefail

: "${RESULTS_DIR:?}" "${ECO_DIR:?}" "${LAYOUT_CMD:?}" "${TIMING_CMD:?}"
rounds=${ECO_ROUNDS:-3}
export ECO_HOLD_MARGIN=${ECO_HOLD_MARGIN:-3} ECO_HOLD_TARGET=${ECO_HOLD_TARGET:-6}
export ECO_SETUP_GUARD=${ECO_SETUP_GUARD:-15} ECO_SETUP_WINDOW=${ECO_SETUP_WINDOW:-150}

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
cp "$current" "$RESULTS_DIR/5_route.odb"
echo "eco: wrote $RESULTS_DIR/5_route.odb after $((round - 1)) rounds of mends"
