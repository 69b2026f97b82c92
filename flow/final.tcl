source flow/settings.tcl

load_clocked_stage eco SS func
set block [ord::get_db_block]

# CHECKS
check_placement -verbose

# OUTPUTS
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

# UTILIZATION
# Cells, taps and macros over the core area, without fill. Revision B sizes
# its north strip from revision A's figure.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$area / $core_area}]
set figure [open $build_dir/reports/utilization.txt w]
puts $figure [format %.6f $utilization]
close $figure
puts [format "FINAL utilization %.2f%% (%.1f um2 over a core of %.1f um2)" \
    [expr {100 * $utilization}] $area $core_area]

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
