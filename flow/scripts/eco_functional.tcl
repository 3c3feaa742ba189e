# Functional ECO of a revision on its base design's final database

# A second round (ECO_ROUND 2) starts from the first one's database and extraction and mends the misses
# that the first one's extraction shows.
set build $::env(FLOW_BUILD)
set start [file normalize $::env(ECO_START)]
set eco_round [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne "" ? $::env(ECO_ROUND) : 1}]
set checkpoint [expr {$eco_round == 1 ? [file join .. [file tail $start] 7_eco.odb] : "7_eco.odb"}]
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/extract.tcl
source flow/scripts/stream_gds.tcl
source flow/scripts/netlist.tcl
source flow/scripts/port_balance.tcl
package require json
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# margins
# Setup keeps 12 ps at SS and hold 10 ps at FF on the paths that the patch makes or changes, against the
# targets of 10 ps and 5 ps, for the difference between placement estimates and the routed wires.
set setup_margin 12
set hold_margin 10
set hold_target 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# names
# Yosys names carry their brackets plainly and the database escapes them.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc db_name {name} {
  regsub -all {([][])} $name {\\\1}
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}

# start state
set ::before {}
foreach inst [$block getInsts] {
  dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set ::pins_before {}
foreach net [$block getNets] {
  dict set ::pins_before [$net getName] [net_pins $net]
}

# legalization
# Every cell of the start database is locked, so only the new cells take free sites.
proc legalize {} {
  set block [ord::get_db_block]
  set locked {}
  set moving {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $::before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving [sta::find_instance [$inst getName]]
    }
  }
  set_placement_padding -instances $moving -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $moving -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets that the patch made or whose pins it changed, on placement estimates
proc estimate_changed {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![dict exists $::pins_before [$net getName]] || [dict get $::pins_before [$net getName]] ne [net_pins $net]} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr count
    }
  }
  return $count
}

# Hold at FF with scan_en free, every endpoint within 100 ps, as a dict of pin and ps
proc hold_endpoints {} {
  unset_case_analysis [get_ports scan_en]
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max 100 -sort_by_slack]
  set slacks {}
  foreach path $paths {
    dict set slacks [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $slacks
}

# Worst setup at SS and hold at both corners, in both modes
proc report_modes {label} {
  report_slack_summary "$label, func"
  unset_case_analysis [get_ports scan_en]
  report_slack_summary "$label, scan_en free"
  set_case_analysis 0 [get_ports scan_en]
}

if {$eco_round == 1} {
  # start timing
  foreach corner {slow fast} {
    read_spef -corner $corner $start/7_eco.spef
  }
  set ::clock_tree_built 1
  read_sdc $design_sdc
  report_modes "ECO start"
  set hold_start [hold_endpoints]

  # The incremental route starts ahead of the edits, so that it routes every net that they change.
  remove_fillers
  global_route -start_incremental

  # patch
  set channel [open $build/eco_patch.json]
  set patch [json::json2dict [read $channel]]
  close $channel
  if {[dict get $patch format] != 1} {
    error "ECO: patch format [dict get $patch format] is not 1"
  }
  if {[llength [dict get $patch removed]]} {
    error "ECO: the patch removes registers ([join [dict get $patch removed] {, }]), which this stage does not do"
  }

  set new_nets {}
  foreach name [dict get $patch nets] {
    dict set new_nets $name [odb::dbNet_create $block $name]
  }

  # new registers
  # Each is a scan flop on the leaf clock net and the scan enable of the base register beside it.
  set added {}
  set added_count 0
  foreach register [dict get $patch added] {
    set name [dict get $register name]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [dict get $register master] -> drive vt]} {
      error "ECO: no scan twin for [dict get $register master] of $name"
    }
    set like [find_inst [dict get $register clock_like]]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
    [$flop findITerm CLK] connect [[$like findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$like findITerm SE] getNet]
    set output [odb::dbNet_create $block eco1_register_$added_count]
    [$flop findITerm QN] connect $output
    lassign [location $like] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    dict set added $name $flop
    incr added_count
  }

  proc resolve {reference} {
    upvar #0 new_nets new_nets added added
    set block [ord::get_db_block]
    lassign $reference kind value
    switch $kind {
      new {
        return [dict get $new_nets $value]
      }
      register {
        set inst [expr {[dict exists $added $value] ? [dict get $added $value] : [find_inst $value]}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          error "ECO: register $value has no output net"
        }
        return $net
      }
      port {
        # Inputs behind a port buffer are read after it, as the base's logic reads them.
        set net [[$block findBTerm $value] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        return $net
      }
      macro {
        return [[[find_inst $value] findITerm [dict get $reference pin]] getNet]
      }
    }
    error "ECO: unknown net reference $reference"
  }

  # cells
  set cells {}
  foreach cell [dict get $patch cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      error "ECO: no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: [dict get $cell master] has no pin $pin"
      }
      $iterm connect [resolve $reference]
    }
    lappend cells $inst
  }

  # register inputs
  foreach register [dict get $patch added] {
    [[dict get $added [dict get $register name]] findITerm D] connect [resolve [dict get $register d]]
  }
  foreach register [dict get $patch changed] {
    set iterm [[find_inst [dict get $register name]] findITerm D]
    $iterm disconnect
    $iterm connect [resolve [dict get $register d]]
  }

  # sweep
  # A swept cell may drive only other swept cells once the changed registers read their new logic.
  set swept {}
  foreach cell [dict get $patch swept] {
    set inst [find_inst [dict get $cell name]]
    dict set swept [$inst getName] $inst
  }
  set emptied {}
  dict for {name inst} $swept {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set emptied [$net getName] $net
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![dict exists $swept [[$load getInst] getName]]} {
          error "ECO: swept cell $name still drives [[$load getInst] getName] on [$net getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        error "ECO: swept cell $name still drives a port on [$net getName]"
      }
    }
  }
  dict for {name inst} $swept {
    odb::dbInst_destroy $inst
  }
  set removed_nets 0
  dict for {name net} $emptied {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr removed_nets
    }
  }
  puts "ECO patch: [llength [dict get $patch added]] registers added, [llength [dict get $patch changed]] changed,\
    [llength $cells] cells added, [llength [dict get $patch swept]] cells and $removed_nets nets swept"

  # placement of the new gates
  # Each gate starts at the mean of the placed cells it connects to, pass after pass, so that a cone
  # is drawn toward its registers and their sources.
  foreach pass {1 2 3 4 5 6} {
    foreach inst $cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
            lassign [location $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs]} {
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "ECO: [$inst getName] connects to no placed cell"
    }
  }

  # scan chains
  # Each chain is traced back from its scan_out driver through buffers, inverters and lockup latches.
  # A new flop goes on a chain of the fewest flops, after the flop of that chain nearest to it, so the
  # chains end within one flop of each other. It has no inverter of its own, so each flop after it on
  # the chain holds the scan bit inverted once more, and the chain's scan_out driver changes between
  # buffer and inverter as its length changes parity, as the scan stitch gives it. A lockup latch,
  # open while the launching flop's clock is low, joins two flops on different leaf clock nets.
  proc trace_chain {chain} {
    set block [ord::get_db_block]
    set driver [[[[$block findBTerm scan_out\[$chain\]] getNet] getFirstOutput] getInst]
    set flops {}
    set successor [$driver findITerm A]
    set net [$successor getNet]
    while 1 {
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        error "ECO: scan chain $chain is broken at [$net getName]"
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set flops [linsert $flops 0 [list $inst $successor]]
        set successor [$inst findITerm SI]
      } elseif {[string match DLL* $master]} {
        set successor [$inst findITerm D]
      } elseif {[string match scan_in_buffer_* [$inst getName]]} {
        return [list $driver $flops]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set successor [$inst findITerm A]
      } else {
        error "ECO: scan chain $chain passes [$inst getName] ($master)"
      }
      set net [$successor getNet]
    }
  }

  proc successor_clock {iterm} {
    # the clock net of the flop or latch that a scan path reaches from this pin, none at scan_out
    while 1 {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DLL* $master]} {
        return [[$inst findITerm CLK] getNet]
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [[$output getNet] getBTerms] ne ""} {
        return NULL
      }
      set next ""
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          set next $load
        }
      }
      if {$next eq ""} {
        return NULL
      }
      set iterm $next
    }
  }

  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set chains [llength [get_ports {scan_in[*]}]]
  set scan_cells {}
  set lockups 0
  foreach name [lsort [dict keys $added]] {
    set flop [dict get $added $name]
    set lengths {}
    set members {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      lassign [trace_chain $chain] driver flops
      lappend lengths [llength $flops]
      lappend members $flops
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [location $flop] x y
    set best ""
    for {set chain 0} {$chain < $chains} {incr chain} {
      if {[lindex $lengths $chain] != $shortest} {
        continue
      }
      foreach member [lindex $members $chain] {
        lassign $member previous successor
        if {[dict exists $added [$previous getName]] || $previous eq $flop} {
          continue
        }
        lassign [location $previous] px py
        # A flop on another leaf net costs two lockup latches, worth 20 um of scan wire.
        set cost [expr {abs($px - $x) + abs($py - $y)}]
        if {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
          incr cost [expr {20 * $dbu}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $previous $successor]
        }
      }
    }
    lassign $best cost chain previous successor
    set clock [[$flop findITerm CLK] getNet]
    set scan_net [[$previous findITerm QN] getNet]
    $successor disconnect

    # into the new flop
    if {[[$previous findITerm CLK] getNet] ne $clock} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_eco1_$lockups]
      set latched [odb::dbNet_create $block scan_lockup_eco1_${lockups}_q]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $scan_net
      [$latch findITerm Q] connect $latched
      lassign [location $previous] px py
      $latch setLocation [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      $latch setPlacementStatus PLACED
      lappend scan_cells $latch
      incr lockups
      set scan_net $latched
    }
    [$flop findITerm SI] connect $scan_net

    # out of the new flop
    set scan_net [[$flop findITerm QN] getNet]
    set next_clock [successor_clock $successor]
    if {$next_clock ne "NULL" && $next_clock ne $clock} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_eco1_$lockups]
      set latched [odb::dbNet_create $block scan_lockup_eco1_${lockups}_q]
      [$latch findITerm CLK] connect $clock
      [$latch findITerm D] connect $scan_net
      [$latch findITerm Q] connect $latched
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend scan_cells $latch
      incr lockups
      set scan_net $latched
    }
    $successor connect $scan_net
    puts "ECO scan: $name on chain $chain after [$previous getName]"

    # chain end
    lassign [trace_chain $chain] driver flops
    set wanted [expr {[llength $flops] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    if {[[$driver getMaster] getName] ne $wanted} {
      set input [[$driver findITerm A] getNet]
      set output [[$driver findITerm Y] getNet]
      lassign [$driver getLocation] dx dy
      set driver_name [$driver getName]
      odb::dbInst_destroy $driver
      set driver [odb::dbInst_create $block [$db findMaster $wanted] ${driver_name}_eco1]
      [$driver findITerm A] connect $input
      [$driver findITerm Y] connect $output
      $driver setLocation $dx $dy
      $driver setPlacementStatus PLACED
      lappend scan_cells $driver
      puts "ECO scan: chain $chain now ends in [llength $flops] flops, [$driver getName] is $wanted"
    }
  }
  puts "ECO scan: [dict size $added] flops on the chains, $lockups lockup latches"
  global_connect

  legalize

  # parasitics
  # Every net gets a placement estimate, and the base's extraction then replaces it on every net but
  # those that the patch made or whose pins it changed. Estimated one by one instead, those stop the
  # next repair with EST-0104.
  set changed_nets $build/reports/eco_functional_nets.txt
  set channel [open $changed_nets w]
  dict for {name pins} $::pins_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_pins $net] ne $pins} {
      puts $channel $name
    }
  }
  close $channel
  exec python3 flow/scripts/spef_filter.py --nets $changed_nets $start/7_eco.spef $build/eco_start.spef >@ stdout
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_start.spef
  }
  report_modes "ECO placed"

  # repair
  # Start cells keep their sizes, so the repairs size and buffer the new logic alone. Hold is mended on
  # the endpoints whose slack the patch changed, scan inputs included, with delay cells at the pin.
  set start_cells [lmap name [dict keys $::before] { expr {[$block findInst $name] ne "NULL" ? [sta::find_instance $name] : [continue]} }]
  set_dont_touch $start_cells
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_touch $start_cells
} else {
  # second round
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_eco.spef
  }
  set ::clock_tree_built 1
  read_sdc $design_sdc
  report_modes "ECO round 2 start"
  set channel [open $build/reports/eco_functional_changed.txt]
  set hold_start {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set hold_start [lindex $line 0] [lindex $line 1]
  }
  close $channel
}

# Endpoints whose hold at FF the patch changed (or made), with their slack at the start
# Scan enable pins are left out, since scan_en is a constant in both of sign-off's modes.
proc changed_endpoints {hold_start} {
  set changed {}
  dict for {pin slack} [hold_endpoints] {
    if {[string match */SE $pin]} {
      continue
    }
    if {![dict exists $hold_start $pin] || abs([dict get $hold_start $pin] - $slack) > 0.05} {
      dict set changed $pin $slack
    }
  }
  return $changed
}

proc mend_hold {hold_start margin cells pass_count} {
  set block [ord::get_db_block]
  set inserted 0
  for {set pass 0} {$pass < $pass_count} {incr pass} {
    set short {}
    dict for {pin slack} [changed_endpoints $hold_start] {
      if {$slack < $margin} {
        dict set short $pin $slack
      }
    }
    if {![dict size $short]} {
      break
    }
    unset_case_analysis [get_ports scan_en]
    dict for {pin slack} $short {
      set deficit [expr {$margin - $slack}]
      set cell [lindex $cells [expr {min(3, int($deficit / 12.0))}]]
      set sta_pin [sta::find_pin $pin]
      set inst [sta::sta_to_db_inst [$sta_pin instance]]
      set setup [sta::time_sta_ui [get_property $sta_pin slack_max]]
      if {$setup < 2 * $deficit + 12} {
        puts "ECO hold: $pin at [format %.1f $slack] ps has [format %.1f $setup] ps of setup, left as it is"
        continue
      }
      lassign [location $inst] x y
      set dbu [$block getDbUnitsPerMicron]
      set name eco1_hold_[incr ::hold_count]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    set_case_analysis 0 [get_ports scan_en]
    legalize
  }
  return $inserted
}
set ::hold_count [expr {$eco_round == 1 ? 0 : 1000}]
set hold_cell_list [get_lib_cells [lmap cell $hold_cells { string cat */$cell }]]
unset_dont_use $hold_cell_list
set inserted [mend_hold $hold_start [expr {$eco_round == 1 ? $hold_margin : $hold_target + 2}] $hold_cells 4]
set_dont_use $hold_cell_list
puts "ECO hold: $inserted delay cells"
report_modes "ECO repaired"

# The resizer estimates the nets that it makes or changes, but an estimate of a single net stops its
# next repair with EST-0104, so every changed net is estimated again only once the repairs are over.
puts "ECO: [estimate_changed] nets estimated after the repairs"
report_modes "ECO repaired, estimated again"

# The endpoints that the patch changed, with their start slack, for a second round
if {$eco_round == 1} {
  set channel [open $build/reports/eco_functional_changed.txt w]
  dict for {pin slack} $hold_start {
    puts $channel "$pin $slack"
  }
  close $channel
}

# rerouting
# Every net of a new or resized cell, every net whose pins changed, and every net of a cell within a
# micron of a new one loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::before $name] || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[lrange [dict get $::before $name] 1 2] ne [$inst getLocation]} {
    error "ECO: start cell $name moved"
  }
}
set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}

# Signal and clock nets of every cell within halo (dbu) of a changed cell
proc nets_near {changed halo} {
  upvar bins bins bin bin
  set nets {}
  set reach [expr {$halo / $bin + 1}]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {[$box xMin] / $bin - $reach}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin - $reach}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}

set touched [nets_near $changed $dbu]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $::pins_before [$net getName]]
      || [dict get $::pins_before [$net getName]] ne [net_pins $net])} {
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
puts "ECO: [llength $changed] cells new or resized, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_functional.rpt

# The router stops with DRT-1231 where a pin of a net that it routes again has no access point left,
# because wires that other nets kept cover it. The nets of every cell within 2 um of that pin then lose
# their wires, and the router starts again. The router's messages are read from a copy of the log
# output; a pin that can't be read there widens the rerouted area instead, to 3 and then 10 um around
# the changed cells.
set attempt 0
set halos {3 10}
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_functional_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set text "$message\n[utl::teeStringEnd]"
  if {!$failed} {
    break
  }
  incr attempt
  if {![string match *DRT-1231* $message] || $attempt > 5} {
    error "ECO detailed routing, attempt $attempt: $message"
  }
  set pin ""
  foreach {-> found} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set pin $found
  }
  set inst [expr {$pin eq "" ? "NULL" : [$block findInst [file dirname $pin]]}]
  if {$inst ne "NULL"} {
    # The wires that cover the pin belong to its neighbours' nets, which kept them.
    set nets [dict values [nets_near [list $inst] [expr {2 * $dbu}]]]
    puts "ECO: $pin has no access point; [llength $nets] nets of the cells within 2 um of it lose their wires (attempt $attempt)"
  } elseif {[llength $halos]} {
    set halos [lassign $halos halo]
    set nets [dict values [nets_near $changed [expr {$halo * $dbu}]]]
    puts "ECO: a pin without access point that the log does not name yet; [llength $nets] nets within $halo um lose their wires (attempt $attempt)"
  } else {
    error "ECO detailed routing: DRT-1231 on a pin that neither the log nor the rerouted area finds"
  }
  destroy_wires $nets
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The ECO's cells, for the layout picture: those of the first round and those added since
set listed {}
if {$eco_round > 1} {
  set channel [open $build/reports/eco_functional_cells.txt]
  set listed [split [string trim [read $channel]] \n]
  close $channel
}
foreach inst [$block getInsts] {
  if {![dict exists $::before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend listed [$inst getName]
  }
}
set channel [open $build/reports/eco_functional_cells.txt w]
puts $channel [join [lsort -unique $listed] \n]
close $channel

# final database
# Written ahead of extraction, which drops the router's patches.
write_db $build/7_eco.odb
write_def $build/7_eco.def
write_netlist $build/7_eco.v
write_sdc $build/7_eco.sdc
stream_gds $build/7_eco.def $build/7_eco.gds
extract_wires $build/7_eco.spef

# routed timing
# Every endpoint on the extraction, as sign-off times it: misses here call for a second round.
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
report_modes "ECO routed"
set misses {}
unset_case_analysis [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
set_case_analysis 0 [get_ports scan_en]
if {$setup < 10} {
  lappend misses "setup at SS [format %.1f $setup] ps"
}
if {$hold < 0} {
  lappend misses "hold [format %.1f $hold] ps"
}
set worst_changed 1e9
dict for {pin slack} [changed_endpoints $hold_start] {
  set worst_changed [expr {min($worst_changed, $slack)}]
}
if {$worst_changed < $hold_target} {
  lappend misses "hold at FF on changed paths [format %.1f $worst_changed] ps"
}
puts [format "ECO routed: setup at SS %.1f ps, hold %.1f ps (scan_en free), changed paths at FF %.1f ps" $setup $hold $worst_changed]
set channel [open $build/reports/eco_functional_round$eco_round.txt w]
puts $channel [expr {[llength $misses] ? [join $misses \n] : "none"}]
close $channel
