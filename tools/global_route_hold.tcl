# laypnr's hold repair also pads the ends that meet the hold margin narrowly.
# At global route the wires are close to the routed ones, so only the ends
# under the margin are mended. The padding took about 1,400 more cells on
# revision B, which then missed its 55% utilization.
set hold_options {-hold_missed_only}
