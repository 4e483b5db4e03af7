# Cluster functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the SRAMs because their models are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Mesh links
# A word hop between clusters must close in one cycle across the channel, the
# spine or the tile edge. The tile holds its mesh outputs to 390 ps after the
# mean clock at its pin, and a cluster output then arrives at its own pin by
# 300 ps, which leaves 90 ps for the tile's port buffer and wire. The output
# delay is 1111 - 33 - 300 = 778 ps.
# A mesh input reaches the tile pin at 390 ps and the cluster pin at 460 ps,
# after 70 ps of port buffer and wire in the tile. Between two clusters the
# wire from 300 ps to 460 ps covers a 24 um spine with room to spare.
# A west or east mesh input joins the tile pin with no cell between, so the
# cluster holds the hold delay itself. A word may arrive 40 ps ahead of the
# mean clock, which covers the top's 30 ps window between cluster pins and
# the 8 ps hold uncertainty.
set mesh_inputs [get_ports {mesh_*_i_data* mesh_*_i_valid* mesh_*_o_credit*}]
set mesh_outputs [get_ports {mesh_*_o_data* mesh_*_o_valid* mesh_*_i_credit*}]
set_input_delay {*}$outside -max 460 $mesh_inputs
set_input_delay {*}$outside -min -40 $mesh_inputs
set_output_delay {*}$outside -max 778 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# Loader, sleep control and reset
# These come from the spine and the middle of the south strip, at most one
# cluster side away. Inputs arrive by 500 ps and outputs leave by 300 ps, an
# output delay of 1111 - 33 - 300 = 778 ps.
set top_inputs [get_ports {ld_i_data* ld_i_valid ld_o_credit pm_clk_en rst_n}]
set top_outputs [get_ports {ld_o_data* ld_o_valid ld_i_credit pm_sleep_req pm_idle pm_wake_req}]
set_input_delay {*}$outside -max 500 $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max 778 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Scan data
# The chain ports carry nothing with scan_en at 0. They get 40% of the
# period on each side so that their paths stay checked.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 444 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 444 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
