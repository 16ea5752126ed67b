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
set_wire_rc -clock -layer $wire_rc_layer_clock

set reports $::env(BUILD)
file mkdir $reports

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
# The router stops with an error where wires are left without tracks. Gcells that only
# eat into the share kept back by the adjustments are counted and reported.
set congestion_report $reports/congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $congestion_report -verbose} message]} {
  error "global route failed, see $congestion_report: $message"
}
set crowded 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  set crowded [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Global route: $crowded gcells over the adjusted capacity, none without free tracks"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
timing_summary global
global_route -start_incremental
repair_design
set setup_repair_options {}
if {[info exists ::env(SETUP_REPAIR_HOOK)] && $::env(SETUP_REPAIR_HOOK) ne ""} {
  source $::env(SETUP_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
  error "global route failed after repair, see $congestion_report: $message"
}
estimate_parasitics -global_routing
timing_summary repaired

# ANTENNAS
# The kit has no diode cell, so a violation on the global routes stops the stage.
set antenna_report $reports/antenna_global.rpt
if {[check_antennas -report_file $antenna_report] > 0} {
  error "antenna violations on the global routes, see $antenna_report"
}

# DETAILED ROUTE
set drc_report $reports/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_end_iteration -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no violation report to $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "Detailed route violations: $violations"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"

# OUTPUT
# The database is written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# TIMING ON EXTRACTED WIRES
set spef $reports/5_route.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef
report_clock_skew > $reports/route_skew.rpt
foreach scene $timing_scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 \
    -fields {slew capacitance fanout} > $reports/route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 > $reports/route_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
set summary [timing_summary route]
set handle [open $reports/route_summary.txt w]
puts $handle [join [concat $summary [list "global route crowded gcells $crowded" \
  "route violations $violations" "route antennas $antennas"]] \n]
close $handle

if {$violations > 0 || $antennas > 0} {
  error "detailed route ends with $violations violations and $antennas antenna violations, see $drc_report"
}
