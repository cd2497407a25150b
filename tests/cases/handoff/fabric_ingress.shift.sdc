create_clock -name clk -period 10000 [get_ports clk]
set_input_delay 2000 -clock clk [get_ports d]
set_output_delay 2000 -clock clk [get_ports q]
