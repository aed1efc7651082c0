include = "signoff/mlse_lane.limits.toml"
design = "designs/mlse_lane.json"

[files]
synth = "build/mlse_lane/synth/mlse_lane.v"
def = "build/mlse_lane/final/mlse_lane.def"
gds = "build/mlse_lane/final/mlse_lane.gds"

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
