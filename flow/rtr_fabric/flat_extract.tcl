# Netlist and parasitics of the trimmed top for the flat hold plan
# As the final stage writes them: the netlist without physical cells, and
# the parasitics extracted with the kit's rules.

source flow/rtr_fabric/load.tcl
read_db $::env(FLAT_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLAT_NETLIST)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)
puts "flat_extract: wrote $::env(FLAT_NETLIST) and $::env(FLAT_SPEF)"
