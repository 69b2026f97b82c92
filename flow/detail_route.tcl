source flow/settings.tcl

load_clocked_stage global_route {SS FF} flow $repair_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/detail_route_drc.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing. It runs to
# show that in the log.
check_antennas -report_file $build_dir/reports/antenna.rpt

# FILL
# Every row gets filler cells, taps stay where they are
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
drt::check_drc -output_file $build_dir/reports/drc.rpt

save_stage detail_route

# PARASITICS
# Extraction drops the router's patches from the database, so it comes
# after the database is written, and the next stage reads the SPEF.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/detail_route.spef
read_spef $build_dir/detail_route.spef
write_summary detail_route {SS FF} "extracted"
