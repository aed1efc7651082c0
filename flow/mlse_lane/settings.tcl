# threads of every stage, pinned so that runs repeat
set router_threads 6

# floorplan
set core_utilization 0.54
set core_margin {1.08 2.16 1.08 1.08}
set core_step {0.432 0.54}
set tap_distance 25
set sram_halo 1.08
set sram_pin_keepout 2.16

# pins
set pin_edge top
set pin_layers {M3 M5}
# Pins two tracks apart, the pin placer's default, left the top's router
# knots of M4 stubs at the lane's edge that it could not open (route-top-15).
# Every fourth track of M3 and M5 still holds the lane's 659 signal pins
# almost three times over.
set pin_min_tracks 4

# power grid
set grid_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set filler_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# scan
set scan_chains {0 clk 1 clk}
set asynchronous_ports {}

# placement
set place_density 0.65

# clock tree, on M5 wires
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_wire_layer M5
set clock_max_slew 50
set sram_clock_buffer BUFx8_ASAP7_75t_SL

# Repair keeps 10 ps of setup for the routed wires, and 10 ps of hold
# because hold inside a lane reads up to 6 ps worse in the top's flat timing.
set setup_margin 10
set hold_margin 10
