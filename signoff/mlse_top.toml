include = "signoff/mlse_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mlse_top/synth/mlse_top.v"
def = "build/mlse_top/final/mlse_top.def"
gds = "build/mlse_top/final/mlse_top.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "mlse_lane"
lef = "build/mlse_lane/views/mlse_lane.lef"
gds = "build/mlse_lane/final/mlse_lane.gds"
lib = { slow = "build/mlse_lane/views/mlse_lane_ss.lib", typical = "build/mlse_lane/views/mlse_lane_tt.lib", fast = "build/mlse_lane/views/mlse_lane_ff.lib" }

[[extra_bench]]
top = "mlse_top_extra_tb"
files = ["tb/mlse_top_if.sv", "tb/mlse_model_pkg.sv", "tb/mlse_tb_pkg.sv", "tb/mlse_top_extra_tb.sv"]
plusargs = ["+test=odd50", "+test=odd25", "+test=long25", "+test=capacity25"]

[[mode]]
name = "func50"
sdc = ["constraints/mlse_top.func50.sdc"]

[[mode]]
name = "func25"
sdc = ["constraints/mlse_top.func25.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

# clocks, resets, rail and test pins; the locked entries above bind the sample, MAC and AHB ports
[[timing.port]]
name = "*"
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func50", "func25"]
reason = "both port resets are asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during scan"

[[crossing]]
scheme = "synchroniser"
from = ["vdd_sw_good"]
reason = "power good of the board load switch, an outside pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.answer"]
reason = "request and answer toggles of the AHB bridge handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_*", "u_ahb_bridge.core_data", "u_ahb_bridge.core_error"]
reason = "address, data and answer held stable while the toggles cross"
