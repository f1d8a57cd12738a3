#!/usr/bin/env bash
# Two-corner sessions against FF alone
set -euo pipefail

out=$1
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
rm -f "$out"/*

# List the cells that the two-corner reading warns about
echo "corner_arcs: reading SS and FF together"
echo 'source flow/common/platform.tcl; define_corners SS FF
foreach corner {SS FF} { foreach vt {RVT LVT SLVT} { foreach lib [liberty_files $corner $vt] { read_liberty -corner $corner $lib } } }' \
  | sta -no_init -no_splash -exit /dev/stdin > "$out/read.log" 2>&1 || { tail -5 "$out/read.log"; exit 1; }
sed -n 's/^Warning 1111: cell [^/]*\/\(\S*\) .* not found in cell .*/\1/p' "$out/read.log" | sort -u > "$out/cells.txt"
if [ ! -s "$out/cells.txt" ]; then
  echo "corner_arcs: FAIL no STA-1111 warning names a cell"
  exit 1
fi
echo "corner_arcs: STA-1111 names $(wc -l < "$out/cells.txt") cells: $(tr '\n' ' ' < "$out/cells.txt")"

# Time them in both kinds of session
for session in both fast; do
  ARCS_SESSION=$session ARCS_OUT=$out ARCS_CELLS=$out/cells.txt \
    sta -no_init -no_splash -exit scripts/corner_arcs.tcl > "$out/$session.log" 2>&1 \
    || { echo "corner_arcs: FAIL $session session"; tail -5 "$out/$session.log"; exit 1; }
  grep "^corner_arcs:" "$out/$session.log"
done

# Compare the arrivals
if ! diff "$out/arrivals_both.txt" "$out/arrivals_fast.txt" > "$out/difference.txt"; then
  echo "corner_arcs: FAIL FF arrivals differ between the sessions"
  head -10 "$out/difference.txt"
  exit 1
fi
echo "corner_arcs: PASS $(wc -l < "$out/arrivals_both.txt") FF arrivals equal in both sessions"
