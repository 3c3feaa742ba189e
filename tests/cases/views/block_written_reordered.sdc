###############################################################################
# Created by write_sdc
###############################################################################
current_design block
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 943.0000 [get_ports {clk}]
set_clock_uncertainty -setup 28.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_in[1]}]
set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_in[0]}]
set_input_delay 420.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[0]}]
set_false_path -hold\
    -from [get_ports {rst_n}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}] 943.0000
###############################################################################
# Environment
###############################################################################
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sram_a/sram_a}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sram_a/sram_a}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {sram_b/sram_b}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {sram_b/sram_b}]
