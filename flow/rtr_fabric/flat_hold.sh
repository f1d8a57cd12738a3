#!/usr/bin/env bash
# Flat hold plan for the trimmed top
# The top's own flow times it against the tile's views, which model the
# tile's clock tree as one insertion delay. Flat, with each copy's own tree
# and its on-chip variation, a few cluster and root inputs came up to 1 ps
# short of hold at FF on F17. This plan times the trimmed top flat, tries a
# slower threshold on each of the top's own cells on those paths, and keeps
# the swaps that mend hold at FF without taking setup at SS under the
# margin. Swaps keep every wire.
set -euo pipefail

db=$1
folder=$2
views=$3
margin=${FLAT_HOLD_MARGIN:-3}
mkdir -p "$folder"
rm -f "$folder"/*.tsv "$folder"/edits*.tcl "$folder"/round_*.odb

# One flat session of a mode and a corner on the current round's layout
session() {
  local mode=$1 corner=$2 round=$3
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$folder/rtr_fabric_$round.v FLAT_TOP_SPEF=$folder/rtr_fabric_$round.spef \
    FLAT_REQUIRE_SPEF=1 FLAT_TILE_NETLIST=$views/rtr_tile.v FLAT_TILE_SPEF=$views/rtr_tile_$corner.spef \
    FLAT_SDC=constraints/rtr_fabric_$mode.sdc FLAT_OUT=$folder/sessions TRIAL_MARGIN=$margin \
    TRIAL_OUT=$folder/swaps${round}_${mode}_$corner.tsv \
    TRIAL_CANDIDATES="$folder/swaps${round}_func_1g2_FF.tsv $folder/swaps${round}_shift_FF.tsv" \
    sta -no_init -no_splash -threads 2 -exit flow/rtr_fabric/flat_trial.tcl > "$folder/${round}_${mode}_$corner.log" 2>&1 \
    || { echo "flat_hold: FAIL $mode $corner"; tail -5 "$folder/${round}_${mode}_$corner.log"; return 1; }
  grep "^flat_trial:" "$folder/${round}_${mode}_$corner.log"
}

# Plan in rounds, each on the layout with the earlier rounds' swaps
# A swap takes one threshold step, so a cell that a round slows one step
# can take a second in the next.
current=$db
for round in $(seq 1 "${FLAT_HOLD_ROUNDS:-2}"); do
  FLAT_DB=$current FLAT_NETLIST=$folder/rtr_fabric_$round.v FLAT_SPEF=$folder/rtr_fabric_$round.spef \
    FABRIC_BUILD=$folder TILE_ABSTRACT=$views THREADS=${THREADS:-8} \
    openroad -no_init -no_splash -exit flow/rtr_fabric/flat_extract.tcl > "$folder/extract_$round.log" 2>&1 \
    || { tail -5 "$folder/extract_$round.log"; exit 1; }
  # Hold at FF in both modes that time it, then setup at SS for the swaps tried
  session func_1g2 FF "$round" & fast=$!
  session shift FF "$round" & shift=$!
  wait $fast
  wait $shift
  session func_1g2 SS "$round"
  python3 flow/rtr_fabric/flat_hold.py --margin "$margin" --fast "$folder/swaps${round}_func_1g2_FF.tsv" \
    --fast "$folder/swaps${round}_shift_FF.tsv" --slow "$folder/swaps${round}_func_1g2_SS.tsv" --out "$folder/edits_$round.tcl"
  THREADS=${THREADS:-8} SWAP_SOURCE=$current SWAP_TARGET=$folder/round_$round.odb SWAP_EDITS=$folder/edits_$round.tcl \
    openroad -no_init -no_splash -exit flow/rtr_tile/swap.tcl > "$folder/swap_$round.log" 2>&1 \
    || { tail -5 "$folder/swap_$round.log"; exit 1; }
  current=$folder/round_$round.odb
done
cat "$folder"/edits_[0-9]*.tcl > "$folder/edits.tcl"
