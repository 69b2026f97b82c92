source flow/settings.tcl

# START DATABASE
# The edit starts from the routed and signed-off layout of the same revision.
set start_dir $::env(ECO_START_DIR)
set cone_files $::env(ECO_CONES)
set spare_table ""
if {[info exists ::env(SPARE_TABLE)]} {
    set spare_table $::env(SPARE_TABLE)
}

read_corner_libraries {SS FF}
read_db $start_dir/final.odb
set clock_tree_built 1
read_constraints flow $repair_dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $start_dir/final.spef
file mkdir $build_dir/reports

set block [ord::get_db_block]
set db [ord::get_db]

proc is_sequential {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc is_physical {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq $direction} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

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

# TARGETS
# Each cone file names the registers whose D logic changes and the new
# logic that drives them, cut from the unit synthesized alone.
set sites {}
foreach cone_file $cone_files {
    source $cone_file
    dict set sites $cone_site cells $cone_cells
    dict set sites $cone_site targets $cone_targets
}

proc target_pins {targets} {
    set pins {}
    foreach target $targets {
        set name [lindex $target 0]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "functional ECO: no register $name in the design"
        }
        lappend pins "[$inst getName]/D"
    }
    return $pins
}

proc cone_slack {label} {
    foreach site [dict keys $::sites] {
        set pins [target_pins [dict get $::sites $site targets]]
        set endpoints [get_pins $pins]
        foreach {corner side} {ss max ff min} {
            set paths [find_timing_paths -to $endpoints -path_delay $side -corner $corner -group_path_count 1]
            set slack [get_property [lindex $paths 0] slack]
            puts [format "CONE %s %s %s slack %.1f ps at %s" $label $site [expr {$side eq "max" ? "setup" : "hold"}] \
                $slack [string toupper $corner]]
            dict set ::cone_figures $label $site $side $slack
        }
        report_checks -to $endpoints -path_delay max -corner ss -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $::build_dir/reports/functional_eco_${label}_${site}.rpt
    }
}

# SLACK BEFORE THE EDIT
# With the start layout's wires extracted
cone_slack before

# CONES IN THIS DATABASE
# Walk back from each target's D pin through combinational cells to
# registers, macros and ports. The cells that feed nothing but the cone and
# the targets are the logic that the edit replaces.
set target_iterms {}
dict for {site content} $sites {
    foreach target [dict get $content targets] {
        set inst [$block findInst [lindex $target 0]]
        dict set target_iterms [$inst getName] [$inst findITerm D]
    }
}

set cone [dict create]
set pending {}
dict for {name iterm} $target_iterms {
    lappend pending [$iterm getNet]
}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_sequential [$inst getMaster]] || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] 1
        foreach input [signal_iterms $inst INPUT] {
            lappend pending [$input getNet]
        }
    }
}

set removed [dict create {*}[join [lmap name [dict keys $cone] {list $name 1}]]]
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $removed] {
        set inst [$block findInst $name]
        set keep 0
        foreach output [signal_iterms $inst OUTPUT] {
            set net [$output getNet]
            if {[llength [$net getBTerms]] > 0} {
                set keep 1
            }
            foreach sink [$net getITerms] {
                if {[$sink getIoType] ne "INPUT"} {
                    continue
                }
                set sink_name [[$sink getInst] getName]
                if {[dict exists $removed $sink_name]} {
                    continue
                }
                if {[dict exists $target_iterms $sink_name] && [[$sink getMTerm] getName] eq "D"} {
                    continue
                }
                set keep 1
            }
        }
        if {$keep} {
            dict unset removed $name
            set changed 1
        }
    }
}
puts "ECO cone: [dict size $cone] cells behind the targets, [dict size $removed] of them feed only the targets"

# CELLS BEFORE THE EDIT
set before [dict create]
foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} {
        continue
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
}

# EDIT
remove_fillers
global_route -start_incremental

# Centre of the replaced logic of each site, where its new cells start
set removed_names [lsort [dict keys $removed]]
set site_centre [dict create]
dict for {site content} $sites {
    set xs {}
    set ys {}
    foreach target [dict get $content targets] {
        set inst [$block findInst [lindex $target 0]]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    dict set site_centre $site [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Targets leave their old D nets, the old cone goes
dict for {name iterm} $target_iterms {
    $iterm disconnect
}
set touched [dict create]
foreach name $removed_names {
    set inst [$block findInst $name]
    foreach net [signal_nets $inst] {
        dict set touched $net 1
    }
    odb::dbInst_destroy $inst
}
set empty_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr empty_nets
    }
}
puts "ECO removed [llength $removed_names] cells and $empty_nets nets"

# The net of a boundary signal. A port's net runs through its port and hold
# buffers to the net that the logic reads.
proc boundary_net {token} {
    set block [ord::get_db_block]
    lassign [split $token :] - kind reference pin
    if {$kind eq "register" || $kind eq "pin"} {
        set inst [$block findInst $reference]
        if {$inst eq "NULL"} {
            error "functional ECO: no instance $reference for $token"
        }
        if {$kind eq "register" && [[$inst getMaster] findMTerm $pin] eq "NULL"} {
            error "functional ECO: $reference has no pin $pin"
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "functional ECO: $reference/$pin drives no net"
        }
        return $net
    }
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} {
        error "functional ECO: no port $reference"
    }
    set net [$bterm getNet]
    while {1} {
        set sinks [$net getITerms]
        if {[llength $sinks] != 1} {
            break
        }
        set inst [[lindex $sinks 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
    }
    return $net
}

# New logic, placed first at the centre of its targets
set added {}
dict for {site content} $sites {
    lassign [dict get $site_centre $site] centre_x centre_y
    foreach cell [dict get $content cells] {
        lassign $cell name master_name connections
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "functional ECO: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
        lappend added $name
        foreach {pin token} $connections {
            if {[string match boundary:* $token]} {
                set net [boundary_net $token]
            } else {
                set net [$block findNet $token]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $token]
                }
            }
            [$inst findITerm $pin] connect $net
            dict set touched [$net getName] 1
        }
    }
    foreach target [dict get $content targets] {
        lassign $target register token
        set net [$block findNet $token]
        if {$net eq "NULL"} {
            error "functional ECO: the new logic has no net $token for $register"
        }
        [dict get $target_iterms [[$block findInst $register] getName]] connect $net
    }
}
puts "ECO added [llength $added] cells of new logic"

# Spread the new cells towards the pins they connect, a few rounds of
# averaging with the old cells held where they are
for {set round 0} {$round < 20} {incr round} {
    foreach name $added {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        }
    }
}

# LEGALIZE THE NEW CELLS
# Every cell of the start layout is locked, so only the new ones move to
# free sites.
proc legalize_new_cells {} {
    set block [ord::get_db_block]
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $::before [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name value} $status {
        [$block findInst $name] setPlacementStatus $value
    }
}
legalize_new_cells

# REPAIR
# Only the new cells and the nets they touch may change: every other cell
# and net is left as it is.
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
# A setup margin can hold the new logic to the start layout's worst slack,
# so that the edit does not set the block's worst path.
set cone_setup_margin 0
if {[info exists ::env(ECO_CONE_SETUP_MARGIN)]} {
    set cone_setup_margin $::env(ECO_CONE_SETUP_MARGIN)
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cone_setup_margin -skip_pin_swap

# Hold as in the timing ECO: a delay buffer in front of each target below
# the target slack, ports with their extra margin
set_port_min_delays [expr {-$port_hold_margin}]
set target_pins [concat {*}[lmap site [dict keys $sites] {target_pins [dict get $sites $site targets]}]]
set hold_name eco_hold
if {[info exists ::env(ECO_HOLD_NAME)]} {
    set hold_name $::env(ECO_HOLD_NAME)
}
set hold_buffers 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set paths [find_timing_paths -to [get_pins $target_pins] -path_delay min -slack_max $eco_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    foreach path $paths {
        set pin [get_property $path endpoint]
        set location [[sta::sta_to_db_pin $pin] getAvgXY]
        insert_buffer -load_pins [list $pin] -buffer_cell $eco_hold_buffer \
            -buffer_name $hold_name -net_name $hold_name \
            -location [list [microns [lindex $location 1]] [microns [lindex $location 2]]]
        incr hold_buffers
    }
}
set_port_min_delays 0
puts "ECO $hold_buffers hold buffers"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
# SPARE CELLS
# Added after the repair, which would otherwise give every tied input a
# tie cell of its own.
set spares {}
if {$spare_table ne ""} {
    source flow/spare_cells.tcl
    set spares [add_spare_cells $spare_table $variant]
    foreach name $spares {
        foreach net [signal_nets [$block findInst $name]] {
            dict set touched $net 1
        }
    }
    puts "ECO added [llength $spares] spare and tie cells"
}

legalize_new_cells
check_placement -verbose

# CELLS AFTER THE EDIT
set added_cells {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    if {[is_physical [$inst getMaster]]} {
        continue
    }
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [signal_nets $inst]]
    if {![dict exists $before $name]} {
        lappend added_cells $name
        foreach net [signal_nets $inst] {
            dict set touched $net 1
        }
        continue
    }
    lassign [dict get $before $name] old_master old_location old_nets
    if {$old_location ne [lindex $state 1]} {
        lappend moved $name
    }
    if {$old_master ne [lindex $state 0]} {
        lappend resized $name
    }
    if {$old_nets ne [lindex $state 2]} {
        foreach net [concat $old_nets [lindex $state 2]] {
            dict set touched $net 1
        }
    }
}
if {[llength $moved] > 0} {
    error "functional ECO: [llength $moved] cells of the start layout moved: [lrange $moved 0 9]"
}
if {[llength $resized] > 0} {
    error "functional ECO: [llength $resized] cells of the start layout resized: [lrange $resized 0 9]"
}

# TOUCHED NETS
# A net whose pins were added, removed or moved loses its wires, so that
# the router lays it again from its new guides.
set cleared 0
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO [llength $rerouted] nets touched, wires of $cleared removed"
global_route -end_incremental

# ROUTE AND FILL
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/functional_eco_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/functional_eco_check_drc.rpt

save_stage functional_eco

# RECORD
set removed_file [open $build_dir/removed_cells.txt w]
puts $removed_file [join $removed_names \n]
close $removed_file
set added_file [open $build_dir/added_cells.txt w]
puts $added_file [join [lsort $added_cells] \n]
close $added_file
set rerouted_file [open $build_dir/rerouted_nets.txt w]
puts $rerouted_file [join $rerouted \n]
close $rerouted_file

# SLACK AFTER THE EDIT
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/functional_eco.spef
read_spef $build_dir/functional_eco.spef
cone_slack after
write_summary functional_eco {SS FF} "extracted"

set record [open $build_dir/reports/functional_eco.rpt w]
foreach line [list \
        "cells removed [llength $removed_names]" \
        "cells added [llength $added_cells] (new logic [llength $added], spare and tie [llength $spares], repair [expr {[llength $added_cells] - [llength $added] - [llength $spares]}])" \
        "cells moved [llength $moved]" \
        "cells resized [llength $resized]" \
        "nets rerouted [llength $rerouted]" \
        "hold buffers $hold_buffers"] {
    puts $record $line
    puts "ECO $line"
}
dict for {site content} $sites {
    foreach label {before after} {
        set setup [dict get $cone_figures $label $site max]
        set hold [dict get $cone_figures $label $site min]
        set line [format "cone %s %s: setup %.1f ps at SS, hold %.1f ps at FF" $site $label $setup $hold]
        puts $record $line
        puts "ECO $line"
    }
}
close $record

# FINAL LAYOUT
write_db $build_dir/final.odb
write_def $build_dir/final.def
set filler_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend filler_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $filler_masters $build_dir/final.v
file copy -force $build_dir/functional_eco.spef $build_dir/final.spef

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set figure [open $build_dir/reports/utilization.txt w]
puts $figure [format %.6f [expr {$area / $core_area}]]
close $figure
