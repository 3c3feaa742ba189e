# Placement and signal routing pictures of a final database for the run records and the README

read_db $::env(FLOW_BUILD)/$::env(PICTURE_DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set area [list -1 -1 [expr {[ord::dbu_to_microns [$die xMax]] + 1}] [expr {[ord::dbu_to_microns [$die yMax]] + 1}]]
set width 800

# Placement
# At this width a cell row is thinner than a pixel and the viewer leaves the cells out, so every cell
# is highlighted instead: flops in cyan, so that the lane register rows stand out, the rest in dark green.
# Fill and tap cells stay hidden.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match *DF* [$master getName]]} {
    gui::highlight_inst [$inst getName] 2
  } else {
    gui::highlight_inst [$inst getName] 5
  }
}
save_image -area $area -width $width $::env(PICTURE)-placement.png

# Signal routing, M2 to M7
gui::clear_highlights -1
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -width $width $::env(PICTURE)-routing.png

# ECO cells
# With PICTURE_MARK naming a file of cell names, a third picture shows those cells highlighted, on the
# area that holds the middle 80% of them, where the other cells are large enough to be drawn.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set channel [open $::env(PICTURE_MARK)]
  set marked [split [string trim [read $channel]] \n]
  close $channel
  gui::clear_highlights -1
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  set xs {}
  set ys {}
  foreach name $marked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "PICTURE_MARK names $name, which the database lacks"
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    lappend xs [ord::dbu_to_microns [$box xMin]]
    lappend ys [ord::dbu_to_microns [$box yMin]]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
  set zoom [list [expr {[lindex $xs $low] - 10}] [expr {[lindex $ys $low] - 10}] [expr {[lindex $xs $high] + 10}] [expr {[lindex $ys $high] + 10}]]
  save_image -area $zoom -width $width $::env(PICTURE)-eco.png
  puts "ECO picture: [llength $marked] cells marked, area $zoom um"
}
