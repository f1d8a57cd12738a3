#!/usr/bin/env bash
# Cluster input plan for the routed top
set -euo pipefail

db=$1
folder=$2
margin=${WINDOW_MARGIN:-3}
swap_margin=${WINDOW_SWAP_MARGIN:-0.5}
setup_goal=${WINDOW_SETUP_GOAL:-20}
hold_goal=${WINDOW_HOLD_GOAL:-1}
launch_setup=${WINDOW_LAUNCH_SETUP:-60}

# Widen the margins by the root's offset from the tiles
# The plan reads the top's reports, which count from the root; flat timing
# counts from the tiles. A root late at FF takes its offset from flat hold on
# the inputs, and a root early at SS its offset from flat setup, so the hold
# margins grow by the first and the setup goal by the second. The repair
# stage writes the offsets.
offsets=${WINDOW_OFFSETS:?name the repair stage offsets file in WINDOW_OFFSETS}
read -r offset_ss offset_ff < <(sed -n 's/^root offset SS \(-\?[0-9.]*\) ps, FF \(-\?[0-9.]*\) ps$/\1 \2/p' "$offsets") || true
if [ -z "${offset_ff:-}" ]; then
  echo "window: $offsets gives no root offset"
  exit 1
fi
late=$(python3 -c "print(max(0.0, $offset_ff))")
early=$(python3 -c "print(max(0.0, -$offset_ss))")

# Keep the repair stage's allowance as well
# The tile's views read hold at the cluster ports better than flat timing
# does, so both hold margins grow by the allowance that the repair stage
# repaired to.
allowance=${WINDOW_ALLOWANCE:?name the cluster input hold allowance in WINDOW_ALLOWANCE}
margin=$(python3 -c "print($margin + $late + $allowance)")
swap_margin=$(python3 -c "print($swap_margin + $late + $allowance)")
setup_goal=$(python3 -c "print($setup_goal + $early)")
echo "window: root offset SS $offset_ss ps, FF $offset_ff ps; allowance $allowance ps; hold margins $margin and $swap_margin ps, setup goal $setup_goal ps"
mkdir -p "$folder"
rm -f "$folder"/edits.tcl "$folder"/*.tsv

# Extract the routed layout once
echo "window: extracting $db"
WINDOW_DB=$db WINDOW_SPEF=$folder/window.spef THREADS=${THREADS:-8} \
  openroad -no_init -no_splash -exit flow/rtr_tile/window_extract.tcl > "$folder/extract.log" 2>&1 \
  || { tail -5 "$folder/extract.log"; exit 1; }

# Report each mode and corner in a session of its own
pids=()
for session in func_1g2_SS func_1g2_FF shift_FF; do
  MODE=${session%_*} CORNER=${session##*_} WINDOW_DB=$db WINDOW_SPEF=$folder/window.spef WINDOW_HOLD_GOAL=$hold_goal \
    WINDOW_OUT=$folder/$session.tsv TILE_ABSTRACT=$TILE_ABSTRACT \
    openroad -no_init -no_splash -threads 1 -exit flow/rtr_fabric/window.tcl > "$folder/$session.log" 2>&1 &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for session in func_1g2_SS func_1g2_FF shift_FF; do
  grep "^window:" "$folder/$session.log" || { echo "window: FAIL $session"; tail -5 "$folder/$session.log"; failed=1; }
done
[ "$failed" = 0 ] || exit 1

# Plan the edits
python3 flow/rtr_fabric/window_plan.py --margin "$margin" --swap-margin "$swap_margin" --setup-goal "$setup_goal" \
  --launch-setup "$launch_setup" \
  --slow "$folder/func_1g2_SS.tsv" --fast "$folder/func_1g2_FF.tsv" --fast "$folder/shift_FF.tsv" --out "$folder/edits.tcl"
