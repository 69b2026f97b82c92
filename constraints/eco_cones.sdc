# CLOCKS (ps and fF)
# The release 1.2 edit sites, synthesized alone in their units: the jet word
# in jet_select and the read data in ahb_regs. Only their register-to-register
# and port-to-register paths are used.
create_clock -name clk -period 998 [get_ports clk]
set fabric_ports [get_ports -quiet hclk]
if {[llength $fabric_ports] > 0} {
    create_clock -name hclk -period 4000 $fabric_ports
}
set_clock_uncertainty -setup 30 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# AHB-LITE
set ahb_inputs [get_ports -quiet {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
if {[llength $ahb_inputs] > 0} {
    set_input_delay -clock hclk -max 1600 $ahb_inputs
}

# CLOCK DOMAIN CROSSINGS
if {[llength $fabric_ports] > 0} {
    set_clock_groups -asynchronous -group clk -group hclk
}
