source flow/settings.tcl

load_clocked_stage repair {SS FF} flow $repair_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router stops with an error where overflow is left, so detailed
# routing never starts on a congested route.
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
write_summary global_route_first {SS FF} "estimated from the global routes"

# INCREMENTAL REPAIR
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
# The kit's delay cells are barred with the weak cells, but give more hold
# delay for their area than buffers, so hold repair alone may use them. A
# hook (HOLD_HOOK) may add options of the router's own.
set hold_options {}
if {[info exists ::env(HOLD_HOOK)]} {
    source $::env(HOLD_HOOK)
}
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_options
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

estimate_parasitics -global_routing
write_summary global_route {SS FF} "estimated from the global routes"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $build_dir/reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $build_dir/reports/global_route_hold.rpt

save_stage global_route
