# Fill, final checks, the final database, DEF, netlist and GDS

set checkpoint 5_route.odb
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/stream_gds.tcl
source flow/scripts/netlist.tcl
source flow/scripts/extract.tcl
set block [ord::get_db_block]
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# fill
# Plain fillers only: the decap cells draw M1 inside, which can come too close to the routed pins. The
# placer fills each gap with fillers of its neighbours' threshold voltage, so all three flavours are given.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# checks
check_power_grid -net VDD
check_power_grid -net VSS

# The kit's LEFs carry no antenna rules, so this finds nothing and no diode is placed.
check_antennas
report_design_area

# final database
# Written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_netlist $build/6_final.v

# parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_wires $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# timing as sign-off reads it: func mode, one SDC, extracted wires
set ::clock_tree_built 1
read_sdc $design_sdc
report_clock_summary "Final"
report_slack_summary "Final"
report_macro_hold "Final"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
write_sdc $build/6_final.sdc

# GDS
stream_gds $build/6_final.def $build/6_final.gds
