# Scan chains stitched by location after placement

set checkpoint 4_place.odb
source flow/scripts/platform.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(FLOW_BUILD)/reports

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# reset synchronizer
# The first stage takes rst_n on D, behind the port buffer. Its only successor in the chain is the second
# stage, so that the first stage still feeds the next flop and nothing else.
set first_stage ""
set frontier [list [[$block findBTerm rst_n] getNet]]
for {set depth 0} {$depth < 3 && $first_stage eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
        set first_stage [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [string match BUF* $master]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
if {$first_stage eq ""} {
  error "No flop takes rst_n on D"
}
set second_stage ""
set frontier [list [[$first_stage findITerm QN] getNet]]
for {set depth 0} {$depth < 3 && $second_stage eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
        set second_stage $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
if {$second_stage eq ""} {
  error "The first stage [$first_stage getName] feeds no second stage"
}
puts "Reset synchronizer: [$first_stage getName] then [$second_stage getName]"

# chain units
# A unit is a flop, or the two synchronizer stages, which always shift one after the other.
set units {}
foreach flop $flops {
  if {$flop eq $second_stage} {
    continue
  }
  set members [expr {$flop eq $first_stage ? [list $first_stage $second_stage] : [list $flop]}]
  lassign [location $flop] x y
  lappend units [list $x $y $members [[[$flop findITerm CLK] getNet] getName]]
}

# chains by location
# The core is cut into as many upright strips of equal flop count as there are chains, west to east,
# matching the order of the chains' south pin slots.
set chains [llength [get_ports {scan_in[*]}]]
set total [llength $flops]
set units [lsort -integer -index 0 $units]
set strips {}
set strip {}
set count 0
set chain 0
foreach unit $units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$chain < $chains - 1 && $count >= ($chain + 1) * $total / $chains} {
    lappend strips $strip
    set strip {}
    incr chain
  }
}
lappend strips $strip

# order inside a strip
# Each clock branch is shifted as one run, so the chain changes branch only a few times. A run goes up
# the west half of its flops and comes back down the east half, row by row in alternating directions,
# and so starts and ends near the strip's pins.
set row_height [expr {round(0.27 * $dbu)}]
proc serpentine {units upward row_height} {
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {[lindex $unit 1] / $row_height}] $unit
  }
  set order {}
  set flip 0
  foreach row [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    lappend order {*}[lsort -integer [expr {$flip ? "-decreasing" : "-increasing"}] -index 0 [dict get $rows $row]]
    set flip [expr {!$flip}]
  }
  return $order
}

set orders {}
foreach strip $strips {
  set branches {}
  foreach unit $strip {
    dict lappend branches [lindex $unit 3] $unit
  }
  set runs {}
  dict for {clock members} $branches {
    set xs [lsort -integer [lmap unit $members { lindex $unit 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $members {
      if {[lindex $unit 0] < $middle} {
        lappend west $unit
      } else {
        lappend east $unit
      }
    }
    set run [concat [serpentine $west 1 $row_height] [serpentine $east 0 $row_height]]
    lappend runs [list [tcl::mathop::+ {*}$xs] [llength $xs] $run]
  }
  set order {}
  foreach run [lsort -real -index 0 [lmap run $runs { list [expr {double([lindex $run 0]) / [lindex $run 1]}] [lindex $run 2] }]] {
    foreach unit [lindex $run 1] {
      lappend order {*}[lindex $unit 2]
    }
  }
  lappend orders $order
}

# stitching
# SDFH has only QN, so each flop passes its scan bit on inverted: the k-th flop of a chain (from 0)
# holds the bit shifted in inverted k times. A chain of odd length drives scan_out through an inverter
# instead of a buffer, so every chain repeats scan_in at scan_out after as many shifts as it has flops.
# A chain that passes from one clock branch to another gets a lockup latch there, open while the clock
# of the launching branch is low, because the tree balances the branches only coarsely.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches {}
set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set odd [expr {[llength $order] % 2}]
  puts $report "chain $chain: [llength $order] flops, [expr {$odd ? "inverting" : "buffered"}] scan_out"

  # chain input
  set input_port [$block findBTerm scan_in\[$chain\]]
  set input_net [$input_port getNet]
  if {[llength [$input_net getITerms]] > 0} {
    error "scan_in\[$chain\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set scan_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $scan_net
  place_near $buffer {*}[port_location $input_port]

  # flops and lockup latches
  set previous ""
  foreach flop $order {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
      set name scan_lockup_${chain}_[llength $latches]
      set latch [odb::dbInst_create $block $latch_master $name]
      set latched [odb::dbNet_create $block ${name}_q]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $scan_net
      [$latch findITerm Q] connect $latched
      lassign [location $previous] x0 y0
      lassign [location $flop] x1 y1
      place_near $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      lappend latches [list $name [[$previous findITerm CLK] getNet] $clock]
      puts $report "  lockup $name [[[$previous findITerm CLK] getNet] getName] -> [$clock getName]"
      set scan_net $latched
    }
    [$flop findITerm SI] connect $scan_net
    set scan_net [[$flop findITerm QN] getNet]
    puts $report "  [$flop getName]"
    set previous $flop
  }

  # chain output
  # The tie-low driver that the RTL left on scan_out is removed.
  set output_port [$block findBTerm scan_out\[$chain\]]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$old getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $old
      }
    }
  }
  set driver [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] scan_out_driver_$chain]
  [$driver findITerm A] connect $scan_net
  [$driver findITerm Y] connect $output_net
  place_near $driver {*}[port_location $output_port]
  puts "Scan chain $chain: [llength $order] flops"
}
close $report

# unused tie cells
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set loads 1
      }
    }
    if {!$loads} {
      puts "Removing unused tie cell [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# lockup latches
puts "Lockup latches: [llength $latches]"
foreach latch $latches {
  lassign $latch name from to
  puts "  $name: [$from getName] to [$to getName]"
}

# legalization and repair
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
write_db $::env(FLOW_BUILD)/4_1_scan.odb
