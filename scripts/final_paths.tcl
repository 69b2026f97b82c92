source flow/settings.tcl

# One sign-off mode a session (SDC_MODE), at SS and FF, each corner with the
# extracted parasitics
set mode $::env(SDC_MODE)
load_clocked_stage final {SS FF} $mode
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
}

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/final_paths_$mode.rpt w]
set details [open $reports/final_paths_${mode}_full.rpt w]
foreach channel [list $summary $details] {
    puts $channel "final paths, $mode mode, layout $build_dir/final.odb, parasitics $build_dir/final.spef at SS and FF"
    puts $channel ""
}

# PIN AND CELL SETS
proc macro_pins {master direction} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == $direction"] {
        if {![get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "$master has no $direction pins"
    }
    return $pins
}

set bank_reads [macro_pins $bank_macro output]
set bank_writes [macro_pins $bank_macro input]
set table_reads [macro_pins $table_macro output]
set table_writes [macro_pins $table_macro input]

# Registers by the unit that holds them, macros apart
set units [dict create]
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match fakeregfile* [get_property $cell ref_name]]} {
        continue
    }
    regexp {^[^.]+} $name unit
    regsub {^scan_lockup_[0-9]+$} $unit scan_lockup unit
    dict lappend units $unit $cell
}

proc registers_matching {pattern} {
    set cells {}
    dict for {unit members} $::units {
        foreach cell $members {
            if {[regexp $pattern [get_full_name $cell]]} {
                lappend cells $cell
            }
        }
    }
    if {[llength $cells] == 0} {
        error "no register matches $pattern"
    }
    return $cells
}

set tower_inputs [get_ports {tower_bx tower0_valid tower1_valid tower0_data[*] tower1_data[*]}]
set jet_outputs [get_ports {jet_valid jet_data[*]}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]

# PATH SUMMARY
# Each path is reported in full to the detail file. The summary keeps its
# ends, the clock arrivals, the three largest stages and whether a register
# file's typical-only view is on the path (delay or check), which makes the
# figure an estimate.
proc worst_path {check corner selection} {
    set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack \
        -group_path_count 1 {*}$selection]
    if {[llength $paths] == 0} {
        return ""
    }
    return [lindex $paths 0]
}

proc path_slack {check corner selection} {
    set path [worst_path $check $corner $selection]
    if {$path eq ""} {
        return "--"
    }
    return [format %.1f [get_property $path slack]]
}

proc report_group {title check corner selection} {
    set side [expr {$check eq "max" ? "setup" : "hold"}]
    set path [worst_path $check $corner $selection]
    puts $::summary "$title ($side, [string toupper $corner])"
    puts $::details "== $title ($side, [string toupper $corner])"
    if {$path eq ""} {
        puts $::summary "  no constrained path"
        puts $::summary ""
        puts $::details "no constrained path"
        puts $::details ""
        return
    }

    sta::redirect_string_begin
    sta::report_path_end $path
    set text [sta::redirect_string_end]
    puts $::details $text

    set stages {}
    set clocks {}
    set arrived 0
    foreach line [split $text \n] {
        if {[string match *data\ arrival\ time* $line]} {
            set arrived 1
        } elseif {!$arrived && [regexp {^[\s0-9.]*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
            lappend stages [list $delay $pin $cell]
        } elseif {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
            lappend clocks $delay
        } elseif {!$arrived && [string match *input\ external\ delay* $line]} {
            regexp {(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> delay time
            lappend stages [list $delay "external delay" port]
        }
    }
    set largest {}
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
        lassign $stage delay pin cell
        lappend largest [format "%.1f %s (%s)" $delay $pin $cell]
    }
    set estimate [expr {[string match *fakeregfile* $text] ? "yes" : "no"}]

    puts $::summary "  startpoint  [get_full_name [get_property $path startpoint]]"
    puts $::summary "  endpoint    [get_full_name [get_property $path endpoint]]"
    if {[llength $clocks] == 2} {
        puts $::summary [format "  clock       launch %.1f ps, capture %.1f ps" {*}$clocks]
    }
    puts $::summary [format "  arrival     %.1f ps, required %.1f ps" \
        [get_property $path arrival] [get_property $path required]]
    set cells 0
    foreach stage $stages {
        set pin [get_pins -quiet [lindex $stage 1]]
        if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
            incr cells
        }
    }
    puts $::summary "  cells       $cells, largest stages [join $largest {; }]"
    puts $::summary "  typical-only register file view on the path: $estimate"
    puts $::summary [format "  slack       %.1f ps" [get_property $path slack]]
    puts $::summary ""
}

# WORST OF EACH CLOCK GROUP
# The single paths below are printed with the fields and digits of this
# report.
foreach {check corner side} {max ss setup min ff hold} {
    puts $details "== worst path of each path group ($side, [string toupper $corner])"
    sta::redirect_string_begin
    report_checks -path_delay $check -corner $corner -group_path_count 1 -digits 1 \
        -fields {slew cap fanout}
    puts $details [sta::redirect_string_end]
}

# SETUP AT SS
puts $summary "SETUP AT SS"
puts $summary ""
report_group "whole design" max ss {}
if {$mode eq "func"} {
    report_group "bank read-add-select loop" max ss [list -through $bank_reads -to [registers_matching {^u_bank[0-9]\.}]]
    report_group "split table read" max ss [list -through $table_reads]
    report_group "split multipliers" max ss \
        [list -from [registers_matching {^u_split}] -to [registers_matching {^u_split}]]
    report_group "box-sum column adders" max ss [list -to [registers_matching {^u_box\.column_sum}]]
    report_group "jet word formatting, send registers to the Et bits of jet_data" max ss \
        [list -from [registers_matching {^u_select\.send_}] \
            -to [registers_matching {^u_select\.jet_data\\?\[([0-9]|1[0-9]|2[0-3])\\?\]}]]
    report_group "crossbar write, share registers to bank queues" max ss \
        [list -from [registers_matching {^u_split[01]\.(grp_|share_)}] -to [registers_matching {^u_xbar\.}]]
    report_group "crossbar pointers and service, bank queues to bank queues" max ss \
        [list -from [registers_matching {^u_xbar\.}] -to [registers_matching {^u_xbar\.}]]
    report_group "tower input ports (450 ps budget)" max ss [list -from $tower_inputs]
    report_group "jet output ports (500 ps budget)" max ss [list -to $jet_outputs]
    report_group "AHB-Lite input ports (1600 ps budget)" max ss [list -from $ahb_inputs]
    report_group "AHB-Lite output ports (1600 ps budget)" max ss [list -to $ahb_outputs]
    report_group "crossings from hclk to clk (one clk period)" max ss \
        [list -from [get_clocks hclk] -to [get_clocks clk]]
    report_group "crossings from clk to hclk (one clk period)" max ss \
        [list -from [get_clocks clk] -to [get_clocks hclk]]

    puts $summary "bank read-add-select loop by bank (setup, SS)"
    for {set bank 0} {$bank < 8} {incr bank} {
        set reads {}
        foreach pin $bank_reads {
            if {[string match u_bank$bank.* [get_full_name $pin]]} {
                lappend reads $pin
            }
        }
        puts $summary [format "  u_bank%d  %s ps" $bank \
            [path_slack max ss [list -through $reads -to [registers_matching "^u_bank$bank\\."]]]]
    }
    puts $summary ""

    # A faster clock is bounded by the worst register path and by the port
    # paths, whose budgets are fixed delays
    sta::redirect_string_begin
    report_clock_min_period -clocks clk -include_port_paths
    set period [string trim [sta::redirect_string_end]]
    puts $summary "shortest clk period at SS, port paths included: $period"
    puts $summary ""
}

# HOLD
puts $summary "HOLD AT FF, AND THE WHOLE DESIGN AT SS"
puts $summary ""
report_group "whole design" min ff {}
report_group "whole design" min ss {}
report_group "bank register file inputs" min ff [list -to $bank_writes]
report_group "split table register file inputs" min ff [list -to $table_writes]
report_group "from the bank register file outputs" min ff [list -through $bank_reads]
report_group "from the split table register file outputs" min ff [list -through $table_reads]
report_group "tower input ports" min ff [list -from $tower_inputs]
report_group "jet output ports" min ff [list -to $jet_outputs]

# BY UNIT
proc slack_row {name count selection} {
    puts $::summary [format "  %-18s %8d %9s %8s %8s" $name $count \
        [path_slack max ss $selection] [path_slack min ff $selection] [path_slack min ss $selection]]
}

puts $summary "WORST SLACK BY UNIT, ITS REGISTERS AS ENDPOINTS (ps)"
puts $summary [format "  %-18s %8s %9s %8s %8s" unit registers "setup SS" "hold FF" "hold SS"]
dict for {unit cells} $units {
    slack_row $unit [llength $cells] [list -to $cells]
}
puts $summary ""
puts $summary "WORST SLACK AT THE REGISTER FILE INPUTS (ps)"
puts $summary [format "  %-18s %8s %9s %8s %8s" macro pins "setup SS" "hold FF" "hold SS"]
slack_row $bank_macro [llength $bank_writes] [list -to $bank_writes]
slack_row $table_macro [llength $table_writes] [list -to $table_writes]
puts $summary ""

close $summary
close $details
puts [exec cat $reports/final_paths_$mode.rpt]
