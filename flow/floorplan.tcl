source flow/settings.tcl

# DESIGN
read_physical
read_libraries
read_verilog $netlist
link_design $design
read_constraints

# OUTLINE
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Ten sites are exactly two rows, so whole rows give an exact 2:1 core for
# revision A, and revision B keeps its width
set core_width [expr {$core_rows_a * $row_height * $aspect}]
set core_height [expr {$core_rows * $row_height}]
set core_area [expr {$core_width * $core_height}]

# Revision B places its macros and kept pins where revision A has them
if {$variant eq "revb"} {
    set reference [open $reference_dir/pin_positions.txt]
    set reference_lines [split [read $reference] \n]
    close $reference
    foreach line $reference_lines {
        if {[lindex $line 0] eq "core"} {
            lassign $line - reference_width reference_height
        }
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE synthesized cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "OUTLINE core %.2f x %.2f um (%d rows)" $core_width $core_height $core_rows]
puts [format "OUTLINE utilization now %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Each tied input gets its own tie cell, placed with its load, instead of one
# tie cell per value across the die
repair_tie_fanout

# MASK TIES
# The register files' write masks are tied high pin by pin. One tie cell
# drives each run of eight neighbouring mask bits instead, which takes about
# 750 tie cells out of the core area. The shared nets are kept from repair,
# which would give each pin its own tie cell again.
set mask_group 8
set merged_ties 0
set kept_ties {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set mask_pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^wmask_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] - bit]} {
            lappend mask_pins [list $bit $iterm]
        }
    }
    set kept_net NULL
    foreach pin [lsort -integer -index 0 $mask_pins] {
        lassign $pin bit iterm
        set net [$iterm getNet]
        set tie NULL
        foreach driver [$net getITerms] {
            if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tie [$driver getInst]
            }
        }
        if {$tie eq "NULL" || [llength [$net getITerms]] != 2} {
            error "mask pin $bit of [$inst getName] is not driven by a tie cell of its own"
        }
        if {$bit % $mask_group == 0} {
            set kept_net $net
            lappend kept_ties $tie $net
            continue
        }
        $iterm disconnect
        $iterm connect $kept_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr merged_ties
    }
}
foreach {tie net} $kept_ties {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "MASK TIES $merged_ties tie cells merged, one for each $mask_group mask bits"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Both register files have their pins on one vertical M4 edge. A y on a
# multiple of 2.16 um puts every pin on an M4 track and the macro on a row
# boundary in either orientation; x steps by 0.432 um (sites and M5 tracks).
proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

proc place_register_file {inst x y orient} {
    set x [snap $x 0.432]
    set y [snap $y 2.16]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set halo [dbu $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-28s %-18s %3s at (%.3f, %.3f)" \
        [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

set tables [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $table_macro} {
        if {![regexp {u_split(\d+)} $name -> link]} {
            error "table $name: no link number in its name"
        }
        dict set tables $link $inst
    } elseif {$master eq $bank_macro} {
        if {![regexp {u_bank(\d+)\W+u_set(\d)} $name -> bank set]} {
            error "bank RAM $name: no bank and set in its name"
        }
        dict set banks $bank $set $inst
    }
}
if {[dict size $tables] != 2 || [dict size $banks] != 8} {
    error "expected 2 tables and 8 banks, found [dict size $tables] and [dict size $banks]"
}

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set zone_height [expr {$variant eq "revb" ? $reference_height : $core_height}]
set macro_zone [expr {(1.0 - $macro_free_top) * $zone_height}]

set table_master [[ord::get_db] findMaster $table_macro]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
set bank_master [[ord::get_db] findMaster $bank_macro]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

if {$variant eq "revb"} {
    # Every macro stands exactly where revision A has it
    set halo [dbu $macro_halo]
    set moved 0
    foreach line $reference_lines {
        if {[lindex $line 0] ne "macro"} {
            continue
        }
        lassign $line - name orient x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "revision A's macro $name is not in the netlist"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        odb::dbBox_create $inst $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
        incr moved
    }
    if {$moved != 18} {
        error "revision A's file places $moved macros, 18 expected"
    }
    puts "MACRO 18 macros at revision A's places"
} else {
    # Table column in the west band, link 0 below link 1, pins facing east (MY)
    set column_height [expr {2 * $table_height + $table_gap}]
    set table_y [expr {$core_y + ($macro_zone - $column_height) / 2}]
    foreach link {0 1} {
        set y [expr {$table_y + $link * ($table_height + $table_gap)}]
        place_register_file [dict get $tables $link] [expr {$core_x + $table_x}] $y MY
    }

    # Bank array: two rows of four slices with the crossbar channel between them.
    # A slice is set 0 (MY), the bank logic, then set 1 (R0), so both sets face
    # the logic. Banks 0 to 3 form the lower row, west to east.
    set array_height [expr {2 * $bank_height + $bank_channel}]
    set array_y [expr {$core_y + ($macro_zone - $array_height) / 2}]
    set array_west [expr {$core_x + [lindex $bank_band 0] * $core_width}]
    set array_east [expr {$core_x + [lindex $bank_band 1] * $core_width}]
    set slice_pitch [expr {($array_east - $array_west) / 4}]
    puts [format "MACRO slice pitch %.2f um, bank logic gap %.2f um" $slice_pitch \
        [expr {$slice_pitch - $bank_back_gap - 2 * $bank_width}]]
    for {set bank 0} {$bank < 8} {incr bank} {
        set row [expr {$bank / 4}]
        set column [expr {$bank % 4}]
        set y [expr {$array_y + $row * ($bank_height + $bank_channel)}]
        set slice_x [expr {$array_west + $column * $slice_pitch}]
        place_register_file [dict get $banks $bank 0] \
            [expr {$slice_x + $bank_back_gap / 2}] $y MY
        place_register_file [dict get $banks $bank 1] \
            [expr {$slice_x + $slice_pitch - $bank_back_gap / 2 - $bank_width}] $y R0
    }
}

# No macro may reach into the north strip
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set top [microns [[$inst getBBox] yMax]]
        if {$top > $core_y + $macro_zone + 1e-6} {
            error "[$inst getName] reaches y = $top um, above the macro zone"
        }
    }
}

# KEEP-OUTS
# A hard blockage over each macro and its halo keeps the global placer out.
# Where the gap between two halos, or between a halo and the west or east
# core edge, is narrower than min_channel, the rows in it would be too short
# to use, so the gap is blocked as well.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[microns [$box xMin]] - $macro_halo}] \
            [expr {[microns [$box yMin]] - $macro_halo}] \
            [expr {[microns [$box xMax]] + $macro_halo}] \
            [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}
set core_box [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

proc clip_to_core {box} {
    lassign $box x1 y1 x2 y2
    lassign $::core_box cx1 cy1 cx2 cy2
    return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] \
        [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}

set blockages {}
foreach box $keepouts {
    lappend blockages [clip_to_core $box]
}
foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    lassign $core_box cx1 cy1 cx2 cy2
    set east $cx2
    set west $cx1
    foreach other $keepouts {
        lassign $other ox1 oy1 ox2 oy2
        if {$oy1 < $y2 && $oy2 > $y1} {
            if {$ox1 >= $x2} {
                set east [expr {min($east, $ox1)}]
            }
            if {$ox2 <= $x1} {
                set west [expr {max($west, $ox2)}]
            }
        }
    }
    if {$east - $x2 > 0 && $east - $x2 < $min_channel} {
        lappend blockages [clip_to_core [list $x2 $y1 $east $y2]]
    }
    if {$west == $cx1 && $x1 - $west > 0 && $x1 - $west < $min_channel} {
        lappend blockages [clip_to_core [list $west $y1 $x1 $y2]]
    }
}
foreach box $blockages {
    create_blockage -region $box
}
puts "KEEPOUT [llength $blockages] placement blockages"

# A row piece whose width lies within a blockage and which reaches into it
# can take no cell
proc useless_row {box} {
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
    foreach blockage $::blockages {
        lassign $blockage bx1 by1 bx2 by2
        if {$x1 >= $bx1 - 1e-3 && $x2 <= $bx2 + 1e-3 && $y1 < $by2 - 1e-3 && $y2 > $by1 + 1e-3} {
            return 1
        }
    }
    return 0
}

# PINS
# Pins are placed one by one in a fixed order, so that revision B, which cuts
# a north strip, can keep every west, east and south pin where it is.
proc bus_bits {pattern} {
    set ports [get_ports $pattern]
    set names {}
    foreach port $ports {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

proc place_pin_at {name edge along} {
    set die [[ord::get_db_block] getDieArea]
    switch $edge {
        west  { set layer $::pin_layer_side; set location [list [microns [$die xMin]] $along] }
        east  { set layer $::pin_layer_side; set location [list [microns [$die xMax]] $along] }
        south { set layer $::pin_layer_end;  set location [list $along [microns [$die yMin]]] }
        north { set layer $::pin_layer_end;  set location [list $along [microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

proc place_edge_pins {edge names from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        place_pin_at $name $edge [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
}

if {$variant eq "revb"} {
    # West, east and south pins are copied from revision A, shape by shape
    set tech [ord::get_db_tech]
    set copied 0
    foreach line $reference_lines {
        if {[lindex $line 0] ne "pin" || [lindex $line 2] eq "north"} {
            continue
        }
        lassign $line - name edge layer status x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "revision A's port $name is not in the netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus $status
        incr copied
    }
    puts "PINS $copied west, east and south pins at revision A's places"
} else {
    set pin_top [expr {$core_y + $pin_band * $core_height}]

    # West: link 0 beside table 0, link 1 beside table 1
    set west_pins [concat [bus_bits tower0_data*] tower0_valid tower_bx tower1_valid [bus_bits tower1_data*]]
    place_edge_pins west $west_pins [expr {$core_y + 2.0}] [expr {$pin_top - 2.0}]

    # East: the jet link beside jet_select
    set east_pins [concat jet_valid [bus_bits jet_data*]]
    place_edge_pins east $east_pins [expr {$core_y + 0.15 * $core_height}] [expr {$core_y + 0.70 * $core_height}]

    # South: each chain's ports in its eighth of the edge, clk and rst_n in the
    # middle where the core tree is rooted
    set slot [expr {$core_width / $scan_chains}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set x [expr {$core_x + $chain * $slot}]
        place_pin_at "scan_in\[$chain\]" south [expr {$x + 0.25 * $slot}]
        place_pin_at "scan_out\[$chain\]" south [expr {$x + 0.65 * $slot}]
    }
    set middle [expr {$core_x + $core_width / 2}]
    place_edge_pins south {scan_en test_mode clk rst_n} [expr {$middle - 5.0}] [expr {$middle + 3.0}]
}

# North: AHB-Lite over the middle half, inputs west of hclk and outputs east
set north_pins [concat [bus_bits hwdata*] [bus_bits haddr*] [bus_bits hsize*] [bus_bits htrans*] \
    hwrite hsel hready hresetn hclk hreadyout hresp [bus_bits hrdata*]]
place_edge_pins north $north_pins [expr {$core_x + 0.25 * $core_width}] [expr {$core_x + 0.75 * $core_width}]

# Every port must have been placed above
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces inside a blocked gap go, and their taps and endcaps with them
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[useless_row $box]} {
        foreach inst [$block getInsts] {
            set cell [$inst getBBox]
            if {[[$inst getMaster] getName] eq $tap_cell
                    && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
                    && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
        incr dropped
    }
}
puts "KEEPOUT $dropped row pieces removed under blockages"

# REVISION A'S PLACES
# Revision B reads the core size, the macros and every pin shape from here
if {$variant eq "reva"} {
    set places [open $build_dir/pin_positions.txt w]
    puts $places [list core $core_width $core_height $core_rows]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $places [list macro [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
        }
    }
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                } else {
                    set edge north
                }
                puts $places [list pin [$bterm getName] $edge [[$box getTechLayer] getName] \
                    [$bpin getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    close $places
}

save_stage floorplan
