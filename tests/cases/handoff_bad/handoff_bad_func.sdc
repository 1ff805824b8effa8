# ============================================================================
# handoff_bad_func.sdc : constraints of the hand-off check's bad case
# ============================================================================

create_clock -name clk -period 10.0000 [get_ports {clk}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max [get_ports {d[0] d[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {d[0] d[1]}]
set_output_delay 2.0000 -clock [get_clocks {clk}] -max [get_ports {q[0] q[1] q_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {q[0] q[1] q_valid}]
set_max_delay 10.0000 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]
