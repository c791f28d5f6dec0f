# Detector top level: implementation settings, shared by its sign-off configuration
# and by the runs of power and drop in the other detector modes
design = "design.json"

# The top is read flat with its sixteen tiles: every tool gets four times its
# usual time.
patience = 4

# The tile's views: the routed tile's by default; CI's early run takes the
# placed tile's with -D tile_views=build/mlse_tile/views_placed.
[vars]
tile_views = "build/mlse_tile/views"
# The tile's run whose verdict and power the top takes: make's sign-off run
# by default, the same mode's run for the configurations of other modes.
tile_report = "build/signoff/mlse_tile/report.json"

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
lef = "$tile_views/mlse_tile.lef"
gds = "build/mlse_tile/final/6_final.gds"
lib = { slow = "$tile_views/mlse_tile_ss.lib", typical = "$tile_views/mlse_tile_tt.lib", fast = "$tile_views/mlse_tile_ff.lib" }
report = "$tile_report"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Inputs that no register reads (Interface, APB registers): the low address
# bits are ignored, and no register has a writable bit above bit 19.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB addresses ignore bits 1 and 0, and no register field is written above bit 19 (Interface, APB registers)"

# Clock-domain crossings (Specification, APB and resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own domain and in the other"

[[crossing]]
scheme = "reset"
from = ["reset_local_n", "u_apb_slave.hold"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain through a reset synchronizer of its own, so both halves of a handshake are held while either domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_toggle", "u_core_regs.ack_toggle"]
reason = "request and acknowledge toggles of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_wdata", "u_apb_slave.req_word", "u_apb_slave.req_write"]
reason = "the request's address, data and direction are held from the request toggle until the acknowledge returns, and the core reads them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rsp_rdata"]
to = ["u_apb_slave.prdata"]
reason = "read snapshot: the core holds the response until the acknowledge toggle, and prdata loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "scan inputs reach the tiles' chains, whose scan muxes scan_en = 0 holds in functional mode; shift mode times them against the 10 ns clocks"

# Shift mode: the functional ports keep their budgets against the 10 ns
# clock, and the chains get 3 ns at each end.
[[timing.port]]
name = ["sym_data", "sym_valid"]
modes = ["shift"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["dec_data", "dec_valid"]
modes = ["shift"]
output_ns = [0.0, 0.405]

[[timing.port]]
name = ["txb_in", "txb_out"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
