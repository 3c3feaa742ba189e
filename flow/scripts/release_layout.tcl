# Archive LEF and supply netlist linked against the kit's LEF, in OpenROAD

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# kit LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
  read_lef $platform_dir/lef/$macro.lef
}
puts "release: kit read"

# supply netlist
# The block's LEF is read after the link, so that its macro of the same name cannot stand in for the
# netlist's top module.
read_verilog $::env(CHECK_SUPPLY)
link_design $::env(CHECK_DESIGN)
set block [ord::get_db_block]
puts "release: instances [llength [$block getInsts]]"
foreach port [$block getBTerms] {
  puts "release: port [$port getName] [$port getIoType]"
}

# supply connections
set supply_net {POWER VDD GROUND VSS}
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_net $type]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_net $type]} {
      incr unsupplied
    }
  }
}
puts "release: unsupplied $unsupplied"

# block LEF
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $::env(CHECK_DESIGN)]
puts "release: macro [$master getName] [$master getType]"
foreach pin [$master getMTerms] {
  puts "release: pin [$pin getName] [$pin getIoType] [$pin getSigType]"
}
puts "release: done"
