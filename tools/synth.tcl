# SETTINGS
set out build/synth
set top jet_finder
set splits 3
set threads 4
set effort high
set sdc constraints/jet_finder.sdc
foreach word $argv {
    if {![regexp {^(out|top|splits|threads|effort|sdc)=(.+)$} $word -> name value]} {
        error "synth.tcl: unknown argument $word"
    }
    set $name $value
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Slow corner, RVT and LVT only. SLVT is left to timing repair, which has to
# keep it under the SLVT share of the specification.
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {R L} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
# Macros last: the first library sets the units (ps, fF)
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib
read_liberty $kit/lib/NLDM/fakeregfile_32x46.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeregfile_64x64.lef
read_lef $kit/lef/fakeregfile_32x46.lef
flow_source $kit/setRC.tcl

# CELLS
# Flops must have a scan twin, because scan replaces DFFHQN by SDFH after the
# floorplan. DFFHQx4, the latches and the asynchronous-reset flop have none.
# Only ICGx1 stays among the clock gates, as the clock_gate wrapper uses it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQNx1_* SDF* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_R}

# SOURCES
# The macro models under rtl/models are for simulation. Synthesis takes the
# macros from their Liberty as black boxes.
if {[file exists rtl/files.f]} {
    set sources {}
    set list [open rtl/files.f]
    foreach line [split [read $list] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend sources $line
    }
    close $list
} else {
    set sources [lsort [glob rtl/*.sv]]
}
set sources [lsearch -all -inline -not -glob $sources rtl/models/*]
# A unit synthesized alone for a trial takes SPLITS too where it has it
if {$top in {jet_finder split_unit share_xbar}} {
    read_rtl -top $top -parameter SPLITS=$splits $sources
} else {
    read_rtl -top $top $sources
}

# REGISTERS
# Registers stay as written, so that the check of the netlist against the RTL
# pairs them by name, and each stores its RTL value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
if {$top eq "jet_finder" || $sdc ne "constraints/jet_finder.sdc"} {
    set ::env(SDC_MODE) func
    read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS
synthesize -effort $effort -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 1 > $out/worst_path.rpt
report_checks -format end -group_path_count 50 > $out/endpoints.rpt
report_estimate > $out/estimate.rpt

set count [dict create total 0 flops 0 latches 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    dict incr count total
    if {[regexp {^fakeregfile} $type]} {
        dict incr count macros
        continue
    }
    if {[regexp {^(DFF|SDF)} $type]} { dict incr count flops }
    if {[regexp {^(DHL|DLL)} $type]} { dict incr count latches }
    if {[regexp {^ICG} $type]} { dict incr count clock_gates }
    switch -regexp -- $type {
        {_SL$} { dict incr count SLVT }
        {_L$} { dict incr count LVT }
        {_R$} { dict incr count RVT }
    }
}
set lines {}
dict for {name value} $count {
    lappend lines [format "%-12s %d" $name $value]
}
lappend lines [format "%-12s %.1f" area_um2 $area]
lappend lines [format "%-12s %.1f" wns_ps [worst_slack -max]]
set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
