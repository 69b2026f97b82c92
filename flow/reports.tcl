source flow/settings.tcl

set stage $::env(STAGE)
load_stage $stage func
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set fields {slew cap fanout}

# SUMMARY
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set summary [open $reports/${stage}_summary.rpt w]
puts $summary "stage $stage, slow corner, func mode, ideal clocks"
puts $summary "worst setup slack [ps [sta::worst_slack_cmd max]] ps"
puts $summary "total negative slack [ps [sta::total_negative_slack_cmd max]] ps"
puts $summary "failing setup endpoints [sta::endpoint_violation_count max]"
foreach group {clk hclk} {
    set paths [find_timing_paths -path_group $group -path_delay max]
    if {[llength $paths] > 0} {
        puts $summary "worst setup slack of $group [format %.1f [get_property [lindex $paths 0] slack]] ps"
    }
}
set cells 0
set slvt 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match TAPCELL* $master] || [string match fakeregfile* $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts $summary "cells $cells, SLVT $slvt"
close $summary
puts [exec cat $reports/${stage}_summary.rpt]

# PATHS
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields $fields \
    > $reports/${stage}_worst.rpt

# The bank loop runs from a bank RAM read through the late select and add
set bank_reads [get_pins -of_objects [get_cells -filter "ref_name == $bank_macro"] -filter "direction == output"]
report_checks -path_delay max -through $bank_reads -group_path_count 5 -fields $fields \
    > $reports/${stage}_bank_loop.rpt

# The crossbar path ends in a bank share queue of u_xbar
set queues {}
foreach pin [all_registers -data_pins] {
    if {[regexp {^u_xbar\.g_bank.*/D$} [get_full_name $pin]]} {
        lappend queues $pin
    }
}
report_checks -path_delay max -to $queues -group_path_count 5 -fields $fields \
    > $reports/${stage}_crossbar.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt

# SUPPLY
# An estimate only: default activity of 0.2 at the inputs, the slow corner,
# and the register files at the powers that sign-off takes for them.
set_power_activity -input -activity 0.2
foreach inst [get_cells -filter "ref_name == $bank_macro"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.5e-3
}
foreach inst [get_cells -filter "ref_name == $table_macro"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.3e-3
}
report_power > $reports/${stage}_power.rpt
set supply [open $reports/${stage}_ir.rpt w]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL -voltage_file $reports/${stage}_ir_$net.csv
    set worst 0.0
    set sources [open $reports/${stage}_ir_$net.csv]
    gets $sources
    while {[gets $sources line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? 0.63 - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $sources
    puts $supply [format "%s worst static drop %.1f mV, %.2f%% of 0.63 V" $net \
        [expr {1000 * $worst}] [expr {100 * $worst / 0.63}]]
}
close $supply
puts [exec cat $reports/${stage}_ir.rpt]
