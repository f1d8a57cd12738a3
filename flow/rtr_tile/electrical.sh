#!/usr/bin/env bash
# Slew repair plan for the routed tile
set -euo pipefail

db=$1
folder=$2
mkdir -p "$folder"
rm -f "$folder"/edits_*.tcl

# Extract the routed layout
echo "electrical: extracting $db"
WINDOW_DB=$db WINDOW_SPEF=$folder/electrical.spef THREADS=${THREADS:-8} \
  openroad -no_init -no_splash -exit flow/rtr_tile/window_extract.tcl > "$folder/extract.log" 2>&1 \
  || { tail -5 "$folder/extract.log"; exit 1; }

# Plan the clock pins at TT and the other pins at SS
pids=()
for corner in TT SS; do
  CORNER=$corner ELECTRICAL_DB=$db ELECTRICAL_SPEF=$folder/electrical.spef CLOCK_SLEW_GOAL=${CLOCK_SLEW_GOAL:-58} \
    ELECTRICAL_OUT=$folder/edits_$corner.tcl \
    openroad -no_init -no_splash -threads 1 -exit flow/rtr_tile/electrical.tcl > "$folder/$corner.log" 2>&1 &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for corner in TT SS; do
  grep "^electrical:" "$folder/$corner.log" || { echo "electrical: FAIL $corner"; tail -5 "$folder/$corner.log"; failed=1; }
done
[ "$failed" = 0 ]
