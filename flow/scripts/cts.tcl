# Clock tree from the root clock gates, macro clock taps and repair at both corners

set checkpoint 4_1_scan.odb
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(FLOW_BUILD)/reports

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# root clock gates beside the clk pin
# Global placement leaves each gate among its registers, up to 80 um from the pin. They move next to the
# pin, beside the input register and header decode, so that the tree starts from the root. The tree
# builder then moves each gate to the middle of its own branch, and the clock report gives where each
# one ends and its wake-up slack.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [center [$clock_pin getBBox]] clock_x clock_y
set core [$block getCoreArea]
set gate_x [expr {max($clock_x, [$core xMin]) + round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [center [$inst getBBox]] x y
    puts [format "Clock gate %s: %.1f um from the clk pin, moved beside it" [$inst getName] \
      [expr {(abs($x - $clock_x) + abs($y - $clock_y)) / double($dbu)}]]
    $inst setLocation $gate_x $clock_y
    $inst setPlacementStatus PLACED
    incr gate_x [[$inst getMaster] getWidth]
  }
}
detailed_placement

# port registers off the tree
# A derivative can give its port registers clock branches of their own (CTS_PORT_BRANCHES,
# flow/scripts/port_branches.tcl): they leave their clock nets here and join the tree once it is built.
set port_branches [expr {[info exists ::env(CTS_PORT_BRANCHES)] && $::env(CTS_PORT_BRANCHES) eq "1"}]
if {$port_branches} {
  source flow/scripts/port_balance.tcl
  source flow/scripts/port_branches.tcl
  set port_taken [take_port_registers_off]
}

# macro clock pins off the tree
# The tree builder puts the SRAMs on a macro tree of its own, clocked well before the registers. Their
# clock pins come off here and are tapped from the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# tree
# The wire model is M7's (set_wire_rc -clock in the platform), and BUFx12 keeps the insertion delay
# short. Without a buffer distance, a leaf-level net of one accumulator branch spanned about 250 um
# and its far leaves came 80 ps late at the fast corner.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -distance_between_buffers 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_cts
if {[info exists ::env(DEV_SAVE)]} { write_db $::env(FLOW_BUILD)/cts_raw.odb }

# macro clock taps
# The macros' 50 ps input hold binds at the fast corner, where an LVT scan flop's clock-to-output is
# shorter. Each macro clock pin gets a buffer of its own beside it, so that its 25 fF stays off the tree,
# and the buffer's input goes on the net of the pin's own branch that brings the pin closest to 40 ps
# ahead of the mean of that branch's registers at the fast corner. Near a macro the tree has only late
# leaf nets, so the input wire can be long: its delay is taken as M5's Elmore delay into the buffer's
# input (0.0017 ps/um2 and 0.03 ps/um) on top of the buffer's own, which each pass measures again.
# The tree's estimate uses M7's wire (about 0.0009 ps/um2), so this charges a tap about 1.8 times
# the wire delay that the pass then measures. Wire length costs 0.1 ps per um.
set lead 40.0
proc fast_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk fast]} {
    return ""
  }
  sta::time_sta_ui [dict get $arrival clk fast]
}

proc iterm_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc branch {root} {
  set nets [list $root]
  set sinks {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [string match macro_clock_tap_* [[$iterm getInst] getName]]} {
        continue
      }
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
  }
  list $nets $sinks
}

proc pick_tap {nets target step pin_x pin_y dbu} {
  set best ""
  foreach net $nets {
    set driver ""
    set distance ""
    foreach iterm [$net getITerms] {
      if {[string match macro_clock_tap_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [center [[$iterm getInst] getBBox]] x y
      set here [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set time [fast_arrival [iterm_pin $driver]]
    if {$time eq ""} {
      continue
    }
    set wire [expr {0.0017 * $distance * $distance + 0.03 * $distance}]
    set cost [expr {abs($time + $step + $wire - $target) + 0.1 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $time $distance $wire]
    }
  }
  lrange $best 1 end
}

set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set taps {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [branch $root] nets sinks
  sta::worst_slack_cmd max
  set times {}
  foreach sink $sinks {
    set time [fast_arrival [iterm_pin $sink]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "No register on [$root getName] has a propagated clock"
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $lead}]

  set name macro_clock_tap_[llength $taps]
  set buffer [odb::dbInst_create $block $tap_master $name]
  # The net takes a name apart from its buffer's: a netlist that names both alike can't be read back
  # (Yosys stops on the cell, and the SPEF reader loses the net's pins).
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net
  lassign [center [$iterm getBBox]] pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  set step 20.0
  foreach pass {1 2 3} {
    lassign [pick_tap $nets $target $step $pin_x $pin_y $dbu] net time distance wire
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [fast_arrival [iterm_pin $iterm]]
    set step [expr {$arrival - [fast_arrival [iterm_pin [$net getFirstOutput]]] - $wire}]
  }
  lappend taps [list $iterm $root]
  puts [format "Macro clock %s/%s: %s from %s, %.1f um away, %.1f ps at fast for a target of %.1f ps" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$net getName] $distance $arrival $target]
}
detailed_placement
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $design_sdc

# port registers
# The port budgets count from the mean arrival, so the registers on port paths that the tree clocks
# early get a clock buffer each leaf net (flow/scripts/port_balance.tcl), and the SDC is read again for
# the mean that follows. The ECO stage repeats this on extracted wires. With port branches, the
# registers join the tree on branches of their own instead, and the ECO leaves their clocks alone.
if {$port_branches} {
  build_port_branches $port_taken
  read_sdc $design_sdc
  report_port_registers "Port branches" [port_register_clock_pins]
  report_port_branch_slew "Port branches"
} else {
  source flow/scripts/port_balance.tcl
  balance_port_registers
  read_sdc $design_sdc
}

# The flow leaves scan_en free so that the shift paths get hold repair too. Sign-off's modes hold it by
# case analysis.
unset_case_analysis [get_ports scan_en]

# scan order by leaf clock net, ahead of hold repair (flow/scripts/scan_order.tcl)
source flow/scripts/scan_order.tcl
order_scan_by_leaf
estimate_parasitics -placement

proc report_taps {taps} {
  sta::worst_slack_cmd max
  set means {}
  foreach tap $taps {
    lassign $tap iterm root
    if {![dict exists $means [$root getName]]} {
      lassign [branch $root] nets sinks
      set sums {slow 0.0 fast 0.0}
      foreach sink $sinks {
        set arrival [::clock_arrival::at_vertex [lindex [[iterm_pin $sink] vertices] 0] rise 1]
        foreach corner {slow fast} {
          dict set sums $corner [expr {[dict get $sums $corner] + [sta::time_sta_ui [dict get $arrival clk $corner]]}]
        }
      }
      dict set means [$root getName] [dict map {corner sum} $sums { expr {$sum / [llength $sinks]} }]
    }
    set arrival [::clock_arrival::at_vertex [lindex [[iterm_pin $iterm] vertices] 0] rise 1]
    foreach corner {slow fast} {
      set time [sta::time_sta_ui [dict get $arrival clk $corner]]
      puts [format "Macro clock %s/%s at %s: %.1f ps, %.1f ps ahead of its branch's registers" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $corner $time \
        [expr {[dict get $means [$root getName] $corner] - $time}]]
    }
  }
}

# before repair
report_taps $taps
report_clock_summary "Tree"
report_slack_summary "Tree"
report_macro_hold "Tree"

# setup repair
repair_timing -setup -setup_margin 10 -repair_tns 100

# hold repair
# The hold margin covers the step from placement estimates to extracted wires. The HB delay cells,
# which the platform's dont-use list bars with every *xp* cell, are freed for this step only.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
set_dont_use $hold_cells
puts "Hold buffers: $hold_buffers"

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_taps $taps
report_clock_summary "Repaired"
report_slack_summary "Repaired"
report_macro_hold "Repaired"
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} > $::env(FLOW_BUILD)/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout} > $::env(FLOW_BUILD)/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
if {$port_branches} {
  report_port_registers "Port branches, repaired" [port_register_clock_pins]
  report_port_branch_slew "Port branches, repaired"
}
write_db $::env(FLOW_BUILD)/4_2_cts.odb
