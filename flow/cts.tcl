source flow/settings.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# FILE CLOCK GATES
# Each register file clock pin has a clock gate of its own. The tree builder
# would take the gates as sinks and hang the files a gate's delay below the
# registers, which breaks the bank loop at the slow corner and the file
# inputs' hold at the fast one. So the gates leave the clock port nets here
# and join the register tree once it is built.
set file_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set gated [$iterm getNet]
        set gate ""
        foreach other [$gated getITerms] {
            if {[$other isOutputSignal]} {
                set gate [$other getInst]
            } elseif {$other ne $iterm} {
                error "[get_full_name $pin] shares its clock net with [[$other getInst] getName]"
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[get_full_name $pin] is not driven by a clock gate"
        }
        set port [lindex [[[$gate findITerm CLK] getNet] getBTerms] 0]
        if {$port eq ""} {
            error "clock gate [$gate getName] of [get_full_name $pin] is not on a clock port net"
        }
        lappend file_gates [list $gate [$port getName] $iterm]
        [$gate findITerm CLK] disconnect
    }
}
puts "CTS [llength $file_gates] file clock gates taken off the clock nets"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew \
    -sink_clustering_size $clock_cluster_size -apply_ndr $clock_ndr

# LEAVES
# A leaf is a tree net that reaches the clock pin of a register. Each clock
# port's leaves are found by walking down through the tree's buffers and
# inverters, but not through clock gates, whose branches are gated.
proc tree_cell {inst} {
    return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc leaves_of {port} {
    set start [[$::block findBTerm $port] getNet]
    set queue [list $start]
    set leaves {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf && $net ne $start} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaves [dict create]
foreach port {clk hclk} {
    dict set leaves $port [leaves_of $port]
    puts "CTS $port has [llength [dict get $leaves $port]] leaf nets"
}

# FILE CLOCK GATES ON THE TREE
# Each gate stands beside its file's pin outside the halo and takes its
# clock from the parent net of a leaf near that pin, or from that parent's
# own parent, as a leaf driver would. Of the leaves within a reach of the
# nearest one, the gate takes the net that reaches it first, counting the
# net's wire from its driver to the pin. The gate and the file pin take
# longer than a leaf buffer and its registers, so a gate on the leaves'
# parent level landed its file up to 57 ps after the bank registers on the
# release 2.0 outline. One level up it lands within 35 ps of them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc net_arrival {net} {
    set driver [driver_of $net]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    if {![regexp {\((clk|hclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_reach [dbu $file_gate_reach]
set gate_master [[ord::get_db] findMaster $file_gate_cell]
if {$gate_master eq "NULL"} {
    error "no master $file_gate_cell"
}
foreach entry $file_gates {
    lassign $entry gate port iterm
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set near {}
    foreach net [dict get $leaves $port] {
        lassign [[driver_of $net] getAvgXY] found leaf_x leaf_y
        lappend near [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
    }
    if {[llength $near] == 0} {
        error "$port has no leaf for [$inst getName]"
    }
    set near [lsort -integer -index 0 $near]
    set nearest [lindex $near 0 0]
    set best ""
    foreach candidate $near {
        lassign $candidate distance net
        if {$distance > $nearest + $leaf_reach} {
            break
        }
        set parent [[[driver_of $net] getInst] findITerm A]
        set nets [list [$parent getNet]]
        set upper [[[driver_of [$parent getNet]] getInst] findITerm A]
        if {$upper ne "NULL" && [$upper getNet] ne "NULL" && [tree_cell [$upper getInst]]} {
            lappend nets [$upper getNet]
        }
        foreach parent_net $nets {
            lassign [[driver_of $parent_net] getAvgXY] found source_x source_y
            set wire [microns [expr {abs($x - $source_x) + abs($y - $source_y)}]]
            set arrival [net_arrival $parent_net]
            set score [expr {$arrival + $file_gate_wire_delay * $wire}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $net $distance $parent_net $arrival]
            }
        }
    }
    lassign $best score leaf distance parent arrival
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $parent
    [[$gate findITerm GCLK] getNet] setSigType CLOCK

    set box [$inst getBBox]
    set gap [dbu [expr {$macro_halo + 0.5}]]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set gate_x [expr {[$box xMin] - $gap - [$gate_master getWidth]}]
    } else {
        set gate_x [expr {[$box xMax] + $gap}]
    }
    set source [driver_of $parent]
    lassign [$source getAvgXY] found source_x source_y
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    puts [format "CTS %s/%s gated by %s on the parent of leaf %s (%.1f um away, parent at %.1f ps, %.1f um from the pin)" \
        [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [$leaf getName] [microns $distance] $arrival \
        [microns [expr {abs($x - $source_x) + abs($y - $source_y)}]]]
}

# SMALL CLOCKS
# A clock port must drive the tree alone. A clock of a few registers can be
# left without a tree, and then gets one buffer here.
foreach port {clk hclk} {
    set net [[$block findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
            incr direct
        }
    }
    if {$direct > 0} {
        puts "CTS $port drives $direct clock pins directly, buffered"
        insert_buffer -net $port -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
    }
}

# SCAN ENABLE
# scan_en reaches every scan flop and clock gate through the buffer tree that
# design repair built at placement. The stage stops if that tree is missing.
set queue [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set largest 0
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            incr tree_buffers
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    set largest [expr {max($largest, $loads)}]
}
puts "CTS scan_en tree: $tree_buffers buffers and inverters, largest fanout $largest"
if {$largest > $scan_enable_fanout} {
    error "scan_en has a net of $largest loads, more than $scan_enable_fanout"
}

# LEGALIZATION
estimate_parasitics -placement
detailed_placement
global_connect
check_placement -verbose

report_clock_latency
report_cts

save_stage cts
