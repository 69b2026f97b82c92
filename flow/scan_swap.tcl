source flow/settings.tcl

read_libraries
read_db $build_dir/floorplan.odb

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have QN only,
# so the stored polarity is kept. The masters differ in their pins, so each
# flop is rebuilt under its own name rather than swapped in place. SE goes to
# scan_en, and SI loops back from the flop's own QN until the chains are
# stitched after global placement, which keeps one large tie net out of the
# placer's way.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${name}_scan_q"]
            [$flop findITerm QN] connect $output
        }
        [$flop findITerm SI] connect $output
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation [lindex $location 0] [lindex $location 1]
            $flop setPlacementStatus $status
        }
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
              && ![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
        lappend unscanned "$master_name [$inst getName]"
    }
}
puts "SCAN $swapped flops swapped to SDFH"

# A flop without a same-polarity scan twin (DFFHQx4, a low-active or an
# asynchronous-reset flop) must be mapped away in synthesis
if {[llength $unscanned] > 0} {
    foreach line [lrange $unscanned 0 19] {
        puts "SCAN no scan twin: $line"
    }
    error "[llength $unscanned] sequential cells have no scan twin"
}

save_stage scan_swap
