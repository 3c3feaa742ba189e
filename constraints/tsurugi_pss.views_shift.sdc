# Scan shift mode for the hand-off timing views

# The integrator drives and budgets the ports. A driving cell here would be counted into every arc of
# the Liberty view, so the ports carry none, and no port delay or uncertainty is given.
set period 10000
create_clock -name clk -period $period [get_ports clk]

# scan_en is left free, unlike in the layout's shift constraints. A case analysis on it would take its
# setup and hold arcs out of the view, and the chip has to time the scan_en edge between the last shift
# and the capture. The view therefore also carries the data paths of the functional mode at this period.

# On-chip variation
# The derates stay in, because the top applies its own only to the view's delay arcs, not to its checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays carry a 10% derate instead of 5%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Loads
set_load 5 [all_outputs]

# Reset
# rst_n is asynchronous at the pin and feeds only the first stage of u_reset_sync. Its wire delay keeps
# the bound of one functional cycle that the layout was built to, not the shift period.
set functional_period 943
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous source has no hold relation with clk.
set_false_path -hold -from [get_ports rst_n]
