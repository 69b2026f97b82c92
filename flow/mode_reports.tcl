source flow/settings.tcl

# Setup at SS and hold at FF in one sign-off mode, each corner in a session
# of its own, from a stage before detailed routing
set stage $::env(STAGE)
set mode $::env(SDC_MODE)
set corner $::env(CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "global_route"} {
    global_route
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set reports $build_dir/reports
file mkdir $reports
set label [expr {$side eq "max" ? "setup" : "hold"}]
set summary [format "MODE %s %s %s %s WNS %.1f ps, TNS %.1f ps, failing endpoints %d (%s)" \
    $stage $mode $corner $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side] $parasitics]
puts $summary
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_${mode}_${corner}_${label}.rpt
set stream [open $reports/${stage}_${mode}_${corner}_${label}.txt w]
puts $stream $summary
close $stream
