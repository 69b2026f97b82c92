source flow/settings.tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# LEGALIZATION AND DESIGN REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# OUTPUTS
save_stage place
write_def $build_dir/jet_finder_placed.def
write_verilog $build_dir/jet_finder_placed.v
