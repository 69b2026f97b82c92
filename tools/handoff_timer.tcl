# Starts a laypnr session of the hand-off (the timing models, and the view
# check's reading of the flat block in the models' writer) with the timer
# set as the sign-off timer reads the block, then runs the script that
# TIMER_SCRIPT names.
#
# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default). The sign-off timer times them
# one at a time. Where one net drives two pins of a cell, the two readings
# differ: on revision A's routed layout of 7a5869e, AO32x1 with B1 and B2 on
# one net gave 78.0 ps from B1 to Y rising in laypnr and 65.4 ps in the
# sign-off timer, and the AHB-Lite input models read 15.7 ps more setup than
# the flat block. With set_joint_inputs 0 the same arc reads 67.2 ps.
set_joint_inputs 0
source $::env(TIMER_SCRIPT)
