# PATHS
# Each revision is laid out in its own folder from the same netlist.
# Revision B takes its kept pins and its macros from revision A's folder.
set design jet_finder
set variant reva
if {[info exists ::env(VARIANT)]} {
    set variant $::env(VARIANT)
}
if {$variant ni {reva revb}} {
    error "unknown layout variant $variant"
}
set build_dir build/layout/$variant
if {[info exists ::env(LAYOUT_DIR)]} {
    set build_dir $::env(LAYOUT_DIR)
}
set reference_dir build/layout/reva
if {[info exists ::env(REFERENCE_DIR)]} {
    set reference_dir $::env(REFERENCE_DIR)
}
set netlist build/synth/jet_finder.v
if {[info exists ::env(NETLIST)]} {
    set netlist $::env(NETLIST)
}
set sdc_file constraints/jet_finder.sdc

# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeregfile_32x46.lef]
set table_macro fakeregfile_64x64
set bank_macro fakeregfile_32x46
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# The register files have one typical view, derated in the SDC, which
# serves every corner
proc corner_libs {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs \
            $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend libs \
        $::platform/lib/NLDM/fakeregfile_64x64.lib \
        $::platform/lib/NLDM/fakeregfile_32x46.lib
    return $libs
}
set slow_libs [corner_libs SS]

# Weak cells, flops without a scan twin and SLVT stay out of placement and
# design repair. SLVT is kept for timing repair after the clock tree, to hold
# the SLVT share under 28%.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*
    *_ASAP7_75t_SL
}
set repair_dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]

# FLOORPLAN
# Both outlines are release 2.0's, which chip integration holds with every
# pin. Revision A's 436 rows hold release 1.4's routed occupancy at 50%, and
# revision B keeps A's core origin and width and gives up a north strip, 395
# rows for 55%.
set core_rows_a 436
set core_rows 436
set utilization 0.50            ;# routed target of the floorplan check
if {$variant eq "revb"} {
    set core_rows 395
    set utilization 0.55
}
set aspect 2.0                  ;# core width over height
set core_margin 1.08            ;# core to die, four rows and twenty sites
set macro_free_top 0.15         ;# share of the core height without macros
set pin_band 0.85               ;# west, east and south pins below this share
set macro_halo 2.0              ;# row keep-out around each macro
set min_channel 6.0             ;# narrower gaps beside a macro are blocked
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25             ;# the kit's rule is 30 um from every cell

# Macro arrangement, as shares of the core and in microns
set table_x 12.0                ;# table column's distance from the west edge
set table_gap 8.64              ;# between the two tables
set bank_band {0.22 0.76}       ;# west and east end of the bank array
set bank_back_gap 4.32          ;# between the backs of neighbouring slices
set bank_channel 19.44          ;# crossbar channel between the two rows

# PINS
set pin_layer_side M4           ;# west and east edges
set pin_layer_end M5            ;# north and south edges

# POWER GRID
set supply_pin_layer M9

# PLACEMENT
set signal_layers M2-M7           ;# M1 holds the cell pins and rails
set clock_layers M5-M6            ;# trunk nets, the leaves route as signals
set place_density 0.60
set spare_table eco/spare_cells.csv

# CLOCK TREE (ps)
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 40
set clock_max_sink_slew 70       ;# sign-off holds 60 ps at the typical corner
set clock_cluster_size 30
set clock_ndr root_only
set file_gate_cell ICGx8DC_ASAP7_75t_L  ;# 35 ps at SS into a 25 fF file pin, less than a leaf buffer
set file_gate_reach 40.0         ;# um beyond the nearest leaf for an earlier parent
set file_gate_wire_delay 0.4     ;# ps per um of a parent's wire from its driver to the file pin

# ROUTING
set routing_adjustments {}      ;# layer and share of its capacity held back
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
set extraction_rules $platform/rcx_patterns.rules

# TIMING REPAIR (ps and percent)
set port_buffer BUFx4_ASAP7_75t_R
set setup_margin 10
set hold_margin 10
set port_hold_margin 20         ;# more on the functional ports, for integration
set hold_buffer_percent 30
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set slew_margin 10
set cap_margin 10

# ECO (ps)
# The routed layout is repaired where its extracted slack is below these.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN raise them, to run the edit on a
# layout that already meets timing.
set eco_setup_margin 40          ;# the bank write loops came out of routing at +22 ps at SS
set eco_hold_margin 8             ;# hold handed over; sign-off read B 1.1 ps below the flow
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_rounds 4
set eco_hold_setup_reserve 60   ;# setup slack that an endpoint needs for a buffer
set eco_slew_buffer BUFx4_ASAP7_75t_R
set eco_slew_limit 320          ;# the kit's default maximum transition
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# SCAN
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_band 4.0               ;# height of one serpentine pass
set scan_enable_fanout 64       ;# largest net of the scan_en tree

# COMMON STEPS
proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# The flow times the func clocks with test_mode and scan_en free, so that
# shift paths and the reset bypass are repaired too.
proc read_constraints {{mode flow} {dont_use {}}} {
    set ::env(SDC_MODE) $mode
    set ::sdc_mode_label "$mode mode"
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    if {$dont_use eq ""} {
        set dont_use $::dont_use_cells
    }
    set_dont_use $dont_use
}

proc load_stage {stage {mode flow}} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints $mode
}

# Behind the clock tree every stage times the given corners (SS, TT, FF)
# with propagated clocks. The SDC then ties the port budgets to the mean
# arrival at the registers.
proc read_corner_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}[string tolower $corners]
    }
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner [string tolower $corner] $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc load_clocked_stage {stage corners {mode flow} {dont_use {}}} {
    read_corner_libraries $corners
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built 1
    read_constraints $mode $dont_use
    set_propagated_clock [all_clocks]
}

# Minimum delays of the functional ports, given relative to the
# constraints' own. Repair and the ECO set them to -port_hold_margin while
# they mend hold, and back to 0 after.
proc set_port_min_delays {delay} {
    set core [at_mean_arrival clk]
    set fabric [at_mean_arrival hclk]
    set_input_delay {*}$core -min $delay [get_ports {tower_bx tower0_valid tower1_valid tower0_data[*] tower1_data[*]}]
    set_output_delay {*}$core -min $delay [get_ports {jet_valid jet_data[*]}]
    set_input_delay {*}$fabric -min $delay [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
    set_output_delay {*}$fabric -min $delay [get_ports {hreadyout hresp hrdata[*]}]
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}

# Slack at each loaded corner, cell count, SLVT share and utilization,
# printed and written to reports/STAGE_summary.rpt
proc write_summary {stage corners parasitics} {
    set lines [list "stage $stage, corners $corners, $::sdc_mode_label, parasitics $parasitics"]
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set scene [sta::find_scene [string tolower $corner]]
            set figures {}
            foreach side {max min} {
                lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            }
        } else {
            set figures {}
            foreach side {max min} {
                lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
                    [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
            }
        }
        lappend lines [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner {*}$figures]
    }
    lappend lines [format "failing endpoints: setup %d, hold %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match FILLER* $name]} {
            continue
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    lappend lines [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
    lappend lines [format "utilization %.2f%% (cells, taps and macros over the core)" [expr {100 * $area / $core_area}]]

    file mkdir $::build_dir/reports
    set summary [open $::build_dir/reports/${stage}_summary.rpt w]
    foreach line $lines {
        puts $summary $line
        puts "SUMMARY $line"
    }
    close $summary
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
