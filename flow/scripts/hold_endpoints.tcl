# Hold slack of every endpoint within window_ps at the fast corner, one "pin<TAB>ps" line each
proc write_hold_endpoints {file {window_ps 100}} {
  set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint -slack_max $window_ps -sort_by_slack]
  set channel [open $file w]
  foreach path $paths {
    puts $channel [format "%s\t%.2f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  close $channel
  puts "Hold endpoints within $window_ps ps at fast: [llength $paths], written to $file"
}

# Hold slack at the fast corner at the data pin of each register whose clock pin is listed, one
# "pin<TAB>ps" line each, for every one of them
proc write_port_hold_endpoints {file clock_pins} {
  set channel [open $file w]
  set count 0
  dict for {name pin} $clock_pins {
    set data [sta::find_pin "[get_full_name [$pin instance]]/D"]
    if {$data eq "NULL" || $data eq ""} {
      error "[get_full_name [$pin instance]] has no D pin"
    }
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $data -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      error "No hold path at fast ends at [get_full_name $data]"
    }
    puts $channel [format "%s\t%.2f" [get_full_name $data] [sta::time_sta_ui [$path slack]]]
    incr count
  }
  close $channel
  puts "Hold at fast at the data pins of $count port registers, written to $file"
}
