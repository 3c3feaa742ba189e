# Abstract, netlists and layout copies of the final layout, read by views.tcl

# abstract
# Each view is written under a working name and takes its own name only once its check has passed, so a
# failed session leaves no view behind that looks finished. A view names its cell as the design is
# handed off, so that the block and a derivative can sit in one chip.
foreach view [list $design.lef ${design}_straps.txt ${design}_supply.v $design.v $design.sdc $design.gds] {
  file delete $views/$view
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef.new
puts [exec python3 flow/scripts/view_cell.py $views/$design.lef.new --cell $cell --name $design]

# shapes on the strap layer
# The abstract is opened on M9 only over the supply straps, so every shape of the layout on M9 is listed
# for the LEF step to prove that nothing else is there.
set strap_layer [[ord::get_db_tech] findLayer M9]
file mkdir $::env(FLOW_BUILD)/logs
set shapes_file $::env(FLOW_BUILD)/logs/views_M9_shapes.txt
set shapes [open $shapes_file w]
puts $shapes "units $dbu"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $strap_layer} {
          puts $shapes "strap [$net getName] M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach cut [$via getBoxes] {
        if {[$cut getTechLayer] eq $strap_layer} {
          puts $shapes "strap [$net getName] M9 [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]"
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $strap_layer} {
        puts $shapes "pin [$bterm getName] M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$step == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {$layer eq $strap_layer} {
      set bounds [$wire getBBox]
      puts $shapes "wire [$net getName] M9 [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]"
      break
    }
  }
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] eq $strap_layer} {
      puts $shapes "master $name M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      break
    }
  }
}

foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $strap_layer} {
    set bounds [$fill getRect]
    puts $shapes "fill metal M9 [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]"
  }
}
close $shapes

# supply access
# The chip reaches the straps on M9 at the north and south edges, so the pins run the straps' full
# length and M9 is closed between them.
set clearances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend clearances --clearance [$layer getName]=[expr {double([$layer getSpacing]) / $dbu}]
  }
}
puts [exec python3 flow/scripts/lef_supply_access.py $views/$design.lef.new --shapes $shapes_file \
  --straps $views/${design}_straps.txt.new {*}$clearances]
mark_generated $views/$design.lef.new "#" ""
mark_generated $views/${design}_straps.txt.new "#" "" 0
file rename -force $views/$design.lef.new $views/$design.lef
file rename -force $views/${design}_straps.txt.new $views/${design}_straps.txt

write_netlist $views/$design.v.new
puts [exec python3 flow/scripts/view_cell.py $views/$design.v.new --cell $cell --name $design]
file rename -force $views/$design.v.new $views/$design.v

# supply netlist
# Fill cells hold no devices and are left out. Taps and decaps stay, because the chip's LVS sees their
# wells and devices.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
if {![llength $fill_masters]} {
  error "No fill master found"
}

set kept 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    incr kept
  }
}
dict for {name master} $masters {
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies "[$mterm getName] [$mterm getSigType]"
    }
  }
  if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} {
    error "$name has the supply pins {$supplies}, not VDD and VSS alone"
  }
}

write_verilog -include_pwr_gnd -remove_cells $fill_masters $views/${design}_supply.v.new
puts [exec python3 flow/scripts/view_cell.py $views/${design}_supply.v.new --cell $cell --name $design]
puts [exec python3 flow/scripts/check_supply_netlist.py $views/${design}_supply.v.new --module $design \
  --instances $kept]
mark_generated $views/${design}_supply.v.new "//" "" 0
file rename -force $views/${design}_supply.v.new $views/${design}_supply.v

# layout copies
foreach suffix {sdc gds} {
  file copy -force [file rootname $source].$suffix $views/$design.$suffix.new
  puts [exec python3 flow/scripts/view_cell.py $views/$design.$suffix.new --cell $cell --name $design]
  file rename -force $views/$design.$suffix.new $views/$design.$suffix
}
