# Cluster ECO settings

set eco_repair 1

# Repair margins on the extracted wires
set eco_setup_margin 10
set eco_hold_margin 10
set eco_slew_margin 15

# Regular Vt for cells with setup slack to spare at SS. Regular Vt leaks about a seventh of low Vt and
# is about 25% slower, and no register-to-register path is longer than 1,000 ps, so 250 ps covers a
# path whose every cell is swapped. A driver whose slew exceeds 200 ps would come within the slew
# margin of the 320 ps limit, so it keeps low Vt.
set eco_vt_swap_slack 250
set eco_vt_swap_slew 200

# Clock buffers behind which a register's clock slew exceeds 80 ps at SS take the weakest clock cell that
# brings it under 70 ps. The slew at SS was 1.43 times that at TT on cluster-activity, so 70 ps keeps TT
# near 49 ps, under the limit of 60 with room for the rerouted wires; a weaker cell keeps the registers
# behind it closer to the cluster's latest clock arrival.
set eco_clock_resize_slew 80.0
set eco_clock_resize_target 70.0
set eco_clock_resize_cells {BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L}

# Clock pads, which the tree stage stacks at their driver, stand at least 3 um from a row end beside a
# macro's halo
set eco_clock_row_end 3.0
set eco_clock_row_end_names {^clkpad_}
