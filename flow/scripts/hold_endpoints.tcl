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
