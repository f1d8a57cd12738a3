#!/usr/bin/env bash
# Port window plan for the routed tile
set -euo pipefail

db=$1
folder=$2
rounds=${WINDOW_ROUNDS:-3}
margin=${WINDOW_MARGIN:-3}
# Hold to reach at FF, the setup margin unless WINDOW_HOLD_MARGIN is given.
# The reports list every path within the larger of the two.
hold_margin=${WINDOW_HOLD_MARGIN:-$margin}
report_margin=$(python3 -c "print(max($margin, $hold_margin))")
plan_options=()
if [ "${WINDOW_SWAPS_ONLY:-0}" = 1 ]; then
  plan_options+=(--swaps-only)
fi
mkdir -p "$folder"
rm -f "$folder"/edits_*.tcl "$folder"/*.tsv

# Extract the routed layout once
echo "window: extracting $db"
WINDOW_DB=$db WINDOW_SPEF=$folder/window.spef THREADS=${THREADS:-8} \
  openroad -no_init -no_splash -exit flow/rtr_tile/window_extract.tcl > "$folder/extract.log" 2>&1 \
  || { tail -5 "$folder/extract.log"; exit 1; }
ln -sfn window.spef "$folder/SS.spef"
ln -sfn window.spef "$folder/FF.spef"

# Report one mode and corner with the edits so far
report() {
  local mode=$1 corner=$2 tag=$3
  MODE=$mode CORNER=$corner WINDOW_MARGIN=$report_margin WINDOW_DB=$db WINDOW_SPEF=$folder/window.spef \
    WINDOW_EDITS="$(ls "$folder"/edits_*.tcl 2>/dev/null | tr '\n' ' ')" WINDOW_OUT=$folder/${tag}_${mode}_${corner}.tsv \
    openroad -no_init -no_splash -threads 1 -exit flow/rtr_tile/window.tcl > "$folder/${tag}_${mode}_${corner}.log" 2>&1 \
    || { echo "window: FAIL $mode $corner"; tail -5 "$folder/${tag}_${mode}_${corner}.log"; return 1; }
  grep "^window:" "$folder/${tag}_${mode}_${corner}.log"
}

# Try swaps on the timer at one mode and corner with the edits so far
trial() {
  local mode=$1 corner=$2 round=$3
  MODE=$mode CORNER=$corner WINDOW_DB=$db WINDOW_SPEF=$folder/window.spef \
    WINDOW_EDITS="$(ls "$folder"/edits_*.tcl 2>/dev/null | tr '\n' ' ')" TRIAL_CANDIDATES=$folder/candidates_$round.tsv \
    TRIAL_OUT=$folder/trial${round}_${mode}_${corner}.tsv \
    openroad -no_init -no_splash -threads 1 -exit flow/rtr_tile/trial.tcl > "$folder/trial${round}_${mode}_${corner}.log" 2>&1 \
    || { echo "window: FAIL trial $mode $corner"; tail -5 "$folder/trial${round}_${mode}_${corner}.log"; return 1; }
  grep "^trial: .*tried" "$folder/trial${round}_${mode}_${corner}.log"
}

# Remove the hold buffers that the layout no longer needs
# With WINDOW_TRIM_UTILIZATION set, hold buffers that keep WINDOW_TRIM_FLOOR
# ps of hold at FF without their delay are removed until the cell area is
# back at that utilization. The removals are edits_0.tcl, which every later
# report and the ECO apply first.
if [ -n "${WINDOW_TRIM_UTILIZATION:-}" ]; then
  report shift FF round0 & shift=$!
  report func_1g2 SS round0 & slow=$!
  report func_1g2 TT round0 & typical=$!
  wait $shift
  wait $slow
  wait $typical
  TRIM_UTILIZATION=$WINDOW_TRIM_UTILIZATION TRIM_FLOOR=${WINDOW_TRIM_FLOOR:-5} \
    TRIM_REPORTS="$folder/round0_shift_FF.tsv 1.0 $folder/round0_func_1g2_SS.tsv 2.4 $folder/round0_func_1g2_TT.tsv 1.7" \
    TRIM_OUT=$folder/edits_0.tcl WINDOW_DB=$db WINDOW_SPEF=$folder/window.spef \
    openroad -no_init -no_splash -threads 1 -exit flow/rtr_tile/hold_trim.tcl > "$folder/trim.log" 2>&1 \
    || { echo "window: FAIL hold trim"; tail -5 "$folder/trim.log"; exit 1; }
  grep "^hold_trim:" "$folder/trim.log"
fi

# Plan in rounds, each from the reports with the earlier edits applied
# func_1g2 gives the setup window, since its budgets are the tighter ones, and
# its hold budgets are func's.
for round in $(seq 1 "$rounds"); do
  report func_1g2 SS round$round & slow=$!
  report func_1g2 FF round$round & fast=$!
  report shift FF round$round & shift=$!
  wait $slow
  wait $fast
  wait $shift
  reports=(--slow "$folder/round${round}_func_1g2_SS.tsv" --fast "$folder/round${round}_func_1g2_FF.tsv"
    --fast "$folder/round${round}_shift_FF.tsv")
  # With WINDOW_TRIALS=1 the plan reads the timer's figures for each swap
  # that a miss could take, in place of its own estimates of them.
  trials=()
  if [ "${WINDOW_TRIALS:-0}" = 1 ]; then
    python3 flow/rtr_tile/window_plan.py --round "$round" --margin "$margin" --hold-margin "$hold_margin" "${reports[@]}" \
      --candidates "$folder/candidates_$round.tsv"
    trial func_1g2 SS "$round" & slow=$!
    trial func_1g2 FF "$round" & fast=$!
    trial shift FF "$round" & shift=$!
    wait $slow
    wait $fast
    wait $shift
    trials=(--trial-slow "$folder/trial${round}_func_1g2_SS.tsv" --trial-fast "$folder/trial${round}_func_1g2_FF.tsv"
      --trial-fast "$folder/trial${round}_shift_FF.tsv")
  fi
  python3 flow/rtr_tile/window_plan.py "${plan_options[@]}" --round "$round" --margin "$margin" \
    --hold-margin "$hold_margin" "${reports[@]}" "${trials[@]}" --out "$folder/edits_$round.tcl"
done

# Check every mode at both corners with every edit
pids=()
for mode in func func_1g2 shift; do
  for corner in SS FF; do
    report $mode $corner final & pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done
for tsv in "$folder"/final_*.tsv; do
  echo "window: $(basename "$tsv" .tsv) $(grep "^worst" "$tsv" | cut -f2,3 | tr '\t\n' '  ')"
done
