source flow/settings.tcl

set corner $::env(CORNER)
set report_file $::env(REPORT_FILE)

# DESIGN
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# WORST PATH OF EACH FILE
# Setup from each file's read word (the bank loop, launched at rclk) and
# hold into each file's inputs, with the clock arrivals of both ends.
proc pin_time {lines instance} {
    foreach line $lines {
        if {[string first "$instance/" $line] >= 0 && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)} $line -> time]} {
            return $time
        }
    }
    return ""
}

proc path_figures {path_args} {
    sta::redirect_string_begin
    report_checks {*}$path_args -format full_clock -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        return {}
    }
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    set split [string first "data arrival time" $text]
    set launch_lines [split [string range $text 0 $split] \n]
    set capture_lines [split [string range $text $split end] \n]
    regexp {(-?[0-9.]+)\s+clock \S+ \(rise edge\)} [string range $text $split end] -> edge
    set launch [pin_time $launch_lines $start]
    set capture [pin_time $capture_lines $end]
    if {$launch eq "" || $capture eq ""} {
        error "no clock arrival found on the path from $start to $end"
    }
    return [list $slack $launch [expr {$capture - $edge}] $start $end]
}

set report [open $report_file w]
puts $report "register file paths at corner $corner, func mode, layout $::env(ODB_FILE)"
puts $report ""
puts $report [format "%-24s %-5s %8s %9s %9s  %s" "register file" check "slack" "launch" "capture" "other end"]
set files {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend files [$inst getName]
    }
}
set files [lsort $files]
set worst [dict create setup {} hold {}]
foreach file $files {
    set checks [list setup [list -from [get_pins $file/rclk] -path_delay max] \
        hold [list -to [get_pins $file/* -filter "direction == input"] -path_delay min]]
    foreach {check path_args} $checks {
        set figures [path_figures $path_args]
        if {$figures eq {}} {
            puts $report [format "%-24s %-5s %8s" $file $check "none"]
            continue
        }
        lassign $figures slack launch capture start end
        set other [expr {$check eq "setup" ? $end : $start}]
        puts $report [format "%-24s %-5s %8.1f %9.1f %9.1f  %s" $file $check $slack $launch $capture $other]
        if {[dict get $worst $check] eq {} || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $file]
        }
    }
}
puts $report ""
dict for {check entry} $worst {
    puts $report "worst $check: $entry"
}
close $report
puts [exec cat $report_file]
