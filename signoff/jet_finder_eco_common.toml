# RELEASE 1.2 ECO
# Targets of the edit on a routed release 1.1 layout, derived in the plan
# (section "Release 1.2"): no release 1.1 cell moves or changes size, at most
# 250 cells removed (the two old cones), at most 400 cells of new logic and
# repair plus the 700 spare and tie cells, and at most 1,200 nets rerouted:
# twice the about 570 nets that the edit touches, because the router also
# lays neighbouring nets again to make room.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 250

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "nets_rerouted"
max = 1200
