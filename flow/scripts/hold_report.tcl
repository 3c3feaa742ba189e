# Hold buffers by the class of endpoint they serve, with the clock skew behind each class

# inputs
foreach name {HOLD_REPORT_DB HOLD_REPORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database [file normalize $::env(HOLD_REPORT_DB)]
if {![file isfile $database] || ![file readable $database]} {
  error "No readable database at $database"
}
set out_file [file normalize $::env(HOLD_REPORT_OUT)]
if {![file isdirectory [file dirname $out_file]]} {
  error "No folder for the report: [file dirname $out_file]"
}

# corner
# The paths and skews are taken at the fast corner unless HOLD_REPORT_CORNER names the slow one.
set hold_corner fast
if {[info exists ::env(HOLD_REPORT_CORNER)]} {
  set hold_corner $::env(HOLD_REPORT_CORNER)
}
if {$hold_corner ni {slow fast}} {
  error "HOLD_REPORT_CORNER is $hold_corner, not slow or fast"
}

# design
# The platform reads its checkpoint under FLOW_BUILD, so FLOW_BUILD is pointed at the database's folder.
set ::env(FLOW_BUILD) [file dirname $database]
set checkpoint [file tail $database]
source flow/scripts/platform.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no design"
}

# parasitics
# The clocks are propagated first, since placement estimates leave out the nets of an ideal clock. A
# routed database without its SPEF stops here, since placement estimates would misstate its skew.
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  foreach spef_corner {slow fast} {
    read_spef -corner $spef_corner $spef
  }
  set parasitics [file tail $spef]
} elseif {$routed} {
  error "$checkpoint is routed but $spef is missing"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# constraints
# scan_en stays free, as in the tree and route stages, so that the shift paths are timed.
set ::clock_tree_built 1
read_sdc $design_sdc
unset_case_analysis [get_ports scan_en]

# hold buffers
# Hold repair names every buffer it adds hold<n>, in the tree, route and ECO stages alike, and no other
# step uses that name. A cell of that name that is not a buffer stops the report, because the name
# would then no longer mark the repair's cells.
set hold_buffers {}
set buffer_masters {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_masters $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set buffer_masters $master [expr {$cell ne "" && [$cell is_buffer]}]
  }
  if {![dict get $buffer_masters $master]} {
    error "[$inst getName] is a $master, not a buffer"
  }
  lappend hold_buffers [$inst getName]
}
if {![llength $hold_buffers]} {
  error "No hold buffer in $checkpoint"
}

# clock branches
# A register sits under the root clock gate whose output reaches its clock pin through buffers and
# inverters alone, or on the ungated branch, and its leaf is the net at its clock pin.
set clock_net [[$block findBTerm clk] getNet]
set branch_of {}
set queue [list [list ungated $clock_net]]
for {set i 0} {$i < [llength $queue]} {incr i} {
  lassign [lindex $queue $i] label net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $label $output]
      }
    } elseif {[string match ICG* $master]} {
      lappend queue [list [$inst getName] [[$inst findITerm GCLK] getNet]]
    } else {
      dict set branch_of [$inst getName] [list $label [$net getName]]
    }
  }
}
if {![dict size $branch_of]} {
  error "Clock clk reaches no registers through a built tree"
}

# mean register latency
lassign [::clock_arrival::measure clk] clock_name register_latencies means
if {![dict exists $means $hold_corner]} {
  error "Clock clk has no register latency at $hold_corner"
}
set mean_latency [sta::time_sta_ui [dict get $means $hold_corner]]

# clock latencies
# Every register and macro clock pin's latency is taken here, midway between early and late and early
# alone, since the filtered path searches below leave the clock pins without arrivals.
set clock_latency {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set middle [::clock_arrival::at_vertex $vertex $edge 1]
    set early [::clock_arrival::edges $vertex $edge min]
    if {[dict exists $middle clk $hold_corner] && [dict exists $early [list clk $hold_corner $edge]]} {
      dict set clock_latency [sta::get_full_name $pin] $edge \
        [list [sta::time_sta_ui [dict get $middle clk $hold_corner]] [sta::time_sta_ui [dict get $early [list clk $hold_corner $edge]]]]
    }
  }
}

# Middle and early latency of a clock pin, for the clock edge in the path's tag
proc latency {pin path} {
  global clock_latency
  if {![regexp {^\S+ \S+ \S+ clk ([v^])} [$path tag] -> mark]} {
    error "[sta::get_full_name $pin] is reached by no edge of clk"
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  if {![dict exists $clock_latency [sta::get_full_name $pin] $edge]} {
    error "[sta::get_full_name $pin] has no latency of clk"
  }
  dict get $clock_latency [sta::get_full_name $pin] $edge
}

# Each path is filed as endpoint, row, skew, timed skew and the hold buffers on it. Skew takes both
# latencies midway between early and late, as the flow's clock figures do, and a port counts from the
# mean. Timed skew is the required time less the library hold and the early launch, which is late
# capture less early launch, less the reconvergence credit, plus the hold uncertainty.
proc file_path {end} {
  global branch_of mean_latency
  set path [$end path]
  set pins [$path pins]
  set start [$path start_path]
  set start_pin [$start pin]
  set end_pin [$end pin]

  set start_inst ""
  if {[$start_pin is_top_level_port]} {
    set launch $mean_latency
    set early_launch [sta::time_sta_ui [$start arrival]]
  } else {
    set start_inst [sta::sta_to_db_inst [$start_pin instance]]
    set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start_pin] + 1}]]
    lassign [latency $clock_pin $start] launch early_launch
  }
  if {[$end_pin is_top_level_port]} {
    set capture $mean_latency
  } else {
    set capture_path [$end target_clk_path]
    set capture [lindex [latency [$capture_path pin] $capture_path] 0]
  }
  set timed [expr {[sta::time_sta_ui [$end data_required_time]] - [sta::time_sta_ui [$end margin]] - $early_launch}]

  set end_inst ""
  if {![$end_pin is_top_level_port]} {
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
  }
  if {$end_inst ne "" && [[$end_inst getMaster] isBlock]} {
    set row sram
  } elseif {$end_inst ne "" && [$end_pin port_name] eq "SI"} {
    if {$start_inst eq ""} {
      set row scan_port
    } else {
      foreach inst [list $start_inst $end_inst] {
        if {![dict exists $branch_of [$inst getName]]} {
          error "[$inst getName] has no clock branch"
        }
      }
      set launch_branch [dict get $branch_of [$start_inst getName]]
      set capture_branch [dict get $branch_of [$end_inst getName]]
      if {$launch_branch eq $capture_branch} {
        set row scan_leaf
      } elseif {[lindex $launch_branch 0] eq [lindex $capture_branch 0]} {
        set row scan_branch
      } else {
        set row scan_other
      }
    }
  } elseif {$start_inst eq ""} {
    set row input
  } elseif {$end_inst eq ""} {
    set row output
  } elseif {[[$start_inst getMaster] isBlock]} {
    set row sram_output
  } else {
    set row register
  }

  set buffers {}
  foreach pin $pins {
    if {![$pin is_top_level_port] && [regexp {^hold[0-9]+$} [sta::get_full_name [$pin instance]]]} {
      dict set buffers [sta::get_full_name [$pin instance]] 1
    }
  }
  list [sta::get_full_name $end_pin] $row [expr {$capture - $launch}] $timed [dict keys $buffers]
}

# worst repaired path to each endpoint
set hold_pins [lmap name $hold_buffers { sta::find_pin $name/Y }]
set endpoints {}
set served {}
foreach end [find_timing_paths -path_delay min -scenes $hold_corner -through $hold_pins \
               -endpoint_path_count 1 -group_path_count 1000000] {
  lassign [file_path $end] endpoint row skew timed buffers
  dict set endpoints $endpoint [list $row $skew $timed]
  foreach buffer $buffers {
    dict lappend served $buffer $row
  }
}

# buffers on no such path
# Where an endpoint's worst repaired path runs through other hold buffers, a buffer takes the endpoint
# of the worst path through itself.
set untimed 0
foreach buffer $hold_buffers {
  if {[dict exists $served $buffer]} {
    continue
  }
  set end [lindex [find_timing_paths -path_delay min -scenes $hold_corner -through [sta::find_pin $buffer/Y]] 0]
  if {$end eq ""} {
    incr untimed
    continue
  }
  lassign [file_path $end] endpoint row skew timed buffers
  if {![dict exists $endpoints $endpoint]} {
    dict set endpoints $endpoint [list $row $skew $timed]
  }
  dict set served $buffer [list $row]
}

# buffers and endpoints by row
# A buffer that serves endpoints of several rows counts once, in the first of them.
set rows {sram scan_leaf scan_branch scan_other scan_port input output sram_output register}
set buffer_count [dict create {*}[concat {*}[lmap row $rows { list $row 0 }]]]
set mixed 0
dict for {buffer found} $served {
  set found [lsort -unique [lmap row $found { lsearch -exact $rows $row }]]
  dict incr buffer_count [lindex $rows [lindex [lsort -integer $found] 0]]
  if {[llength $found] > 1} {
    incr mixed
  }
}
set figures {}
dict for {endpoint entry} $endpoints {
  lassign $entry row skew timed
  dict lappend figures $row [list $skew $timed]
}

# table
set groups {
  "SRAM inputs" {sram}
  "Scan shift" {scan_leaf scan_branch scan_other scan_port}
  "  same leaf net" {scan_leaf}
  "  same root branch, other leaf" {scan_branch}
  "  other root branch" {scan_other}
  "  from scan_in" {scan_port}
  "Input ports" {input}
  "Output ports" {output}
  "Register to register" {sram_output register}
  "  from SRAM outputs" {sram_output}
  "  from registers" {register}
}
set lines {}
lappend lines "Hold buffers of $database at $hold_corner, parasitics from $parasitics"
lappend lines "Skew is the capture less the launch clock latency in ps, each midway between early and late, and a port counts from the mean register latency."
lappend lines "Timed is that difference as the hold check sees it, late capture less early launch less the reconvergence credit, plus the hold uncertainty."
lappend lines ""
set layout "%-32s %8s %10s %8s %8s %8s %8s"
lappend lines [string trimright [format $layout Class Buffers Endpoints Skew "" Timed ""]]
lappend lines [format $layout "" "" "" mean max mean max]
foreach {label members} $groups {
  set count [tcl::mathop::+ {*}[lmap row $members { dict get $buffer_count $row }]]
  set pairs [concat {*}[lmap row $members { expr {[dict exists $figures $row] ? [dict get $figures $row] : {}} }]]
  set columns {}
  foreach index {0 1} {
    set values [lmap pair $pairs { lindex $pair $index }]
    if {[llength $values]} {
      lappend columns [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [format %.1f [tcl::mathfunc::max {*}$values]]
    } else {
      lappend columns - -
    }
  }
  lappend lines [format $layout $label $count [llength $pairs] {*}$columns]
}
if {$untimed} {
  lappend lines [format $layout "No timed path at $hold_corner" $untimed - - - - -]
}
lappend lines [string trimright [format $layout Total [llength $hold_buffers] [dict size $endpoints] "" "" "" ""]]
if {$mixed} {
  lappend lines "$mixed buffers serve endpoints of more than one class and count in the first."
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
