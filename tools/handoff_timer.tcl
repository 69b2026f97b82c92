# TIMER
# Set the router's timer to take the inputs of a gate one at a time, as the
# sign-off timer does, also where one net drives several of them. With its
# default reading, which has them switch together, revision A's models were
# 15.7 ps slower than the flat block on the AHB-Lite inputs.
set_joint_inputs 0

# SESSION
source $::env(TIMER_SCRIPT)
