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

set block [ord::get_db_block]
set reports $::env(BUILD)
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

proc extracted_timing {stage spef} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $spef
  read_spef $spef
  return [timing_summary $stage]
}

# Worst setup and hold slack over every scene, in ps.
proc worst_slacks {} {
  set worst {}
  foreach side {max min} {
    set slack inf
    foreach scene $::timing_scenes {
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
      }
    }
    lappend worst $slack
  }
  return $worst
}

# ECO ROUNDS
# Each round repairs on extracted wires, places only the new and resized cells, and
# reroutes the nets whose pins changed. The rest of the routing stays. Extraction drops
# the router's patches, so the database is written after every route and before the
# extraction that follows it.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
set summary [extracted_timing eco0 $reports/eco_0.spef]
set violations 0
lassign [worst_slacks] setup hold
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {$setup >= 0 && $hold >= 0} {
    puts "ECO round $round: timing is met, nothing to repair"
    break
  }
  remove_fillers

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Unchanged cells are locked so that legalization moves only what repair touched.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  check_placement -verbose
  puts "ECO round $round: [llength $touched] cells new or resized"

  # Nets of touched cells lose their wires, so that the router takes them anew.
  set rerouted 0
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  if {[catch {global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt} message]} {
    error "ECO round $round: global route failed, see $reports/eco_congestion.rpt: $message"
  }
  puts "ECO round $round: $rerouted nets to route again"

  set drc_report $reports/eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
  if {![file exists $drc_report]} {
    error "the router wrote no violation report to $drc_report"
  }
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "ECO round $round: $violations route violations"
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
  set summary [extracted_timing eco$round $reports/eco_$round.spef]

  # A round that gains under 1 ps on both checks ends the ECO, since the next will not do better.
  lassign [worst_slacks] next_setup next_hold
  set gain [expr {max($next_setup - $setup, $next_hold - $hold)}]
  set setup $next_setup
  set hold $next_hold
  if {$gain < 1.0} {
    puts [format "ECO round %d gained %.1f ps, stopping" $round $gain]
    break
  }
}

# SUMMARY
set handle [open $reports/eco_summary.txt w]
puts $handle [join [concat $summary [list "eco violations $violations"]] \n]
close $handle
if {$violations > 0} {
  error "ECO ends with $violations route violations"
}
