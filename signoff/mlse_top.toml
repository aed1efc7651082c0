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
plusargs = ["+test=odd50", "+test=odd25", "+test=long25", "+test=capacity25", "+test=clean50", "+test=noisy50",
            "+test=held_write", "+test=frame_end25 +frame_end_cases=1",
            "+test=frame_end50 +frame_end_cases=1", "+test=write_reset_sweep",
            "+test=rail_cut_sweep", "+test=map_file +map=tests/cases/map50_long4097_s1_044.map",
            "+test=map_file +map=tests/cases/map50_s1_034.map", "+test=map_file +map=tests/cases/map25_s1_295.map"]

# The design review's maps, the maps of release 1.0 that lost a window, and
# the study's maps that lose one with a resource below its value.
[[extra_bench]]
top = "mlse_top_extra_tb"
files = ["tb/mlse_top_if.sv", "tb/mlse_model_pkg.sv", "tb/mlse_tb_pkg.sv", "tb/mlse_top_extra_tb.sv"]
plusargs = ["+test=map_file +map=tests/cases/review25_three_in_flight.map",
            "+test=map_file +map=tests/cases/review50_order_queue.map",
            "+test=map_file +map=tests/cases/review50_new_onus.map",
            "+test=map_file +map=tests/cases/dense50_513_offset0.map",
            "+test=map_file +map=tests/cases/dense25_513_offset5.map",
            "+test=map_file +map=tests/cases/dense25_1537_offset5.map",
            "+test=map_file +map=tests/cases/study/entries24.map",
            "+test=map_file +map=tests/cases/study/places43.map",
            "+test=map_file +map=tests/cases/study/slots25.map",
            "+test=map_file +map=tests/cases/study/sets3_loses.map",
            "+test=map_file +map=tests/cases/study/entries24_slow.map",
            "+test=map_file +map=tests/cases/map25_s1_141_ones24.map",
            "+test=map_file +map=tests/cases/study/windows4_loses50.map",
            "+test=map_file +map=tests/cases/study/windows4_loses25.map",
            "+test=map_file +map=tests/cases/study/entries25_slots26_loses.map",
            "+test=map_file +map=tests/cases/study/entries25_slots28_loses25.map",
            "+test=map_file +map=tests/cases/study/places44_drops.map",
            "+test=map_file +map=tests/cases/study/places44_overflows.map",
            "+test=map_file +map=tests/cases/study/slots27_min_gap_a.map",
            "+test=map_file +map=tests/cases/study/slots27_min_gap_b.map",
            "+test=map_file +map=tests/cases/study/slots27_min_gap_c.map",
            "+test=map_file +map=tests/cases/study/slots27_loses50.map",
            "+test=map_file +map=tests/cases/study/windows5_loses50.map"]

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

[[crossing]]
scheme = "synchroniser"
from = ["fabric_link_rst_n"]
reason = "the core domain's registered copy of the fabric reset, a level that the bridge samples in hclk through its two-flop link synchronizer"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "a single-transfer AHB-Lite slave: bursts are taken as single transfers, protection is not used, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# power sources, generated by flow/mlse_top/bumps.py from the layout's grid; run it again after a floorplan change
[power]
sources.VDD = [
  ["M9", 23.934, 9.150],
  ["M9", 23.934, 14.150],
  ["M9", 23.934, 19.150],
  ["M9", 28.934, 9.150],
  ["M9", 28.934, 14.150],
  ["M9", 28.934, 19.150],
  ["M9", 33.934, 9.150],
  ["M9", 33.934, 14.150],
  ["M9", 33.934, 19.150],
  ["M9", 38.934, 9.150],
  ["M9", 38.934, 14.150],
  ["M9", 38.934, 19.150],
  ["M9", 123.934, 9.150],
  ["M9", 123.934, 14.150],
  ["M9", 123.934, 19.150],
  ["M9", 128.934, 9.150],
  ["M9", 128.934, 14.150],
  ["M9", 128.934, 19.150],
  ["M9", 133.934, 9.150],
  ["M9", 133.934, 14.150],
  ["M9", 133.934, 19.150],
  ["M9", 138.934, 9.150],
  ["M9", 138.934, 14.150],
  ["M9", 138.934, 19.150],
  ["M9", 223.934, 9.150],
  ["M9", 223.934, 14.150],
  ["M9", 223.934, 19.150],
  ["M9", 228.934, 9.150],
  ["M9", 228.934, 14.150],
  ["M9", 228.934, 19.150],
  ["M9", 233.934, 9.150],
  ["M9", 233.934, 14.150],
  ["M9", 233.934, 19.150],
  ["M9", 238.934, 9.150],
  ["M9", 238.934, 14.150],
  ["M9", 238.934, 19.150],
  ["M9", 323.934, 9.150],
  ["M9", 323.934, 14.150],
  ["M9", 323.934, 19.150],
  ["M9", 328.934, 9.150],
  ["M9", 328.934, 14.150],
  ["M9", 328.934, 19.150],
  ["M9", 333.934, 9.150],
  ["M9", 333.934, 14.150],
  ["M9", 333.934, 19.150],
  ["M9", 338.934, 9.150],
  ["M9", 338.934, 14.150],
  ["M9", 338.934, 19.150],
  ["M9", 423.934, 9.150],
  ["M9", 423.934, 14.150],
  ["M9", 423.934, 19.150],
  ["M9", 428.934, 9.150],
  ["M9", 428.934, 14.150],
  ["M9", 428.934, 19.150],
  ["M9", 433.934, 9.150],
  ["M9", 433.934, 14.150],
  ["M9", 433.934, 19.150],
  ["M9", 438.934, 9.150],
  ["M9", 438.934, 14.150],
  ["M9", 438.934, 19.150],
  ["M9", 523.934, 9.150],
  ["M9", 523.934, 14.150],
  ["M9", 523.934, 19.150],
  ["M9", 528.934, 9.150],
  ["M9", 528.934, 14.150],
  ["M9", 528.934, 19.150],
  ["M9", 533.934, 9.150],
  ["M9", 533.934, 14.150],
  ["M9", 533.934, 19.150],
  ["M9", 538.934, 9.150],
  ["M9", 538.934, 14.150],
  ["M9", 538.934, 19.150],
  ["M9", 623.934, 9.150],
  ["M9", 623.934, 14.150],
  ["M9", 623.934, 19.150],
  ["M9", 628.934, 9.150],
  ["M9", 628.934, 14.150],
  ["M9", 628.934, 19.150],
  ["M9", 633.934, 9.150],
  ["M9", 633.934, 14.150],
  ["M9", 633.934, 19.150],
  ["M9", 638.934, 9.150],
  ["M9", 638.934, 14.150],
  ["M9", 638.934, 19.150],
  ["M9", 73.934, 59.150],
  ["M9", 73.934, 64.150],
  ["M9", 73.934, 69.150],
  ["M9", 78.934, 59.150],
  ["M9", 78.934, 64.150],
  ["M9", 78.934, 69.150],
  ["M9", 83.934, 59.150],
  ["M9", 83.934, 64.150],
  ["M9", 83.934, 69.150],
  ["M9", 88.934, 59.150],
  ["M9", 88.934, 64.150],
  ["M9", 88.934, 69.150],
  ["M9", 173.934, 59.150],
  ["M9", 173.934, 64.150],
  ["M9", 173.934, 69.150],
  ["M9", 178.934, 59.150],
  ["M9", 178.934, 64.150],
  ["M9", 178.934, 69.150],
  ["M9", 183.934, 59.150],
  ["M9", 183.934, 64.150],
  ["M9", 183.934, 69.150],
  ["M9", 188.934, 59.150],
  ["M9", 188.934, 64.150],
  ["M9", 188.934, 69.150],
  ["M9", 273.934, 59.150],
  ["M9", 273.934, 64.150],
  ["M9", 273.934, 69.150],
  ["M9", 278.934, 59.150],
  ["M9", 278.934, 64.150],
  ["M9", 278.934, 69.150],
  ["M9", 283.934, 59.150],
  ["M9", 283.934, 64.150],
  ["M9", 283.934, 69.150],
  ["M9", 288.934, 59.150],
  ["M9", 288.934, 64.150],
  ["M9", 288.934, 69.150],
  ["M9", 373.934, 59.150],
  ["M9", 373.934, 64.150],
  ["M9", 373.934, 69.150],
  ["M9", 378.934, 59.150],
  ["M9", 378.934, 64.150],
  ["M9", 378.934, 69.150],
  ["M9", 383.934, 59.150],
  ["M9", 383.934, 64.150],
  ["M9", 383.934, 69.150],
  ["M9", 388.934, 59.150],
  ["M9", 388.934, 64.150],
  ["M9", 388.934, 69.150],
  ["M9", 473.934, 59.150],
  ["M9", 473.934, 64.150],
  ["M9", 473.934, 69.150],
  ["M9", 478.934, 59.150],
  ["M9", 478.934, 64.150],
  ["M9", 478.934, 69.150],
  ["M9", 483.934, 59.150],
  ["M9", 483.934, 64.150],
  ["M9", 483.934, 69.150],
  ["M9", 488.934, 59.150],
  ["M9", 488.934, 64.150],
  ["M9", 488.934, 69.150],
  ["M9", 573.934, 59.150],
  ["M9", 573.934, 64.150],
  ["M9", 573.934, 69.150],
  ["M9", 578.934, 59.150],
  ["M9", 578.934, 64.150],
  ["M9", 578.934, 69.150],
  ["M9", 583.934, 59.150],
  ["M9", 583.934, 64.150],
  ["M9", 583.934, 69.150],
  ["M9", 588.934, 59.150],
  ["M9", 588.934, 64.150],
  ["M9", 588.934, 69.150],
  ["M9", 23.934, 109.150],
  ["M9", 23.934, 114.150],
  ["M9", 23.934, 119.150],
  ["M9", 28.934, 109.150],
  ["M9", 28.934, 114.150],
  ["M9", 28.934, 119.150],
  ["M9", 33.934, 109.150],
  ["M9", 33.934, 114.150],
  ["M9", 33.934, 119.150],
  ["M9", 38.934, 109.150],
  ["M9", 38.934, 114.150],
  ["M9", 38.934, 119.150],
  ["M9", 123.934, 109.150],
  ["M9", 123.934, 114.150],
  ["M9", 123.934, 119.150],
  ["M9", 128.934, 109.150],
  ["M9", 128.934, 114.150],
  ["M9", 128.934, 119.150],
  ["M9", 133.934, 109.150],
  ["M9", 133.934, 114.150],
  ["M9", 133.934, 119.150],
  ["M9", 138.934, 109.150],
  ["M9", 138.934, 114.150],
  ["M9", 138.934, 119.150],
  ["M9", 223.934, 109.150],
  ["M9", 223.934, 114.150],
  ["M9", 223.934, 119.150],
  ["M9", 228.934, 109.150],
  ["M9", 228.934, 114.150],
  ["M9", 228.934, 119.150],
  ["M9", 233.934, 109.150],
  ["M9", 233.934, 114.150],
  ["M9", 233.934, 119.150],
  ["M9", 238.934, 109.150],
  ["M9", 238.934, 114.150],
  ["M9", 238.934, 119.150],
  ["M9", 323.934, 109.150],
  ["M9", 323.934, 114.150],
  ["M9", 323.934, 119.150],
  ["M9", 328.934, 109.150],
  ["M9", 328.934, 114.150],
  ["M9", 328.934, 119.150],
  ["M9", 333.934, 109.150],
  ["M9", 333.934, 114.150],
  ["M9", 333.934, 119.150],
  ["M9", 338.934, 109.150],
  ["M9", 338.934, 114.150],
  ["M9", 338.934, 119.150],
  ["M9", 423.934, 109.150],
  ["M9", 423.934, 114.150],
  ["M9", 423.934, 119.150],
  ["M9", 428.934, 109.150],
  ["M9", 428.934, 114.150],
  ["M9", 428.934, 119.150],
  ["M9", 433.934, 109.150],
  ["M9", 433.934, 114.150],
  ["M9", 433.934, 119.150],
  ["M9", 438.934, 109.150],
  ["M9", 438.934, 114.150],
  ["M9", 438.934, 119.150],
  ["M9", 523.934, 109.150],
  ["M9", 523.934, 114.150],
  ["M9", 523.934, 119.150],
  ["M9", 528.934, 109.150],
  ["M9", 528.934, 114.150],
  ["M9", 528.934, 119.150],
  ["M9", 533.934, 109.150],
  ["M9", 533.934, 114.150],
  ["M9", 533.934, 119.150],
  ["M9", 538.934, 109.150],
  ["M9", 538.934, 114.150],
  ["M9", 538.934, 119.150],
  ["M9", 623.934, 109.150],
  ["M9", 623.934, 114.150],
  ["M9", 623.934, 119.150],
  ["M9", 628.934, 109.150],
  ["M9", 628.934, 114.150],
  ["M9", 628.934, 119.150],
  ["M9", 633.934, 109.150],
  ["M9", 633.934, 114.150],
  ["M9", 633.934, 119.150],
  ["M9", 638.934, 109.150],
  ["M9", 638.934, 114.150],
  ["M9", 638.934, 119.150],
  ["M9", 73.934, 159.150],
  ["M9", 73.934, 164.150],
  ["M9", 73.934, 169.150],
  ["M9", 78.934, 159.150],
  ["M9", 78.934, 164.150],
  ["M9", 78.934, 169.150],
  ["M9", 83.934, 159.150],
  ["M9", 83.934, 164.150],
  ["M9", 83.934, 169.150],
  ["M9", 88.934, 159.150],
  ["M9", 88.934, 164.150],
  ["M9", 88.934, 169.150],
  ["M9", 173.934, 159.150],
  ["M9", 173.934, 164.150],
  ["M9", 173.934, 169.150],
  ["M9", 178.934, 159.150],
  ["M9", 178.934, 164.150],
  ["M9", 178.934, 169.150],
  ["M9", 183.934, 159.150],
  ["M9", 183.934, 164.150],
  ["M9", 183.934, 169.150],
  ["M9", 188.934, 159.150],
  ["M9", 188.934, 164.150],
  ["M9", 188.934, 169.150],
  ["M9", 273.934, 159.150],
  ["M9", 273.934, 164.150],
  ["M9", 273.934, 169.150],
  ["M9", 278.934, 159.150],
  ["M9", 278.934, 164.150],
  ["M9", 278.934, 169.150],
  ["M9", 283.934, 159.150],
  ["M9", 283.934, 164.150],
  ["M9", 283.934, 169.150],
  ["M9", 288.934, 159.150],
  ["M9", 288.934, 164.150],
  ["M9", 288.934, 169.150],
  ["M9", 373.934, 159.150],
  ["M9", 373.934, 164.150],
  ["M9", 373.934, 169.150],
  ["M9", 378.934, 159.150],
  ["M9", 378.934, 164.150],
  ["M9", 378.934, 169.150],
  ["M9", 383.934, 159.150],
  ["M9", 383.934, 164.150],
  ["M9", 383.934, 169.150],
  ["M9", 388.934, 159.150],
  ["M9", 388.934, 164.150],
  ["M9", 388.934, 169.150],
  ["M9", 473.934, 159.150],
  ["M9", 473.934, 164.150],
  ["M9", 473.934, 169.150],
  ["M9", 478.934, 159.150],
  ["M9", 478.934, 164.150],
  ["M9", 478.934, 169.150],
  ["M9", 483.934, 159.150],
  ["M9", 483.934, 164.150],
  ["M9", 483.934, 169.150],
  ["M9", 488.934, 159.150],
  ["M9", 488.934, 164.150],
  ["M9", 488.934, 169.150],
  ["M9", 573.934, 159.150],
  ["M9", 573.934, 164.150],
  ["M9", 573.934, 169.150],
  ["M9", 578.934, 159.150],
  ["M9", 578.934, 164.150],
  ["M9", 578.934, 169.150],
  ["M9", 583.934, 159.150],
  ["M9", 583.934, 164.150],
  ["M9", 583.934, 169.150],
  ["M9", 588.934, 159.150],
  ["M9", 588.934, 164.150],
  ["M9", 588.934, 169.150],
]
sources.VDD_SW = [
  ["M9", 23.934, 217.050],
  ["M9", 28.934, 217.050],
  ["M9", 33.934, 217.050],
  ["M9", 38.934, 217.050],
  ["M9", 123.934, 217.050],
  ["M9", 128.934, 217.050],
  ["M9", 133.934, 217.050],
  ["M9", 138.934, 217.050],
  ["M9", 223.934, 217.050],
  ["M9", 228.934, 217.050],
  ["M9", 233.934, 217.050],
  ["M9", 238.934, 217.050],
  ["M9", 323.934, 217.050],
  ["M9", 328.934, 217.050],
  ["M9", 333.934, 217.050],
  ["M9", 338.934, 217.050],
  ["M9", 423.934, 217.050],
  ["M9", 428.934, 217.050],
  ["M9", 433.934, 217.050],
  ["M9", 438.934, 217.050],
  ["M9", 523.934, 217.050],
  ["M9", 528.934, 217.050],
  ["M9", 533.934, 217.050],
  ["M9", 538.934, 217.050],
  ["M9", 623.934, 217.050],
  ["M9", 628.934, 217.050],
  ["M9", 633.934, 217.050],
  ["M9", 638.934, 217.050],
  ["M9", 73.934, 257.050],
  ["M9", 73.934, 262.050],
  ["M9", 73.934, 267.050],
  ["M9", 78.934, 257.050],
  ["M9", 78.934, 262.050],
  ["M9", 78.934, 267.050],
  ["M9", 83.934, 257.050],
  ["M9", 83.934, 262.050],
  ["M9", 83.934, 267.050],
  ["M9", 88.934, 257.050],
  ["M9", 88.934, 262.050],
  ["M9", 88.934, 267.050],
  ["M9", 173.934, 257.050],
  ["M9", 173.934, 262.050],
  ["M9", 173.934, 267.050],
  ["M9", 178.934, 257.050],
  ["M9", 178.934, 262.050],
  ["M9", 178.934, 267.050],
  ["M9", 183.934, 257.050],
  ["M9", 183.934, 262.050],
  ["M9", 183.934, 267.050],
  ["M9", 188.934, 257.050],
  ["M9", 188.934, 262.050],
  ["M9", 188.934, 267.050],
  ["M9", 273.934, 257.050],
  ["M9", 273.934, 262.050],
  ["M9", 273.934, 267.050],
  ["M9", 278.934, 257.050],
  ["M9", 278.934, 262.050],
  ["M9", 278.934, 267.050],
  ["M9", 283.934, 257.050],
  ["M9", 283.934, 262.050],
  ["M9", 283.934, 267.050],
  ["M9", 288.934, 257.050],
  ["M9", 288.934, 262.050],
  ["M9", 288.934, 267.050],
  ["M9", 373.934, 257.050],
  ["M9", 373.934, 262.050],
  ["M9", 373.934, 267.050],
  ["M9", 378.934, 257.050],
  ["M9", 378.934, 262.050],
  ["M9", 378.934, 267.050],
  ["M9", 383.934, 257.050],
  ["M9", 383.934, 262.050],
  ["M9", 383.934, 267.050],
  ["M9", 388.934, 257.050],
  ["M9", 388.934, 262.050],
  ["M9", 388.934, 267.050],
  ["M9", 473.934, 257.050],
  ["M9", 473.934, 262.050],
  ["M9", 473.934, 267.050],
  ["M9", 478.934, 257.050],
  ["M9", 478.934, 262.050],
  ["M9", 478.934, 267.050],
  ["M9", 483.934, 257.050],
  ["M9", 483.934, 262.050],
  ["M9", 483.934, 267.050],
  ["M9", 488.934, 257.050],
  ["M9", 488.934, 262.050],
  ["M9", 488.934, 267.050],
  ["M9", 573.934, 257.050],
  ["M9", 573.934, 262.050],
  ["M9", 573.934, 267.050],
  ["M9", 578.934, 257.050],
  ["M9", 578.934, 262.050],
  ["M9", 578.934, 267.050],
  ["M9", 583.934, 257.050],
  ["M9", 583.934, 262.050],
  ["M9", 583.934, 267.050],
  ["M9", 588.934, 257.050],
  ["M9", 588.934, 262.050],
  ["M9", 588.934, 267.050],
  ["M9", 23.934, 307.050],
  ["M9", 23.934, 312.050],
  ["M9", 23.934, 317.050],
  ["M9", 28.934, 307.050],
  ["M9", 28.934, 312.050],
  ["M9", 28.934, 317.050],
  ["M9", 33.934, 307.050],
  ["M9", 33.934, 312.050],
  ["M9", 33.934, 317.050],
  ["M9", 38.934, 307.050],
  ["M9", 38.934, 312.050],
  ["M9", 38.934, 317.050],
  ["M9", 123.934, 307.050],
  ["M9", 123.934, 312.050],
  ["M9", 123.934, 317.050],
  ["M9", 128.934, 307.050],
  ["M9", 128.934, 312.050],
  ["M9", 128.934, 317.050],
  ["M9", 133.934, 307.050],
  ["M9", 133.934, 312.050],
  ["M9", 133.934, 317.050],
  ["M9", 138.934, 307.050],
  ["M9", 138.934, 312.050],
  ["M9", 138.934, 317.050],
  ["M9", 223.934, 307.050],
  ["M9", 223.934, 312.050],
  ["M9", 223.934, 317.050],
  ["M9", 228.934, 307.050],
  ["M9", 228.934, 312.050],
  ["M9", 228.934, 317.050],
  ["M9", 233.934, 307.050],
  ["M9", 233.934, 312.050],
  ["M9", 233.934, 317.050],
  ["M9", 238.934, 307.050],
  ["M9", 238.934, 312.050],
  ["M9", 238.934, 317.050],
  ["M9", 323.934, 307.050],
  ["M9", 323.934, 312.050],
  ["M9", 323.934, 317.050],
  ["M9", 328.934, 307.050],
  ["M9", 328.934, 312.050],
  ["M9", 328.934, 317.050],
  ["M9", 333.934, 307.050],
  ["M9", 333.934, 312.050],
  ["M9", 333.934, 317.050],
  ["M9", 338.934, 307.050],
  ["M9", 338.934, 312.050],
  ["M9", 338.934, 317.050],
  ["M9", 423.934, 307.050],
  ["M9", 423.934, 312.050],
  ["M9", 423.934, 317.050],
  ["M9", 428.934, 307.050],
  ["M9", 428.934, 312.050],
  ["M9", 428.934, 317.050],
  ["M9", 433.934, 307.050],
  ["M9", 433.934, 312.050],
  ["M9", 433.934, 317.050],
  ["M9", 438.934, 307.050],
  ["M9", 438.934, 312.050],
  ["M9", 438.934, 317.050],
  ["M9", 523.934, 307.050],
  ["M9", 523.934, 312.050],
  ["M9", 523.934, 317.050],
  ["M9", 528.934, 307.050],
  ["M9", 528.934, 312.050],
  ["M9", 528.934, 317.050],
  ["M9", 533.934, 307.050],
  ["M9", 533.934, 312.050],
  ["M9", 533.934, 317.050],
  ["M9", 538.934, 307.050],
  ["M9", 538.934, 312.050],
  ["M9", 538.934, 317.050],
  ["M9", 623.934, 307.050],
  ["M9", 623.934, 312.050],
  ["M9", 623.934, 317.050],
  ["M9", 628.934, 307.050],
  ["M9", 628.934, 312.050],
  ["M9", 628.934, 317.050],
  ["M9", 633.934, 307.050],
  ["M9", 633.934, 312.050],
  ["M9", 633.934, 317.050],
  ["M9", 638.934, 307.050],
  ["M9", 638.934, 312.050],
  ["M9", 638.934, 317.050],
  ["M9", 73.934, 357.050],
  ["M9", 73.934, 362.050],
  ["M9", 73.934, 367.050],
  ["M9", 78.934, 357.050],
  ["M9", 78.934, 362.050],
  ["M9", 78.934, 367.050],
  ["M9", 83.934, 357.050],
  ["M9", 83.934, 362.050],
  ["M9", 83.934, 367.050],
  ["M9", 88.934, 357.050],
  ["M9", 88.934, 362.050],
  ["M9", 88.934, 367.050],
  ["M9", 173.934, 357.050],
  ["M9", 173.934, 362.050],
  ["M9", 173.934, 367.050],
  ["M9", 178.934, 357.050],
  ["M9", 178.934, 362.050],
  ["M9", 178.934, 367.050],
  ["M9", 183.934, 357.050],
  ["M9", 183.934, 362.050],
  ["M9", 183.934, 367.050],
  ["M9", 188.934, 357.050],
  ["M9", 188.934, 362.050],
  ["M9", 188.934, 367.050],
  ["M9", 273.934, 357.050],
  ["M9", 273.934, 362.050],
  ["M9", 273.934, 367.050],
  ["M9", 278.934, 357.050],
  ["M9", 278.934, 362.050],
  ["M9", 278.934, 367.050],
  ["M9", 283.934, 357.050],
  ["M9", 283.934, 362.050],
  ["M9", 283.934, 367.050],
  ["M9", 288.934, 357.050],
  ["M9", 288.934, 362.050],
  ["M9", 288.934, 367.050],
  ["M9", 373.934, 357.050],
  ["M9", 373.934, 362.050],
  ["M9", 373.934, 367.050],
  ["M9", 378.934, 357.050],
  ["M9", 378.934, 362.050],
  ["M9", 378.934, 367.050],
  ["M9", 383.934, 357.050],
  ["M9", 383.934, 362.050],
  ["M9", 383.934, 367.050],
  ["M9", 388.934, 357.050],
  ["M9", 388.934, 362.050],
  ["M9", 388.934, 367.050],
  ["M9", 473.934, 357.050],
  ["M9", 473.934, 362.050],
  ["M9", 473.934, 367.050],
  ["M9", 478.934, 357.050],
  ["M9", 478.934, 362.050],
  ["M9", 478.934, 367.050],
  ["M9", 483.934, 357.050],
  ["M9", 483.934, 362.050],
  ["M9", 483.934, 367.050],
  ["M9", 488.934, 357.050],
  ["M9", 488.934, 362.050],
  ["M9", 488.934, 367.050],
  ["M9", 573.934, 357.050],
  ["M9", 573.934, 362.050],
  ["M9", 573.934, 367.050],
  ["M9", 578.934, 357.050],
  ["M9", 578.934, 362.050],
  ["M9", 578.934, 367.050],
  ["M9", 583.934, 357.050],
  ["M9", 583.934, 362.050],
  ["M9", 583.934, 367.050],
  ["M9", 588.934, 357.050],
  ["M9", 588.934, 362.050],
  ["M9", 588.934, 367.050],
]
sources.VSS = [
  ["M9", 76.434, 6.650],
  ["M9", 76.434, 11.650],
  ["M9", 76.434, 16.650],
  ["M9", 81.434, 6.650],
  ["M9", 81.434, 11.650],
  ["M9", 81.434, 16.650],
  ["M9", 86.434, 6.650],
  ["M9", 86.434, 11.650],
  ["M9", 86.434, 16.650],
  ["M9", 176.434, 6.650],
  ["M9", 176.434, 11.650],
  ["M9", 176.434, 16.650],
  ["M9", 181.434, 6.650],
  ["M9", 181.434, 11.650],
  ["M9", 181.434, 16.650],
  ["M9", 186.434, 6.650],
  ["M9", 186.434, 11.650],
  ["M9", 186.434, 16.650],
  ["M9", 276.434, 6.650],
  ["M9", 276.434, 11.650],
  ["M9", 276.434, 16.650],
  ["M9", 281.434, 6.650],
  ["M9", 281.434, 11.650],
  ["M9", 281.434, 16.650],
  ["M9", 286.434, 6.650],
  ["M9", 286.434, 11.650],
  ["M9", 286.434, 16.650],
  ["M9", 376.434, 6.650],
  ["M9", 376.434, 11.650],
  ["M9", 376.434, 16.650],
  ["M9", 381.434, 6.650],
  ["M9", 381.434, 11.650],
  ["M9", 381.434, 16.650],
  ["M9", 386.434, 6.650],
  ["M9", 386.434, 11.650],
  ["M9", 386.434, 16.650],
  ["M9", 476.434, 6.650],
  ["M9", 476.434, 11.650],
  ["M9", 476.434, 16.650],
  ["M9", 481.434, 6.650],
  ["M9", 481.434, 11.650],
  ["M9", 481.434, 16.650],
  ["M9", 486.434, 6.650],
  ["M9", 486.434, 11.650],
  ["M9", 486.434, 16.650],
  ["M9", 576.434, 6.650],
  ["M9", 576.434, 11.650],
  ["M9", 576.434, 16.650],
  ["M9", 581.434, 6.650],
  ["M9", 581.434, 11.650],
  ["M9", 581.434, 16.650],
  ["M9", 586.434, 6.650],
  ["M9", 586.434, 11.650],
  ["M9", 586.434, 16.650],
  ["M9", 26.434, 56.650],
  ["M9", 26.434, 61.650],
  ["M9", 26.434, 66.650],
  ["M9", 31.434, 56.650],
  ["M9", 31.434, 61.650],
  ["M9", 31.434, 66.650],
  ["M9", 36.434, 56.650],
  ["M9", 36.434, 61.650],
  ["M9", 36.434, 66.650],
  ["M9", 126.434, 56.650],
  ["M9", 126.434, 61.650],
  ["M9", 126.434, 66.650],
  ["M9", 131.434, 56.650],
  ["M9", 131.434, 61.650],
  ["M9", 131.434, 66.650],
  ["M9", 136.434, 56.650],
  ["M9", 136.434, 61.650],
  ["M9", 136.434, 66.650],
  ["M9", 226.434, 56.650],
  ["M9", 226.434, 61.650],
  ["M9", 226.434, 66.650],
  ["M9", 231.434, 56.650],
  ["M9", 231.434, 61.650],
  ["M9", 231.434, 66.650],
  ["M9", 236.434, 56.650],
  ["M9", 236.434, 61.650],
  ["M9", 236.434, 66.650],
  ["M9", 326.434, 56.650],
  ["M9", 326.434, 61.650],
  ["M9", 326.434, 66.650],
  ["M9", 331.434, 56.650],
  ["M9", 331.434, 61.650],
  ["M9", 331.434, 66.650],
  ["M9", 336.434, 56.650],
  ["M9", 336.434, 61.650],
  ["M9", 336.434, 66.650],
  ["M9", 426.434, 56.650],
  ["M9", 426.434, 61.650],
  ["M9", 426.434, 66.650],
  ["M9", 431.434, 56.650],
  ["M9", 431.434, 61.650],
  ["M9", 431.434, 66.650],
  ["M9", 436.434, 56.650],
  ["M9", 436.434, 61.650],
  ["M9", 436.434, 66.650],
  ["M9", 526.434, 56.650],
  ["M9", 526.434, 61.650],
  ["M9", 526.434, 66.650],
  ["M9", 531.434, 56.650],
  ["M9", 531.434, 61.650],
  ["M9", 531.434, 66.650],
  ["M9", 536.434, 56.650],
  ["M9", 536.434, 61.650],
  ["M9", 536.434, 66.650],
  ["M9", 626.434, 56.650],
  ["M9", 626.434, 61.650],
  ["M9", 626.434, 66.650],
  ["M9", 631.434, 56.650],
  ["M9", 631.434, 61.650],
  ["M9", 631.434, 66.650],
  ["M9", 636.434, 56.650],
  ["M9", 636.434, 61.650],
  ["M9", 636.434, 66.650],
  ["M9", 76.434, 106.650],
  ["M9", 76.434, 111.650],
  ["M9", 76.434, 116.650],
  ["M9", 81.434, 106.650],
  ["M9", 81.434, 111.650],
  ["M9", 81.434, 116.650],
  ["M9", 86.434, 106.650],
  ["M9", 86.434, 111.650],
  ["M9", 86.434, 116.650],
  ["M9", 176.434, 106.650],
  ["M9", 176.434, 111.650],
  ["M9", 176.434, 116.650],
  ["M9", 181.434, 106.650],
  ["M9", 181.434, 111.650],
  ["M9", 181.434, 116.650],
  ["M9", 186.434, 106.650],
  ["M9", 186.434, 111.650],
  ["M9", 186.434, 116.650],
  ["M9", 276.434, 106.650],
  ["M9", 276.434, 111.650],
  ["M9", 276.434, 116.650],
  ["M9", 281.434, 106.650],
  ["M9", 281.434, 111.650],
  ["M9", 281.434, 116.650],
  ["M9", 286.434, 106.650],
  ["M9", 286.434, 111.650],
  ["M9", 286.434, 116.650],
  ["M9", 376.434, 106.650],
  ["M9", 376.434, 111.650],
  ["M9", 376.434, 116.650],
  ["M9", 381.434, 106.650],
  ["M9", 381.434, 111.650],
  ["M9", 381.434, 116.650],
  ["M9", 386.434, 106.650],
  ["M9", 386.434, 111.650],
  ["M9", 386.434, 116.650],
  ["M9", 476.434, 106.650],
  ["M9", 476.434, 111.650],
  ["M9", 476.434, 116.650],
  ["M9", 481.434, 106.650],
  ["M9", 481.434, 111.650],
  ["M9", 481.434, 116.650],
  ["M9", 486.434, 106.650],
  ["M9", 486.434, 111.650],
  ["M9", 486.434, 116.650],
  ["M9", 576.434, 106.650],
  ["M9", 576.434, 111.650],
  ["M9", 576.434, 116.650],
  ["M9", 581.434, 106.650],
  ["M9", 581.434, 111.650],
  ["M9", 581.434, 116.650],
  ["M9", 586.434, 106.650],
  ["M9", 586.434, 111.650],
  ["M9", 586.434, 116.650],
  ["M9", 26.434, 156.650],
  ["M9", 26.434, 161.650],
  ["M9", 26.434, 166.650],
  ["M9", 31.434, 156.650],
  ["M9", 31.434, 161.650],
  ["M9", 31.434, 166.650],
  ["M9", 36.434, 156.650],
  ["M9", 36.434, 161.650],
  ["M9", 36.434, 166.650],
  ["M9", 126.434, 156.650],
  ["M9", 126.434, 161.650],
  ["M9", 126.434, 166.650],
  ["M9", 131.434, 156.650],
  ["M9", 131.434, 161.650],
  ["M9", 131.434, 166.650],
  ["M9", 136.434, 156.650],
  ["M9", 136.434, 161.650],
  ["M9", 136.434, 166.650],
  ["M9", 226.434, 156.650],
  ["M9", 226.434, 161.650],
  ["M9", 226.434, 166.650],
  ["M9", 231.434, 156.650],
  ["M9", 231.434, 161.650],
  ["M9", 231.434, 166.650],
  ["M9", 236.434, 156.650],
  ["M9", 236.434, 161.650],
  ["M9", 236.434, 166.650],
  ["M9", 326.434, 156.650],
  ["M9", 326.434, 161.650],
  ["M9", 326.434, 166.650],
  ["M9", 331.434, 156.650],
  ["M9", 331.434, 161.650],
  ["M9", 331.434, 166.650],
  ["M9", 336.434, 156.650],
  ["M9", 336.434, 161.650],
  ["M9", 336.434, 166.650],
  ["M9", 426.434, 156.650],
  ["M9", 426.434, 161.650],
  ["M9", 426.434, 166.650],
  ["M9", 431.434, 156.650],
  ["M9", 431.434, 161.650],
  ["M9", 431.434, 166.650],
  ["M9", 436.434, 156.650],
  ["M9", 436.434, 161.650],
  ["M9", 436.434, 166.650],
  ["M9", 526.434, 156.650],
  ["M9", 526.434, 161.650],
  ["M9", 526.434, 166.650],
  ["M9", 531.434, 156.650],
  ["M9", 531.434, 161.650],
  ["M9", 531.434, 166.650],
  ["M9", 536.434, 156.650],
  ["M9", 536.434, 161.650],
  ["M9", 536.434, 166.650],
  ["M9", 626.434, 156.650],
  ["M9", 626.434, 161.650],
  ["M9", 626.434, 166.650],
  ["M9", 631.434, 156.650],
  ["M9", 631.434, 161.650],
  ["M9", 631.434, 166.650],
  ["M9", 636.434, 156.650],
  ["M9", 636.434, 161.650],
  ["M9", 636.434, 166.650],
  ["M9", 76.434, 206.650],
  ["M9", 76.434, 214.550],
  ["M9", 76.434, 219.550],
  ["M9", 81.434, 206.650],
  ["M9", 81.434, 214.550],
  ["M9", 81.434, 219.550],
  ["M9", 86.434, 206.650],
  ["M9", 86.434, 214.550],
  ["M9", 86.434, 219.550],
  ["M9", 176.434, 206.650],
  ["M9", 176.434, 214.550],
  ["M9", 176.434, 219.550],
  ["M9", 181.434, 206.650],
  ["M9", 181.434, 214.550],
  ["M9", 181.434, 219.550],
  ["M9", 186.434, 206.650],
  ["M9", 186.434, 214.550],
  ["M9", 186.434, 219.550],
  ["M9", 276.434, 206.650],
  ["M9", 276.434, 214.550],
  ["M9", 276.434, 219.550],
  ["M9", 281.434, 206.650],
  ["M9", 281.434, 214.550],
  ["M9", 281.434, 219.550],
  ["M9", 286.434, 206.650],
  ["M9", 286.434, 214.550],
  ["M9", 286.434, 219.550],
  ["M9", 376.434, 206.650],
  ["M9", 376.434, 214.550],
  ["M9", 376.434, 219.550],
  ["M9", 381.434, 206.650],
  ["M9", 381.434, 214.550],
  ["M9", 381.434, 219.550],
  ["M9", 386.434, 206.650],
  ["M9", 386.434, 214.550],
  ["M9", 386.434, 219.550],
  ["M9", 476.434, 206.650],
  ["M9", 476.434, 214.550],
  ["M9", 476.434, 219.550],
  ["M9", 481.434, 206.650],
  ["M9", 481.434, 214.550],
  ["M9", 481.434, 219.550],
  ["M9", 486.434, 206.650],
  ["M9", 486.434, 214.550],
  ["M9", 486.434, 219.550],
  ["M9", 576.434, 206.650],
  ["M9", 576.434, 214.550],
  ["M9", 576.434, 219.550],
  ["M9", 581.434, 206.650],
  ["M9", 581.434, 214.550],
  ["M9", 581.434, 219.550],
  ["M9", 586.434, 206.650],
  ["M9", 586.434, 214.550],
  ["M9", 586.434, 219.550],
  ["M9", 26.434, 254.550],
  ["M9", 26.434, 259.550],
  ["M9", 26.434, 264.550],
  ["M9", 26.434, 269.550],
  ["M9", 31.434, 254.550],
  ["M9", 31.434, 259.550],
  ["M9", 31.434, 264.550],
  ["M9", 31.434, 269.550],
  ["M9", 36.434, 254.550],
  ["M9", 36.434, 259.550],
  ["M9", 36.434, 264.550],
  ["M9", 36.434, 269.550],
  ["M9", 126.434, 254.550],
  ["M9", 126.434, 259.550],
  ["M9", 126.434, 264.550],
  ["M9", 126.434, 269.550],
  ["M9", 131.434, 254.550],
  ["M9", 131.434, 259.550],
  ["M9", 131.434, 264.550],
  ["M9", 131.434, 269.550],
  ["M9", 136.434, 254.550],
  ["M9", 136.434, 259.550],
  ["M9", 136.434, 264.550],
  ["M9", 136.434, 269.550],
  ["M9", 226.434, 254.550],
  ["M9", 226.434, 259.550],
  ["M9", 226.434, 264.550],
  ["M9", 226.434, 269.550],
  ["M9", 231.434, 254.550],
  ["M9", 231.434, 259.550],
  ["M9", 231.434, 264.550],
  ["M9", 231.434, 269.550],
  ["M9", 236.434, 254.550],
  ["M9", 236.434, 259.550],
  ["M9", 236.434, 264.550],
  ["M9", 236.434, 269.550],
  ["M9", 326.434, 254.550],
  ["M9", 326.434, 259.550],
  ["M9", 326.434, 264.550],
  ["M9", 326.434, 269.550],
  ["M9", 331.434, 254.550],
  ["M9", 331.434, 259.550],
  ["M9", 331.434, 264.550],
  ["M9", 331.434, 269.550],
  ["M9", 336.434, 254.550],
  ["M9", 336.434, 259.550],
  ["M9", 336.434, 264.550],
  ["M9", 336.434, 269.550],
  ["M9", 426.434, 254.550],
  ["M9", 426.434, 259.550],
  ["M9", 426.434, 264.550],
  ["M9", 426.434, 269.550],
  ["M9", 431.434, 254.550],
  ["M9", 431.434, 259.550],
  ["M9", 431.434, 264.550],
  ["M9", 431.434, 269.550],
  ["M9", 436.434, 254.550],
  ["M9", 436.434, 259.550],
  ["M9", 436.434, 264.550],
  ["M9", 436.434, 269.550],
  ["M9", 526.434, 254.550],
  ["M9", 526.434, 259.550],
  ["M9", 526.434, 264.550],
  ["M9", 526.434, 269.550],
  ["M9", 531.434, 254.550],
  ["M9", 531.434, 259.550],
  ["M9", 531.434, 264.550],
  ["M9", 531.434, 269.550],
  ["M9", 536.434, 254.550],
  ["M9", 536.434, 259.550],
  ["M9", 536.434, 264.550],
  ["M9", 536.434, 269.550],
  ["M9", 626.434, 254.550],
  ["M9", 626.434, 259.550],
  ["M9", 626.434, 264.550],
  ["M9", 626.434, 269.550],
  ["M9", 631.434, 254.550],
  ["M9", 631.434, 259.550],
  ["M9", 631.434, 264.550],
  ["M9", 631.434, 269.550],
  ["M9", 636.434, 254.550],
  ["M9", 636.434, 259.550],
  ["M9", 636.434, 264.550],
  ["M9", 636.434, 269.550],
  ["M9", 76.434, 304.550],
  ["M9", 76.434, 309.550],
  ["M9", 76.434, 314.550],
  ["M9", 76.434, 319.550],
  ["M9", 81.434, 304.550],
  ["M9", 81.434, 309.550],
  ["M9", 81.434, 314.550],
  ["M9", 81.434, 319.550],
  ["M9", 86.434, 304.550],
  ["M9", 86.434, 309.550],
  ["M9", 86.434, 314.550],
  ["M9", 86.434, 319.550],
  ["M9", 176.434, 304.550],
  ["M9", 176.434, 309.550],
  ["M9", 176.434, 314.550],
  ["M9", 176.434, 319.550],
  ["M9", 181.434, 304.550],
  ["M9", 181.434, 309.550],
  ["M9", 181.434, 314.550],
  ["M9", 181.434, 319.550],
  ["M9", 186.434, 304.550],
  ["M9", 186.434, 309.550],
  ["M9", 186.434, 314.550],
  ["M9", 186.434, 319.550],
  ["M9", 276.434, 304.550],
  ["M9", 276.434, 309.550],
  ["M9", 276.434, 314.550],
  ["M9", 276.434, 319.550],
  ["M9", 281.434, 304.550],
  ["M9", 281.434, 309.550],
  ["M9", 281.434, 314.550],
  ["M9", 281.434, 319.550],
  ["M9", 286.434, 304.550],
  ["M9", 286.434, 309.550],
  ["M9", 286.434, 314.550],
  ["M9", 286.434, 319.550],
  ["M9", 376.434, 304.550],
  ["M9", 376.434, 309.550],
  ["M9", 376.434, 314.550],
  ["M9", 376.434, 319.550],
  ["M9", 381.434, 304.550],
  ["M9", 381.434, 309.550],
  ["M9", 381.434, 314.550],
  ["M9", 381.434, 319.550],
  ["M9", 386.434, 304.550],
  ["M9", 386.434, 309.550],
  ["M9", 386.434, 314.550],
  ["M9", 386.434, 319.550],
  ["M9", 476.434, 304.550],
  ["M9", 476.434, 309.550],
  ["M9", 476.434, 314.550],
  ["M9", 476.434, 319.550],
  ["M9", 481.434, 304.550],
  ["M9", 481.434, 309.550],
  ["M9", 481.434, 314.550],
  ["M9", 481.434, 319.550],
  ["M9", 486.434, 304.550],
  ["M9", 486.434, 309.550],
  ["M9", 486.434, 314.550],
  ["M9", 486.434, 319.550],
  ["M9", 576.434, 304.550],
  ["M9", 576.434, 309.550],
  ["M9", 576.434, 314.550],
  ["M9", 576.434, 319.550],
  ["M9", 581.434, 304.550],
  ["M9", 581.434, 309.550],
  ["M9", 581.434, 314.550],
  ["M9", 581.434, 319.550],
  ["M9", 586.434, 304.550],
  ["M9", 586.434, 309.550],
  ["M9", 586.434, 314.550],
  ["M9", 586.434, 319.550],
  ["M9", 26.434, 354.550],
  ["M9", 26.434, 359.550],
  ["M9", 26.434, 364.550],
  ["M9", 31.434, 354.550],
  ["M9", 31.434, 359.550],
  ["M9", 31.434, 364.550],
  ["M9", 36.434, 354.550],
  ["M9", 36.434, 359.550],
  ["M9", 36.434, 364.550],
  ["M9", 126.434, 354.550],
  ["M9", 126.434, 359.550],
  ["M9", 126.434, 364.550],
  ["M9", 131.434, 354.550],
  ["M9", 131.434, 359.550],
  ["M9", 131.434, 364.550],
  ["M9", 136.434, 354.550],
  ["M9", 136.434, 359.550],
  ["M9", 136.434, 364.550],
  ["M9", 226.434, 354.550],
  ["M9", 226.434, 359.550],
  ["M9", 226.434, 364.550],
  ["M9", 231.434, 354.550],
  ["M9", 231.434, 359.550],
  ["M9", 231.434, 364.550],
  ["M9", 236.434, 354.550],
  ["M9", 236.434, 359.550],
  ["M9", 236.434, 364.550],
  ["M9", 326.434, 354.550],
  ["M9", 326.434, 359.550],
  ["M9", 326.434, 364.550],
  ["M9", 331.434, 354.550],
  ["M9", 331.434, 359.550],
  ["M9", 331.434, 364.550],
  ["M9", 336.434, 354.550],
  ["M9", 336.434, 359.550],
  ["M9", 336.434, 364.550],
  ["M9", 426.434, 354.550],
  ["M9", 426.434, 359.550],
  ["M9", 426.434, 364.550],
  ["M9", 431.434, 354.550],
  ["M9", 431.434, 359.550],
  ["M9", 431.434, 364.550],
  ["M9", 436.434, 354.550],
  ["M9", 436.434, 359.550],
  ["M9", 436.434, 364.550],
  ["M9", 526.434, 354.550],
  ["M9", 526.434, 359.550],
  ["M9", 526.434, 364.550],
  ["M9", 531.434, 354.550],
  ["M9", 531.434, 359.550],
  ["M9", 531.434, 364.550],
  ["M9", 536.434, 354.550],
  ["M9", 536.434, 359.550],
  ["M9", 536.434, 364.550],
  ["M9", 626.434, 354.550],
  ["M9", 626.434, 359.550],
  ["M9", 626.434, 364.550],
  ["M9", 631.434, 354.550],
  ["M9", 631.434, 359.550],
  ["M9", 631.434, 364.550],
  ["M9", 636.434, 354.550],
  ["M9", 636.434, 359.550],
  ["M9", 636.434, 364.550],
]
# end of the generated power sources
