# Cluster settings

# Synthesis
set clock_period_ps 1111
set synth_blackboxes {}
set clock_gate_min_flops 8

# Views of hardened blocks
set block_lefs {}
set block_libs {}

# Floorplan
set core_utilization 54
set core_margin 0.54
set side_step 0.54
# Outline at RTL freeze: 26,069 um2
set die_side 161.46

# Macros
set macro_quad_pattern {quad\D*(\d+)}
set macro_halo 2.0
set macro_edge_margin 6.0
set macro_pair_gap 12.0
set macro_top_margin 4.0

# Pins
set pin_pitch 0.288
set pin_depth 0.192
set pin_layers_north_south {M3 M5}
set pin_layers_east_west {M4 M6}
set pin_south_middle {ld_* pm_* clk rst_n scan_*}
set pin_middle_window 0.25

# Power grid
set tap_distance 25
set rail_pitch 0.54
set strap_pitch 10.8
set m5_strap_pitch 10.8

# Placement
set place_density 0.65
set place_max_displacement {100 100}
set max_routing_layer M6
