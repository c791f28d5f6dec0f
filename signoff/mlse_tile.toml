# Detector tile: sign-off configuration. The specification's limits are in
# the first included file.
include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml"]

# Power and static drop at steady trellis operation: the trellis is the
# detector after every core reset and on any channel whose count stays above
# THRESH_LO, so it can run indefinitely with a valid window in every cycle.
[power]
workload = "test=trellis"
from_ns = "trellis_from_ns"
to_ns = "trellis_to_ns"
