# RELEASE 1.3 METAL-ONLY CHANGE
# Every cell of release 1.2 keeps its master, place and orientation: the
# edit only reconnects spare cells that release 1.2 placed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# At most 170 nets rerouted, set from the edit table before the sign-off
# run. The edit touches 26 nets: 11 new ones, the 11 existing nets that the
# spares read, the two old D nets and the two tie nets. In release 1.2 the
# spare map's own tie nets, reconnections inside a cluster like these,
# moved 2.1 (A) and 2.7 (B) neighbouring nets each. We allow twice the
# larger figure: 26 x (1 + 2 x 2.7) = 166.
[[goal]]
figure = "nets_rerouted"
max = 170

# SPARE USE
# The layout stage reads the committed table, which must be what its
# generator makes from the release 1.2 layouts
[[rebuilt]]
committed = "eco/release_1_3/spare_use.csv"
built = "build/metal/spare_use.csv"

[[rebuilt]]
committed = "eco/release_1_3/spare_left.csv"
built = "build/metal/spare_left.csv"

# POWER
# Activity of the sustained stream alone, without the resets and table loads.
# The patched bench's runs are named with the copy's case folder.
[power]
workload = "test=workload,cases="
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
