# ASAP7 views, corners and wire models shared by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256}
set design_sdc constraints/tsurugi_pss.func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set design_sdc $::env(FLOW_SDC)
}

suppress_message STA 1212

# corners
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach file {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $file]
    }
  }

  # The macros ship a typical view only, so it serves both corners and the SDC derates it.
  foreach macro $macro_masters {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

# design
if {[info exists checkpoint]} {
  read_db $::env(FLOW_BUILD)/$checkpoint
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(FLOW_BUILD)/1_synth.v
  link_design tsurugi_pss
}
read_sdc $design_sdc

# wire parasitics
source $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit's clock estimate (51 ohm/um) is far above the routed tree's. On the third pass's routed tree,
# M5's values put the mean clock arrival at SS 53.7 ps above extraction and the port registers 22.7 ps
# less so, which the port balance then overshot; M7's came within 12.0 and 3.2 ps.
set_wire_rc -clock -layer M7

# routing layers, once the floorplan has tracks
if {[info exists checkpoint]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*}
# Flops, latches and clock gates stay LVT, as the plan gives them, so that repair does not swap their
# threshold voltage (the first pass ended with 9 RVT or SLVT flops).
foreach vt {R SL} {
  set_dont_use [list SDF*_ASAP7_75t_$vt DFF*_ASAP7_75t_$vt ASYNC_DFF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt ICG*_ASAP7_75t_$vt]
}
