# Hand-off views of the final layout, one corner a session

source flow/scripts/extract.tcl
source flow/scripts/netlist.tcl

# With both corners loaded, the fast view would take the slow clock-to-output and hide hold at the top,
# so this session reads the cell libraries of one corner only.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set source $::env(VIEW_SOURCE)
set views $::env(FLOW_BUILD)/views
file mkdir $views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256}
foreach vt {LVT RVT SLVT} {
  foreach file {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    read_liberty $library_dir/asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $file]
  }
}
foreach macro $macro_masters {
  read_liberty $library_dir/$macro.lib
}
read_db $source

# constraints without driving cells
read_sdc constraints/tsurugi_pss.views.sdc
set_propagated_clock [all_clocks]

# parasitics
# The kit has one set of extraction rules, so the two corners' files hold the same wires.
extract_wires $views/tsurugi_pss_$corner.spef
read_spef $views/tsurugi_pss_$corner.spef

# timing view
# The clock's source latency is the integrator's, so the view counts from the clk pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tsurugi_pss_[string tolower $process] -cell_name tsurugi_pss \
  $views/tsurugi_pss_[string tolower $process].lib

# corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tsurugi_pss.lef
  write_netlist $views/tsurugi_pss.v
  file copy -force [file rootname $source].sdc $views/tsurugi_pss.sdc
  file copy -force [file rootname $source].gds $views/tsurugi_pss.gds
}
