# Tile scan shift mode

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# APB clock
# The test muxes take pclk away from every register in shift, and the clock
# stays declared so that both modes carry the same clock set.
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

# Select the shift clock at every root and leave scan_en free
set_case_analysis 1 [get_ports scan_mode]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port
# Shift runs at 100 MHz, and each side of a port gets 40% of the period.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Asynchronous resets
# The tester holds rst_n and presetn deasserted while the chains shift, and the
# reset synchronizers are not on a chain. Each keeps the bound of its function
# mode, one period of the shift clock to the synchronizer, and no removal or
# hold check.
set_input_delay 0 -clock scan_clk [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]

# Crossing from the APB branch into the core branch
# In function this path lands on the request synchronizer's first stage, which
# is on no chain. A capture cycle can take the request register's new value
# into it, but a pattern cannot rely on a synchronizer's value in any case,
# since in function it samples a clock that is asynchronous to its own. The
# path keeps its setup check at the shift period and loses only the hold check.
# The access registers beside it are scan flops that a capture cycle loads from
# the request registers, so their paths keep both checks.
set apb_held [get_cells u_apb_regs.request*]
set synchronizer_capture [get_pins u_apb_regs.u_request_sync.stage1_synchronizer/D]
set_false_path -hold -from $apb_held -to $synchronizer_capture
