# Bit-sliced rows for the lane datapath registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_product u_pass_a u_twiddle u_pass_b}

# registers by lane, unit and vector
# A flop named gen_lane[N].u_lane.UNIT.NAME[BIT] is bit BIT of vector NAME, and one without an index is a vector of one bit.
set bits {}
set vector_of {}
set cell_of {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [get_full_name $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^gen_lane\[([0-9]+)\][./]u_lane[./](u_product|u_pass_a|u_twiddle|u_pass_b)[./](.+)$} $name -> lane unit register]} {
    continue
  }
  regsub {\$.*$} $register {} register
  if {[regexp {^(.*)\[([0-9]+)\]$} $register -> vector bit]} {
    regsub {_reg$} $vector {} vector
  } else {
    regsub {_reg$} $register {} vector
    set bit 0
  }
  set key [list $lane $unit $vector]
  dict set bits $key $bit $inst
  dict set vector_of $name $key
  dict set cell_of $inst $cell
}
if {[dict size $bits] == 0} {
  error "No lane datapath registers found under gen_lane\[N\].u_lane"
}
set lanes [lsort -integer -unique [lmap key [dict keys $bits] {lindex $key 0}]]

# pipeline order and logic area
# A vector's depth is its distance in register stages from the vectors that its unit takes from outside.
# The logic in the fan-in cones of a unit's registers, with the registers, is the area that its rows must hold.
set sources {}
set unit_area {}
set counted {}
foreach key [dict keys $bits] {
  dict set unit_area [lrange $key 0 1] 0.0
}
foreach key [dict keys $bits] {
  lassign $key lane unit vector
  set cells [lmap inst [dict values [dict get $bits $key]] {dict get $cell_of $inst}]
  set data_pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  dict set sources $key {}
  foreach inst [dict values [dict get $bits $key]] {
    set master [$inst getMaster]
    dict set unit_area [list $lane $unit] [expr {[dict get $unit_area [list $lane $unit]] \
      + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  foreach cell [get_fanin -to $data_pins -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $vector_of $name]} {
      set source [dict get $vector_of $name]
      if {[lrange $source 0 1] eq [list $lane $unit] && $source ne $key} {
        dict lappend sources $key $source
      }
    } elseif {![dict exists $counted $lane $unit $name]} {
      dict set counted $lane $unit $name 1
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {![$master isBlock] && ![dict exists $vector_of $name]} {
        dict set unit_area [list $lane $unit] [expr {[dict get $unit_area [list $lane $unit]] \
          + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
  }
}

set depth {}
foreach key [dict keys $bits] {
  if {[llength [dict get $sources $key]] == 0} {
    dict set depth $key 0
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach key [dict keys $bits] {
    foreach source [lsort -unique [dict get $sources $key]] {
      if {[dict exists $depth $source] && (![dict exists $depth $key] || [dict get $depth $key] > [dict get $depth $source] + 1)} {
        dict set depth $key [expr {[dict get $depth $source] + 1}]
        set changed 1
      }
    }
  }
}

# Vectors inside a loop with no entry from outside the unit go last.
set last [expr {[tcl::mathfunc::max {*}[dict values $depth]] + 1}]
foreach key [dict keys $bits] {
  if {![dict exists $depth $key]} {
    dict set depth $key $last
  }
}

# band geometry
# The lanes share the south band below the macro row, lane 0 on top, and start under the front-end channel
# east of the input ring. The same width is left free at the east edge for the peak unit.
set core [$block getCoreArea]
set macro_bottom [$core yMax]
set ring_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    if {[regexp {^u_ring[./]} [string map {\\ {}} [$inst getName]]]} {
      set ring_edge [[$inst getBBox] xMax]
    }
  }
}
if {$ring_edge eq ""} {
  error "No input ring macro to align the lanes with"
}
set band_margin [expr {round(2.0 * $dbu)}]
set column_gap [expr {round(2.0 * $dbu)}]

# A lane's rows are as long as its registers and their logic need at half density, which leaves the rest
# of the band to the magnitude, sequencer and peak logic and to repair.
set slice_density 0.5

set rows {}
set row_height 0
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set row_height [[$row getSite] getHeight]
  set site_width [$row getSpacing]
  dict lappend rows [lindex $origin 1] [list [lindex $origin 0] [[$row getBBox] xMax] [$row getOrient]]
}
set row_base [$core yMin]
set band_low [expr {int(ceil($band_margin / double($row_height)))}]
set band_high [expr {int(floor(($macro_bottom - $band_margin - $row_base) / double($row_height)))}]
set lane_rows [expr {($band_high - $band_low) / [llength $lanes]}]
set lane_start [expr {$ring_edge + $band_margin}]
set lane_limit [expr {[$core xMax] - ($ring_edge - [$core xMin]) - $band_margin}]

# occupied sites
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Legal sites for one vector's bits in a row: in bit order, clear of taps and earlier vectors, with the
# smallest largest shift from the slots that allows.
proc legalize_row {row_y slots widths} {
  global rows occupied site_width dbu
  set spans [lsort -integer -index 0 [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]]
  set segments [lsort -integer -index 0 [dict get $rows $row_y]]
  set low 0
  set high [expr {int(2.0 * $dbu / $site_width)}]
  set best ""
  while {$low <= $high} {
    set shift [expr {($low + $high) / 2}]
    set positions {}
    set previous -1
    foreach slot $slots width $widths {
      set x [expr {max($slot - $shift * $site_width, $previous)}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set x [lindex $span 1]
            set moved 1
          }
        }
        set inside 0
        foreach segment $segments {
          lassign $segment row_x row_end orient
          if {$x < $row_x} {
            set x $row_x
            set moved 1
          }
          if {$x >= $row_x && $x + $width <= $row_end} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          set x [expr {$slot + ($shift + 1) * $site_width}]
          break
        }
      }
      if {$x > $slot + $shift * $site_width} {
        set positions ""
        break
      }
      lappend positions [list $x $orient]
      set previous [expr {$x + $width}]
    }
    if {$positions ne ""} {
      set best $positions
      set high [expr {$shift - 1}]
    } else {
      set low [expr {$shift + 1}]
    }
  }
  if {$best eq ""} {
    error "Slice row at y [expr {$row_y / double($dbu)}] um has no room near x [expr {[lindex $slots 0] / double($dbu)}] um"
  }
  return $best
}

# The widest cell of a master's drive family, such as SDFHx1 to SDFHx4.
proc family_width {master} {
  global family_widths
  set family [regsub {x[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  if {![dict exists $family_widths $family]} {
    set width [$master getWidth]
    foreach library [[ord::get_db] getLibs] {
      foreach candidate [$library getMasters] {
        if {[regexp "^${family}x\[0-9p\]+(DC)?_ASAP7_75t_\[A-Z\]+\$" [$candidate getName]]} {
          set width [expr {max($width, [$candidate getWidth])}]
        }
      }
    }
    dict set family_widths $family $width
  }
  return [dict get $family_widths $family]
}
set family_widths {}

# slots
set worst 0.0
set worst_name ""
set placed 0
set reach 0
foreach lane $lanes {
  set lane_top [expr {$band_high - $lane * $lane_rows}]
  set lane_area 0.0
  foreach unit $units {
    if {[dict exists $unit_area [list $lane $unit]]} {
      set lane_area [expr {$lane_area + [dict get $unit_area [list $lane $unit]]}]
    }
  }
  set lane_width [expr {min($lane_area * $dbu * $dbu / ($slice_density * $lane_rows * $row_height), $lane_limit - $lane_start)}]
  set unit_x $lane_start
  foreach unit $units {
    set keys [lsearch -all -inline -index 0 -exact [lsearch -all -inline -index 1 -exact [dict keys $bits] $unit] $lane]
    set order [lsort -integer -index 0 [lsort -dictionary -index 1 [lmap key $keys {list [dict get $depth $key] [lindex $key 2] $key}]]]
    set vectors [lmap item $order {lindex $item 2}]
    if {[llength $vectors] == 0} {
      continue
    }
    set unit_width [expr {$lane_width * [dict get $unit_area [list $lane $unit]] / $lane_area}]

    # A slot is as wide as the largest drive of its flop, so that repair can upsize a register in place,
    # and two sites wider, so that a tap in the row pushes a register aside without moving its neighbours.
    set pitch 0
    set span 0
    foreach key $vectors {
      set span [expr {max($span, [tcl::mathfunc::max {*}[dict keys [dict get $bits $key]]] + 1)}]
      foreach inst [dict values [dict get $bits $key]] {
        set pitch [expr {max($pitch, [family_width [$inst getMaster]])}]
      }
    }
    set pitch [expr {$pitch + 2 * $site_width}]

    # A vector wider than the unit folds into rows of equal bit ranges stacked one above the other.
    # Narrower vectors leave room for several columns, which the vectors fill in pipeline order,
    # down the first column and up the next, spread evenly over the lane's rows.
    set row_bits [expr {max(1, min($span, int(($unit_width - $column_gap) / $pitch)))}]
    set column_width [expr {$row_bits * $pitch + $column_gap}]
    set columns [expr {max(1, int($unit_width / $column_width))}]
    set folds {}
    foreach key $vectors {
      dict set folds $key [expr {[tcl::mathfunc::max {*}[dict keys [dict get $bits $key]]] / $row_bits + 1}]
    }
    set capacity [expr {int(ceil([tcl::mathop::+ {*}[dict values $folds]] / double($columns)))}]
    set column 0
    set used 0
    set start {}
    set height 0
    foreach key $vectors {
      if {$used > 0 && $used + [dict get $folds $key] > $capacity && $column < $columns - 1} {
        incr column
        set used 0
      }
      dict set start $key [list $column $used]
      incr used [dict get $folds $key]
      set height [expr {max($height, $used)}]
    }
    if {$height > $lane_rows} {
      error "Lane $lane $unit needs $height register rows in a band of $lane_rows rows"
    }
    set column_step [expr {max($column_width, $unit_width / $columns)}]
    puts [format "Slice lane %d %-9s %4d vectors, %3d bits in rows of %d, %d columns of %d rows every %.1f um from x %.1f um" \
      $lane $unit [llength $vectors] $span $row_bits [expr {$column + 1}] $height [expr {$column_step / $dbu}] [expr {$unit_x / $dbu}]]

    foreach key $vectors {
      lassign [dict get $start $key] column first
      set column_x [expr {[$core xMin] + round(($unit_x + $column * $column_step - [$core xMin]) / $site_width) * $site_width}]
      set vector_bits [lsort -integer [dict keys [dict get $bits $key]]]
      for {set fold 0} {$fold < [dict get $folds $key]} {incr fold} {
        set position [expr {$first + $fold}]
        if {$column % 2} {
          set position [expr {$height - 1 - $position}]
        }
        set row_y [expr {$row_base + ($lane_top - 1 - int($position * $lane_rows / double($height))) * $row_height}]
        set fold_bits [lmap bit $vector_bits {expr {$bit / $row_bits == $fold ? $bit : [continue]}}]
        if {[llength $fold_bits] == 0} {
          continue
        }
        set slots [lmap bit $fold_bits {expr {$column_x + ($bit % $row_bits) * $pitch}}]
        set widths [lmap bit $fold_bits {[[dict get $bits $key $bit] getMaster] getWidth}]
        foreach bit $fold_bits slot_x $slots width $widths location [legalize_row $row_y $slots $widths] {
          lassign $location x orient
          set inst [dict get $bits $key $bit]
          dict lappend occupied $row_y [list $x [expr {$x + $width}]]
          $inst setOrient $orient
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          odb::dbIntProperty_create $inst slice_slot_x $slot_x
          odb::dbIntProperty_create $inst slice_slot_y $row_y
          odb::dbStringProperty_create $inst slice_master [[$inst getMaster] getName]
          set distance [expr {abs($x - $slot_x) / double($dbu)}]
          if {$distance > $worst} {
            set worst $distance
            set worst_name [$inst getName]
          }
          incr placed
        }
      }
    }
    set unit_x [expr {$unit_x + $columns * $column_step}]
  }
  set reach [expr {max($reach, $unit_x)}]
}

puts [format "Slice placement: %d registers in %d lanes, worst distance from slot %.3f um %s" \
  $placed [llength $lanes] $worst $worst_name]
if {$reach > $lane_limit} {
  puts [format "Slice placement: lane rows reach x %.1f um, beyond the %.1f um planned" [expr {$reach / $dbu}] [expr {$lane_limit / $dbu}]]
}
if {$worst > 1.0} {
  error "A scripted register lies more than 1 um from its slot"
}
