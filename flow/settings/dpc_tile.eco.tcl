# Tile ECO settings

set eco_repair 1

# Repair margins on the extracted wires, setup and hold for each round. The repair times its new cells
# without wires, and on tile-rebuild the reroute took setup from +10.9 to -13.5 ps, so setup, whose
# repair adds few cells, keeps a large margin in the first round. Hold keeps a small one: on tile-fixes'
# routed database only 9 endpoints missed hold, all at the crossing into the access registers, but 595
# lay under 12 ps, 427 of them scan inputs between 8 and 12 ps, and a first-round hold margin of 12 ps
# put 653 hold buffers into them, 340 of the changed cells in the rows along the south edge, where the
# reroute stopped on DRT-1231 twice and then did not converge. A margin of 4 ps mends the crossing and
# the 27 endpoints under it and leaves the scan inputs that meet alone. The second round repairs what
# the first round's reroute left, with the same small hold margin and a smaller setup margin.
set eco_round_margins {1 {25 4} 2 {10 4}}
lassign [dict get $eco_round_margins $eco_round] eco_setup_margin eco_hold_margin
set eco_slew_margin 15

# Clock buffers for registers more than 25 um from their leaf buffer
set eco_clock_reach 25.0
set eco_clock_cell BUFx4_ASAP7_75t_SL
set eco_clock_launch_margin 80.0
set eco_clock_split_slew 45.0

# A register kept on its far buffer for setup broke the 60 ps clock slew limit at TT on tile-pins
# (89.4 ps), so a register whose clock slew at SS exceeds 60 ps gets its own buffer all the same
set eco_clock_slew_bound 60.0

# Clock buffers behind which a register's clock slew exceeds 80 ps at SS take the strongest clock cell
set eco_clock_resize_slew 80.0
set eco_clock_resize_target 80.0
set eco_clock_resize_cells {BUFx12f_ASAP7_75t_SL}

# In a later round, a clock buffer behind which a register sees more than 57 ps of clock slew at TT
# (limit 60 ps, 3 ps left for the reroute) hands its loads beyond the reach above to a copy of itself
set eco_clock_clone_slew 57.0

# scan_mode reaches both test muxes and the four clusters without a buffer, and its slew reached
# 0.47 ns at SS on tile-scan-route
set eco_held_ports {scan_mode}

# scan_en, which function mode holds by case analysis, has no buffer from the placement stage, and
# sign-off's port_buffers check counts it among the ports without one
set eco_port_buffers {scan_en}

# Bound the reroute, which also takes up the markers that the detailed route left. Six passes left one
# marker on tile-pins, where the fifth and sixth passes left the same one.
set eco_route_passes 10

# Keep the rails' via stacks out of the south strip under the spine's west lane, where the south-edge
# pins fan out: every one of the 761 markers that eight passes of the detailed router left lay there,
# 100 of them against VDD and VSS stacks
set eco_stack_free {161.4 0.0 176.0 10.0}

# Repair a second time on the extraction of the first round's wires. The first round times its new
# repair buffers without wires, and on tile-activity the reroute gave two of them on the core reset's
# net 68 and 70 ps of wire delay, so setup fell from +25.0 to -33.9 ps at five clock gates' enables.
set eco_rounds 2

# Route again only the nets of new, resized and moved cells. Rerouting the pins of every cell that abuts
# a new one as well (tried on tile-activity against the three DRT-1231 restarts of tile-rounds) added
# 1,114 neighbours, took the reroute to 2,957 nets and left 1,073 markers after two
# passes. A pin that loses its access point is handled by the reroute's restart on DRT-1231 instead.
set eco_free_neighbours 0

# Shift times the crossing from the APB request registers to the access registers on one clock, and
# the repair session times it from pclk to clk, whose roots differ. On tile-fixes' global route at FF
# the shift clock reached the request register 5.7 ps earlier and the access register 27.6 ps later
# than pclk and clk do, less 2.4 ps of reconvergence credit, so shift's hold slack was 30.9 ps below
# function's (-19.6 against +11.3 ps). The crossing's hold uncertainty is the clocks' 8 ps plus that
# difference, rounded up, so that repair in function leaves shift's hold met at FF.
set_clock_uncertainty -hold -from [get_clocks pclk] -to [get_clocks clk] 40
