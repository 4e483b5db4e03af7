# Cluster back-end settings

# Scan chains: free-running branch first, then the root gate's
set scan_branches {clk u_clock.u_root_gate.u_icg}
set scan_band 5.0

# Clock tree, rooted at the gate beside the clock pin
set clock_root_cell u_clock.u_root_gate.u_icg
set clock_root_enable ENA
set clock_root_gate_cell ICGx4_ASAP7_75t_L
set clock_split_net clk
set clock_split_keep {u_clock.u_root_gate.u_icg}
set clock_split_cell BUFx8_ASAP7_75t_L
set clock_split_name clk_free
set clock_trunk_pins ""
set clock_other_roots {}

# Clock gates as the tree's leaves: a gate drives at most 24 registers within 40 um, and the tree is
# built below the root gate and the free-running buffer only
set clock_gate_sinks 1
set clock_gate_leaf_cell ICGx4_ASAP7_75t_L
set clock_gate_fanout 24
set clock_gate_span 40
set clock_skew_budget 60
set setup_margin 10
set hold_margin 10

# Repair at global routing with room for what detailed routing costs: the stall copy of cluster-gates
# went from 20 ps or more at global routing to -9.3 ps routed, an earlier cluster lost 14 ps of hold,
# and a 20% slew margin left 17 pins over the limit
set route_setup_margin 55
set route_hold_margin 20
set route_slew_margin 30

# Routing
set min_routing_layer M2
set min_clock_layer M4
set route_adjustment 0.25
