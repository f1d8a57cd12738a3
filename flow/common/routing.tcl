# Routing helpers

# Remove every signal wire of the block
# A detailed route on a database read back from disk routes every net again
# from its guides, and with the old wires still in place it marked about a
# million shorts and crashed, so every signal wire goes and the guides keep
# the routing close to the old one.
proc remove_signal_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
