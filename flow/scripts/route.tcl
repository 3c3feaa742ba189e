# Global routing, repair on its parasitics, antenna check and detailed routing

set checkpoint 4_2_cts.odb
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
set block [ord::get_db_block]
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# clocks as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $design_sdc

# The flow leaves scan_en free so that the shift paths get hold repair too. Sign-off's modes hold it by
# case analysis.
unset_case_analysis [get_ports scan_en]

# layer adjustments
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1

# global route
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# congestion map
# The heat map fills only once the viewer runs, so an off-screen picture starts it; then one file a layer.
set ::env(QT_QPA_PLATFORM) offscreen
gui::set_heatmap Routing rebuild
save_image -resolution 0.25 -display_option {{Heat Maps/Routing Congestion} true} $build/reports/congestion.png
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $build/reports/congestion_$layer.csv
}
estimate_parasitics -global_routing
report_slack_summary "Global route"

# repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

repair_timing -setup -setup_margin 5 -repair_tns 100

# No hold repair here. Global-route parasitics put the clock tree's mean arrival at SS 71 ps above
# extraction in the third pass, with a third more spread, so the hold misses that they show are mostly
# not there once the wires are extracted. The tree stage repairs hold on placement estimates that track
# extraction, and the ECO stage repairs what is left on the extracted layout.

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_clock_summary "Global route repaired"
report_slack_summary "Global route repaired"
report_macro_hold "Global route repaired"
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $build/reports/global_route_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} > $build/reports/global_route_hold.rpt
report_design_area

# gate to detailed routing
# Detailed routing takes most of an hour, so it starts only from a global route that met setup within
# 5% of the period at the slow corner. Global routing itself stops on overflow.
set period [sta::time_sta_ui [[sta::find_clock clk] period]]
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_slack < -0.05 * $period} {
  write_db $build/5_1_global_route.odb
  error [format "Setup slack %.1f ps at global route is beyond 5%% of the %.0f ps period" $setup_slack $period]
}

# antennas
# The kit's LEFs carry no antenna rules and no diode cell, so the check is the whole repair.
check_antennas

# detailed route
# Signals route on M2 to M7 above the cells' M1 pins, as set_routing_layers gives them in the platform
# script; M8 and M9 carry only the grid.
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas
report_design_area
write_db $build/5_route.odb
