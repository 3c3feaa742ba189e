current_design block
set period 943
create_clock -name clk -period $period [get_ports {clk}]
set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[0]}]
