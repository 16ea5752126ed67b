source [file join [file dirname [info script]] config.tcl]

# DESIGN
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(BUILD)/bus_plan.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer $wire_rc_layer_clock
  estimate_parasitics -placement
}

proc worst_slack {direction objects} {
  set paths [find_timing_paths -$direction $objects -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

# Routing layers of the nets into the given pins, by wire points, most used first.
proc net_layers {iterms} {
  set counts [dict create]
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        dict incr counts [[$decoder getLayer] getName]
      }
    }
  }
  set order [lsort -stride 2 -index 1 -integer -decreasing $counts]
  return [join [dict keys $order] ,]
}

# STATIONS
# Slack is the worst setup slack at the slow corner of the stage into the station's
# data inputs and of the stage out of its registers.
set plan [open $::env(BUILD)/bus_plan.txt w]
puts $plan "# station hierarchy registers x_um y_um x_min x_max y_min y_max layers slack_in_ps slack_out_ps"
for {set index 0} {[set group [$block findGroup bus_station_$index]] ne "NULL"} {incr index} {
  set registers {}
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $inst
    }
  }
  regsub {\.[^.]*$} [string map {\\ {}} [[lindex $registers 0] getName]] {} hierarchy
  set xs [lmap inst $registers {expr {double([lindex [$inst getLocation] 0]) / $dbu}}]
  set ys [lmap inst $registers {expr {double([lindex [$inst getLocation] 1]) / $dbu}}]
  set cells [get_cells [lmap inst $registers {$inst getName}]]
  set layers [expr {$routed ? [net_layers [lmap inst $registers {$inst findITerm D}]] : [join $bus_layers ,]}]
  set line [format "%s %s %d %.2f %.2f %.2f %.2f %.2f %.2f %s %s %s" [$group getName] $hierarchy \
    [llength $registers] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $layers \
    [worst_slack to [get_pins -of_objects $cells -filter "name == D"]] [worst_slack from $cells]]
  puts $plan $line
  puts $line
}
close $plan
if {$index == 0} {
  error "the database has no bus station regions"
}
