create_clock -name clk -period 10.000000 [get_ports {clk}]
