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
