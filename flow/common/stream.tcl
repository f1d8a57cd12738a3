# GDS stream and its via check

# Stream a level's final DEF to GDS
# KLayout finds the LEFs relative to the DEF's folder, so a technology file
# with relative paths is written there first. Streamed with the platform's
# own paths, the GDS silently loses every signal via. Each file of gds_files
# supplies the layouts of the cells or blocks that the DEF places.
proc stream_gds {build design lefs gds_files} {
  global platform_dir
  set template [open $platform_dir/KLayout/asap7.lyt]
  set technology [read $template]
  close $template
  set lef_entries {}
  foreach lef $lefs {
    set relative [exec realpath --relative-to=[file normalize $build] [file normalize $lef]]
    append lef_entries "<lef-files>$relative</lef-files>"
  }
  regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
  set output [open $build/6_final.lyt w]
  puts -nonewline $output $technology
  close $output

  puts "finish: streaming $build/6_final.gds"
  exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$build/6_final.gds -rd tech_file=$build/6_final.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $build/6_final_stream.log
  check_stream_vias $build
}

# Check that the GDS carries the signal vias
# Each via that the DEF's signal routing names must be placed as often in
# the GDS's top cell and hold its cuts there. A stream that lost the LEF vias
# fails here, while the power grid's own vias would still fill every cut layer.
proc check_stream_vias {build} {
  set counter {
import collections, re, sys
import klayout.db as db
gds, def_file = sys.argv[1:3]
wanted = collections.Counter()
routing = False
for line in open(def_file):
    if line.startswith("NETS "):
        routing = True
    elif line.startswith("END NETS"):
        break
    elif routing:
        wanted.update(re.findall(r"\) (VIA\w+)", line))
layout = db.Layout()
layout.read(gds)
found = collections.Counter()
for inst in layout.top_cell().each_inst():
    name = inst.cell.name
    if name.startswith("VIA_") and not inst.cell.is_empty():
        found[name[4:]] += inst.cell_inst.size()
for via in sorted(wanted):
    print(via, wanted[via], found[via])
}
  set counts [exec $::env(PYTHON_EXE) -c $counter $build/6_final.gds $build/6_final.def]
  if {[llength $counts] == 0} {
    error "finish: $build/6_final.def names no signal vias"
  }
  foreach {via wanted found} $counts {
    puts "finish: $via placed $found times in the GDS, $wanted in the DEF"
    if {$found != $wanted} {
      error "finish: $build/6_final.gds has $found of the DEF's $wanted $via vias, so its signal vias were lost"
    }
  }
}
