# Clock tree report of the final layout: insertion delay and skew at each corner, each root gate's
# branch, the wake-up path into the root clock gates, and the layout's slack in func mode
#
#   CLOCK_REPORT_DB  checkpoint under FLOW_BUILD (default 7_eco.odb), with its SPEF beside it
#
# Every figure is printed on a line of its own that starts with CLOCK. The script stops with an error
# where the tree, a root gate or an extracted corner is missing, so that make never reads a partial
# report as a result.

set checkpoint 7_eco.odb
if {[info exists ::env(CLOCK_REPORT_DB)]} {
  set checkpoint $::env(CLOCK_REPORT_DB)
}
source flow/scripts/platform.tcl
source flow/scripts/timing_summary.tcl
source flow/scripts/port_balance.tcl
set block [ord::get_db_block]
set spef $::env(FLOW_BUILD)/[file rootname $checkpoint].spef
if {![file exists $spef]} {
  error "No extracted wires for $checkpoint: $spef is missing"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $design_sdc

# insertion delay and skew over all register clock pins
# Latency is counted from the clk pin to each register's clock pin, midway between its early and late
# arrival, as the port budgets read it. The macros' clock pins are left out here and reported by branch.
lassign [::clock_arrival::measure clk] name found means
if {![dict size $found]} {
  error "Clock clk reaches no register through a propagated tree"
}
set pins {}
dict for {pin corners} $found {
  dict set pins [sta::get_full_name $pin] $corners
}
foreach corner {slow fast} {
  set times [lmap {pin corners} $pins { dict get $corners $corner }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "CLOCK insertion %s: %d register clock pins, min %s mean %s max %s ps, skew %s ps" $corner \
    [llength $times] [ps $low] [ps [dict get $means $corner]] [ps $high] [ps [expr {$high - $low}]]]
}

# the ungated branch and the branches behind each root clock gate
# A register belongs to the gate whose output reaches its clock pin through buffers and inverters alone.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "No root clock gate in $checkpoint"
}
proc branch_sinks {net} {
  set nets [list $net]
  set sinks {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match ICG* [$master getName]]} {
        continue
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks [sta::get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  return $sinks
}
set branches [list ungated [[$block findBTerm clk] getNet] ""]
foreach gate $gates {
  lappend branches [$gate getName] [[$gate findITerm GCLK] getNet] [sta::find_pin "[$gate getName]/CLK"]
}
foreach {label net clock_pin} $branches {
  set sinks [branch_sinks $net]
  foreach corner {slow fast} {
    set times {}
    foreach sink $sinks {
      if {[dict exists $pins $sink]} {
        lappend times [dict get $pins $sink $corner]
      }
    }
    if {![llength $times]} {
      error "No register on the $label branch has a clock arrival"
    }
    set gate_arrival 0.0
    if {$clock_pin ne ""} {
      set gate_arrival [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] clk $corner]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "CLOCK branch %s %s: gate clock pin %s ps, %d registers, min %s mean %s max %s ps, skew %s ps" \
      $label $corner [ps $gate_arrival] [llength $times] [ps $low] \
      [ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [ps $high] [ps [expr {$high - $low}]]]
  }
}

# the tool's own skew figures, for comparison
report_clock_skew -setup
report_clock_skew -hold

# wake-up path
# From the ungated input register through header decode to the root gates' enables, which are clocked
# early against the registers behind them. The tree builder moves each gate from the clk pin, where
# the tree stage puts it, to the middle of its branch, so the report gives how far each one went.
set enables [lmap gate $gates { sta::find_pin "[$gate getName]/ENA" }]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
foreach gate $gates enable $enables {
  set path [lindex [find_timing_paths -path_delay max -to $enable -scenes slow] 0]
  if {$path eq ""} {
    error "No timed path reaches [$gate getName]/ENA"
  }
  set gate_box [$gate getBBox]
  set distance [expr {(abs([$gate_box xMin] + [$gate_box xMax] - [$clock_box xMin] - [$clock_box xMax]) \
    + abs([$gate_box yMin] + [$gate_box yMax] - [$clock_box yMin] - [$clock_box yMax])) / (2.0 * [$block getDbUnitsPerMicron])}]
  puts [format "CLOCK wake-up %s: setup slack %s ps at slow, gate %.1f um from the clk pin" [$gate getName] [ps [$path slack]] $distance]
}
report_checks -path_delay max -scenes slow -to $enables -fields {slew capacitance fanout}

# timing of the final layout in func mode, as the flow reads it
report_slack_summary "Final layout"
report_macro_hold "Final layout"
set port_pins [port_register_clock_pins]
report_port_registers "Final layout, port registers" $port_pins
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end

# bounds
# The port registers must lie within 30 ps of the mean at SS, well inside the clocks check's 5% of the
# period, so that a metal-only ECO cannot push the block past it. Every wake-up path must meet setup.
set misses {}
lassign [::clock_arrival::measure clk] name found means
set mean [sta::time_sta_ui [dict get $means slow]]
set offsets [lmap {name pin} $port_pins { expr {[clock_latency_ps $pin slow] - $mean} }]
set spread [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
puts [format "CLOCK port registers slow: %d registers, %.1f ps about the mean at most, bound 30.0 ps" [llength $offsets] $spread]
if {$spread > 30.0} {
  lappend misses [format "port registers %.1f ps from the mean at SS" $spread]
}
foreach gate $gates enable $enables {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to $enable] 0]
  if {[$path slack] < 0} {
    lappend misses "wake-up path into [$gate getName] misses setup"
  }
}
if {[llength $misses]} {
  error "Clock report bounds missed: [join $misses {, }]"
}
puts "CLOCK bounds: all met"

