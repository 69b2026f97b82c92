# PATHS
set design jet_finder
set build_dir build/layout
if {[info exists ::env(LAYOUT_DIR)]} {
    set build_dir $::env(LAYOUT_DIR)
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

# Slow corner only; the register files have a typical view, derated in the SDC
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
    $platform/lib/NLDM/fakeregfile_64x64.lib \
    $platform/lib/NLDM/fakeregfile_32x46.lib

# Weak cells, flops without a scan twin and SLVT stay out of placement and
# design repair. SLVT is kept for timing repair after the clock tree, to hold
# the SLVT share under 28%.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*
    *_ASAP7_75t_SL
}

# FLOORPLAN
set cell_growth 1.2             ;# scan, hold buffers, clock tree and repair
set utilization 0.50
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
set clock_layers M4-M7
set place_density 0.60

# SCAN
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_band 4.0               ;# height of one serpentine pass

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
proc read_constraints {{mode flow}} {
    set ::env(SDC_MODE) $mode
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc load_stage {stage {mode flow}} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints $mode
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
