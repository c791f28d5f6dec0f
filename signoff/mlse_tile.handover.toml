# Detector tile: power and static drop in the handover workload, twenty segments
# that move the controller to the DFE and back
name = "mlse_tile"
include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml"]

[power]
workload = "test=workload"
