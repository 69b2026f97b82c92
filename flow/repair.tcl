source flow/settings.tcl

# SLVT is free from here on, for timing repair only
load_clocked_stage cts {SS FF} flow $repair_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_summary cts {SS FF} "estimated from the placement"

# PORT BUFFERS
# A port that switches may meet only buffers or inverters. A port whose net
# reaches logic gets a buffer of its own at the pin, kept out of later
# repair. An output that is read inside as well keeps those readers ahead of
# its buffer. Clocks have their tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
        continue
    }
    set logic 0
    set readers {}
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
        if {[$iterm isInputSignal]} {
            lappend readers $iterm
        }
    }
    if {!$logic} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer \
        -net_name port_net -location [list [microns $x] [microns $y]]]
    set inst [$block findInst [get_full_name $buffer]]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set inside [[$inst findITerm A] getNet]
        foreach iterm $readers {
            $iterm disconnect
            $iterm connect $inside
        }
    }
    $inst setDoNotTouch 1
    incr buffered
}
puts "REPAIR $buffered ports buffered"
detailed_placement

# DESIGN RULES
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP AND HOLD
# Setup is repaired at SS. Hold is repaired at both corners, since the
# register files' fixed 50 ps hold binds at SS and the cells are fastest at FF.
# Setup repair only sizes and buffers, and rebuilds no logic, so that both
# revisions keep the synthesized logic and revision B can be held to
# revision A's.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
# Hold repair sees the functional ports' minimum delays earlier by
# port_hold_margin, so that the port paths keep that much more hold slack
# for the chip's own port timing.
set_port_min_delays [expr {-$port_hold_margin}]

# The kit's delay cells are barred with the weak cells, but give more hold
# delay for their area than buffers, so hold repair alone may use them.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_delay_cells]

set_port_min_delays 0

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

write_summary repair {SS FF} "estimated from the placement"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $build_dir/reports/repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    > $build_dir/reports/repair_hold.rpt

save_stage repair
