# Tile ECO settings

set eco_repair 1

# Repair margins on the extracted wires
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slew_margin 15

# Clock buffers for registers more than 25 um from their leaf buffer
set eco_clock_reach 25.0
set eco_clock_cell BUFx4_ASAP7_75t_SL
set eco_clock_launch_margin 80.0
set eco_clock_split_slew 45.0

# A register kept on its far buffer for setup broke the 60 ps clock slew limit at TT on tile-pins
# (89.4 ps), so a register whose clock slew at SS exceeds 60 ps gets its own buffer all the same
set eco_clock_slew_bound 60.0

# Clock buffers behind which a register's clock slew exceeds 80 ps at SS take the strongest clock cell,
# as at the cluster
set eco_clock_resize_slew 80.0
set eco_clock_strong_cell BUFx12f_ASAP7_75t_SL

# Move far registers to the nearest leaf of their branch as well where the tree ends in its fourth
# level, as the top's register trees do, rather than in buffers named as leaves
set eco_leaf_patterns {{^clkbuf_leaf_\d+_(.+)$} {^clkbuf_4_\d+__f_(.+)$}}

# scan_mode reaches both test muxes and the four clusters without a buffer, and its slew reached
# 0.47 ns at SS on tile-scan-route
set eco_held_ports {scan_mode}

# Bound the reroute, which also takes up the markers that the detailed route left. Six passes left one
# marker on tile-pins, where the fifth and sixth passes left the same one.
set eco_route_passes 10

# Keep the rails' via stacks out of the south strip under the spine's west lane, where the south-edge
# pins fan out: every one of the 761 markers that eight passes of the detailed router left lay there,
# 100 of them against VDD and VSS stacks
set eco_stack_free {161.4 0.0 176.0 10.0}

# Repair twice. The first round's repair times its new buffers and clock splits without wires, and
# legalisation moved some of its 482 cells up to 32.6 um; on tile-rebuild the reroute then left setup
# at -13.5 ps, hold at -3.6 ps and slew over the limit on two pins, against +10.9 ps, +10.1 ps and no
# slew miss before it. The second round repairs on the extraction of the first round's wires.
set eco_rounds 2

# Repair hold to 4 ps in the second round. At 10 ps it added 386 hold buffers on tile-rounds, where 447
# endpoints lay within the margin and only eight missed, and those buffers blocked the pin access that
# stopped its reroute. The flow's hold on extracted wires equalled sign-off's on tile-rebuild (-3.6 ps
# at FF).
set eco_later_hold_margin 4

# Route the pins beside each new cell again, since the router stopped three times in the second round
# on pins whose access points the round's new hold buffers had blocked
set eco_free_neighbours 1
