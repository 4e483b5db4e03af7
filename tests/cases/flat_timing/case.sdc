# Constraints of the flat timing case

# A 150 ps clock, far shorter than the case's output path
create_clock -name clk -period 150 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mesh ports
set_input_delay -clock clk -max 40 [get_ports mesh_w0_word_i_data]
set_input_delay -clock clk -min 0 [get_ports mesh_w0_word_i_data]
set_output_delay -clock clk -max 40 [get_ports mesh_e0_word_o_data]
set_output_delay -clock clk -min 0 [get_ports mesh_e0_word_o_data]
