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
# The spare map goes in before the clock tree, on a grid of this core and
# with the same names in both revisions, so that a later change can be made
# in metal alone. Its inputs are tied, so repair leaves it be.
set spare_floor $build_dir/spare_floor.def
set spare_places $build_dir/spare_places.csv
write_def $spare_floor
exec python3 scripts/spare_map.py place --map $spare_table --floor $spare_floor --output $spare_places >@ stdout 2>@ stderr
set spares [add_spare_cells $spare_places $variant]
puts "PLACE added [llength $spares] spare and tie cells"
global_connect
detailed_placement
check_placement -verbose

# OUTPUTS
save_stage place
write_def $build_dir/jet_finder_placed.def
write_verilog $build_dir/jet_finder_placed.v
