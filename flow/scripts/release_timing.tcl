# Archive netlist, parasitics and resolved constraints of one mode at one corner, in OpenSTA

set process $::env(CHECK_CORNER)

suppress_msg 1212

# corner libraries
# The sequential cells come from run-time copies whose clock gates pass the clock with scan_en held at 1.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach file {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib} {
    set library asap7sc7p5t_[string map [list * ${vt}_${process}_nldm] $file]
    if {[string match *SEQ* $file]} {
      read_liberty $::env(RELEASE_SEQ_DIR)/$library
    } else {
      read_liberty $library_dir/$library
    }
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
  read_liberty $library_dir/$macro.lib
}
puts "release: libraries read"

# archive views
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
puts "release: design read"

# analysis
# Sign-off times on-chip variation with recovery, removal and gated-clock checks, so the comparison does too.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# constraint coverage
# The timer lists rst_n as an input without input delay and its one endpoint as unconstrained, although
# its set_max_delay times that path. So a listed port or endpoint passes where a constrained path
# reaches it, and fails where none does.
set reached {}
foreach end [find_timing_paths -unconstrained -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  dict set reached [get_full_name [[$end vertex] pin]] [expr {[$end is_unconstrained] ? "unconstrained" : "bounded"}]
}
set kinds {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
foreach kind $kinds {
  set flags [lmap other $kinds { expr {$other eq $kind} }]
  set names {}
  foreach error [sta::check_timing_cmd {*}$flags] {
    lappend names {*}[lrange $error 1 end]
  }
  puts "release: listed $kind [llength $names]"
  foreach name $names {
    if {$kind eq "no_input_delay"} {
      set ends [find_timing_paths -from [get_ports $name] -path_delay max -unconstrained -group_path_count 10000000 -endpoint_path_count 1]
      set state [expr {[llength [lmap end $ends { if {![$end is_unconstrained]} continue; set end }]] ? "unconstrained" : "bounded"}]
    } elseif {$kind eq "unconstrained_endpoints"} {
      set state [expr {[dict exists $reached $name] ? [dict get $reached $name] : "unconstrained"}]
    } else {
      set state unconstrained
    }
    puts "release: $state $kind $name"
  }
}

# worst slacks
puts "release: setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 4]"
puts "release: hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 4]"
puts "release: done"
