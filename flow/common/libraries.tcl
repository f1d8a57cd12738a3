# Timing libraries and analysis corners

# Silence known Liberty warnings
# The kit's RVT FF file for the SIMPLE cells is a newer release, whose XOR,
# XNOR and HA cells carry an unconditional arc beside the two conditional
# ones that the SS file has. STA-1111 names those extra arcs. Every SS arc
# still finds its FF arc, so the FF corner times these cells with FF delays,
# exactly as a session with FF alone does (make corner-arcs).
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111

# Read the timing views
# SS (0.63 V, 100 C) is the setup corner, and FF (0.77 V, 25 C) joins it for hold.
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [liberty_files $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
}
