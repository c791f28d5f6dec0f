# Detector top level: implementation settings. The specification's limits are
# in the included file.
include = "signoff/mlse_top.limits.toml"
design = "design.json"

[files]
synth = "build/mlse_top/synth/1_synth.v"
odb = "build/mlse_top/final/6_final.odb"
gds = "build/mlse_top/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

# Tiles
[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/views/mlse_tile.lef"
gds = "build/mlse_tile/final/6_final.gds"
lib = { slow = "build/mlse_tile/views/mlse_tile_ss.lib", fast = "build/mlse_tile/views/mlse_tile_ff.lib" }

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own domain and in the other"
