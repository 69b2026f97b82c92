source flow/settings.tcl

load_clocked_stage detail_route {SS FF} flow $repair_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/detail_route.spef

# The port paths' hold is judged with the extra margin of repair, because
# their clock skew to the mean arrival moves once the tree is routed.
set_port_min_delays [expr {-$port_hold_margin}]

set block [ord::get_db_block]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
puts [format "ECO routed slack: setup %.1f ps, hold %.1f ps, targets %.1f and %.1f ps, %d slew violations" \
    $setup_slack $hold_slack $eco_setup_margin $eco_hold_margin $slew_violations]

# A routed layout that meets both targets passes through unchanged
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin && $slew_violations == 0} {
    puts "ECO nothing to repair"
    # A copy keeps its source's time, which make would take as out of date
    foreach {from to} {detail_route.odb eco.odb detail_route.spef eco.spef
            reports/detail_route_summary.rpt reports/eco_summary.rpt} {
        file copy -force $build_dir/$from $build_dir/$to
        file mtime $build_dir/$to [clock seconds]
    }
    exit
}

# CELLS BEFORE THE EDIT
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

set before [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
}

# EDIT
# Setup is mended by sizing on the failing paths. Each endpoint below the
# hold target gets a delay buffer in front of its pin, round by round, where
# its setup slack can pay for one.
remove_fillers
global_route -start_incremental
if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffering
}
set inserted 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    set skipped 0
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin slack_max] < $eco_hold_setup_reserve} {
            incr skipped
            continue
        }
        set location [[sta::sta_to_db_pin $pin] getAvgXY]
        insert_buffer -load_pins [list $pin] -buffer_cell $eco_hold_buffer \
            -buffer_name eco_hold -net_name eco_hold \
            -location [list [microns [lindex $location 1]] [microns [lindex $location 2]]]
        incr inserted
    }
    puts "ECO hold round $round: [llength $paths] endpoints, $skipped without setup slack to spare"
    if {$skipped == [llength $paths]} {
        break
    }
}
puts "ECO $inserted hold buffers"
set_port_min_delays 0

# A delay cell that hold repair left far from its load can pass the slew
# limit once routed. Such a net gets a buffer at its driver, which only
# adds hold delay.
set slew_buffers 0
foreach inst [get_cells -hierarchical hold*] {
    set pin [get_pins [get_full_name $inst]/Y]
    if {[get_property $pin slew_max] <= $eco_slew_limit} {
        continue
    }
    set location [[sta::sta_to_db_pin $pin] getAvgXY]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $eco_slew_buffer \
        -buffer_name eco_slew -net_name eco_slew \
        -location [list [microns [lindex $location 1]] [microns [lindex $location 2]]]
    incr slew_buffers
}
puts "ECO $slew_buffers slew buffers"

detailed_placement
check_placement -verbose

# TOUCHED NETS
# A net whose pins were added, removed, resized or moved loses its wires,
# so that the router lays it again from its new guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach net [signal_nets $inst] {
            dict set touched $net 1
        }
    }
    dict unset before $name
}
dict for {name state} $before {
    foreach net [lindex $state 2] {
        dict set touched $net 1
    }
}
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO [dict size $touched] nets touched, wires of $cleared removed"

global_route -end_incremental

# ROUTE AND FILL
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/eco_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/eco_check_drc.rpt

save_stage eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
write_summary eco {SS FF} "extracted"
puts "ECO slew violations after the edit: [sta::max_slew_violation_count]"
