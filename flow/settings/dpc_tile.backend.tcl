# Tile back-end settings

# Scan chains: the core branch first, so that scan_in feeds a core register and every change of
# branch, into cluster 0 too, passes a lockup latch
set scan_branches {u_clock_root.u_core_mux.u_mux u_clock_root.u_apb_mux.u_mux}
set scan_band 5.0

# Clock tree, rooted at the core test mux beside the clock pin
set clock_root_cell u_clock_root.u_core_mux.u_mux
set clock_root_enable ""
set clock_root_gate_cell ""
set clock_split_net core_clk
set clock_split_keep {u_cluster*}
set clock_split_cell BUFx12f_ASAP7_75t_L
set clock_split_name core_clk_top
set clock_skew_budget 60
set setup_margin 10
set hold_margin 10

# Routing
set min_routing_layer M2
set min_clock_layer M4
set route_adjustment 0.25
