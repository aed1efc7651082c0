# threads of every stage, pinned so that runs repeat
set router_threads 4

# floorplan
set lane_channel 10.0
set edge_margin {5.184 5.4}
set lane_step 0.432
set row_step 0.54
set tap_distance 25

# The spine carries the 289-bit broadcast and eight 64-bit decision buses
# east and west. M2, M4 and M6 give 62.4 tracks a micron together, and the
# buses may take a third of them, the rest being left to the spine's logic.
set spine_bus_bits [expr {289 + 8 * 64}]
set spine_tracks_per_um [expr {7 / 0.27 + 1 / 0.048 + 1 / 0.064}]
set spine_track_share [expr {1.0 / 3}]
# The synthesized cells of release 1.0 took 28% of the spine's rows (6,729 of
# 24,066 um2), which placed at the density below without overflow. The spine
# is as high as its tracks or that share of its cells asks, whichever is more.
# The area figure adds one row, since 71 of release 1.0's 72 rows took cells.
set spine_cell_share 0.28
set clamp_rows 4

# pins
set west_ports {clk smp_*}
set east_ports {mac_*}
set south_ports {hclk hresetn rst_n ahb_* vdd_sw_* scan_* test_mode}
set south_span 80.0
set side_layers {M4 M6}
set south_layers {M7}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains {16 clk 17 clk 18 hclk}
set asynchronous_ports {vdd_sw_good}

# placement
set place_density 0.55

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40

# timing repair, in ps
set setup_margin 10
set hold_margin 5

# routing, slack allowances in ps before detailed routing starts
set route_setup_allowance 20
set route_hold_allowance 0
set route_iterations 64
set route_congestion_iterations 100

# The grid's via stacks under every M7 strap take about a fifth of the
# spine's vertical tracks. The global route then ends with one or two gcell
# edges one track over on a strap column, in another place at each small
# change of the netlist (route-top-06 to 11), and the detailed route has
# resolved them (route-top-11: two edges, no violation left).
set route_overflow_allowance 2
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
