source flow/settings.tcl

# One sign-off mode a session (SDC_MODE), at the three corners, each with
# the extracted parasitics
set mode $::env(SDC_MODE)
load_clocked_stage final {SS TT FF} $mode
foreach corner {ss tt ff} {
    read_spef -corner $corner $build_dir/final.spef
}

set reports $build_dir/reports
write_summary final_$mode {SS TT FF} extracted

# PATHS
foreach corner {ss tt ff} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
        > $reports/final_${mode}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
        > $reports/final_${mode}_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/final_${mode}_limits.rpt
