# Placement: sliced lane registers, global placement, repair and legalization

set checkpoint 3_pdn.odb
source flow/scripts/platform.tcl
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# lane registers
source flow/scripts/slice_place.tcl

# port buffers
# Each data and control port gets a buffer of its own, so that the integrator's driver and load see one
# known pin and the logic sees one known load. A port whose net already joins a single buffer or
# inverter keeps it. The clock has its tree, and the scan ports get their buffers when the chains are
# stitched.
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|scan_.*)$} $port]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[][]} $port _ stem
  set buffer [odb::dbInst_create [ord::get_db_block] $port_buffer_master port_buffer_$stem]
  set inner [odb::dbNet_create [ord::get_db_block] port_buffer_${stem}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  incr port_buffers
}
puts "Port buffers: $port_buffers"

# global placement
set_placement_padding -global -left 1 -right 1
# The sliced registers keep their slots, where a tap can push a register against its neighbour or the
# tap itself, so neither takes padding.
set_placement_padding -masters TAPCELL_ASAP7_75t_R -left 0 -right 0
set sliced_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbStringProperty_find $inst slice_master] ne "NULL"} {
    lappend sliced_cells [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -instances $sliced_cells -left 0 -right 0
global_placement -timing_driven -routability_driven -density 0.6
write_db $::env(FLOW_BUILD)/4_gpl.odb

# Detailed placement also legalizes the sliced registers that repair has resized, and fixes them again.
# The others stay fixed in their slots: freed, they were moved aside for new buffers.
proc legalize {} {
  set sliced {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [odb::dbStringProperty_find $inst slice_master]
    if {$master ne "NULL" && [$master getValue] ne [[$inst getMaster] getName]} {
      lappend sliced $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $sliced {
    $inst setPlacementStatus FIRM
  }
}

# tie cells, one beside each load
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_} $master -> level]} {
    repair_tie_fanout [get_lib_pins */$master/[expr {$level eq "HI" ? "H" : "L"}]]
  }
}

# electrical repair
# The functional constraints hold scan_en at 0, which hides its net from repair, so the case is lifted
# while the scan enable's thousands of loads get their buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
legalize

# timing repair
# Both corners are loaded, so every move is judged at the slow and the fast corner.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
legalize
optimize_mirroring
check_placement -verbose

# slice check
# The registers stay fixed through repair, so this holds the final placement to the slots again.
set worst 0.0
set worst_name ""
foreach inst [[ord::get_db_block] getInsts] {
  set slot_x [odb::dbIntProperty_find $inst slice_slot_x]
  if {$slot_x eq "NULL"} {
    continue
  }
  set slot_y [odb::dbIntProperty_find $inst slice_slot_y]
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - [$slot_x getValue], $y - [$slot_y getValue]) / double($dbu)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
}
puts [format "Slice check after repair: worst distance from slot %.3f um %s" $worst $worst_name]
if {$worst > 1.0} {
  error "A scripted register lies more than 1 um from its slot"
}
write_db $::env(FLOW_BUILD)/4_place.odb

# reports
estimate_parasitics -placement
set summary [format "Placement: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast before the clock tree" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
puts $summary
set timing [open $reports/place_timing.rpt w]
puts $timing $summary
puts $timing [format "Sliced registers: worst distance from slot %.3f um" $worst]
close $timing
tee -quiet -append -file $reports/place_timing.rpt {report_checks -path_delay max -corner slow -group_path_count 10 -format end}
tee -quiet -append -file $reports/place_timing.rpt {report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -file $reports/place_area.rpt {report_design_area}
tee -quiet -append -file $reports/place_area.rpt {report_cell_usage}

# Pictures are drawn off screen, as the machine has no display.
set ::env(QT_QPA_PLATFORM) offscreen
set hidden [list -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]]
save_image -resolution 0.15 {*}$hidden $reports/place.png

# congestion
tee -file $reports/congestion.rpt {global_route -congestion_report_file $reports/congestion_markers.rpt -allow_congestion -verbose}
save_image -resolution 0.15 {*}$hidden -display_option [list "Heat Maps/Routing Congestion" true] $reports/congestion.png
