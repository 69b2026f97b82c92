source flow/settings.tcl

# Worst hold at FF from each scan input port, and the worst hold path of the
# whole design, in one sign-off mode on the final layout
set mode $::env(SDC_MODE)
foreach lib [corner_libs FF] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

proc path_line {path} {
    return [format "%7.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "HOLD $mode mode, FF, [file tail $build_dir]"
foreach path [find_timing_paths -path_delay min -group_path_count 5] {
    puts "HOLD worst [path_line $path]"
}
foreach port [get_ports scan_in*] {
    set paths [find_timing_paths -from $port -path_delay min]
    set port [get_full_name $port]
    if {[llength $paths] == 0} {
        puts "HOLD $port untimed"
        continue
    }
    puts "HOLD $port [path_line [lindex $paths 0]]"
}
