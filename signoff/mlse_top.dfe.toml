# Detector top level: power and static drop with the DFE alone, in a settled stretch of
# a clean segment of the handover workload
name = "mlse_top"
include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml", "signoff/mlse_top.common.toml"]

[power]
workload = "test=workload"
from_ns = "dfe_from_ns"
to_ns = "dfe_to_ns"
