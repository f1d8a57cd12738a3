# Tile SPEF without some of its nets, meant to fail flat timing

# Usage: bash tests/cases/flat/drop_spef_nets.sh SPEF OUT
# The first five nets in the SPEF are inside the tile, so their drivers
# have no parasitics once the copy is read.
set -euo pipefail

awk '/^\*D_NET /{ nets++ } nets >= 1 && nets <= 5 { next } { print }' "$1" > "$2.new"
mv "$2.new" "$2"
