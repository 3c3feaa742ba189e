# Hold slack of a routed database's endpoints at the fast corner, on the flow's own extraction

foreach name {HOLD_GAP_DB HOLD_GAP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database [file normalize $::env(HOLD_GAP_DB)]
set spef [file rootname $database].spef
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    error "No file at $file"
  }
}

# design
set ::env(FLOW_BUILD) [file dirname $database]
set checkpoint [file tail $database]
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/hold_endpoints.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# constraints
# scan_en is free, as in the tree, route and ECO stages, so that the scan inputs are timed too.
set ::clock_tree_built 1
read_sdc $design_sdc
unset_case_analysis [get_ports scan_en]
report_slack_summary "[file tail $database]"
write_hold_endpoints $::env(HOLD_GAP_OUT)
