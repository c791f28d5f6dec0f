# Detector tile: implementation settings. The specification's limits are in
# the included file.
include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth/1_synth.v"
odb = "build/mlse_tile/final/6_final.odb"
gds = "build/mlse_tile/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
