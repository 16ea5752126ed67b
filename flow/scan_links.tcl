# Hold of each scan link (one flop's QN to the next flop's SI) at the fast corner, with the
# two clock arrivals and the leaf buffers that drive them. A miss whose slack would pass
# with the two flops clocked together is counted against skew, the rest against the
# flop's own hold. The launch arrival is the pin's earliest over all scenes, so only the
# fast scenes are read.
proc report_scan_links {chain_file out_file margin} {
  set block [ord::get_db_block]
  set handle [open $chain_file]
  set links {}
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set flops [lrange $line 4 end]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      lappend links [list [lindex $line 0] [lindex $flops [expr {$index - 1}]] [lindex $flops $index]]
    }
  }
  close $handle

  # Leaf buffer of a flop
  set leaf {}
  foreach link $links {
    foreach name [lrange $link 1 2] {
      if {[dict exists $leaf $name]} {
        continue
      }
      set driver -
      set net [[[$block findInst $name] findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      dict set leaf $name $driver
    }
  }

  set capture_pins {}
  foreach link $links {
    lappend capture_pins [lindex $link 2]/SI
  }
  set output [open $out_file w]
  puts $output "scene\tchain\tlaunch\tcapture\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps\tskew_ps\tsame_leaf"
  set summary {}
  foreach scene {ff shift_ff} {
    set ends {}
    foreach end [find_timing_paths -to [get_pins $capture_pins] -path_delay min -scenes $scene \
        -group_path_count [llength $capture_pins] -endpoint_path_count 1] {
      dict set ends [get_full_name [$end pin]] $end
    }
    set count 0
    set shared 0
    set failing 0
    set failing_shared 0
    set by_skew 0
    set own 0
    set under_margin 0
    set under_margin_skew 0
    set skews {}
    foreach link $links {
      lassign $link chain launch capture
      set key [get_full_name [get_pins $capture/SI]]
      if {![dict exists $ends $key]} {
        continue
      }
      set end [dict get $ends $key]
      set slack [sta::time_sta_ui [$end slack]]
      set capture_clock [sta::time_sta_ui [$end target_clk_arrival]]
      set launch_clock [get_property [get_pins $launch/CLK] arrival_min_rise]
      set skew [expr {$capture_clock - $launch_clock + [sta::time_sta_ui [$end check_crpr]]}]
      set same [expr {[dict get $leaf $launch] eq [dict get $leaf $capture]}]
      incr count
      incr shared $same
      lappend skews $skew
      if {$slack < 0} {
        incr failing
        incr failing_shared $same
        if {$slack + max($skew, 0) >= 0} {
          incr by_skew
        } else {
          incr own
        }
      }
      if {$slack < $margin} {
        incr under_margin
        if {$slack + max($skew, 0) >= $margin} {
          incr under_margin_skew
        }
      }
      puts $output [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $scene $chain $launch $capture \
        $slack $launch_clock $capture_clock $skew $same]
    }
    set sorted [lsort -real $skews]
    set positive 0
    foreach skew $skews {
      if {$skew > 0} {
        incr positive
      }
    }
    lappend summary [format "%-8s links %5d same_leaf %5d capture_later %5d skew_max %6.1f\
      failing %5d (same_leaf %d, by_skew %d, own_hold %d) under_%g_ps %5d (by_skew %d)" \
      $scene $count $shared $positive [lindex $sorted end] $failing $failing_shared $by_skew $own \
      $margin $under_margin $under_margin_skew]
  }
  close $output
  foreach line $summary {
    puts "Scan links: $line"
  }
  return $summary
}
