source flow/settings.tcl

# START DATABASE
# The edit starts from the routed and signed-off layout of the same
# revision, which holds the spare cells. Only connections, wires and vias
# change.
set start_dir $::env(ECO_START_DIR)
set sites_file $::env(METAL_SITES)
set spare_use_file $::env(SPARE_USE)

read_corner_libraries {SS FF}
read_db $start_dir/final.odb
set clock_tree_built 1
read_constraints flow $repair_dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $start_dir/final.spef
file mkdir $build_dir/reports

set block [ord::get_db_block]

proc is_physical {master} {
    return [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName]=[$net getName]
        }
    }
    return $nets
}

# EDIT SITES
# Each word SITE=REGISTER:OLD:NEW names a register whose D pin leaves its
# net, which the edit then calls OLD, for the net NEW of the new gates.
set targets [dict create]
foreach word $::env(METAL_TARGETS) {
    if {![regexp {^([^=]+)=(.+):([^:]+):([^:]+)$} $word - site register old_role new_role]} {
        error "metal ECO: target $word is not SITE=REGISTER:OLD:NEW"
    }
    dict set targets $site [list $register $old_role $new_role]
}
if {[dict size $targets] == 0} {
    error "metal ECO: no targets"
}

# Nets that the new terms read, found by their logic function in this
# revision's netlist. Each must exist here with a driver.
source $sites_file
foreach role [lsort [array names metal_net]] {
    set net [$block findNet $metal_net($role)]
    if {$net eq "NULL"} {
        error "metal ECO: no net $metal_net($role) for $role"
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "metal ECO: net $metal_net($role) for $role has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    puts "METAL site $role: [$net getName] from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

set d_pins [dict create]
dict for {site target} $targets {
    lassign $target register old_role new_role
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        error "metal ECO: no register $register"
    }
    set d_pin [$inst findITerm D]
    set net [$d_pin getNet]
    if {$net eq "NULL"} {
        error "metal ECO: $register/D is open"
    }
    set metal_net($old_role) [$net getName]
    dict set d_pins $site $d_pin
    puts "METAL site $site: $register/D on [$net getName]"
}

# SLACK BEFORE THE EDIT
# With the start layout's wires extracted
set endpoints [get_pins [lmap {site target} $targets {string cat [lindex $target 0] /D}]]
proc site_slack {label} {
    dict for {site target} $::targets {
        set pin [get_pins "[lindex $target 0]/D"]
        foreach {corner side} {ss max ff min} {
            set paths [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1]
            set slack [get_property [lindex $paths 0] slack]
            dict set ::site_figures $label $site $side $slack
            puts [format "METAL %s %s %s slack %.1f ps at %s" $label $site \
                [expr {$side eq "max" ? "setup" : "hold"}] $slack [string toupper $corner]]
        }
    }
    report_checks -to $::endpoints -path_delay max -corner ss -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 -group_path_count 2 -endpoint_path_count 1 \
        > $::build_dir/reports/metal_eco_${label}_setup.rpt
    report_checks -to $::endpoints -path_delay min -corner ff -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 -group_path_count 2 -endpoint_path_count 1 \
        > $::build_dir/reports/metal_eco_${label}_hold.rpt
}
site_slack before

# CELLS BEFORE THE EDIT
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARES
# Each used spare input leaves its tie net for the net of its gate. Gates
# take their spares from the generated table, the same names on both
# revisions.
set spare_rows {}
set handle [open $spare_use_file]
set header {}
while {[gets $handle line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        continue
    }
    set row [dict create]
    foreach key $header value $fields {
        dict set row $key $value
    }
    lappend spare_rows $row
}
close $handle
if {[llength $spare_rows] == 0} {
    error "metal ECO: no gates in $spare_use_file"
}

global_route -start_incremental

set touched [dict create]
set new_nets {}
proc edit_net {role} {
    global metal_net block new_nets touched
    if {[info exists metal_net($role)]} {
        set net [$block findNet $metal_net($role)]
    } else {
        set name metal_$role
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            lappend new_nets $name
        }
    }
    dict set touched [$net getName] 1
    return $net
}

set used {}
foreach row $spare_rows {
    set name [dict get $row instance]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal ECO: no spare $name"
    }
    if {[$inst getMaster] ne [[ord::get_db] findMaster [dict get $row master]]} {
        error "metal ECO: $name is not a [dict get $row master]"
    }
    set tie_net [$block findNet [dict get $row tie]_net]
    # The spares and their tie nets were marked dont_touch against repair
    # when they were placed. The marks come back once the spare is connected.
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    foreach connection [split [dict get $row pins] " "] {
        lassign [split $connection =] pin role
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal ECO: $name has no pin $pin"
        }
        set old [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT"} {
            if {$old eq "NULL" || $old ne $tie_net} {
                error "metal ECO: $name/$pin is not on its tie net, so the spare is not free"
            }
            dict set touched [$old getName] 1
            $iterm disconnect
        } elseif {$old ne "NULL"} {
            error "metal ECO: the output $name/$pin already drives [$old getName]"
        }
        $iterm connect [edit_net $role]
    }
    $inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
    lappend used $name
}

# The registers read the new terms
dict for {site target} $targets {
    lassign $target register old_role new_role
    set d_pin [dict get $d_pins $site]
    dict set touched [[$d_pin getNet] getName] 1
    $d_pin disconnect
    $d_pin connect [edit_net $new_role]
}
puts "METAL [llength $used] spares used, [llength $new_nets] new nets"

# A role that names no found net and no gate output would leave a net
# without a driver
foreach name $new_nets {
    set net [$block findNet $name]
    set outputs 0
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr outputs
        } else {
            incr inputs
        }
    }
    if {$outputs != 1 || $inputs == 0} {
        error "metal ECO: new net $name has $outputs drivers and $inputs loads"
    }
}

# Every used spare is fully connected: no input left on a tie net, no
# constant source
foreach name $used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {$net eq "NULL" || [string match spare_*_tie_net [$net getName]]} {
            error "metal ECO: $name/[[$iterm getMTerm] getName] is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
}

# CELLS AFTER THE EDIT
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed "$name added"
        continue
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[llength $changed] > 0 || [dict size $before] != [llength [$block getInsts]]} {
    error "metal ECO: cells changed: [lrange $changed 0 9]"
}

# TOUCHED NETS
# A net whose pins changed loses its wires, so that the router lays it
# again from its new guides.
set rerouted [lsort [dict keys $touched]]
set cleared 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "METAL [llength $rerouted] nets touched, wires of $cleared removed"
global_route -end_incremental

# ROUTE
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/metal_eco_drc.rpt
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/metal_eco_check_drc.rpt

save_stage metal_eco

# RECORD
foreach {file names} [list used_spares.txt $used touched_nets.txt $rerouted new_nets.txt [lsort $new_nets]] {
    set handle [open $build_dir/$file w]
    puts $handle [join $names \n]
    close $handle
}

# SLACK AFTER THE EDIT
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/metal_eco.spef
read_spef $build_dir/metal_eco.spef
site_slack after
write_summary metal_eco {SS FF} "extracted"

set record [open $build_dir/reports/metal_eco.rpt w]
foreach line [list \
        "spares used [llength $used]" \
        "new nets [llength $new_nets]" \
        "nets touched [llength $rerouted]" \
        "cells added 0, removed 0, moved 0, resized 0"] {
    puts $record $line
    puts "METAL $line"
}
dict for {site target} $targets {
    foreach label {before after} {
        set line [format "%s %s: setup %.1f ps at SS, hold %.1f ps at FF" $site $label \
            [dict get $site_figures $label $site max] [dict get $site_figures $label $site min]]
        puts $record $line
        puts "METAL $line"
    }
}

# Slew at the driver and load on each new net, at SS
puts $record "new net, driver, slew at SS (ps), capacitance at SS (fF), fanout"
foreach name [lsort $new_nets] {
    set net [get_nets $name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set slew [expr {max([get_property $driver actual_rise_transition_max], [get_property $driver actual_fall_transition_max])}]
    set net_report $build_dir/reports/metal_eco_net.rpt
    report_net -corner ss -digits 2 $name > $net_report
    set handle [open $net_report]
    set text [read $handle]
    close $handle
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text - low - high]} {
        error "metal ECO: no capacitance for $name"
    }
    set capacitance [expr {$high ne "" ? $high : $low}]
    set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
    set line [format "%s, %s, %.1f, %.2f, %d" $name [get_full_name $driver] $slew $capacitance $fanout]
    puts $record $line
    puts "METAL net $line"
}
close $record
file delete $net_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
    > $build_dir/reports/metal_eco_electrical.rpt

# FINAL LAYOUT
write_db $build_dir/final.odb
write_def $build_dir/final.def
set filler_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend filler_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $filler_masters $build_dir/final.v
file copy -force $build_dir/metal_eco.spef $build_dir/final.spef
# No cell changes, so the utilization is the start layout's. The copy gets a new
# date, because make judges the stage's outputs by date.
file copy -force $start_dir/reports/utilization.txt $build_dir/reports/utilization.txt
file mtime $build_dir/reports/utilization.txt [clock seconds]
