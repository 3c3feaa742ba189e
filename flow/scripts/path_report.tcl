# Worst setup paths at SS on a routed database: cell and wire delay, and how far apart their ends lie

foreach name {PATH_REPORT_DB PATH_REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database [file normalize $::env(PATH_REPORT_DB)]
set spef [file rootname $database].spef
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    error "No file at $file"
  }
}
set count 20
if {[info exists ::env(PATH_REPORT_COUNT)]} {
  set count $::env(PATH_REPORT_COUNT)
}

# design
set ::env(FLOW_BUILD) [file dirname $database]
set checkpoint [file tail $database]
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $design_sdc
report_slack_summary [file tail $database]

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    set bterm [sta::sta_to_db_port [$pin port]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [$inst getBBox]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# paths
# The tool's JSON report gives each pin's arrival. A step into a cell's output is cell delay, a step into
# an input is wire delay. The data path starts at the launching register's or macro's clock pin (CLK or
# clk in this kit) or at a port.
package require json
set json_file [file rootname $::env(PATH_REPORT_OUT)].json
sta::redirect_file_begin $json_file
report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
  -sort_by_slack -format json
sta::redirect_file_end
set checks [dict get [json::json2dict [read [set channel [open $json_file]]]] checks]
close $channel

set channel [open $::env(PATH_REPORT_OUT) w]
puts $channel [join {slack_ps cells cell_ps wire_ps distance_um wire_um startpoint endpoint} "\t"]
foreach check $checks {
  set steps [lmap step [dict get $check source_path] { list [sta::find_pin [dict get $step pin]] [dict get $step arrival] }]
  set start 0
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set pin [lindex $steps $index 0]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [sta::find_port [dict get [lindex [dict get $check source_path] $index] pin]]
      lset steps $index 0 $pin
    }
    if {[regexp -nocase {/clk$} [get_full_name $pin]] || [$pin is_top_level_port]} {
      set start $index
    }
  }
  set cell 0.0
  set wire 0.0
  set cells 0
  set wire_length 0.0
  for {set index [expr {$start + 1}]} {$index < [llength $steps]} {incr index} {
    lassign [lindex $steps [expr {$index - 1}]] previous previous_arrival
    lassign [lindex $steps $index] pin arrival
    set delay [expr {($arrival - $previous_arrival) * 1e12}]
    if {[$pin is_driver]} {
      set cell [expr {$cell + $delay}]
      incr cells
    } else {
      set wire [expr {$wire + $delay}]
      lassign [pin_location $previous] x0 y0
      lassign [pin_location $pin] x1 y1
      set wire_length [expr {$wire_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  set from [lindex $steps $start 0]
  set to [lindex $steps end 0]
  lassign [pin_location $from] x0 y0
  lassign [pin_location $to] x1 y1
  puts $channel [join [list [format %.1f [expr {[dict get $check slack] * 1e12}]] $cells [format %.1f $cell] [format %.1f $wire] \
    [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [format %.1f $wire_length] [get_full_name $from] [get_full_name $to]] "\t"]
}
close $channel
puts "Worst [llength $checks] setup paths at SS written to $::env(PATH_REPORT_OUT)"
