# Detector tile: implementation settings, shared by its sign-off configuration
# and by the runs of power and drop in the other detector modes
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

# Port budgets, derived in doc/budgets.rst. The top drives every input from a
# register in the north strip and takes every output into its output register.
[[timing.port]]
name = "*"
input_ns = [0.040, 0.300]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

# window bits cross up to 600 um from the input register
[[timing.port]]
name = "win_*"
input_ns = [0.040, 0.450]

# scan and test inputs come from the east edge of the top
[[timing.port]]
name = "scan_*"
input_ns = [0.040, 0.450]

[[timing.port]]
name = "test_mode"
input_ns = [0.040, 0.450]

# the tile alone, for its own reset, test_mode, reference load and enables
[[extra_bench]]
top = "mlse_tile_tb"
files = ["tests/tile/mlse_tile_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2"]
