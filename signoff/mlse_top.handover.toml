# Detector top level: power and static drop in the handover workload, twenty segments
# that move the controller to the DFE and back
name = "mlse_top"
include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml", "signoff/mlse_top.common.toml"]

[power]
workload = "test=workload"
