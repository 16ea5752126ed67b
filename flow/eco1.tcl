source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] modes.tcl]

# LIBRARIES AND DESIGN
read_corners
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_functional_constraints
add_shift_mode
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD)
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

extract_parasitics -ext_model_file $rc_rules
write_spef $reports/eco1_start.spef
read_spef $reports/eco1_start.spef
set before_summary [timing_summary start]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# FUNCTIONAL PATCH
# The patch lines come from scripts/eco_patch. Nets whose pins change lose their wires below.
set touched_nets {}
set new_cells {}
set handle [open $::env(PATCH)]
set patch_lines [split [string trim [read $handle]] \n]
close $handle
foreach line $patch_lines {
  set words [split $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "patch: no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "patch: $line names a cell or net that is not in the database"
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend touched_nets $old
        $iterm disconnect
      }
      $iterm connect $net
      lappend touched_nets $net
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "patch: no cell [lindex $words 1] to remove"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend touched_nets $net
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      error "patch: unknown line $line"
    }
  }
}

# A new cell starts at the mean of the cells that it connects to, and legalization moves it to the
# nearest free sites.
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
global_connect

# Empty nets of removed cells go, so that the router and extraction see no stray net.
set kept_nets {}
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend kept_nets $net
  }
}
set touched_nets $kept_nets

# CROSSING HOLD
# The functional constraints of this stage give the transfers between clk and lite_clk their
# wider hold uncertainty of 40 ps, so hold repair adds delay on those paths. On the first ECO layout
# sign-off read the worst crossing 4.6 ps tighter than this stage did, so the repair takes 5 ps more
# on the crossings alone.
foreach {launch capture} {clk lite_clk lite_clk clk} {
  set_clock_uncertainty -hold 45 -from [get_clocks $launch] -to [get_clocks $capture]
}

# Start cells keep their place and size. Options that only the installed router has come from the
# hook that the make include names.
set start_insts [lmap inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { continue }
  set inst
}]
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
set hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_HOOK)]} {
  source $::env(HOLD_REPAIR_HOOK)
}
repair_timing -hold -hold_margin $hold_margin -skip_size_down -match_cell_footprint -verbose \
  {*}$hold_repair_options
foreach inst $start_insts {
  $inst setDoNotTouch 0
}

# PLACEMENT
# Start cells are locked, so that legalization places only the new cells and hold buffers.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 1]
  }
}
check_placement -verbose

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
if {[llength $resized] > 0} {
  error "[llength $resized] start cells were resized: [lrange [lmap inst $resized {$inst getName}] 0 9]"
}

# ROUTING
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched_nets $net
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[catch {global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt} message]} {
  error "global route failed, see $reports/eco1_congestion.rpt: $message"
}
set drc_report $reports/eco1_drc.rpt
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
write_spef $reports/eco1_final.spef
read_spef $reports/eco1_final.spef
set after_summary [timing_summary eco1]
set handle [open $reports/eco1_summary.txt w]
puts $handle [join $before_summary \n]
puts $handle [join $after_summary \n]
puts $handle "cells added [llength $added]"
set counts {}
foreach inst $added {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts $handle "  $master $count"
}
puts $handle "nets rerouted [llength $touched_nets]"
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $handle [format "  added %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $handle "route violations $violations"
close $handle
if {$violations > 0} {
  error "ECO 1 ends with $violations route violations"
}
