# Scan chains reordered by leaf clock net once the tree is built
#
# The chains are stitched by location before the tree exists, so about a third of the shift hops join
# flops on different leaf nets of one branch. There the hold check sees the derate of the unshared leaf
# stages and the uncertainty, about 17 ps at FF, against a clock-to-output of about 26 ps, and most of
# those hops took a hold buffer. Each run of one root branch is therefore regrouped leaf net by leaf net,
# in the order in which its leaf nets first appear, so that the run keeps its place in the strip. The
# first and last flop of a run stay where they are, so the lockup latches, the chain ends and the scan
# pins keep their neighbours.

proc scan_source {iterm} {
  # the flop, latch or chain input buffer that drives a scan input, through buffers
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match scan_lockup_* [$inst getName]] || [string match scan_in_buffer_* [$inst getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc functional_source {flop} {
  # the flop that drives a flop's D, through buffers and inverters
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc order_scan_by_leaf {} {
  set block [ord::get_db_block]

  # chain successors
  set next {}
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set input [$inst findITerm SI]
      incr flops
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      set input [$inst findITerm D]
    } elseif {[string match scan_out_driver_* [$inst getName]]} {
      set input [$inst findITerm A]
    } else {
      continue
    }
    set source [scan_source $input]
    if {$source eq ""} {
      error "No flop, lockup latch or scan_in buffer drives [$inst getName]/[[$input getMTerm] getName]"
    }
    if {[dict exists $next [$source getName]]} {
      error "[$source getName] drives two scan inputs"
    }
    dict set next [$source getName] $inst
  }

  set hops_before 0
  set hops_after 0
  set moved 0
  set stitched 0
  set listing ""
  set chains [llength [get_ports {scan_in[*]}]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    # chain from scan_in to scan_out, cut into runs at the lockup latches
    set runs {}
    set run {}
    set name scan_in_buffer_$chain
    while {1} {
      if {![dict exists $next $name]} {
        error "Scan chain $chain breaks after $name"
      }
      set inst [dict get $next $name]
      set name [$inst getName]
      if {[string match scan_out_driver_* $name]} {
        lappend runs $run
        break
      } elseif {[string match scan_lockup_* $name]} {
        lappend runs $run
        set run {}
      } else {
        lappend run $inst
        incr stitched
      }
    }

    set ordered {}
    foreach run $runs {
      if {[llength $run] < 4} {
        lappend ordered $run
        continue
      }
      # Two flops shift as one unit where the second takes the first on D as well, as the reset
      # synchronizer's stages do.
      set units {}
      foreach flop $run {
        set last [lindex $units end end]
        if {$last ne "" && [functional_source $flop] eq $last} {
          lset units end [concat [lindex $units end] [list $flop]]
        } else {
          lappend units [list $flop]
        }
      }
      set first [lindex $units 0]
      set final [lindex $units end]
      set groups {}
      foreach unit [lrange $units 1 end-1] {
        dict lappend groups [[[[lindex $unit 0] findITerm CLK] getNet] getName] $unit
      }
      set order [list $first]
      dict for {leaf members} $groups {
        lappend order {*}$members
      }
      lappend order $final
      set before [concat {*}$units]
      set after [concat {*}$order]
      lappend ordered $after
      foreach sequence [list $before $after] counter {hops_before hops_after} {
        foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
          if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr $counter
          }
        }
      }

      # restitch inside the run
      foreach from [lrange $after 0 end-1] to [lrange $after 1 end] {
        set input [$to findITerm SI]
        set source [[$from findITerm QN] getNet]
        if {[$input getNet] ne $source} {
          $input disconnect
          $input connect $source
          incr moved
        }
      }
    }
    set count [llength [concat {*}$ordered]]
    append listing "chain $chain: $count flops, [expr {$count % 2 ? "inverting" : "buffered"}] scan_out, ordered by leaf clock net\n"
    foreach run $ordered {
      if {$run ne [lindex $ordered 0]} {
        append listing "  lockup\n"
      }
      foreach flop $run {
        append listing "  [$flop getName]\n"
      }
    }
  }
  if {$stitched != $flops} {
    error "The chains hold $stitched of $flops scan flops"
  }
  set report [open $::env(FLOW_BUILD)/reports/scan_chains.txt w]
  puts -nonewline $report $listing
  close $report

  # buffers left without a load by the restitch
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        [$inst findITerm A] disconnect
        [$inst findITerm Y] disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  puts "Scan order: $moved scan inputs restitched, shift hops across leaf nets $hops_before before and $hops_after after, $removed unloaded buffers removed"
}
