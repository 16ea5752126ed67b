source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] modes.tcl]

# LIBRARIES AND DESIGN
read_corners
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_functional_constraints
add_shift_mode
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

extract_parasitics -ext_model_file $rc_rules
write_spef $reports/spare_start.spef
read_spef $reports/spare_start.spef
set before_summary [timing_summary start]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# PLAN
set islands {}
set handle [open $::env(SPARE_PLAN)]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    island {
      lassign $words - name x y kind clocks
      lappend islands [list $name $x $y $clocks [lrange $words 6 end] 1 [expr {$kind eq "mouth" ? 1 : 4}]]
    }
    pair {
      lassign $words - name x y
      lappend islands [list $name $x $y {} [lrange $words 8 end] 0 1]
    }
  }
}
close $handle
if {[llength $islands] == 0} {
  error "no islands in $::env(SPARE_PLAN)"
}

# THRESHOLD VOLTAGE
# Each island takes the flavour that most logic cells within 10 um have.
set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [string match FILLER* $master]
      || [string match TAPCELL* $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  set tile [expr {$x / (10 * $dbu)}],[expr {$y / (10 * $dbu)}]
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr flavours $tile,SL
  } else {
    dict incr flavours $tile,L
  }
}
proc flavour_at {x y} {
  set count_l 0
  set count_sl 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set tile [expr {int($x / 10) + $dx}],[expr {int($y / 10) + $dy}]
      if {[dict exists $::flavours $tile,L]} { incr count_l [dict get $::flavours $tile,L] }
      if {[dict exists $::flavours $tile,SL]} { incr count_sl [dict get $::flavours $tile,SL] }
    }
  }
  return [expr {$count_sl > $count_l ? "SL" : "L"}]
}

# CLOCKS
# A spare flop joins the nearest leaf of its clock tree that no clock gate drives, so that a later
# metal change needs no new sink. The leaf's own wires are routed again.
proc clock_source {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set net $input
    incr seen
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set source [clock_source $net]
  if {$source in {clk lite_clk}} {
    dict lappend leaves $source [list $net $sinks]
  }
}
foreach clock {clk lite_clk} {
  if {![dict exists $leaves $clock]} {
    error "no ungated leaf of $clock"
  }
  puts "Ungated leaves of $clock: [llength [dict get $leaves $clock]]"
}

# A spare flop sits beside a sink of the leaf that it joins, because a long stub would delay that
# leaf's own sinks. Pairs of flop and leaf are taken nearest to the island first, and a leaf takes at
# most two spare flops.
set max_spares_per_leaf 2
set pairs {}
foreach island $islands {
  lassign $island name x y clocks mix full rows
  if {!$full} {
    continue
  }
  set index 0
  foreach item $mix {
    lassign [split $item :] type count
    if {$type ne "SDFHx1"} {
      continue
    }
    set clock_list [split $clocks ,]
    for {set flop 0} {$flop < $count} {incr flop} {
      set clock [lindex $clock_list [expr {min($flop, [llength $clock_list] - 1)}]]
      foreach leaf [dict get $leaves $clock] {
        lassign $leaf net sinks
        set best ""
        foreach sink $sinks {
          lassign [$sink getLocation] sx sy
          set distance [expr {abs($sx - round($x * $dbu)) + abs($sy - round($y * $dbu))}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $sink]
          }
        }
        lappend pairs [list [lindex $best 0] spare_${name}_SDFHx1_$flop $net [lindex $best 1] $clock]
      }
    }
  }
}
set flop_leaf {}
set leaf_load {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance flop net sink clock
  if {[dict exists $flop_leaf $flop] || ([dict exists $leaf_load $net] && [dict get $leaf_load $net] >= $max_spares_per_leaf)} {
    continue
  }
  dict set flop_leaf $flop [list $net $sink $clock $distance]
  dict incr leaf_load $net
}

# FILL
# Fill goes only where an island is laid: four rows around its centre, or one row across a channel's
# mouth, in a window of twice the island's width and three more rows above and below, so that the
# legalizer finds free sites among the logic there.
set fill_tiles {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_tiles [expr {$x / (5 * $dbu)}],[expr {$y / (5 * $dbu)}] $inst
  }
}
proc remove_fill_around {centre_x centre_y half_x half_y} {
  set tile_size [expr {5 * $::dbu}]
  for {set tx [expr {($centre_x - $half_x) / $tile_size - 1}]} {$tx <= ($centre_x + $half_x) / $tile_size} {incr tx} {
    for {set ty [expr {($centre_y - $half_y) / $tile_size - 1}]} {$ty <= ($centre_y + $half_y) / $tile_size} {incr ty} {
      if {![dict exists $::fill_tiles $tx,$ty]} {
        continue
      }
      foreach inst [dict get $::fill_tiles $tx,$ty] {
        if {[dict exists $::removed $inst]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $centre_x - $half_x && [$box xMin] < $centre_x + $half_x
            && [$box yMax] > $centre_y - $half_y && [$box yMin] < $centre_y + $half_y} {
          dict set ::removed $inst 1
          odb::dbInst_destroy $inst
          incr ::removed_fill
        }
      }
    }
  }
}

global_route -start_incremental
set removed_fill 0
set removed {}
set spares {}
foreach island $islands {
  lassign $island name x y clocks mix full rows
  set flavour [flavour_at $x $y]
  set cells {}
  set width 0
  foreach item $mix {
    lassign [split $item :] type count
    set master [$db findMaster ${type}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "island $name: no master ${type}_ASAP7_75t_$flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${name}_${type}_$index $master]
      if {$type ne "SDFHx1"} {
        incr width [$master getWidth]
      }
    }
  }
  if {!$full} {
    set master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
    lappend cells [list spare_${name}_TIELOx1_0 $master]
    incr width [$master getWidth]
  }
  set row_height [expr {round(0.27 * $dbu)}]
  set half_x [expr {$width / $rows + 2 * $dbu}]
  set half_y [expr {$rows * $row_height / 2 + 3 * $row_height}]
  set centre_x [expr {round($x * $dbu)}]
  set centre_y [expr {round($y * $dbu)}]
  remove_fill_around $centre_x $centre_y $half_x $half_y
  # A channel mouth's island is spread to half as wide again, so that it spans the channel's rows
  # once its flop sits at a clock leaf.
  set row_width [expr {$width / $rows}]
  set spread [expr {$full && $rows == 1 ? 1.5 : 1.0}]
  set offset [expr {round(-($spread - 1.0) * $row_width / 2)}]
  set row 0
  foreach cell $cells {
    lassign $cell cell_name master
    set inst [odb::dbInst_create $block $master $cell_name]
    if {[dict exists $flop_leaf $cell_name]} {
      lassign [dict get $flop_leaf $cell_name] net sink
      lassign [$sink getLocation] sx sy
      remove_fill_around $sx $sy [expr {2 * [$master getWidth] + $dbu}] [expr {3 * $row_height}]
      $inst setLocation $sx $sy
      $inst setPlacementStatus PLACED
      lappend spares $inst
      continue
    }
    $inst setLocation [expr {$centre_x - $row_width / 2 + $offset}] \
      [expr {$centre_y + ($row - $rows / 2) * $row_height}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + round($spread * [$master getWidth])}]
    if {$offset >= $row_width && $row < $rows - 1} {
      set offset 0
      incr row
    }
    lappend spares $inst
  }
}
global_connect
puts "Spare cells: [llength $spares], fill cells taken out: $removed_fill"

# PLACEMENT
# Start cells are locked, so that legalization moves only the spares.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}
check_placement -verbose

# TIES
# Every input of an island's spares is tied low by the island's own TIELO cell, which stays free
# as a spare constant. The scan flops' clocks are set apart below.
set touched_nets {}
set tie_nets {}
foreach island $islands {
  set name [lindex $island 0]
  set tie [$block findInst spare_${name}_TIELOx1_0]
  set net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $net
  lappend tie_nets $net
  foreach inst $spares {
    if {![string match spare_${name}_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        $iterm connect $net
      }
    }
  }
}

# CLOCK PINS
set clock_lines {}
set leaf_nets {}
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $flop_leaf [$inst getName]]} {
    error "spare flop [$inst getName] found no leaf with room"
  }
  lassign [dict get $flop_leaf [$inst getName]] net sink clock distance
  [$inst findITerm CLK] connect $net
  lappend leaf_nets $net
  lassign [$inst getLocation] x y
  lassign [$sink getLocation] sx sy
  lappend clock_lines [format "  %s on %s leaf %s beside %s, %.1f um away, %.1f um from its island" [$inst getName] \
    $clock [$net getName] [$sink getName] [expr {double(abs($x - $sx) + abs($y - $sy)) / $dbu}] \
    [expr {double($distance) / $dbu}]]
}
set leaf_nets [lsort -unique $leaf_nets]

# ROUTING
foreach net $leaf_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched_nets [concat $tie_nets $leaf_nets]
if {[catch {global_route -end_incremental -congestion_report_file $reports/spare_congestion.rpt} message]} {
  error "global route failed, see $reports/spare_congestion.rpt: $message"
}
set drc_report $reports/spare_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no violation report to $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# SUMMARY
extract_parasitics -ext_model_file $rc_rules
write_spef $reports/spare_final.spef
read_spef $reports/spare_final.spef
set after_summary [timing_summary spare]
set handle [open $reports/spare_summary.txt w]
puts $handle [join $before_summary \n]
puts $handle [join $after_summary \n]
puts $handle "cells added [llength $spares]"
set counts {}
foreach inst $spares {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts $handle "  $master $count"
}
puts $handle "fill cells taken out $removed_fill"
puts $handle "tie nets [llength $tie_nets]"
puts $handle "clock leaves joined [llength $leaf_nets]"
puts $handle [join $clock_lines \n]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $handle [format "  spare %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $handle "route violations $violations"
close $handle
if {$violations > 0} {
  error "the spare stage ends with $violations route violations"
}
