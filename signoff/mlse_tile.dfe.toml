# Detector tile: power and static drop with the DFE alone, in a settled stretch of
# a clean segment of the handover workload
name = "mlse_tile"
include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml"]

[power]
workload = "test=workload"
from_ns = "dfe_from_ns"
to_ns = "dfe_to_ns"
