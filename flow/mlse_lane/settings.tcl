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

# power grid
set grid_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {0 clk 1 clk}
set asynchronous_ports {}

# placement
set place_density 0.65
