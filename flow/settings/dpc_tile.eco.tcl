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
# (89.4 ps), so its buffer is made the largest clock buffer where its slew at SS exceeds 60 ps
set eco_clock_slew_bound 60.0
set eco_clock_strong_cell BUFx12f_ASAP7_75t_SL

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
