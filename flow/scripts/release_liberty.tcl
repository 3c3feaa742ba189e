# One Liberty view read back by OpenSTA

read_liberty $::env(CHECK_LIBERTY)
foreach library [get_libs *] {
  set name [get_name $library]
  puts "release: library $name"
  foreach cell [get_lib_cells $name/*] {
    puts "release: cell [get_name $cell] [get_property $cell area]"
    # A bus is listed by its bits, as the LEF lists it.
    foreach port [get_lib_pins $name/[get_name $cell]/*] {
      if {[$port is_bus]} {
        continue
      }
      puts "release: pin [get_name $port] [get_property $port direction]"
    }
  }
}
puts "release: done"
