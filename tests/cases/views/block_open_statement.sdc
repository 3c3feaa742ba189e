current_design block
create_clock -name clk -period 943.0000 [get_ports {clk}]
set_max_delay -ignore_clock_latency\
