# Two flops on one clock

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports {scan_en scan_in data_in}]
set_output_delay -clock clk 0 [get_ports data_out]
