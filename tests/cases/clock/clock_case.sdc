# Clock of the clock case

create_clock -name clk -period 1111 [get_ports clk]
