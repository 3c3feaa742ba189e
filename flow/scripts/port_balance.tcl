# Port registers to the mean clock arrival
#
# The port budgets count from the mean clock arrival at the registers, so a register on a port path that
# is clocked early or late uses up the integrator's margin. The ungated input registers sit near the
# clk pin and the result registers on the short peak branch, both ahead of the mean. Each register on a
# port path that is more than balance_tolerance early at a corner gets a clock buffer ahead of its
# clock pin, shared by the early registers of one leaf net, one level a pass. A register that is late
# at SS moves to the input net of the buffer that drives its clock pin, a level up the tree, where that
# brings it closer to the mean: a leaf at the far end of a long leaf net comes late, and a balance buffer
# placed on estimates can overshoot once the wires are extracted.

set balance_tolerance 15.0
set balance_master BUFx4_ASAP7_75t_L

proc clock_latency_ps {pin corner} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk $corner]} {
    error "[get_full_name $pin] has no arrival of clk at $corner"
  }
  sta::time_sta_ui [dict get $arrival clk $corner]
}

# register clock pins on paths from input ports or to output ports, clk and the reset aside
# From each input, every endpoint; into each output, every startpoint.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [all_inputs] {
    if {[regexp {^(clk|rst_n)$} [get_full_name $port]]} {
      continue
    }
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [[$end path] pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set clock_pin [sta::find_pin "[get_full_name [$pin instance]]/CLK"]
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  # Every startpoint of every output, not the worst path's alone: the worst path into s_axis_tready starts
  # at reset_released_reg, and a search of worst paths left u_stream_in.ready_reg unbalanced (run
  # fourth-pass, 41 ps early at SS). A register startpoint comes back as its clock pin, a constant output
  # as the port itself.
  foreach port [all_outputs] {
    foreach start [get_fanin -to $port -flat -startpoints_only] {
      if {[$start is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$start instance]]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        set clock_pin [sta::find_pin "[get_full_name [$start instance]]/CLK"]
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return $found
}

# Prints each corner's spread of the port registers about the mean; returns the pins that are early.
proc report_port_registers {label pins} {
  lassign [::clock_arrival::measure clk] name all means
  set early {}
  foreach corner {slow fast} {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set offsets [lmap {name pin} $pins { expr {[clock_latency_ps $pin $corner] - $mean} }]
    set late [llength [lsearch -all -inline -regexp [lmap offset $offsets { expr {$offset > $::balance_tolerance} }] 1]]
    puts [format "%s %s: %d port registers, %.1f to %+.1f ps about the mean of %.1f ps, %d late by more than %.0f ps" \
      $label $corner [dict size $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean \
      $late $::balance_tolerance]
    dict for {name pin} $pins {
      if {[clock_latency_ps $pin $corner] - $mean < -$::balance_tolerance} {
        dict set early $name $pin
      }
    }
  }
  return $early
}

# Registers more than balance_tolerance late at SS
proc late_port_registers {pins} {
  lassign [::clock_arrival::measure clk] name all means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set late 0
  dict for {name pin} $pins {
    if {[clock_latency_ps $pin slow] - $mean > $::balance_tolerance} {
      incr late
    }
  }
  return $late
}

# Late registers moved a level up the tree where that brings them closer to the mean at SS; returns how
# many moved.
proc unbuffer_late_registers {pins} {
  lassign [::clock_arrival::measure clk] name all means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set groups {}
  dict for {name pin} $pins {
    set offset [expr {[clock_latency_ps $pin slow] - $mean}]
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set driver [[$iterm getNet] getFirstOutput]
    if {$offset <= $::balance_tolerance || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set input [sta::find_pin "[$buffer getName]/A"]
    set step [expr {[clock_latency_ps $pin slow] - [clock_latency_ps $input slow]}]
    if {abs($offset - $step) < $offset} {
      dict lappend groups [$buffer getName] $iterm
    }
  }
  set moved 0
  dict for {buffer_name iterms} $groups {
    set buffer [[ord::get_db_block] findInst $buffer_name]
    set parent [[$buffer findITerm A] getNet]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $parent
      incr moved
    }
    set output [[$buffer findITerm Y] getNet]
    set output_name [$output getName]
    if {[string match port_clock_balance_* $buffer_name] && [llength [$output getITerms]] == 1} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    puts [format "Port registers: %d late registers moved from %s to %s" [llength $iterms] $output_name [$parent getName]]
  }
  return $moved
}

# With estimate, each pass times placement estimates; without it, the parasitics already read stand,
# and the new nets count as wires of no length.
proc balance_port_registers {{estimate 1}} {
  set block [ord::get_db_block]
  set pins [port_register_clock_pins]
  if {![dict size $pins]} {
    error "No register on a port path was found"
  }
  set added 0
  foreach pass {1 2 3} {
    set moved [unbuffer_late_registers $pins]
    if {$moved && $estimate} {
      estimate_parasitics -placement
    }
    set early [report_port_registers "Port registers, pass $pass" $pins]
    if {![dict size $early] && !$moved} {
      break
    }
    # early registers grouped by their clock net
    set groups {}
    dict for {name pin} $early {
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      dict lappend groups [[$iterm getNet] getName] $pin
    }
    dict for {net_name group} $groups {
      set xs {}
      set ys {}
      foreach pin $group {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lappend xs [expr {[[$inst getBBox] xMin] / 1000.0}]
        lappend ys [expr {[[$inst getBBox] yMin] / 1000.0}]
      }
      set name port_clock_balance_$added
      insert_buffer -buffer_cell $::balance_master -net [get_nets $net_name] -load_pins $group \
        -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
        -buffer_name $name -net_name ${name}_net
      set new_net [$block findNet ${name}_net]
      if {$new_net ne "NULL"} {
        $new_net setSigType CLOCK
      }
      incr added
    }
    detailed_placement
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "Port registers: $added clock buffers added"
  report_port_registers "Port registers, balanced" $pins
  return $added
}
