# Tile placement: cell mirroring, in a session of its own
# The legal placement is read back from disk and mirrored before anything
# else is loaded. Run after repair in the placement session, the mirroring
# flipped one register differently from run to run (flow/rtr_tile/place.tcl,
# section Write the legal placement). Run here with the Liberty files and
# constraints read first, it flipped 10,349 cells in two runs, and run first
# thing after read_db, as here, 10,348 in fifteen, at 1 and 8 threads: its
# outcome depends on what the session holds, so this script keeps that fixed.

source flow/common/platform.tcl
set_thread_count 8
set build $::env(TILE_BUILD)
read_db $build/5_place_legal.odb

# Mirror cells where it shortens their nets
optimize_mirroring

# Check placement, supplies and constraints again
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/rtr_tile/settings.tcl
read_constraints constraints/rtr_tile_flow.sdc
check_placement -verbose
global_connect
check_supplies
check_constraints $build

write_db $build/5_place.odb
puts "place: wrote $build/5_place.odb"
