# CLOCK
create_clock -name core_clk -period 1111.0 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# PORTS
# A trial of the merge alone: the partitions' registers and the pins get the partition's 200 ps ends, so the merge
# keeps the top's share of each path.
set_input_delay -clock core_clk -max 200 [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay -clock core_clk -min 0 [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay -clock core_clk -max 200 [all_outputs]
set_output_delay -clock core_clk -min 0 [all_outputs]
set_load 5 [all_outputs]
