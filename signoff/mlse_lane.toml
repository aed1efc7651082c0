include = "signoff/mlse_lane.limits.toml"
design = "designs/mlse_lane.json"

[files]
synth = "build/mlse_lane/synth/mlse_lane.v"
def = "build/mlse_lane/final/mlse_lane.def"
gds = "build/mlse_lane/final/mlse_lane.gds"

# the top's extra bench, whose runs reach the lane through the top
[[extra_bench]]
top = "mlse_top_extra_tb"
files = ["rtl/mlse_sync.sv", "rtl/mlse_reset_sync.sv", "rtl/mlse_clamp.sv", "rtl/mlse_scheduler.sv",
         "rtl/mlse_delimiter.sv", "rtl/mlse_distributor.sv", "rtl/mlse_merge.sv", "rtl/mlse_power_ctrl.sv",
         "rtl/mlse_ahb_bridge.sv", "rtl/mlse_regs.sv", "rtl/mlse_top.sv", "tb/mlse_top_if.sv",
         "tb/mlse_model_pkg.sv", "tb/mlse_tb_pkg.sv", "tb/mlse_top_extra_tb.sv"]
plusargs = ["+test=clean50", "+test=noisy50", "+test=held_write",
            "+test=map_file +map=tests/cases/map50_long4097_s1_044.map",
            "+test=map_file +map=tests/cases/map25_s1_295.map"]

# the top's own bench, whose runs reach the lane through the top
[[extra_bench]]
top = "mlse_top_tb"
timescale = "1ns/1ps"
files = ["rtl/mlse_sync.sv", "rtl/mlse_reset_sync.sv", "rtl/mlse_clamp.sv", "rtl/mlse_scheduler.sv",
         "rtl/mlse_delimiter.sv", "rtl/mlse_distributor.sv", "rtl/mlse_merge.sv", "rtl/mlse_power_ctrl.sv",
         "rtl/mlse_ahb_bridge.sv", "rtl/mlse_regs.sv", "rtl/mlse_top.sv", "tb/mlse_top_if.sv",
         "tb/mlse_model_pkg.sv", "tb/mlse_tb_pkg.sv", "tb/mlse_top_tb.sv"]
plusargs = ["+test=workload", "+test=rate25", "+test=idle", "+test=modes", "+test=resets", "+test=crossing",
            "+test=map", "+test=offsets", "+test=coefficients", "+test=rail", "+test=capacity", "+test=scan"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mlse_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_lane.shift.sdc"]

# lane port budgets, derived from the top's in the specification
[[timing.port]]
name = "*"
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after the first global placement"
