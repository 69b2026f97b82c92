source flow/settings.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the register files a tree of their own and
# clock them well ahead of the registers, which costs hold buffers on every
# RAM input. Their clock pins leave the clock nets here and join the
# register tree once it is built.
set macro_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set port [lindex [[$iterm getNet] getBTerms] 0]
        if {$port eq ""} {
            error "[get_full_name $pin] is not on a clock port net"
        }
        dict lappend macro_pins [list $inst [$port getName]] $iterm
        $iterm disconnect
    }
}
puts "CTS [dict size $macro_pins] macro clock groups taken off the clock nets"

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

# MACRO CLOCK BUFFERS
# Two RAM clock pins load a leaf as much as 100 registers, which would make
# that leaf and its registers late. So each RAM gets a buffer of its own, a
# copy of the nearest leaf driver on the same parent net, placed beside the
# RAM's clock pins. The RAM then sits at the depth of the registers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

dict for {key iterms} $macro_pins {
    lassign $key inst port
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [dict get $leaves $port] {
        lassign [[driver_of $net] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "$port has no leaf for [$inst getName]"
    }
    set leaf_driver [[driver_of $best] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set name "[string map {. _} [$inst getName]]_${port}"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }

    # beside the pins, outside the halo
    set box [$inst getBBox]
    set gap [dbu [expr {$macro_halo + 0.5}]]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
        set buffer_x [expr {[$box xMin] - $gap - [[$leaf_driver getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "CTS %s on its own %s beside leaf %s (%.1f um away)" [$inst getName] \
        [[$leaf_driver getMaster] getName] [$best getName] [microns $best_distance]]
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
