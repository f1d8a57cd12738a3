# Parasitics of the routed tile

source flow/common/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(WINDOW_DB)

# Give the cuts the platform's via resistances
# The technology LEF has none, and the extractor then leaves vias out.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(WINDOW_SPEF)
puts "window: wrote $::env(WINDOW_SPEF)"
