source flow/settings.tcl

load_stage pdn

# PARASITICS AND LAYERS
# Clock wires are estimated on M5, where the tree's trunk will run, instead of
# the platform's 51 ohm/um.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
