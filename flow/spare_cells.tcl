# SPARE CELLS
# Creates the spare cells and tie cells of a placed spare cell map (x_um and
# y_um, or a_ and b_ columns for revision A and B) as PLACED instances, ties every
# input of a spare to its cluster's tie cell, and returns the new instance
# names. Legalization, supplies, routing and fill are left to the caller.
proc add_spare_cells {table variant} {
    if {$variant ni {reva revb}} {
        error "spare cells: unknown variant $variant"
    }
    set side [string index $variant end]
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Map rows, after the generated first line and the header
    set stream [open $table]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set header [split [lindex $lines 1] ,]
    set x_column x_um
    set y_column y_um
    if {[lsearch -exact $header x_um] < 0} {
        set x_column ${side}_x_um
        set y_column ${side}_y_um
    }
    foreach column [list cluster instance master tie $x_column $y_column] {
        if {[lsearch -exact $header $column] < 0} {
            error "spare cells: $table has no column $column"
        }
    }
    set rows {}
    foreach line [lrange $lines 2 end] {
        set row [dict create]
        foreach column $header value [split $line ,] {
            dict set row $column $value
        }
        lappend rows $row
    }

    # Cells at their target points, snapped to the site grid
    set site_width [dbu $::site_width]
    set row_height [dbu $::row_height]
    set core [$block getCoreArea]
    set added {}
    foreach row $rows {
        set name [dict get $row instance]
        if {![string match spare_* $name]} {
            error "spare cells: $name does not start with spare_"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "spare cells: $name is already in the design"
        }
        set master [$db findMaster [dict get $row master]]
        if {$master eq "NULL"} {
            error "spare cells: no master [dict get $row master] for $name"
        }
        set x [dbu [dict get $row $x_column]]
        set y [dbu [dict get $row $y_column]]
        set x [expr {[$core xMin] + $site_width * round(double($x - [$core xMin]) / $site_width)}]
        set y [expr {[$core yMin] + $row_height * round(double($y - [$core yMin]) / $row_height)}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend added $name
    }

    # Tie nets, one for each tie cell, named after it
    set tie_nets {}
    foreach row $rows {
        set tie [dict get $row tie]
        if {$tie eq ""} {
            continue
        }
        set net [$block findNet ${tie}_net]
        if {$net eq "NULL"} {
            set driver [$block findInst $tie]
            if {$driver eq "NULL" || $tie ni $added} {
                error "spare cells: tie cell $tie of [dict get $row instance] is not in the map"
            }
            set net [odb::dbNet_create $block ${tie}_net]
            lappend tie_nets $net
            foreach iterm [$driver getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    $iterm connect $net
                }
            }
        }
        set inst [$block findInst [dict get $row instance]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            }
        }
    }

    # Repair must neither size the spares nor buffer their tie nets. The flops
    # stay free, because a dont_touch flop stops the clock tree builder.
    foreach name $added {
        set inst [$block findInst $name]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    return $added
}
