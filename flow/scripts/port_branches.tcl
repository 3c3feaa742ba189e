# Port-register clock branches, built and timed by the tree stage (CTS_PORT_BRANCHES)
#
# The port budgets count from the mean clock arrival at the registers, so every register on a port path
# has to be clocked near that mean. Balanced after the tree, a late port register moved up onto a trunk
# net, where its clock slew passed the clocks check's 60 ps (66.9 ps at SS in the derivative's fourth
# pass), and the ECO then had to buffer clock nets after routing. Here the port registers leave their
# clock nets before the tree is built, so that the tree builder neither clusters nor balances them. Once
# the tree stands, each group of nearby port registers of one clock gate gets a branch buffer of its own
# beside them, and the buffer's input goes on the net of that gate's tree which brings the group closest
# to the mean arrival at SS. Each pass times the placement estimates and picks again. The buffer drives
# at most branch_size registers within branch_radius of each other, so their clock slew stays low, and
# the pick counts each um of tap wire as 0.1 ps of error, so that the tap wire stays short. A gate that
# clocks port registers alone gets a chain of tree buffers for them (see chains below).

set port_branch_master BUFx4_ASAP7_75t_L
set port_branch_size 8
set port_branch_radius 12.0
set port_branch_passes 6

proc port_branch_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Takes the port registers' clock pins off their nets; returns a list of {register root_net}, the root
# being the net that each one was on: clk or a clock gate's output, since the tree is not built yet.
proc take_port_registers_off {} {
  set block [ord::get_db_block]
  set taken {}
  dict for {name pin} [port_register_clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "Port register [$inst getName] has no clock net"
    }
    set driver [$net getFirstOutput]
    if {$net ne "NULL" && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "Port register [$inst getName] is behind buffer [[$driver getInst] getName] before the tree is built"
    }
    lappend taken [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "Port registers taken off the tree: [llength $taken]"

  # A clock gate that clocks port registers alone is left with no sink, so the tree builder would
  # leave it where it stands, beside the clk pin. It moves to the middle of its registers, so that the
  # tree brings the clock there, as it does to a gate with sinks of its own.
  set block [ord::get_db_block]
  set by_root {}
  foreach entry $taken {
    lassign $entry name root
    dict lappend by_root $root $name
  }
  dict for {root names} $by_root {
    set net [$block findNet $root]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach name $names {
      lassign [port_branch_center [[$block findInst $name] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set gate [$driver getInst]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $gate setPlacementStatus PLACED
    puts "Clock gate [$gate getName] clocks port registers alone ([llength $names]): moved to their middle"
  }
  return $taken
}

# Nets of the tree below root: root and every net that a buffer on the tree drives, macro clock taps
# and port branches aside.
proc port_branch_tree_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match macro_clock_tap_* [$inst getName]] ||
          [string match port_clock_branch_* [$inst getName]]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Groups of at most port_branch_size registers of one root, each within port_branch_radius (Manhattan) of
# its group's first register, taken from the lower left.
proc group_port_registers {taken} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_root {}
  foreach entry $taken {
    lassign $entry name root
    dict lappend by_root $root $name
  }
  set groups {}
  dict for {root names} $by_root {
    set points {}
    foreach name $names {
      lassign [port_branch_center [[$block findInst $name] getBBox]] x y
      lappend points [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set points [lsort -real -index 1 [lsort -real -index 2 $points]]
    while {[llength $points]} {
      lassign [lindex $points 0] seed seed_x seed_y
      set ranked [lsort -real -index 3 [lmap point $points {
        lassign $point name x y
        list $name $x $y [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
      }]]
      set members {}
      foreach point $ranked {
        if {[lindex $point 3] <= $::port_branch_radius && [llength $members] < $::port_branch_size} {
          lappend members [lindex $point 0]
        }
      }
      set points [lmap point $points { expr {[lindex $point 0] in $members ? [continue] : $point} }]
      lappend groups [list $root $members]
    }
  }
  return $groups
}

proc port_branch_arrival {pin corner} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk $corner]} {
    return ""
  }
  sta::time_sta_ui [dict get $arrival clk $corner]
}

proc port_branch_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival at SS at a tree net's driver; the clk port's own net counts from the clock's source.
proc port_branch_tap_time {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] ? 0.0 : ""}]
  }
  port_branch_arrival [port_branch_pin $driver] slow
}

# Distance in um from (x, y) to the nearest pin on net, the branch buffers aside
proc port_branch_distance {net x y dbu} {
  set distance ""
  foreach iterm [$net getITerms] {
    if {[string match port_clock_branch_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [port_branch_center [[$iterm getInst] getBBox]] px py
    set here [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$distance eq "" || $here < $distance} {
      set distance $here
    }
  }
  return $distance
}

# Chain buffers of a root: port_clock_chain_<gate>_<stage>, stage 1 next to the gate
set port_chain_master BUFx12_ASAP7_75t_L
proc port_chain_name {root_name stage} {
  return port_clock_chain_[string map {\\ {} [ _ ] _ . _} $root_name]_$stage
}

# Mean delay of one chain stage at SS, measured between the gate's output and the chain's tail; 15 ps
# before there is a chain.
proc port_chain_stage_delay {root_name stages} {
  if {!$stages} {
    return 15.0
  }
  set block [ord::get_db_block]
  set head [port_branch_tap_time [$block findNet $root_name]]
  set tail [port_branch_tap_time [$block findNet [port_chain_name $root_name $stages]_net]]
  expr {max(5.0, ($tail - $head) / $stages)}
}

# Makes the chain of root_name from stages to wanted stages long, adding or removing at its tail, and
# moves the branch buffers from the old tail's net to the new tail's.
proc port_chain_resize {root_name stages wanted} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set gate [[$root getFirstOutput] getInst]
  lassign [port_branch_center [$gate getBBox]] x y
  set old_tail [expr {$stages ? [$block findNet [port_chain_name $root_name $stages]_net] : $root}]
  set loads [lmap iterm [$old_tail getITerms] { expr {[string match port_clock_branch_* [[$iterm getInst] getName]] && [$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads {
    $iterm disconnect
  }
  set master [[ord::get_db] findMaster $::port_chain_master]
  for {set stage [expr {$stages + 1}]} {$stage <= $wanted} {incr stage} {
    set name [port_chain_name $root_name $stage]
    set previous [expr {$stage > 1 ? [$block findNet [port_chain_name $root_name [expr {$stage - 1}]]_net] : $root}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  for {set stage $stages} {$stage > $wanted} {incr stage -1} {
    set name [port_chain_name $root_name $stage]
    set buffer [$block findInst $name]
    set net [$block findNet ${name}_net]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set new_tail [expr {$wanted ? [$block findNet [port_chain_name $root_name $wanted]_net] : $root}]
  foreach iterm $loads {
    $iterm connect $new_tail
  }
}

# Delay of a tap wire of the given length at SS, a fixed quadratic above the Elmore delay of the tree's
# M7 wire model (about 0.0009 ps/um2). Each pass measures the rest of the step again, so the model
# only has to rank taps.
proc port_branch_wire {distance} {
  expr {0.0025 * $distance * $distance + 0.045 * $distance}
}

# Builds the branches; returns a list of {buffer_name registers}.
proc build_port_branches {taken} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::port_branch_master]
  set branches {}
  foreach group [group_port_registers $taken] {
    lassign $group root_name members
    set index [llength $branches]
    set name port_clock_branch_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach member $members {
      set inst [$block findInst $member]
      [$inst findITerm CLK] connect $net
      lassign [port_branch_center [$inst getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $root_name]
    lappend branches [list $name $root_name $members]
  }

  # chains
  # A root that clocks port registers alone has no tree below it, and its gate's output comes earlier
  # than the mean. Its branches hang on a chain of tree buffers beside the gate, one stage more or less
  # each pass by the measured stage delay, so that they reach the mean.
  set chains {}
  foreach branch $branches {
    lassign $branch name root_name members
    set root [$block findNet $root_name]
    if {[llength [port_branch_tree_nets $root]] == 1 && ![dict exists $chains $root_name]} {
      dict set chains $root_name 0
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # taps
  for {set pass 1} {$pass <= $::port_branch_passes} {incr pass} {
    sta::worst_slack_cmd max
    lassign [::clock_arrival::measure clk] clock_name all means
    set target [sta::time_sta_ui [dict get $means slow]]
    set moved 0
    dict for {root_name stages} $chains {
      set times {}
      foreach branch $branches {
        if {[lindex $branch 1] eq $root_name} {
          foreach member [lindex $branch 2] {
            lappend times [port_branch_arrival [sta::find_pin "$member/CLK"] slow]
          }
        }
      }
      set error [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
      set stage [port_chain_stage_delay $root_name $stages]
      set change [expr {int(round(-$error / $stage))}]
      set change [expr {max($change, -$stages)}]
      if {$change} {
        port_chain_resize $root_name $stages [expr {$stages + $change}]
        dict set chains $root_name [expr {$stages + $change}]
        incr moved
      }
      puts [format "Port chain of %s, pass %d: %+.1f ps about the mean at SS with %d stages of %.1f ps, %d now" \
        $root_name $pass $error $stages $stage [expr {$stages + $change}]]
    }
    if {[dict size $chains]} {
      detailed_placement
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
    set tree_nets {}
    foreach branch $branches {
      lassign $branch name root_name members
      set buffer [$block findInst $name]
      lassign [port_branch_center [$buffer getBBox]] x y
      set tap [[$buffer findITerm A] getNet]
      set times [lmap member $members { port_branch_arrival [sta::find_pin "$member/CLK"] slow }]
      set arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set tap_time [port_branch_tap_time $tap]
      set step [expr {$arrival - $tap_time - [port_branch_wire [port_branch_distance $tap $x $y $dbu]]}]
      set candidates {}
      if {[dict exists $chains $root_name]} {
        set stages [dict get $chains $root_name]
        set tail [expr {$stages ? [$block findNet [port_chain_name $root_name $stages]_net] : [$block findNet $root_name]}]
        if {$tail ne $tap} {
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect $tail
          incr moved
        }
        continue
      }
      if {![dict exists $tree_nets $root_name]} {
        dict set tree_nets $root_name [port_branch_tree_nets [$block findNet $root_name]]
      }
      foreach net [dict get $tree_nets $root_name] {
        set time [port_branch_tap_time $net]
        set distance [port_branch_distance $net $x $y $dbu]
        if {$time eq "" || $distance eq ""} {
          continue
        }
        set estimate [expr {$time + [port_branch_wire $distance] + $step}]
        lappend candidates [list [expr {abs($estimate - $target) + 0.1 * $distance}] $net $distance]
      }
      set candidates [lsort -real -index 0 $candidates]
      set best [lindex $candidates 0]
      set net [lindex $best 1]
      if {$net ne $tap} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        incr moved
      }
    }
    estimate_parasitics -placement
    puts "Port branches, pass $pass: [llength $branches] branches, $moved taps moved, target $target ps at SS"
    if {!$moved} {
      break
    }
  }
  sta::worst_slack_cmd max
  foreach branch $branches {
    lassign $branch name root_name members
    set buffer [$block findInst $name]
    set tap [[$buffer findITerm A] getNet]
    set times [lmap member $members { port_branch_arrival [sta::find_pin "$member/CLK"] slow }]
    lassign [port_branch_center [$buffer getBBox]] x y
    puts [format "Port branch %s: %d registers of %s from %s, %.1f um away, %.1f to %.1f ps at SS" $name \
      [llength $members] $root_name [$tap getName] [port_branch_distance $tap $x $y $dbu] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $branches
}

# Worst clock slew at the port registers' clock pins and at every register's, the slower corner's (SS)
proc report_port_branch_slew {label} {
  sta::worst_slack_cmd max
  set port_worst 0.0
  set port_name ""
  dict for {name pin} [port_register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $port_worst} {
      set port_worst $slew
      set port_name $name
    }
  }
  set all_worst 0.0
  set all_name ""
  lassign [::clock_arrival::measure clk] clock_name all means
  foreach {pin corners} $all {
    set slew [get_property $pin slew_max]
    if {$slew > $all_worst} {
      set all_worst $slew
      set all_name [get_full_name $pin]
    }
  }
  puts [format "%s: worst clock slew %.1f ps at the port registers (%s), %.1f ps at all register clock pins (%s)" \
    $label $port_worst $port_name $all_worst $all_name]
}
