create_clock -name clk -period 10.000000 [get_ports {clk}]
set_case_analysis 1 [get_ports {scan_en}]
