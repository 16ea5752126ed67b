proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set pins [$net getITerms]
    if {[llength $pins] != 1} {
      return
    }
    set driver [[lindex $pins 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF|INV|HB)} $master]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc reaches_port {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# Input port behind buffers and inverters, or NULL
proc driving_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# A chain must not end on a flop that already drives an output port, such as the egress
# skid, or scan_out would share that port's signal. Nor may it end on the first stage of
# a synchronizer (a flop whose D comes straight from an input port), which the crossing
# check would then see driving scan_out. The nearest allowed flop moves to the end.
proc close_chain {chain index} {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $chain $last]
    if {![reaches_port [[$inst findITerm QN] getNet]]
        && [driving_port [[$inst findITerm D] getNet]] eq "NULL"} {
      break
    }
  }
  if {$last < 0} {
    error "no flop of scan chain $index may end it"
  }
  return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

proc write_scan_chains {path chains} {
  set handle [open $path w]
  puts $handle "# chain scan_in scan_out flops, in shift order"
  set index 0
  foreach chain $chains {
    set names {}
    foreach inst $chain {
      lappend names [$inst getName]
    }
    puts $handle "$index scan_in\[$index\] scan_out\[$index\] [llength $chain] $names"
    incr index
  }
  close $handle
}

# Flops under a clock port, in the order of a walk down its tree. At every buffer the
# walk takes the nearest branch or flop first, so that neighbours in the order share a
# leaf buffer, or at least a buffer just above it.
proc tree_flops {port_name} {
  set ::tree_order {}
  set ::tree_cursor {0 0}
  walk_tree [[[ord::get_db_block] findBTerm $port_name] getNet]
  return $::tree_order
}

proc walk_tree {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "CLK"} {
        lappend items [list flop $inst {*}[$inst getLocation]]
      }
      continue
    }
    if {$pin ni {A CLK} || ![regexp {^(BUF|INV|ICG|HB)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend items [list branch [$output getNet] {*}[$inst getLocation]]
      }
    }
  }
  while {[llength $items] > 0} {
    lassign $::tree_cursor x y
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object item_x item_y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::tree_order $object
      set ::tree_cursor [list $item_x $item_y]
    } else {
      walk_tree $object
    }
  }
}

# New SI connections for chains whose port buffers are in place. Buffers that drove only
# an old scan input go.
proc restitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set loose {}
  set index 0
  foreach chain $chains {
    set previous [[[$block findInst scan_in_${index}_port_buffer] findITerm Y] getNet]
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      lappend loose [[$scan_input getNet] getName]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_input [[$block findInst scan_out_${index}_port_buffer] findITerm A]
    lappend loose [[$out_input getNet] getName]
    $out_input disconnect
    $out_input connect $previous
    incr index
  }
  foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_dead_drivers $net
    }
  }
}
