create_clock -name clk -period 1.000000 [get_ports {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 1 [get_pins {u_c.t0$_DFF_P_/QN}]
