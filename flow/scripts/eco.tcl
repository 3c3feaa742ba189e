# ECO round on the final layout for the last setup, hold and electrical misses

# A second round (ECO_ROUND 2) starts from the first one's database and extraction.
set eco_round 1
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  set eco_round $::env(ECO_ROUND)
}
set checkpoint [expr {$eco_round == 1 ? "6_final.odb" : "7_eco.odb"}]
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/extract.tcl
source flow/scripts/stream_gds.tcl
source flow/scripts/netlist.tcl
source flow/scripts/port_balance.tcl
source flow/scripts/hold_endpoints.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# settings
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Nets that the round changes are timed on wires when ECO_WIRE_ESTIMATE is 1. Read from SPEF alone,
# this OpenROAD has no wires for a net that a repair creates or reconnects (EST-0027), and
# est::estimate_parasitic_net stops it with a segmentation fault (run 3lane-ports). A placement
# estimate of every net ahead of the SPEF leaves the extracted nets as they are read, and every net that
# the round changes then gets a Steiner-tree estimate on the layers' wire model. The incremental global
# route has to start before that estimate: started after it, repair_design stops with EST-0104
# (inconsistent parasitics state), and so it does with no incremental route at all.
set wire_estimate [eco_setting ECO_WIRE_ESTIMATE 0]
if {$wire_estimate} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
}

# parasitics
# The final stage's extraction of this same layout, so that the stage rebuilds from committed files
# alone. The kit has one set of extraction rules, so both corners read the same SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $build/[file rootname $checkpoint].spef
}
set ::clock_tree_built 1
read_sdc $design_sdc
report_slack_summary "ECO start"

# Sign-off times the scan inputs in both modes, and the functional constraints hide them behind
# scan_en. A derivative's hold repair can leave scan_en free (ECO_HOLD_SCAN), as the tree and route
# stages do: with it held, the derivative's first pass missed hold at FF on one SI pin by 0.8 ps.
set hold_scan [eco_setting ECO_HOLD_SCAN 0]

# misses
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
if {$hold_scan} {
  unset_case_analysis [get_ports scan_en]
}
set hold_slack [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min])}]
if {$hold_scan} {
  set_case_analysis 0 [get_ports scan_en]
}
# The fanout count is left out: sta::max_fanout_violation_count stops this OpenROAD with a segmentation
# fault on this layout. Fanout stays with sign-off's electrical check.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO start: setup %s ps, hold %s ps, %d slew or capacitance misses" [ps $setup_slack] [ps $hold_slack] $electrical]
set port_pins [port_register_clock_pins]
set early_ports [dict size [report_port_registers "ECO start, port registers" $port_pins]]
set late_ports [late_port_registers $port_pins]

# With ECO_PORT_CLOCKS 0 the round leaves every clock net as the tree stage built it: no port balance,
# no trunk buffer. The port registers' clocks are then the tree stage's to meet.
set port_clocks [eco_setting ECO_PORT_CLOCKS 1]
if {!$port_clocks} {
  set early_ports 0
  set late_ports 0
}

# Setup is repaired to a margin of 12 ps, so that a metal-only change later can't take the block past
# the bound: on extracted wires the fourth pass's worst path (accumulator select to write data) met
# setup by 0.0 ps.
set setup_margin 12

# Hold is repaired to 5 ps on the round's own parasitics, which the block's sign-off saw as +0.2 ps. A
# derivative can keep a margin at FF (ECO_HOLD_MARGIN_PS): the round then runs below that margin and
# repairs to it plus the same 5 ps.
set hold_margin [eco_setting ECO_HOLD_MARGIN_PS 0]

# A second round times the first one's extracted wires, so only its own changes are timed without
# wires. It balances the port registers again and repairs hold where it is under the 5 ps that
# sign-off must keep at FF, to 10 ps. On the extracted wires of the derivative's first round, the port
# registers spread from -11.6 to +40.3 ps about the mean at SS, where that round's own timing had
# left them within -10.4 and +20.2 ps (run 3lane-closure).
if {$eco_round > 1} {
  set hold_margin 5
}

# The hold repair keeps this much setup slack at SS on the paths it buffers; the block's round keeps none.
set hold_setup_margin [eco_setting ECO_HOLD_SETUP_MARGIN_PS 0]

# The port balance runs before the trunk buffers for clock slew unless ECO_PORT_SLEW_FIRST is 1.
set port_slew_first [eco_setting ECO_PORT_SLEW_FIRST 0]

if {$setup_slack >= $setup_margin * 1e-12 && $hold_slack >= $hold_margin * 1e-12 && $electrical == 0 && $early_ports == 0 && $late_ports == 0} {
  puts "ECO: no miss, the layout stays as it is"
  if {$wire_estimate} {
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
  }
} else {
  # placement before the repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  # repair
  # The HB delay cells are freed for hold repair only, as in the tree stage.
  if {!$wire_estimate} {
    remove_fillers
    global_route -start_incremental
  }

  # port registers at the far end of a trunk net
  # A late port register that the tree stage moved up to a trunk net shares it with the leaf buffers'
  # inputs, where its clock slew passes the clocks check's 60 ps (66.9 ps at SS in the fourth pass).
  # Those of one net get a buffer of their own beside them, fed from the trunk buffer's input net, so
  # that it stands in for the trunk buffer's stage: fed from the trunk net itself, it put them 36.8 ps
  # late about the mean at SS.
  proc buffer_far_port_registers {port_pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    dict for {name pin} $port_pins {
      if {[get_property $pin slew_max] > 45.0} {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        dict lappend far [[$iterm getNet] getName] $pin
      }
    }
    set added 0
    dict for {net_name group} $far {
      set xs {}
      set ys {}
      foreach pin $group {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
        lappend xs [expr {[$box xMin] / double($dbu)}]
        lappend ys [expr {[$box yMin] / double($dbu)}]
      }
      set name port_clock_slew_$added
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins $group \
        -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
        -buffer_name $name -net_name ${name}_net
      set new_net [[[sta::sta_to_db_inst [[lindex $group 0] instance]] findITerm CLK] getNet]
      $new_net setSigType CLOCK
      set trunk_input [[[[[$block findNet $net_name] getFirstOutput] getInst] findITerm A] getNet]
      set buffer_input [[[$new_net getFirstOutput] getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $trunk_input
      puts "Port registers: [llength $group] on $net_name buffered by [[[$new_net getFirstOutput] getInst] getName] for clock slew"
      incr added
    }
    report_port_registers "Port registers after the trunk moves" $port_pins
  }

  # The block balances the port registers first. A derivative can buffer the far ones first
  # (ECO_PORT_SLEW_FIRST), so that the balance sees the arrival that those buffers give: after the
  # balance, they left four port registers 40.3 ps early at SS in the derivative's first pass.
  if {$port_clocks && $port_slew_first} {
    buffer_far_port_registers $port_pins
    set early_ports [dict size [report_port_registers "Port registers, before the balance" $port_pins]]
    set late_ports [late_port_registers $port_pins]
  }

  # port registers first, so that the repairs see their new clock arrival and the port budgets that follow
  if {$early_ports || $late_ports} {
    balance_port_registers 0
    read_sdc $design_sdc
  }

  if {$port_clocks && !$port_slew_first} {
    buffer_far_port_registers $port_pins
  }

  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  if {$hold_scan} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin [expr {$hold_margin + 5}] -setup_margin $hold_setup_margin
  if {!$wire_estimate} {
    write_hold_endpoints $build/reports/eco_round${eco_round}_hold_fast.tsv
  }
  if {$hold_scan} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_dont_use $hold_cells

  # legalization
  # Cells that the repair left as they were are locked, so that only new and resized cells move, with a
  # site of room on each side as in placement.
  set locked {}
  set moving {}
  array set repair_counts {new 0 resized 0 moved 0}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving [$inst getName]
      if {![dict exists $before $name]} {
        incr repair_counts(new)
      } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr repair_counts(resized)
      } else {
        incr repair_counts(moved)
      }
    }
  }
  puts "ECO: before legalization, $repair_counts(new) cells new, $repair_counts(resized) resized, $repair_counts(moved) moved by the repairs"
  if {[llength $moving]} {
    set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 1 -right 1
  }
  detailed_placement
  if {[llength $moving]} {
    set_placement_padding -instances [lmap name $moving {sta::find_instance $name}] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The round's last figures: every net on a new, resized or moved cell is estimated again where
  # legalization left it, and the hold figures are written for the comparison with sign-off
  # (make hold-gap), scan_en free as in the repair.
  if {$wire_estimate} {
    set estimated {}
    foreach inst $moving {
      foreach iterm [[$block findInst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set estimated [$net getName] 1
        }
      }
    }
    foreach net_name [dict keys $estimated] {
      set net [sta::find_net $net_name]
      if {$net eq "NULL" || $net eq ""} {
        error "ECO: net $net_name is not in the timing graph"
      }
      est::estimate_parasitic_net $net
    }
    puts "ECO: [dict size $estimated] nets of new, resized or moved cells estimated again after legalization"
    if {$hold_scan} {
      unset_case_analysis [get_ports scan_en]
    }
    report_slack_summary "ECO repaired"
    write_hold_endpoints $build/reports/eco_round${eco_round}_hold_fast.tsv
    write_port_hold_endpoints $build/reports/eco_round${eco_round}_port_hold_fast.tsv $port_pins
    if {$hold_scan} {
      set_case_analysis 0 [get_ports scan_en]
    }
    report_port_registers "ECO repaired, port registers" $port_pins
  }

  # clock nets
  # Buffers that the round puts on clock nets, for the record: with ECO_PORT_CLOCKS 0 it makes no
  # clock edit of its own, and the count shows whether a repair did.
  set clock_buffers 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_buffers
      }
    }
  }
  puts "ECO: $clock_buffers buffers added on clock nets"

  # rerouting
  # Every net on a cell that is new, resized or moved loses its wires and is routed again, and so does
  # every net on a cell within a micron of one, whose pin access the new neighbour can change.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  set bin [expr {5 * $dbu}]
  set halo $dbu
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
            dict set near [$other getName] $other
          }
        }
      }
    }
  }
  set touched {}
  foreach inst [concat $changed [dict values $near]] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pins_before [$net getName]]
        || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
      dict set touched [$net getName] $net
    }
  }
  proc destroy_wires {nets} {
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  destroy_wires [dict values $touched]
  puts "ECO: [llength $changed] cells new, resized or moved, [dict size $near] cells beside them, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

  # The router stops with DRT-1231 when a pin of a net that kept its wires has lost its access points.
  # Its message names the pin only in the log: that pin's cell then loses the wires of all its nets, and
  # the router starts again, up to five times; after that, or without a pin, every signal and clock net
  # loses its wires and keeps its guides.
  set log_file [file join $build logs [expr {$eco_round == 1 ? "eco.log" : "eco_round$eco_round.log"}]]
  set attempt 0
  while {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    incr attempt
    if {![string match *DRT-1231* $message] || $attempt > 6} {
      error "ECO detailed routing, attempt $attempt: $message"
    }
    # The database finds a cell by its name as the log prints it, escaped brackets and all. With the
    # escapes taken out, as this stage did up to release 1.3, it finds none, and the derivative's trial
    # ECO in run 3lane-ports rerouted every net for one register's pin; a name without escapes is
    # tried after the printed one.
    set pin ""
    if {$attempt <= 5} {
      set text $message
      if {[file readable $log_file]} {
        set channel [open $log_file]
        append text "\n" [read $channel]
        close $channel
      }
      foreach {-> found} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        set pin $found
      }
    }
    set inst NULL
    if {$pin ne ""} {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
      }
    }
    if {$inst ne "NULL"} {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend nets $net
        }
      }
      puts "ECO: $pin has no access point; [llength $nets] nets of [$inst getName] lose their wires (attempt $attempt)"
    } else {
      set nets [lmap net [$block getNets] { expr {[$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]} }]
      puts "ECO: [expr {$pin eq "" ? "a pin" : "$pin, whose cell is not found,"}] has no access point; every signal and clock net loses its wires (attempt $attempt)"
    }
    destroy_wires $nets
  }
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

# ECO database
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_netlist $build/7_eco.v
write_sdc $build/7_eco.sdc
# The whole trace is printed if streaming fails, since one ECO run stopped here on an argument count
# that this call does not give.
if {[catch {stream_gds $build/7_eco.def $build/7_eco.gds} message]} {
  puts $::errorInfo
  error $message
}

# parasitics of the final layout, for the own power and clock reports, which also give its timing
# Extracted after the database is written, since extraction drops the router's patches.
extract_wires $build/7_eco.spef
