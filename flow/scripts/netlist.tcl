# Netlist of a layout without its physical-only cells

# Fill, taps and decaps have a LEF view and no Liberty view, so they are found among the database's
# masters by name and left out of the netlist.
proc write_netlist {file} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  if {![llength $physical_only]} {
    error "No fill, tap or decap master found"
  }
  write_verilog -remove_cells $physical_only $file
}
