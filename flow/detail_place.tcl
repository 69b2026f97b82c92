source flow/settings.tcl
source flow/spare_cells.tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# LEGALIZATION AND DESIGN REPAIR
detailed_placement
estimate_parasitics -placement
repair_design

# SPARE CELLS
# The spare map of release 1.2 goes in before the clock tree, on the same
# grid and with the same names in both revisions, so that a later change
# can be made in metal alone. Its inputs are tied, so repair leaves it be.
set spares [add_spare_cells $spare_table $variant]
puts "PLACE added [llength $spares] spare and tie cells"
global_connect
detailed_placement
check_placement -verbose

# OUTPUTS
save_stage place
write_def $build_dir/jet_finder_placed.def
write_verilog $build_dir/jet_finder_placed.v
