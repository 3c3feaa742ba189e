# Floorplan: outline, macro row, pins and taps

source flow/scripts/platform.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(FLOW_BUILD)/reports

# cell and macro area
# Flops count at the area of their scan twin, since the scan swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN?x([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The outline was fixed at RTL freeze: 1.4 times wider than tall, with a core sized so that the
# frozen netlist's cells and macros filled 54% of it. It stays fixed, so that a later RTL change
# cannot move it; the utilization that the current netlist gives in it is reported below.
# The margin is a whole number of rows and of M1 pitches, so rows and tracks keep the kit's grid.
# A derivative gives its own outline in FLOORPLAN_DIE: "WIDTH HEIGHT" in um once its RTL is frozen, or
# "derive" until then, which sizes the die from this netlist at the same 54% and 1.4:1.
set margin 2.16
set row_height 0.27
set site_width 0.054
set die_width 235.116
set die_height 167.940
set outline_setting [expr {[info exists ::env(FLOORPLAN_DIE)] ? [string trim $::env(FLOORPLAN_DIE)] : ""}]
if {$outline_setting eq "derive"} {
  # (1.4 h - 2 m)(h - 2 m) = (cells + macros) / 0.54, then the core is rounded to whole rows in height
  # and to an even number of sites in width.
  set aspect 1.4
  set target [expr {($cell_area + $macro_area) / 0.54}]
  set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $target}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set die_height [expr {round(($height - 2.0 * $margin) / $row_height) * $row_height + 2.0 * $margin}]
  set pair [expr {2.0 * $site_width}]
  set die_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $pair) * $pair + 2.0 * $margin}]
  puts [format "Floorplan: outline derived from the netlist at 54%% and %.1f:1" $aspect]
} elseif {$outline_setting ne ""} {
  if {[llength $outline_setting] != 2 || ![string is double -strict [lindex $outline_setting 0]] \
      || ![string is double -strict [lindex $outline_setting 1]]} {
    error "FLOORPLAN_DIE is \"$outline_setting\": give \"WIDTH HEIGHT\" in um, or derive"
  }
  lassign $outline_setting die_width die_height
}
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
foreach {name value pitch} [list "core width" $core_width [expr {2.0 * $site_width}] "core height" $core_height $row_height] {
  if {abs($value / $pitch - round($value / $pitch)) > 1e-6} {
    error "Floorplan: $name $value um is not a whole number of $pitch um"
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set summary [format "Floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary

# macros by role
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "fakeram_256x128" && [regexp {^u_ring[./]} $name]} {
    dict set macros RING $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_spectrum[./]u_bank_([0-9]+)[./]} $name -> index]} {
    dict set macros SPEC$index $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_roots[./]} $name]} {
    dict set macros ROOT $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {^gen_lane\[([0-9]+)\][./]u_lane[./]u_transpose[./]} $name -> index]} {
    dict set macros TB$index $inst
  } elseif {$master eq "fakeram7_256x256" && [regexp {^u_accumulator[./]gen_slice\[([0-9]+)\][./]} $name -> index]} {
    dict set macros ACC$index $inst
  } else {
    error "Macro $name ($master) has no place in the floorplan"
  }
}

# north row, west to east
# Each column stacks its macros from the core's top edge down, aligned on the pin side.
# R0 faces the pins west and MY east, so every macro faces the channel that holds its logic.
set north_row {
  {RING MY}
  channel
  {{SPEC0 SPEC1} R0}
  {{ROOT TB0} MY}
  channel
  {{TB1 TB2} R0}
  {ACC0 MY}
  channel
  {ACC1 R0}
  {ACC2 MY}
  channel
}
set columns {}
foreach item $north_row {
  if {$item eq "channel"} {
    lappend columns channel
    continue
  }
  set present {}
  foreach role [lindex $item 0] {
    if {[dict exists $macros $role]} {
      lappend present $role
    }
  }
  if {[llength $present] > 0} {
    lappend columns [list $present [lindex $item 1]]
  }
}

# channel widths
# A channel holds the registers and logic on the macro pins facing it, so the width left over after the
# minimum is shared out by the number of signal pins facing each channel. Rows under 14 um between
# macros get no taps, which sets the minimum together with the keep-out on both sides.
set halo 1.0
set channel_minimum [expr {14.0 + 2.0 * $halo}]
set macro_width 0.0
set channel_pins {}
set channel_count 0
for {set i 0} {$i < [llength $columns]} {incr i} {
  set column [lindex $columns $i]
  if {$column eq "channel"} {
    incr channel_count
    continue
  }
  set width 0.0
  set pins 0
  foreach role [lindex $column 0] {
    set master [[dict get $macros $role] getMaster]
    set width [expr {max($width, [$master getWidth] / double($dbu))}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr pins
      }
    }
  }
  set macro_width [expr {$macro_width + $width}]
  set facing [expr {[lindex $column 1] eq "MY" ? $i + 1 : $i - 1}]
  if {[lindex $columns $facing] ne "channel"} {
    error "Macro column [lindex $column 0] faces no channel"
  }
  dict incr channel_pins $facing $pins
}
set spare [expr {$core_width - $macro_width - $channel_count * $channel_minimum}]
if {$spare < 0} {
  error [format "Core width %.2f um leaves no room for %d channels of %.1f um beside %.2f um of macros" \
    $core_width $channel_count $channel_minimum $macro_width]
}
set total_pins [tcl::mathop::+ {*}[dict values $channel_pins]]

# macro placement
# place_macro rounds each macro up until its pins sit on M4 tracks, so it is asked for one pitch lower.
set track_pitch [expr {[[[$db getTech] findLayer M4] getPitch] / double($dbu)}]
set x $margin
set core_top [expr {$margin + $core_height}]
set north_row_bottom $core_top
for {set i 0} {$i < [llength $columns]} {incr i} {
  set column [lindex $columns $i]
  if {$column eq "channel"} {
    set width [expr {$channel_minimum + $spare * [dict get $channel_pins $i] / double($total_pins)}]
    puts [format "Channel at x %.2f um: %.2f um wide, %d macro pins" $x $width [dict get $channel_pins $i]]
    set x [expr {$x + $width}]
    continue
  }
  lassign $column roles orientation
  set width 0.0
  foreach role $roles {
    set width [expr {max($width, [[[dict get $macros $role] getMaster] getWidth] / double($dbu))}]
  }
  set y $core_top
  foreach role $roles {
    set inst [dict get $macros $role]
    set macro_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set macro_h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set macro_x [expr {$orientation eq "MY" ? $x + $width - $macro_w : $x}]
    place_macro -macro_name [$inst getName] -location [list $macro_x [expr {$y - $macro_h - $track_pitch}]] \
      -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > round($y * $dbu)} {
      error "Macro $role overlaps the one above it or leaves the core"
    }
    set y [expr {[$box yMin] / double($dbu)}]
    set north_row_bottom [expr {min($north_row_bottom, $y)}]
    puts [format "Macro %-5s %-18s %s at (%.3f, %.3f)" $role [[$inst getMaster] getName] $orientation \
      [expr {[$box xMin] / double($dbu)}] $y]
  }
  set x [expr {$x + $width}]
}

# keep-outs
# Rows are cut back from every macro edge. The macros carry no halo of their own, because the grid
# generator then drops the via stacks of a strap near a neighbouring macro.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# short rows
# tapcell cuts the rows again with a halo of its own, which leaves pieces of 4.32 um in the pocket under
# the root buffer. At three lanes the grid drew a stub of M9 over them, so a derivative's settings can
# remove rows shorter than FLOORPLAN_SHORT_ROW_UM, with their taps. The block keeps its rows as released.
if {[info exists ::env(FLOORPLAN_SHORT_ROW_UM)] && $::env(FLOORPLAN_SHORT_ROW_UM) ne ""} {
  set shortest [expr {round($::env(FLOORPLAN_SHORT_ROW_UM) * $dbu)}]
  set short_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $shortest} {
      continue
    }
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP} && [$inst_box yMin] == [$box yMin] \
          && [$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
    incr short_rows
  }
  puts "Rows under $::env(FLOORPLAN_SHORT_ROW_UM) um removed: $short_rows"
}

# pins
# The sample stream and the clock enter the south band's west edge beside the input register,
# results leave its east edge beside the peak unit, and each scan chain's ends share a south slot.
set band [format "%.3f-%.3f" [expr {$margin + 2.0}] [expr {$north_row_bottom - 2.0}]]
set_io_pin_constraint -region left:$band -pin_names [get_ports {s_axis_* clk}]
set_io_pin_constraint -region right:$band -pin_names [get_ports {m_axis_*}]
set_io_pin_constraint -group -order -pin_names [get_ports {s_axis_tdata[*]}]
set_io_pin_constraint -group -order -pin_names [get_ports {m_axis_tdata[*]}]
set chains [llength [get_ports {scan_in[*]}]]
set slot [expr {$core_width / ($chains + 1)}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $margin [expr {$margin + $slot}]] -pin_names [get_ports {rst_n scan_en}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$margin + ($chain + 1) * $slot}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $left [expr {$left + $slot}]] \
    -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]]
}
place_pins -hor_layers M4 -ver_layers M5

# scan flops
source flow/scripts/scan_swap.tcl

write_db $::env(FLOW_BUILD)/2_floorplan.odb

# reports
set report [open $::env(FLOW_BUILD)/reports/floorplan.rpt w]
puts $report $summary
close $report
tee -quiet -append -file $::env(FLOW_BUILD)/reports/floorplan.rpt {report_design_area}

# Pictures are drawn off screen, as the machine has no display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 $::env(FLOW_BUILD)/reports/floorplan.png
