# Tile functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the staging SRAMs because their models are typical only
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
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Mesh links
# The neighbour tile is this same design, so its 390 ps input delay is the
# arrival of our outputs: 1111 - 390 - 33 = 688 ps outside.
set mesh_inputs [get_ports {mesh_*_i_data* mesh_*_i_valid* mesh_*_o_credit*}]
set mesh_outputs [get_ports {mesh_*_o_data* mesh_*_o_valid* mesh_*_i_credit*}]
set_input_delay {*}$core_outside -max 390 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 688 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# AXI4 manager
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 555 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 555 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# APB subordinate and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan data
# The chain ports carry nothing with scan_en at 0. They get 40% of the
# period on each side so that their paths stay checked.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 444 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 444 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Asynchronous resets
# rst_n and presetn assert at any time and release through the reset
# synchronizers, so each gets a bound of one period of its own clock to the
# synchronizer instead of a budget, and no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1111
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The two clocks are asynchronous. Every crossing lands on a two-stage
# synchronizer or on data that a synchronized four-phase handshake holds
# still, so each direction is bounded to one core period and has no hold
# check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1111
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1111
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
