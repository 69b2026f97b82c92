# MODE
# func, shift or capture for sign-off, from SDC_MODE or the sign-off mode.
# flow is the implementation variant: func clocks, with test_mode and scan_en
# left free so that shift paths and the reset bypass are timed and repaired too.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift capture flow}} {
    error "jet_finder.sdc: unknown mode $sdc_mode"
}

# CLOCKS (ps and fF, as in the ASAP7 Liberty)
if {$sdc_mode in {shift capture}} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period 998
    set hclk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The register file views are typical only (218 ps clock to output). The late
# derate puts the 400 ps read that we plan at SS into every run, and the early
# one is the 10% that a typical-only view takes for hold.
set macros [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late [expr {400.0 / 218.0}] -cell_delay $macros
set_timing_derate -early 0.90 -cell_delay $macros

# TEST CONTROLS
if {$sdc_mode eq "func"} {
    # Functional mode: reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: no shift, clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Test mode: reset ports act directly
    set_case_analysis 1 [get_ports test_mode]
    # Shift: scan flops take the chain, clock gates held open
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
    # Test mode: reset ports act directly
    set_case_analysis 1 [get_ports test_mode]
    # Capture: scan flops take their functional data
    set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# TOWER LINKS
set tower_inputs [get_ports {tower_bx tower0_valid tower1_valid tower0_data[*] tower1_data[*]}]
set_input_delay {*}$core -max 450 $tower_inputs
set_input_delay {*}$core -min 0 $tower_inputs

# JET LINK
set jet_outputs [get_ports {jet_valid jet_data[*]}]
set_output_delay {*}$core -max 500 $jet_outputs
set_output_delay {*}$core -min 0 $jet_outputs

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -max 1600 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TEST PORTS
# test_mode is static, set before the clocks start, so it gets no input delay.
# Every sign-off mode fixes it by case analysis.

# The tester drives and strobes the test ports at 100 MHz and gets a fifth of
# the period outside the block (2 ns in shift and capture). The rest covers the
# route from the south edge to a chain end anywhere in the block.
set test_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core -max $test_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# A chain may begin or end in either domain, so the scan data ports are timed
# against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max $test_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$fabric -max $test_budget -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max $test_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_output_delay {*}$fabric -max $test_budget -add_delay $scan_outputs
set_output_delay {*}$fabric -min 0 -add_delay $scan_outputs

# RESETS
# One core period of the mode bounds every path between the clocks and from
# an asynchronous pin. In test mode it also holds the tester's budget at a
# reset port whose bypass reaches the other domain's synchronizer.
set crossing_bound $clk_period
if {$sdc_mode eq "func"} {
    set reset_ports [get_ports {rst_n hresetn}]
    set reset_first_stages [get_cells {u_core_reset.u_sync.meta* u_fabric_reset.u_sync.meta*}]
    # rst_n and hresetn are asynchronous here. Their only paths end at the
    # first stage of their own reset synchronizer, since test_mode 0 closes
    # the bypass, so they get a delay bound and no hold check.
    set_max_delay -ignore_clock_latency -from $reset_ports -to $reset_first_stages $crossing_bound
    # Asynchronous reset pins: no hold relation to either clock
    set_false_path -hold -from $reset_ports -to $reset_first_stages
} else {
    # In test mode the tester drives the resets like the scan ports. The flow
    # variant times them so too, which also sizes the bypass path.
    set_input_delay {*}$core -max $test_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$fabric -max $test_budget [get_ports hresetn]
    set_input_delay {*}$fabric -min 0 [get_ports hresetn]
}

# CLOCK DOMAIN CROSSINGS
# Each crossing ends in a two-flop synchronizer or in held data that a
# synchronized request qualifies. Data that settles within one core period is
# stable before its qualifier leaves the synchronizer, whichever clock captures it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound

# clk and hclk are asynchronous in functional mode, so no hold relation
# between them is checked there. In shift and capture the tester pulses both
# clocks together, and every crossing keeps its hold check at the common edge.
# The flow variant keeps it too, so that repair meets it.
if {$sdc_mode eq "func"} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# A lockup latch passes the last fabric bit of a chain to the core when hclk
# falls, half a test period after the common rising edge. The func periods
# of the flow variant also put a clk rising edge on a falling hclk edge
# (998 ns), which no test mode has, so that hold is left to the shift mode.
if {$sdc_mode eq "flow"} {
    set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
    if {[llength $lockup_outputs] > 0} {
        set_false_path -hold -through $lockup_outputs -to [get_clocks clk]
    }
}
