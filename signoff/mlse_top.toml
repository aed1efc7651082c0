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
  ["M9", 8.934, 9.150],
  ["M9", 8.934, 14.150],
  ["M9", 8.934, 19.150],
  ["M9", 13.934, 9.150],
  ["M9", 13.934, 14.150],
  ["M9", 13.934, 19.150],
  ["M9", 103.934, 9.150],
  ["M9", 103.934, 14.150],
  ["M9", 103.934, 19.150],
  ["M9", 108.934, 9.150],
  ["M9", 108.934, 14.150],
  ["M9", 108.934, 19.150],
  ["M9", 113.934, 9.150],
  ["M9", 113.934, 14.150],
  ["M9", 113.934, 19.150],
  ["M9", 203.934, 9.150],
  ["M9", 203.934, 14.150],
  ["M9", 203.934, 19.150],
  ["M9", 208.934, 9.150],
  ["M9", 208.934, 14.150],
  ["M9", 208.934, 19.150],
  ["M9", 213.934, 9.150],
  ["M9", 213.934, 14.150],
  ["M9", 213.934, 19.150],
  ["M9", 303.934, 9.150],
  ["M9", 303.934, 14.150],
  ["M9", 303.934, 19.150],
  ["M9", 308.934, 9.150],
  ["M9", 308.934, 14.150],
  ["M9", 308.934, 19.150],
  ["M9", 313.934, 9.150],
  ["M9", 313.934, 14.150],
  ["M9", 313.934, 19.150],
  ["M9", 403.934, 9.150],
  ["M9", 403.934, 14.150],
  ["M9", 403.934, 19.150],
  ["M9", 408.934, 9.150],
  ["M9", 408.934, 14.150],
  ["M9", 408.934, 19.150],
  ["M9", 413.934, 9.150],
  ["M9", 413.934, 14.150],
  ["M9", 413.934, 19.150],
  ["M9", 503.934, 9.150],
  ["M9", 503.934, 14.150],
  ["M9", 503.934, 19.150],
  ["M9", 508.934, 9.150],
  ["M9", 508.934, 14.150],
  ["M9", 508.934, 19.150],
  ["M9", 513.934, 9.150],
  ["M9", 513.934, 14.150],
  ["M9", 513.934, 19.150],
  ["M9", 603.934, 9.150],
  ["M9", 603.934, 14.150],
  ["M9", 603.934, 19.150],
  ["M9", 608.934, 9.150],
  ["M9", 608.934, 14.150],
  ["M9", 608.934, 19.150],
  ["M9", 613.934, 9.150],
  ["M9", 613.934, 14.150],
  ["M9", 613.934, 19.150],
  ["M9", 53.934, 59.150],
  ["M9", 53.934, 64.150],
  ["M9", 53.934, 69.150],
  ["M9", 58.934, 59.150],
  ["M9", 58.934, 64.150],
  ["M9", 58.934, 69.150],
  ["M9", 63.934, 59.150],
  ["M9", 63.934, 64.150],
  ["M9", 63.934, 69.150],
  ["M9", 153.934, 59.150],
  ["M9", 153.934, 64.150],
  ["M9", 153.934, 69.150],
  ["M9", 158.934, 59.150],
  ["M9", 158.934, 64.150],
  ["M9", 158.934, 69.150],
  ["M9", 163.934, 59.150],
  ["M9", 163.934, 64.150],
  ["M9", 163.934, 69.150],
  ["M9", 253.934, 59.150],
  ["M9", 253.934, 64.150],
  ["M9", 253.934, 69.150],
  ["M9", 258.934, 59.150],
  ["M9", 258.934, 64.150],
  ["M9", 258.934, 69.150],
  ["M9", 263.934, 59.150],
  ["M9", 263.934, 64.150],
  ["M9", 263.934, 69.150],
  ["M9", 353.934, 59.150],
  ["M9", 353.934, 64.150],
  ["M9", 353.934, 69.150],
  ["M9", 358.934, 59.150],
  ["M9", 358.934, 64.150],
  ["M9", 358.934, 69.150],
  ["M9", 363.934, 59.150],
  ["M9", 363.934, 64.150],
  ["M9", 363.934, 69.150],
  ["M9", 453.934, 59.150],
  ["M9", 453.934, 64.150],
  ["M9", 453.934, 69.150],
  ["M9", 458.934, 59.150],
  ["M9", 458.934, 64.150],
  ["M9", 458.934, 69.150],
  ["M9", 463.934, 59.150],
  ["M9", 463.934, 64.150],
  ["M9", 463.934, 69.150],
  ["M9", 553.934, 59.150],
  ["M9", 553.934, 64.150],
  ["M9", 553.934, 69.150],
  ["M9", 558.934, 59.150],
  ["M9", 558.934, 64.150],
  ["M9", 558.934, 69.150],
  ["M9", 563.934, 59.150],
  ["M9", 563.934, 64.150],
  ["M9", 563.934, 69.150],
  ["M9", 653.934, 59.150],
  ["M9", 653.934, 64.150],
  ["M9", 653.934, 69.150],
  ["M9", 658.934, 59.150],
  ["M9", 658.934, 64.150],
  ["M9", 658.934, 69.150],
  ["M9", 8.934, 109.150],
  ["M9", 8.934, 114.150],
  ["M9", 8.934, 119.150],
  ["M9", 13.934, 109.150],
  ["M9", 13.934, 114.150],
  ["M9", 13.934, 119.150],
  ["M9", 103.934, 109.150],
  ["M9", 103.934, 114.150],
  ["M9", 103.934, 119.150],
  ["M9", 108.934, 109.150],
  ["M9", 108.934, 114.150],
  ["M9", 108.934, 119.150],
  ["M9", 113.934, 109.150],
  ["M9", 113.934, 114.150],
  ["M9", 113.934, 119.150],
  ["M9", 203.934, 109.150],
  ["M9", 203.934, 114.150],
  ["M9", 203.934, 119.150],
  ["M9", 208.934, 109.150],
  ["M9", 208.934, 114.150],
  ["M9", 208.934, 119.150],
  ["M9", 213.934, 109.150],
  ["M9", 213.934, 114.150],
  ["M9", 213.934, 119.150],
  ["M9", 303.934, 109.150],
  ["M9", 303.934, 114.150],
  ["M9", 303.934, 119.150],
  ["M9", 308.934, 109.150],
  ["M9", 308.934, 114.150],
  ["M9", 308.934, 119.150],
  ["M9", 313.934, 109.150],
  ["M9", 313.934, 114.150],
  ["M9", 313.934, 119.150],
  ["M9", 403.934, 109.150],
  ["M9", 403.934, 114.150],
  ["M9", 403.934, 119.150],
  ["M9", 408.934, 109.150],
  ["M9", 408.934, 114.150],
  ["M9", 408.934, 119.150],
  ["M9", 413.934, 109.150],
  ["M9", 413.934, 114.150],
  ["M9", 413.934, 119.150],
  ["M9", 503.934, 109.150],
  ["M9", 503.934, 114.150],
  ["M9", 503.934, 119.150],
  ["M9", 508.934, 109.150],
  ["M9", 508.934, 114.150],
  ["M9", 508.934, 119.150],
  ["M9", 513.934, 109.150],
  ["M9", 513.934, 114.150],
  ["M9", 513.934, 119.150],
  ["M9", 603.934, 109.150],
  ["M9", 603.934, 114.150],
  ["M9", 603.934, 119.150],
  ["M9", 608.934, 109.150],
  ["M9", 608.934, 114.150],
  ["M9", 608.934, 119.150],
  ["M9", 613.934, 109.150],
  ["M9", 613.934, 114.150],
  ["M9", 613.934, 119.150],
  ["M9", 53.934, 159.150],
  ["M9", 53.934, 164.150],
  ["M9", 53.934, 169.150],
  ["M9", 58.934, 159.150],
  ["M9", 58.934, 164.150],
  ["M9", 58.934, 169.150],
  ["M9", 63.934, 159.150],
  ["M9", 63.934, 164.150],
  ["M9", 63.934, 169.150],
  ["M9", 153.934, 159.150],
  ["M9", 153.934, 164.150],
  ["M9", 153.934, 169.150],
  ["M9", 158.934, 159.150],
  ["M9", 158.934, 164.150],
  ["M9", 158.934, 169.150],
  ["M9", 163.934, 159.150],
  ["M9", 163.934, 164.150],
  ["M9", 163.934, 169.150],
  ["M9", 253.934, 159.150],
  ["M9", 253.934, 164.150],
  ["M9", 253.934, 169.150],
  ["M9", 258.934, 159.150],
  ["M9", 258.934, 164.150],
  ["M9", 258.934, 169.150],
  ["M9", 263.934, 159.150],
  ["M9", 263.934, 164.150],
  ["M9", 263.934, 169.150],
  ["M9", 353.934, 159.150],
  ["M9", 353.934, 164.150],
  ["M9", 353.934, 169.150],
  ["M9", 358.934, 159.150],
  ["M9", 358.934, 164.150],
  ["M9", 358.934, 169.150],
  ["M9", 363.934, 159.150],
  ["M9", 363.934, 164.150],
  ["M9", 363.934, 169.150],
  ["M9", 453.934, 159.150],
  ["M9", 453.934, 164.150],
  ["M9", 453.934, 169.150],
  ["M9", 458.934, 159.150],
  ["M9", 458.934, 164.150],
  ["M9", 458.934, 169.150],
  ["M9", 463.934, 159.150],
  ["M9", 463.934, 164.150],
  ["M9", 463.934, 169.150],
  ["M9", 553.934, 159.150],
  ["M9", 553.934, 164.150],
  ["M9", 553.934, 169.150],
  ["M9", 558.934, 159.150],
  ["M9", 558.934, 164.150],
  ["M9", 558.934, 169.150],
  ["M9", 563.934, 159.150],
  ["M9", 563.934, 164.150],
  ["M9", 563.934, 169.150],
  ["M9", 653.934, 159.150],
  ["M9", 653.934, 164.150],
  ["M9", 653.934, 169.150],
  ["M9", 658.934, 159.150],
  ["M9", 658.934, 164.150],
  ["M9", 658.934, 169.150],
]
sources.VDD_SW = [
  ["M9", 8.934, 218.130],
  ["M9", 13.934, 218.130],
  ["M9", 103.934, 218.130],
  ["M9", 108.934, 218.130],
  ["M9", 113.934, 218.130],
  ["M9", 203.934, 218.130],
  ["M9", 208.934, 218.130],
  ["M9", 213.934, 218.130],
  ["M9", 303.934, 218.130],
  ["M9", 308.934, 218.130],
  ["M9", 313.934, 218.130],
  ["M9", 403.934, 218.130],
  ["M9", 408.934, 218.130],
  ["M9", 413.934, 218.130],
  ["M9", 503.934, 218.130],
  ["M9", 508.934, 218.130],
  ["M9", 513.934, 218.130],
  ["M9", 603.934, 218.130],
  ["M9", 608.934, 218.130],
  ["M9", 613.934, 218.130],
  ["M9", 53.934, 258.130],
  ["M9", 53.934, 263.130],
  ["M9", 53.934, 268.130],
  ["M9", 58.934, 258.130],
  ["M9", 58.934, 263.130],
  ["M9", 58.934, 268.130],
  ["M9", 63.934, 258.130],
  ["M9", 63.934, 263.130],
  ["M9", 63.934, 268.130],
  ["M9", 153.934, 258.130],
  ["M9", 153.934, 263.130],
  ["M9", 153.934, 268.130],
  ["M9", 158.934, 258.130],
  ["M9", 158.934, 263.130],
  ["M9", 158.934, 268.130],
  ["M9", 163.934, 258.130],
  ["M9", 163.934, 263.130],
  ["M9", 163.934, 268.130],
  ["M9", 253.934, 258.130],
  ["M9", 253.934, 263.130],
  ["M9", 253.934, 268.130],
  ["M9", 258.934, 258.130],
  ["M9", 258.934, 263.130],
  ["M9", 258.934, 268.130],
  ["M9", 263.934, 258.130],
  ["M9", 263.934, 263.130],
  ["M9", 263.934, 268.130],
  ["M9", 353.934, 258.130],
  ["M9", 353.934, 263.130],
  ["M9", 353.934, 268.130],
  ["M9", 358.934, 258.130],
  ["M9", 358.934, 263.130],
  ["M9", 358.934, 268.130],
  ["M9", 363.934, 258.130],
  ["M9", 363.934, 263.130],
  ["M9", 363.934, 268.130],
  ["M9", 453.934, 258.130],
  ["M9", 453.934, 263.130],
  ["M9", 453.934, 268.130],
  ["M9", 458.934, 258.130],
  ["M9", 458.934, 263.130],
  ["M9", 458.934, 268.130],
  ["M9", 463.934, 258.130],
  ["M9", 463.934, 263.130],
  ["M9", 463.934, 268.130],
  ["M9", 553.934, 258.130],
  ["M9", 553.934, 263.130],
  ["M9", 553.934, 268.130],
  ["M9", 558.934, 258.130],
  ["M9", 558.934, 263.130],
  ["M9", 558.934, 268.130],
  ["M9", 563.934, 258.130],
  ["M9", 563.934, 263.130],
  ["M9", 563.934, 268.130],
  ["M9", 653.934, 258.130],
  ["M9", 653.934, 263.130],
  ["M9", 653.934, 268.130],
  ["M9", 658.934, 258.130],
  ["M9", 658.934, 263.130],
  ["M9", 658.934, 268.130],
  ["M9", 8.934, 308.130],
  ["M9", 8.934, 313.130],
  ["M9", 8.934, 318.130],
  ["M9", 13.934, 308.130],
  ["M9", 13.934, 313.130],
  ["M9", 13.934, 318.130],
  ["M9", 103.934, 308.130],
  ["M9", 103.934, 313.130],
  ["M9", 103.934, 318.130],
  ["M9", 108.934, 308.130],
  ["M9", 108.934, 313.130],
  ["M9", 108.934, 318.130],
  ["M9", 113.934, 308.130],
  ["M9", 113.934, 313.130],
  ["M9", 113.934, 318.130],
  ["M9", 203.934, 308.130],
  ["M9", 203.934, 313.130],
  ["M9", 203.934, 318.130],
  ["M9", 208.934, 308.130],
  ["M9", 208.934, 313.130],
  ["M9", 208.934, 318.130],
  ["M9", 213.934, 308.130],
  ["M9", 213.934, 313.130],
  ["M9", 213.934, 318.130],
  ["M9", 303.934, 308.130],
  ["M9", 303.934, 313.130],
  ["M9", 303.934, 318.130],
  ["M9", 308.934, 308.130],
  ["M9", 308.934, 313.130],
  ["M9", 308.934, 318.130],
  ["M9", 313.934, 308.130],
  ["M9", 313.934, 313.130],
  ["M9", 313.934, 318.130],
  ["M9", 403.934, 308.130],
  ["M9", 403.934, 313.130],
  ["M9", 403.934, 318.130],
  ["M9", 408.934, 308.130],
  ["M9", 408.934, 313.130],
  ["M9", 408.934, 318.130],
  ["M9", 413.934, 308.130],
  ["M9", 413.934, 313.130],
  ["M9", 413.934, 318.130],
  ["M9", 503.934, 308.130],
  ["M9", 503.934, 313.130],
  ["M9", 503.934, 318.130],
  ["M9", 508.934, 308.130],
  ["M9", 508.934, 313.130],
  ["M9", 508.934, 318.130],
  ["M9", 513.934, 308.130],
  ["M9", 513.934, 313.130],
  ["M9", 513.934, 318.130],
  ["M9", 603.934, 308.130],
  ["M9", 603.934, 313.130],
  ["M9", 603.934, 318.130],
  ["M9", 608.934, 308.130],
  ["M9", 608.934, 313.130],
  ["M9", 608.934, 318.130],
  ["M9", 613.934, 308.130],
  ["M9", 613.934, 313.130],
  ["M9", 613.934, 318.130],
  ["M9", 53.934, 358.130],
  ["M9", 53.934, 363.130],
  ["M9", 53.934, 368.130],
  ["M9", 58.934, 358.130],
  ["M9", 58.934, 363.130],
  ["M9", 58.934, 368.130],
  ["M9", 63.934, 358.130],
  ["M9", 63.934, 363.130],
  ["M9", 63.934, 368.130],
  ["M9", 153.934, 358.130],
  ["M9", 153.934, 363.130],
  ["M9", 153.934, 368.130],
  ["M9", 158.934, 358.130],
  ["M9", 158.934, 363.130],
  ["M9", 158.934, 368.130],
  ["M9", 163.934, 358.130],
  ["M9", 163.934, 363.130],
  ["M9", 163.934, 368.130],
  ["M9", 253.934, 358.130],
  ["M9", 253.934, 363.130],
  ["M9", 253.934, 368.130],
  ["M9", 258.934, 358.130],
  ["M9", 258.934, 363.130],
  ["M9", 258.934, 368.130],
  ["M9", 263.934, 358.130],
  ["M9", 263.934, 363.130],
  ["M9", 263.934, 368.130],
  ["M9", 353.934, 358.130],
  ["M9", 353.934, 363.130],
  ["M9", 353.934, 368.130],
  ["M9", 358.934, 358.130],
  ["M9", 358.934, 363.130],
  ["M9", 358.934, 368.130],
  ["M9", 363.934, 358.130],
  ["M9", 363.934, 363.130],
  ["M9", 363.934, 368.130],
  ["M9", 453.934, 358.130],
  ["M9", 453.934, 363.130],
  ["M9", 453.934, 368.130],
  ["M9", 458.934, 358.130],
  ["M9", 458.934, 363.130],
  ["M9", 458.934, 368.130],
  ["M9", 463.934, 358.130],
  ["M9", 463.934, 363.130],
  ["M9", 463.934, 368.130],
  ["M9", 553.934, 358.130],
  ["M9", 553.934, 363.130],
  ["M9", 553.934, 368.130],
  ["M9", 558.934, 358.130],
  ["M9", 558.934, 363.130],
  ["M9", 558.934, 368.130],
  ["M9", 563.934, 358.130],
  ["M9", 563.934, 363.130],
  ["M9", 563.934, 368.130],
  ["M9", 653.934, 358.130],
  ["M9", 653.934, 363.130],
  ["M9", 653.934, 368.130],
  ["M9", 658.934, 358.130],
  ["M9", 658.934, 363.130],
  ["M9", 658.934, 368.130],
]
sources.VSS = [
  ["M9", 51.434, 6.650],
  ["M9", 51.434, 11.650],
  ["M9", 51.434, 16.650],
  ["M9", 51.434, 21.650],
  ["M9", 56.434, 6.650],
  ["M9", 56.434, 11.650],
  ["M9", 56.434, 16.650],
  ["M9", 56.434, 21.650],
  ["M9", 61.434, 6.650],
  ["M9", 61.434, 11.650],
  ["M9", 61.434, 16.650],
  ["M9", 61.434, 21.650],
  ["M9", 66.434, 6.650],
  ["M9", 66.434, 11.650],
  ["M9", 66.434, 16.650],
  ["M9", 66.434, 21.650],
  ["M9", 151.434, 6.650],
  ["M9", 151.434, 11.650],
  ["M9", 151.434, 16.650],
  ["M9", 151.434, 21.650],
  ["M9", 156.434, 6.650],
  ["M9", 156.434, 11.650],
  ["M9", 156.434, 16.650],
  ["M9", 156.434, 21.650],
  ["M9", 161.434, 6.650],
  ["M9", 161.434, 11.650],
  ["M9", 161.434, 16.650],
  ["M9", 161.434, 21.650],
  ["M9", 166.434, 6.650],
  ["M9", 166.434, 11.650],
  ["M9", 166.434, 16.650],
  ["M9", 166.434, 21.650],
  ["M9", 251.434, 6.650],
  ["M9", 251.434, 11.650],
  ["M9", 251.434, 16.650],
  ["M9", 251.434, 21.650],
  ["M9", 256.434, 6.650],
  ["M9", 256.434, 11.650],
  ["M9", 256.434, 16.650],
  ["M9", 256.434, 21.650],
  ["M9", 261.434, 6.650],
  ["M9", 261.434, 11.650],
  ["M9", 261.434, 16.650],
  ["M9", 261.434, 21.650],
  ["M9", 266.434, 6.650],
  ["M9", 266.434, 11.650],
  ["M9", 266.434, 16.650],
  ["M9", 266.434, 21.650],
  ["M9", 351.434, 6.650],
  ["M9", 351.434, 11.650],
  ["M9", 351.434, 16.650],
  ["M9", 351.434, 21.650],
  ["M9", 356.434, 6.650],
  ["M9", 356.434, 11.650],
  ["M9", 356.434, 16.650],
  ["M9", 356.434, 21.650],
  ["M9", 361.434, 6.650],
  ["M9", 361.434, 11.650],
  ["M9", 361.434, 16.650],
  ["M9", 361.434, 21.650],
  ["M9", 366.434, 6.650],
  ["M9", 366.434, 11.650],
  ["M9", 366.434, 16.650],
  ["M9", 366.434, 21.650],
  ["M9", 451.434, 6.650],
  ["M9", 451.434, 11.650],
  ["M9", 451.434, 16.650],
  ["M9", 451.434, 21.650],
  ["M9", 456.434, 6.650],
  ["M9", 456.434, 11.650],
  ["M9", 456.434, 16.650],
  ["M9", 456.434, 21.650],
  ["M9", 461.434, 6.650],
  ["M9", 461.434, 11.650],
  ["M9", 461.434, 16.650],
  ["M9", 461.434, 21.650],
  ["M9", 466.434, 6.650],
  ["M9", 466.434, 11.650],
  ["M9", 466.434, 16.650],
  ["M9", 466.434, 21.650],
  ["M9", 551.434, 6.650],
  ["M9", 551.434, 11.650],
  ["M9", 551.434, 16.650],
  ["M9", 551.434, 21.650],
  ["M9", 556.434, 6.650],
  ["M9", 556.434, 11.650],
  ["M9", 556.434, 16.650],
  ["M9", 556.434, 21.650],
  ["M9", 561.434, 6.650],
  ["M9", 561.434, 11.650],
  ["M9", 561.434, 16.650],
  ["M9", 561.434, 21.650],
  ["M9", 566.434, 6.650],
  ["M9", 566.434, 11.650],
  ["M9", 566.434, 16.650],
  ["M9", 566.434, 21.650],
  ["M9", 651.434, 6.650],
  ["M9", 651.434, 11.650],
  ["M9", 651.434, 16.650],
  ["M9", 651.434, 21.650],
  ["M9", 656.434, 6.650],
  ["M9", 656.434, 11.650],
  ["M9", 656.434, 16.650],
  ["M9", 656.434, 21.650],
  ["M9", 661.434, 6.650],
  ["M9", 661.434, 11.650],
  ["M9", 661.434, 16.650],
  ["M9", 661.434, 21.650],
  ["M9", 6.434, 56.650],
  ["M9", 6.434, 61.650],
  ["M9", 6.434, 66.650],
  ["M9", 6.434, 71.650],
  ["M9", 11.434, 56.650],
  ["M9", 11.434, 61.650],
  ["M9", 11.434, 66.650],
  ["M9", 11.434, 71.650],
  ["M9", 16.434, 56.650],
  ["M9", 16.434, 61.650],
  ["M9", 16.434, 66.650],
  ["M9", 16.434, 71.650],
  ["M9", 101.434, 56.650],
  ["M9", 101.434, 61.650],
  ["M9", 101.434, 66.650],
  ["M9", 101.434, 71.650],
  ["M9", 106.434, 56.650],
  ["M9", 106.434, 61.650],
  ["M9", 106.434, 66.650],
  ["M9", 106.434, 71.650],
  ["M9", 111.434, 56.650],
  ["M9", 111.434, 61.650],
  ["M9", 111.434, 66.650],
  ["M9", 111.434, 71.650],
  ["M9", 116.434, 56.650],
  ["M9", 116.434, 61.650],
  ["M9", 116.434, 66.650],
  ["M9", 116.434, 71.650],
  ["M9", 201.434, 56.650],
  ["M9", 201.434, 61.650],
  ["M9", 201.434, 66.650],
  ["M9", 201.434, 71.650],
  ["M9", 206.434, 56.650],
  ["M9", 206.434, 61.650],
  ["M9", 206.434, 66.650],
  ["M9", 206.434, 71.650],
  ["M9", 211.434, 56.650],
  ["M9", 211.434, 61.650],
  ["M9", 211.434, 66.650],
  ["M9", 211.434, 71.650],
  ["M9", 216.434, 56.650],
  ["M9", 216.434, 61.650],
  ["M9", 216.434, 66.650],
  ["M9", 216.434, 71.650],
  ["M9", 301.434, 56.650],
  ["M9", 301.434, 61.650],
  ["M9", 301.434, 66.650],
  ["M9", 301.434, 71.650],
  ["M9", 306.434, 56.650],
  ["M9", 306.434, 61.650],
  ["M9", 306.434, 66.650],
  ["M9", 306.434, 71.650],
  ["M9", 311.434, 56.650],
  ["M9", 311.434, 61.650],
  ["M9", 311.434, 66.650],
  ["M9", 311.434, 71.650],
  ["M9", 316.434, 56.650],
  ["M9", 316.434, 61.650],
  ["M9", 316.434, 66.650],
  ["M9", 316.434, 71.650],
  ["M9", 401.434, 56.650],
  ["M9", 401.434, 61.650],
  ["M9", 401.434, 66.650],
  ["M9", 401.434, 71.650],
  ["M9", 406.434, 56.650],
  ["M9", 406.434, 61.650],
  ["M9", 406.434, 66.650],
  ["M9", 406.434, 71.650],
  ["M9", 411.434, 56.650],
  ["M9", 411.434, 61.650],
  ["M9", 411.434, 66.650],
  ["M9", 411.434, 71.650],
  ["M9", 416.434, 56.650],
  ["M9", 416.434, 61.650],
  ["M9", 416.434, 66.650],
  ["M9", 416.434, 71.650],
  ["M9", 501.434, 56.650],
  ["M9", 501.434, 61.650],
  ["M9", 501.434, 66.650],
  ["M9", 501.434, 71.650],
  ["M9", 506.434, 56.650],
  ["M9", 506.434, 61.650],
  ["M9", 506.434, 66.650],
  ["M9", 506.434, 71.650],
  ["M9", 511.434, 56.650],
  ["M9", 511.434, 61.650],
  ["M9", 511.434, 66.650],
  ["M9", 511.434, 71.650],
  ["M9", 516.434, 56.650],
  ["M9", 516.434, 61.650],
  ["M9", 516.434, 66.650],
  ["M9", 516.434, 71.650],
  ["M9", 601.434, 56.650],
  ["M9", 601.434, 61.650],
  ["M9", 601.434, 66.650],
  ["M9", 601.434, 71.650],
  ["M9", 606.434, 56.650],
  ["M9", 606.434, 61.650],
  ["M9", 606.434, 66.650],
  ["M9", 606.434, 71.650],
  ["M9", 611.434, 56.650],
  ["M9", 611.434, 61.650],
  ["M9", 611.434, 66.650],
  ["M9", 611.434, 71.650],
  ["M9", 616.434, 56.650],
  ["M9", 616.434, 61.650],
  ["M9", 616.434, 66.650],
  ["M9", 616.434, 71.650],
  ["M9", 51.434, 106.650],
  ["M9", 51.434, 111.650],
  ["M9", 51.434, 116.650],
  ["M9", 51.434, 121.650],
  ["M9", 56.434, 106.650],
  ["M9", 56.434, 111.650],
  ["M9", 56.434, 116.650],
  ["M9", 56.434, 121.650],
  ["M9", 61.434, 106.650],
  ["M9", 61.434, 111.650],
  ["M9", 61.434, 116.650],
  ["M9", 61.434, 121.650],
  ["M9", 66.434, 106.650],
  ["M9", 66.434, 111.650],
  ["M9", 66.434, 116.650],
  ["M9", 66.434, 121.650],
  ["M9", 151.434, 106.650],
  ["M9", 151.434, 111.650],
  ["M9", 151.434, 116.650],
  ["M9", 151.434, 121.650],
  ["M9", 156.434, 106.650],
  ["M9", 156.434, 111.650],
  ["M9", 156.434, 116.650],
  ["M9", 156.434, 121.650],
  ["M9", 161.434, 106.650],
  ["M9", 161.434, 111.650],
  ["M9", 161.434, 116.650],
  ["M9", 161.434, 121.650],
  ["M9", 166.434, 106.650],
  ["M9", 166.434, 111.650],
  ["M9", 166.434, 116.650],
  ["M9", 166.434, 121.650],
  ["M9", 251.434, 106.650],
  ["M9", 251.434, 111.650],
  ["M9", 251.434, 116.650],
  ["M9", 251.434, 121.650],
  ["M9", 256.434, 106.650],
  ["M9", 256.434, 111.650],
  ["M9", 256.434, 116.650],
  ["M9", 256.434, 121.650],
  ["M9", 261.434, 106.650],
  ["M9", 261.434, 111.650],
  ["M9", 261.434, 116.650],
  ["M9", 261.434, 121.650],
  ["M9", 266.434, 106.650],
  ["M9", 266.434, 111.650],
  ["M9", 266.434, 116.650],
  ["M9", 266.434, 121.650],
  ["M9", 351.434, 106.650],
  ["M9", 351.434, 111.650],
  ["M9", 351.434, 116.650],
  ["M9", 351.434, 121.650],
  ["M9", 356.434, 106.650],
  ["M9", 356.434, 111.650],
  ["M9", 356.434, 116.650],
  ["M9", 356.434, 121.650],
  ["M9", 361.434, 106.650],
  ["M9", 361.434, 111.650],
  ["M9", 361.434, 116.650],
  ["M9", 361.434, 121.650],
  ["M9", 366.434, 106.650],
  ["M9", 366.434, 111.650],
  ["M9", 366.434, 116.650],
  ["M9", 366.434, 121.650],
  ["M9", 451.434, 106.650],
  ["M9", 451.434, 111.650],
  ["M9", 451.434, 116.650],
  ["M9", 451.434, 121.650],
  ["M9", 456.434, 106.650],
  ["M9", 456.434, 111.650],
  ["M9", 456.434, 116.650],
  ["M9", 456.434, 121.650],
  ["M9", 461.434, 106.650],
  ["M9", 461.434, 111.650],
  ["M9", 461.434, 116.650],
  ["M9", 461.434, 121.650],
  ["M9", 466.434, 106.650],
  ["M9", 466.434, 111.650],
  ["M9", 466.434, 116.650],
  ["M9", 466.434, 121.650],
  ["M9", 551.434, 106.650],
  ["M9", 551.434, 111.650],
  ["M9", 551.434, 116.650],
  ["M9", 551.434, 121.650],
  ["M9", 556.434, 106.650],
  ["M9", 556.434, 111.650],
  ["M9", 556.434, 116.650],
  ["M9", 556.434, 121.650],
  ["M9", 561.434, 106.650],
  ["M9", 561.434, 111.650],
  ["M9", 561.434, 116.650],
  ["M9", 561.434, 121.650],
  ["M9", 566.434, 106.650],
  ["M9", 566.434, 111.650],
  ["M9", 566.434, 116.650],
  ["M9", 566.434, 121.650],
  ["M9", 651.434, 106.650],
  ["M9", 651.434, 111.650],
  ["M9", 651.434, 116.650],
  ["M9", 651.434, 121.650],
  ["M9", 656.434, 106.650],
  ["M9", 656.434, 111.650],
  ["M9", 656.434, 116.650],
  ["M9", 656.434, 121.650],
  ["M9", 661.434, 106.650],
  ["M9", 661.434, 111.650],
  ["M9", 661.434, 116.650],
  ["M9", 661.434, 121.650],
  ["M9", 6.434, 156.650],
  ["M9", 6.434, 161.650],
  ["M9", 6.434, 166.650],
  ["M9", 6.434, 171.650],
  ["M9", 11.434, 156.650],
  ["M9", 11.434, 161.650],
  ["M9", 11.434, 166.650],
  ["M9", 11.434, 171.650],
  ["M9", 16.434, 156.650],
  ["M9", 16.434, 161.650],
  ["M9", 16.434, 166.650],
  ["M9", 16.434, 171.650],
  ["M9", 101.434, 156.650],
  ["M9", 101.434, 161.650],
  ["M9", 101.434, 166.650],
  ["M9", 101.434, 171.650],
  ["M9", 106.434, 156.650],
  ["M9", 106.434, 161.650],
  ["M9", 106.434, 166.650],
  ["M9", 106.434, 171.650],
  ["M9", 111.434, 156.650],
  ["M9", 111.434, 161.650],
  ["M9", 111.434, 166.650],
  ["M9", 111.434, 171.650],
  ["M9", 116.434, 156.650],
  ["M9", 116.434, 161.650],
  ["M9", 116.434, 166.650],
  ["M9", 116.434, 171.650],
  ["M9", 201.434, 156.650],
  ["M9", 201.434, 161.650],
  ["M9", 201.434, 166.650],
  ["M9", 201.434, 171.650],
  ["M9", 206.434, 156.650],
  ["M9", 206.434, 161.650],
  ["M9", 206.434, 166.650],
  ["M9", 206.434, 171.650],
  ["M9", 211.434, 156.650],
  ["M9", 211.434, 161.650],
  ["M9", 211.434, 166.650],
  ["M9", 211.434, 171.650],
  ["M9", 216.434, 156.650],
  ["M9", 216.434, 161.650],
  ["M9", 216.434, 166.650],
  ["M9", 216.434, 171.650],
  ["M9", 301.434, 156.650],
  ["M9", 301.434, 161.650],
  ["M9", 301.434, 166.650],
  ["M9", 301.434, 171.650],
  ["M9", 306.434, 156.650],
  ["M9", 306.434, 161.650],
  ["M9", 306.434, 166.650],
  ["M9", 306.434, 171.650],
  ["M9", 311.434, 156.650],
  ["M9", 311.434, 161.650],
  ["M9", 311.434, 166.650],
  ["M9", 311.434, 171.650],
  ["M9", 316.434, 156.650],
  ["M9", 316.434, 161.650],
  ["M9", 316.434, 166.650],
  ["M9", 316.434, 171.650],
  ["M9", 401.434, 156.650],
  ["M9", 401.434, 161.650],
  ["M9", 401.434, 166.650],
  ["M9", 401.434, 171.650],
  ["M9", 406.434, 156.650],
  ["M9", 406.434, 161.650],
  ["M9", 406.434, 166.650],
  ["M9", 406.434, 171.650],
  ["M9", 411.434, 156.650],
  ["M9", 411.434, 161.650],
  ["M9", 411.434, 166.650],
  ["M9", 411.434, 171.650],
  ["M9", 416.434, 156.650],
  ["M9", 416.434, 161.650],
  ["M9", 416.434, 166.650],
  ["M9", 416.434, 171.650],
  ["M9", 501.434, 156.650],
  ["M9", 501.434, 161.650],
  ["M9", 501.434, 166.650],
  ["M9", 501.434, 171.650],
  ["M9", 506.434, 156.650],
  ["M9", 506.434, 161.650],
  ["M9", 506.434, 166.650],
  ["M9", 506.434, 171.650],
  ["M9", 511.434, 156.650],
  ["M9", 511.434, 161.650],
  ["M9", 511.434, 166.650],
  ["M9", 511.434, 171.650],
  ["M9", 516.434, 156.650],
  ["M9", 516.434, 161.650],
  ["M9", 516.434, 166.650],
  ["M9", 516.434, 171.650],
  ["M9", 601.434, 156.650],
  ["M9", 601.434, 161.650],
  ["M9", 601.434, 166.650],
  ["M9", 601.434, 171.650],
  ["M9", 606.434, 156.650],
  ["M9", 606.434, 161.650],
  ["M9", 606.434, 166.650],
  ["M9", 606.434, 171.650],
  ["M9", 611.434, 156.650],
  ["M9", 611.434, 161.650],
  ["M9", 611.434, 166.650],
  ["M9", 611.434, 171.650],
  ["M9", 616.434, 156.650],
  ["M9", 616.434, 161.650],
  ["M9", 616.434, 166.650],
  ["M9", 616.434, 171.650],
  ["M9", 51.434, 206.650],
  ["M9", 51.434, 211.650],
  ["M9", 51.434, 215.630],
  ["M9", 51.434, 220.630],
  ["M9", 56.434, 206.650],
  ["M9", 56.434, 211.650],
  ["M9", 56.434, 215.630],
  ["M9", 56.434, 220.630],
  ["M9", 61.434, 206.650],
  ["M9", 61.434, 211.650],
  ["M9", 61.434, 215.630],
  ["M9", 61.434, 220.630],
  ["M9", 66.434, 206.650],
  ["M9", 66.434, 211.650],
  ["M9", 66.434, 215.630],
  ["M9", 66.434, 220.630],
  ["M9", 151.434, 206.650],
  ["M9", 151.434, 211.650],
  ["M9", 151.434, 215.630],
  ["M9", 151.434, 220.630],
  ["M9", 156.434, 206.650],
  ["M9", 156.434, 211.650],
  ["M9", 156.434, 215.630],
  ["M9", 156.434, 220.630],
  ["M9", 161.434, 206.650],
  ["M9", 161.434, 211.650],
  ["M9", 161.434, 215.630],
  ["M9", 161.434, 220.630],
  ["M9", 166.434, 206.650],
  ["M9", 166.434, 211.650],
  ["M9", 166.434, 215.630],
  ["M9", 166.434, 220.630],
  ["M9", 251.434, 206.650],
  ["M9", 251.434, 211.650],
  ["M9", 251.434, 215.630],
  ["M9", 251.434, 220.630],
  ["M9", 256.434, 206.650],
  ["M9", 256.434, 211.650],
  ["M9", 256.434, 215.630],
  ["M9", 256.434, 220.630],
  ["M9", 261.434, 206.650],
  ["M9", 261.434, 211.650],
  ["M9", 261.434, 215.630],
  ["M9", 261.434, 220.630],
  ["M9", 266.434, 206.650],
  ["M9", 266.434, 211.650],
  ["M9", 266.434, 215.630],
  ["M9", 266.434, 220.630],
  ["M9", 351.434, 206.650],
  ["M9", 351.434, 211.650],
  ["M9", 351.434, 215.630],
  ["M9", 351.434, 220.630],
  ["M9", 356.434, 206.650],
  ["M9", 356.434, 211.650],
  ["M9", 356.434, 215.630],
  ["M9", 356.434, 220.630],
  ["M9", 361.434, 206.650],
  ["M9", 361.434, 211.650],
  ["M9", 361.434, 215.630],
  ["M9", 361.434, 220.630],
  ["M9", 366.434, 206.650],
  ["M9", 366.434, 211.650],
  ["M9", 366.434, 215.630],
  ["M9", 366.434, 220.630],
  ["M9", 451.434, 206.650],
  ["M9", 451.434, 211.650],
  ["M9", 451.434, 215.630],
  ["M9", 451.434, 220.630],
  ["M9", 456.434, 206.650],
  ["M9", 456.434, 211.650],
  ["M9", 456.434, 215.630],
  ["M9", 456.434, 220.630],
  ["M9", 461.434, 206.650],
  ["M9", 461.434, 211.650],
  ["M9", 461.434, 215.630],
  ["M9", 461.434, 220.630],
  ["M9", 466.434, 206.650],
  ["M9", 466.434, 211.650],
  ["M9", 466.434, 215.630],
  ["M9", 466.434, 220.630],
  ["M9", 551.434, 206.650],
  ["M9", 551.434, 211.650],
  ["M9", 551.434, 215.630],
  ["M9", 551.434, 220.630],
  ["M9", 556.434, 206.650],
  ["M9", 556.434, 211.650],
  ["M9", 556.434, 215.630],
  ["M9", 556.434, 220.630],
  ["M9", 561.434, 206.650],
  ["M9", 561.434, 211.650],
  ["M9", 561.434, 215.630],
  ["M9", 561.434, 220.630],
  ["M9", 566.434, 206.650],
  ["M9", 566.434, 211.650],
  ["M9", 566.434, 215.630],
  ["M9", 566.434, 220.630],
  ["M9", 651.434, 206.650],
  ["M9", 651.434, 211.650],
  ["M9", 651.434, 215.630],
  ["M9", 651.434, 220.630],
  ["M9", 656.434, 206.650],
  ["M9", 656.434, 211.650],
  ["M9", 656.434, 215.630],
  ["M9", 656.434, 220.630],
  ["M9", 661.434, 206.650],
  ["M9", 661.434, 211.650],
  ["M9", 661.434, 215.630],
  ["M9", 661.434, 220.630],
  ["M9", 6.434, 260.630],
  ["M9", 6.434, 265.630],
  ["M9", 6.434, 270.630],
  ["M9", 11.434, 260.630],
  ["M9", 11.434, 265.630],
  ["M9", 11.434, 270.630],
  ["M9", 16.434, 260.630],
  ["M9", 16.434, 265.630],
  ["M9", 16.434, 270.630],
  ["M9", 101.434, 260.630],
  ["M9", 101.434, 265.630],
  ["M9", 101.434, 270.630],
  ["M9", 106.434, 260.630],
  ["M9", 106.434, 265.630],
  ["M9", 106.434, 270.630],
  ["M9", 111.434, 260.630],
  ["M9", 111.434, 265.630],
  ["M9", 111.434, 270.630],
  ["M9", 116.434, 260.630],
  ["M9", 116.434, 265.630],
  ["M9", 116.434, 270.630],
  ["M9", 201.434, 260.630],
  ["M9", 201.434, 265.630],
  ["M9", 201.434, 270.630],
  ["M9", 206.434, 260.630],
  ["M9", 206.434, 265.630],
  ["M9", 206.434, 270.630],
  ["M9", 211.434, 260.630],
  ["M9", 211.434, 265.630],
  ["M9", 211.434, 270.630],
  ["M9", 216.434, 260.630],
  ["M9", 216.434, 265.630],
  ["M9", 216.434, 270.630],
  ["M9", 301.434, 260.630],
  ["M9", 301.434, 265.630],
  ["M9", 301.434, 270.630],
  ["M9", 306.434, 260.630],
  ["M9", 306.434, 265.630],
  ["M9", 306.434, 270.630],
  ["M9", 311.434, 260.630],
  ["M9", 311.434, 265.630],
  ["M9", 311.434, 270.630],
  ["M9", 316.434, 260.630],
  ["M9", 316.434, 265.630],
  ["M9", 316.434, 270.630],
  ["M9", 401.434, 260.630],
  ["M9", 401.434, 265.630],
  ["M9", 401.434, 270.630],
  ["M9", 406.434, 260.630],
  ["M9", 406.434, 265.630],
  ["M9", 406.434, 270.630],
  ["M9", 411.434, 260.630],
  ["M9", 411.434, 265.630],
  ["M9", 411.434, 270.630],
  ["M9", 416.434, 260.630],
  ["M9", 416.434, 265.630],
  ["M9", 416.434, 270.630],
  ["M9", 501.434, 260.630],
  ["M9", 501.434, 265.630],
  ["M9", 501.434, 270.630],
  ["M9", 506.434, 260.630],
  ["M9", 506.434, 265.630],
  ["M9", 506.434, 270.630],
  ["M9", 511.434, 260.630],
  ["M9", 511.434, 265.630],
  ["M9", 511.434, 270.630],
  ["M9", 516.434, 260.630],
  ["M9", 516.434, 265.630],
  ["M9", 516.434, 270.630],
  ["M9", 601.434, 260.630],
  ["M9", 601.434, 265.630],
  ["M9", 601.434, 270.630],
  ["M9", 606.434, 260.630],
  ["M9", 606.434, 265.630],
  ["M9", 606.434, 270.630],
  ["M9", 611.434, 260.630],
  ["M9", 611.434, 265.630],
  ["M9", 611.434, 270.630],
  ["M9", 616.434, 260.630],
  ["M9", 616.434, 265.630],
  ["M9", 616.434, 270.630],
  ["M9", 51.434, 310.630],
  ["M9", 51.434, 315.630],
  ["M9", 51.434, 320.630],
  ["M9", 56.434, 310.630],
  ["M9", 56.434, 315.630],
  ["M9", 56.434, 320.630],
  ["M9", 61.434, 310.630],
  ["M9", 61.434, 315.630],
  ["M9", 61.434, 320.630],
  ["M9", 66.434, 310.630],
  ["M9", 66.434, 315.630],
  ["M9", 66.434, 320.630],
  ["M9", 151.434, 310.630],
  ["M9", 151.434, 315.630],
  ["M9", 151.434, 320.630],
  ["M9", 156.434, 310.630],
  ["M9", 156.434, 315.630],
  ["M9", 156.434, 320.630],
  ["M9", 161.434, 310.630],
  ["M9", 161.434, 315.630],
  ["M9", 161.434, 320.630],
  ["M9", 166.434, 310.630],
  ["M9", 166.434, 315.630],
  ["M9", 166.434, 320.630],
  ["M9", 251.434, 310.630],
  ["M9", 251.434, 315.630],
  ["M9", 251.434, 320.630],
  ["M9", 256.434, 310.630],
  ["M9", 256.434, 315.630],
  ["M9", 256.434, 320.630],
  ["M9", 261.434, 310.630],
  ["M9", 261.434, 315.630],
  ["M9", 261.434, 320.630],
  ["M9", 266.434, 310.630],
  ["M9", 266.434, 315.630],
  ["M9", 266.434, 320.630],
  ["M9", 351.434, 310.630],
  ["M9", 351.434, 315.630],
  ["M9", 351.434, 320.630],
  ["M9", 356.434, 310.630],
  ["M9", 356.434, 315.630],
  ["M9", 356.434, 320.630],
  ["M9", 361.434, 310.630],
  ["M9", 361.434, 315.630],
  ["M9", 361.434, 320.630],
  ["M9", 366.434, 310.630],
  ["M9", 366.434, 315.630],
  ["M9", 366.434, 320.630],
  ["M9", 451.434, 310.630],
  ["M9", 451.434, 315.630],
  ["M9", 451.434, 320.630],
  ["M9", 456.434, 310.630],
  ["M9", 456.434, 315.630],
  ["M9", 456.434, 320.630],
  ["M9", 461.434, 310.630],
  ["M9", 461.434, 315.630],
  ["M9", 461.434, 320.630],
  ["M9", 466.434, 310.630],
  ["M9", 466.434, 315.630],
  ["M9", 466.434, 320.630],
  ["M9", 551.434, 310.630],
  ["M9", 551.434, 315.630],
  ["M9", 551.434, 320.630],
  ["M9", 556.434, 310.630],
  ["M9", 556.434, 315.630],
  ["M9", 556.434, 320.630],
  ["M9", 561.434, 310.630],
  ["M9", 561.434, 315.630],
  ["M9", 561.434, 320.630],
  ["M9", 566.434, 310.630],
  ["M9", 566.434, 315.630],
  ["M9", 566.434, 320.630],
  ["M9", 651.434, 310.630],
  ["M9", 651.434, 315.630],
  ["M9", 651.434, 320.630],
  ["M9", 656.434, 310.630],
  ["M9", 656.434, 315.630],
  ["M9", 656.434, 320.630],
  ["M9", 661.434, 310.630],
  ["M9", 661.434, 315.630],
  ["M9", 661.434, 320.630],
  ["M9", 6.434, 360.630],
  ["M9", 6.434, 365.630],
  ["M9", 6.434, 370.630],
  ["M9", 11.434, 360.630],
  ["M9", 11.434, 365.630],
  ["M9", 11.434, 370.630],
  ["M9", 16.434, 360.630],
  ["M9", 16.434, 365.630],
  ["M9", 16.434, 370.630],
  ["M9", 101.434, 360.630],
  ["M9", 101.434, 365.630],
  ["M9", 101.434, 370.630],
  ["M9", 106.434, 360.630],
  ["M9", 106.434, 365.630],
  ["M9", 106.434, 370.630],
  ["M9", 111.434, 360.630],
  ["M9", 111.434, 365.630],
  ["M9", 111.434, 370.630],
  ["M9", 116.434, 360.630],
  ["M9", 116.434, 365.630],
  ["M9", 116.434, 370.630],
  ["M9", 201.434, 360.630],
  ["M9", 201.434, 365.630],
  ["M9", 201.434, 370.630],
  ["M9", 206.434, 360.630],
  ["M9", 206.434, 365.630],
  ["M9", 206.434, 370.630],
  ["M9", 211.434, 360.630],
  ["M9", 211.434, 365.630],
  ["M9", 211.434, 370.630],
  ["M9", 216.434, 360.630],
  ["M9", 216.434, 365.630],
  ["M9", 216.434, 370.630],
  ["M9", 301.434, 360.630],
  ["M9", 301.434, 365.630],
  ["M9", 301.434, 370.630],
  ["M9", 306.434, 360.630],
  ["M9", 306.434, 365.630],
  ["M9", 306.434, 370.630],
  ["M9", 311.434, 360.630],
  ["M9", 311.434, 365.630],
  ["M9", 311.434, 370.630],
  ["M9", 316.434, 360.630],
  ["M9", 316.434, 365.630],
  ["M9", 316.434, 370.630],
  ["M9", 401.434, 360.630],
  ["M9", 401.434, 365.630],
  ["M9", 401.434, 370.630],
  ["M9", 406.434, 360.630],
  ["M9", 406.434, 365.630],
  ["M9", 406.434, 370.630],
  ["M9", 411.434, 360.630],
  ["M9", 411.434, 365.630],
  ["M9", 411.434, 370.630],
  ["M9", 416.434, 360.630],
  ["M9", 416.434, 365.630],
  ["M9", 416.434, 370.630],
  ["M9", 501.434, 360.630],
  ["M9", 501.434, 365.630],
  ["M9", 501.434, 370.630],
  ["M9", 506.434, 360.630],
  ["M9", 506.434, 365.630],
  ["M9", 506.434, 370.630],
  ["M9", 511.434, 360.630],
  ["M9", 511.434, 365.630],
  ["M9", 511.434, 370.630],
  ["M9", 516.434, 360.630],
  ["M9", 516.434, 365.630],
  ["M9", 516.434, 370.630],
  ["M9", 601.434, 360.630],
  ["M9", 601.434, 365.630],
  ["M9", 601.434, 370.630],
  ["M9", 606.434, 360.630],
  ["M9", 606.434, 365.630],
  ["M9", 606.434, 370.630],
  ["M9", 611.434, 360.630],
  ["M9", 611.434, 365.630],
  ["M9", 611.434, 370.630],
  ["M9", 616.434, 360.630],
  ["M9", 616.434, 365.630],
  ["M9", 616.434, 370.630],
]
# end of the generated power sources
