source flow/settings.tcl

set corner $::env(CORNER)
set mode $::env(SDC_MODE)
set report_file $::env(REPORT_FILE)
set max_insertion 350.0
if {[info exists ::env(CLOCK_MAX_INSERTION)]} {
    set max_insertion $::env(CLOCK_MAX_INSERTION)
}
set max_skew 80.0
if {[info exists ::env(CLOCK_MAX_SKEW)]} {
    set max_skew $::env(CLOCK_MAX_SKEW)
}
set max_file_slew 60.0          ;# clock pin slew at the typical corner
if {[info exists ::env(CLOCK_MAX_FILE_SLEW)]} {
    set max_file_slew $::env(CLOCK_MAX_FILE_SLEW)
}

# DESIGN
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {[info exists ::env(DEF_FILE)]} {
    read_physical
    read_def $::env(DEF_FILE)
    set source $::env(DEF_FILE)
} else {
    read_db $::env(ODB_FILE)
    set source $::env(ODB_FILE)
}
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted ($::env(SPEF_FILE))"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# SINKS
# Every clock pin of a register, latch or register file. Clock gates are
# part of the tree, not sinks.
set sinks {}
foreach cell [all_registers -cells] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
}

# LATENCY
# The latency of a sink is the midpoint of its early and late arrival of
# the rising edge, which takes the 5% derates back out.
set latency [dict create]
set unreached {}
set spare_clocked {}
set spare_tied 0
foreach pin $sinks {
    sta::redirect_string_begin
    report_arrival $pin
    set text [sta::redirect_string_end]
    set found 0
    foreach clock {clk hclk} {
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict lappend latency $clock [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
            set found 1
        }
    }
    # Spare flops have their clock tied off until a metal-only change uses them
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        if {$found} {
            lappend spare_clocked [get_full_name $pin]
        } else {
            incr spare_tied
        }
        continue
    }
    if {!$found} {
        lappend unreached [get_full_name $pin]
    }
}

# REPORT
set failures {}
set extremes [dict create]
set report [open $report_file w]
puts $report "clock tree at corner $corner, mode $mode"
puts $report "layout $source, parasitics $parasitics"
puts $report "limits for clk: insertion $max_insertion ps, skew $max_skew ps"
puts $report ""
puts $report [format "%-6s %6s %10s %10s %10s %10s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]
foreach clock {clk hclk} {
    if {![dict exists $latency $clock]} {
        lappend failures "$clock reaches no sink"
        continue
    }
    set ranked [lsort -real -index 0 [dict get $latency $clock]]
    set values [lmap item $ranked {lindex $item 0}]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$latest - $earliest}]
    puts $report [format "%-6s %6d %10.1f %10.1f %10.1f %10.1f" $clock [llength $values] $earliest $mean $latest $skew]
    dict set extremes $clock [list [lindex $ranked 0] [lindex $ranked end]]
    if {$clock eq "clk"} {
        if {$latest > $max_insertion} {
            lappend failures [format "clk insertion %.1f ps over %.1f ps" $latest $max_insertion]
        }
        if {$skew > $max_skew} {
            lappend failures [format "clk skew %.1f ps over %.1f ps" $skew $max_skew]
        }
    }
}
puts $report ""
dict for {clock pair} $extremes {
    lassign $pair first last
    puts $report [format "%-6s earliest %7.1f ps  %s" $clock {*}$first]
    puts $report [format "%-6s latest   %7.1f ps  %s" $clock {*}$last]
}
puts $report "spare flops with a tied clock: $spare_tied"

# REGISTER FILE CLOCK PINS
# Each file pin has a gate of its own. Its arrival against the registers
# sets the bank loop and the file inputs' hold, and the spread between a
# bank file's two pins is the skew that a read and a write of one word see.
puts $report ""
puts $report [format "%-28s %6s %6s %9s %9s %10s" "register file" pin clock "arrival" "slew ps" "spread ps"]
set file_pins 0
foreach cell [lsort [lmap cell [all_registers -cells] {get_full_name $cell}]] {
    set cell [get_cells $cell]
    if {![string match fakeregfile* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set arrivals [dict create]
    foreach pin_name {rclk wclk} {
        set pin [get_pins [get_full_name $cell]/$pin_name]
        set arrival ""
        dict for {clock entries} $latency {
            foreach entry $entries {
                if {[lindex $entry 1] eq [get_full_name $pin]} {
                    set arrival [lindex $entry 0]
                    dict set arrivals $pin_name [list $clock $arrival]
                }
            }
        }
        set slew [get_property $pin slew_max_rise]
        if {$arrival eq ""} {
            lappend failures "[get_full_name $pin] gets no clock edge"
            continue
        }
        incr file_pins
        set spread ""
        if {$pin_name eq "wclk" && [dict exists $arrivals rclk]} {
            lassign [dict get $arrivals rclk] read_clock read_arrival
            if {$read_clock eq [lindex [dict get $arrivals wclk] 0]} {
                set spread [format "%.1f" [expr {abs($arrival - $read_arrival)}]]
            } else {
                set spread "other clock"
            }
        }
        puts $report [format "%-28s %6s %6s %9.1f %9.1f %10s" [get_full_name $cell] $pin_name \
            [lindex [dict get $arrivals $pin_name] 0] $arrival $slew $spread]
        if {$corner eq "TT" && $slew > $max_file_slew} {
            lappend failures [format "%s slew %.1f ps over %.1f ps" [get_full_name $pin] $slew $max_file_slew]
        }
    }
}
puts $report "register file clock pins: $file_pins"
if {$file_pins != 36} {
    lappend failures "$file_pins register file clock pins reached, not 36"
}
if {[llength $unreached] > 0} {
    lappend failures "[llength $unreached] clock pins get no clock edge, first [lindex $unreached 0]"
}
if {[llength $spare_clocked] > 0} {
    lappend failures "[llength $spare_clocked] spare flops get a clock edge, first [lindex $spare_clocked 0]"
}
puts $report ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts $report "FAIL $failure"
    }
} else {
    puts $report "PASS"
}
close $report
puts [exec cat $report_file]
if {[llength $failures] > 0} {
    exit 1
}
