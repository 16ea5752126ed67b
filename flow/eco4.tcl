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

# The CORE_RESET bit takes both reset pins directly, so the paths from the pins and into the lite
# registers and the read data are reported before and after.
proc watched_slacks {} {
  set lines {}
  foreach {what pattern} {
    core_reset u_ctrl_lite.core_reset_seen*/D
    lite_delayed u_ctrl_lite.lite_rst_delayed*/D
    lite_reset u_lite_reset.stage*/D
    read_data u_ctrl_lite.s_axil_rdata*/D
    readies u_ctrl_lite.s_axil_*ready*/D
  } {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "no pins match $pattern"
    }
    foreach {scene check side} {ss setup max ff hold min} {
      set path [lindex [find_timing_paths -to $pins -path_delay $side -scenes $scene -group_path_count 1] 0]
      lappend lines [format "%-12s %-2s %-5s worst %7.1f ps to %s" $what $scene $check \
        [sta::time_sta_ui [$path slack]] [get_full_name [[$path endpoint] pin]]]
    }
  }
  return $lines
}

# The paths through the splice's new nets, at both corners.
proc patch_paths {nets} {
  set lines {}
  foreach net_name $nets {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
      continue
    }
    foreach {scene check side} {ss setup max ff hold min} {
      set path [lindex [find_timing_paths -through $net -path_delay $side -scenes $scene -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      lappend lines [format "%-12s %-2s %-5s worst %7.1f ps from %s to %s" $net_name $scene $check \
        [sta::time_sta_ui [$path slack]] [get_full_name [[$path startpoint] pin]] [get_full_name [[$path endpoint] pin]]]
    }
  }
  return $lines
}

extract_parasitics -ext_model_file $rc_rules
write_spef $reports/eco4_start.spef
read_spef $reports/eco4_start.spef
set before_summary [timing_summary start]
set before_watched [watched_slacks]

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# PATCH
# The patch comes from scripts/eco_patch. Its cells are taken from the free spares, and a start cell
# that it would remove stays in place without a load.
set patch_cells {}
set patch_nets {}
set connections {}
set left_unloaded {}
set near_cells {}
set handle [open $::env(PATCH)]
foreach line [split [string trim [read $handle]] \n] {
  set words [split $line]
  switch -- [lindex $words 0] {
    cell {
      dict set patch_cells [lindex $words 1] [lindex $words 2]
    }
    net {
      lappend patch_nets [lindex $words 1]
    }
    connect {
      lappend connections [lrange $words 1 3]
    }
    remove {
      lappend left_unloaded [lindex $words 1]
    }
    near {
      dict set near_cells [lindex $words 1] [lindex $words 2]
    }
    default {
      error "patch: unknown line $line"
    }
  }
}
close $handle

# SPARES
# A spare is free while its output drives nothing. The island's tie cells stay as they are.
proc cell_type {master_name} {
  return [regsub {_ASAP7_75t_\w+$} $master_name {}]
}
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set type [cell_type [$master getName]]
  if {[string match TIE* $type] || [string match SDF* $type]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $type $inst
  }
}

# ASSIGNMENT
# Each patch cell takes the nearest free spare of its type to the mean place of what it connects
# to: first the cells that touch start nets, then those whose neighbours are placed.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set cell_nets {}
foreach connection $connections {
  lassign $connection cell pin net
  if {[dict exists $patch_cells $cell]} {
    dict lappend cell_nets $cell $net
  }
}
set assigned {}
while {[dict size $assigned] < [dict size $patch_cells]} {
  set best ""
  dict for {cell master} $patch_cells {
    if {[dict exists $assigned $cell]} {
      continue
    }
    # A cell on a tight path takes the spare nearest to the start cell that the patch names for it.
    if {[dict exists $near_cells $cell]} {
      set anchor [$block findInst [dict get $near_cells $cell]]
      if {$anchor eq "NULL"} {
        error "patch: no cell [dict get $near_cells $cell] to place $cell near"
      }
      lassign [inst_centre $anchor] x y
      set best [list $cell 1000000 $x $y]
      break
    }
    set xs {}
    set ys {}
    foreach net_name [dict get $cell_nets $cell] {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![string match spare_* [$inst getName]] || [$iterm isOutputSignal]} {
            lassign [inst_centre $inst] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      foreach connection $connections {
        lassign $connection other pin other_net
        if {$other_net eq $net_name && $other ne $cell && [dict exists $assigned $other]} {
          lassign [inst_centre [dict get $assigned $other]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0 && ($best eq "" || [llength $xs] > [lindex $best 1])} {
      set best [list $cell [llength $xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  if {$best eq ""} {
    error "patch cells without a placed neighbour: [dict keys $patch_cells]"
  }
  lassign $best cell - x y
  set type [cell_type [dict get $patch_cells $cell]]
  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    error "no free spare of type $type for $cell"
  }
  set nearest ""
  foreach inst [dict get $free $type] {
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set inst [lindex $nearest 1]
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
  dict set assigned $cell $inst
  dict set assigned_distance $cell [lindex $nearest 0]
}

# REWIRING
global_route -start_incremental
foreach net_name $patch_nets {
  odb::dbNet_create $block $net_name
}
set touched_nets {}
foreach connection $connections {
  lassign $connection cell pin net_name
  if {[dict exists $assigned $cell]} {
    set inst [dict get $assigned $cell]
  } else {
    set inst [$block findInst $cell]
  }
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "patch: $connection names a cell or net that is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets $net
}
set touched_nets [lsort -unique $touched_nets]

# Nothing may be added, removed, moved or resized.
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    error "the ECO added [$inst getName]"
  }
  if {[dict get $start_cells [$inst getName]] ne [[$inst getMaster] getName]} {
    error "the ECO resized [$inst getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "the ECO removed cells"
}

# ROUTING
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[catch {global_route -end_incremental -congestion_report_file $reports/eco4_congestion.rpt} message]} {
  error "global route failed, see $reports/eco4_congestion.rpt: $message"
}

# The changed paths are read on the global route's parasitics before the detailed router runs, and
# ECO_STOP = global ends the stage there.
estimate_parasitics -global_routing
set global_summary [timing_summary eco4_global]
set global_watched [watched_slacks]
set global_patch [patch_paths $patch_nets]
set handle [open $reports/eco4_global.txt w]
puts $handle [join $before_summary \n]
puts $handle [join $global_summary \n]
puts $handle "watched paths before"
puts $handle [join $before_watched \n]
puts $handle "watched paths at global route"
puts $handle [join $global_watched \n]
puts $handle "patch nets at global route"
puts $handle [join $global_patch \n]
dict for {cell inst} $assigned {
  lassign [$inst getLocation] x y
  puts $handle [format "  used %s %s at %.2f %.2f as %s, %.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cell \
    [expr {double([dict get $assigned_distance $cell]) / $dbu}]]
}
close $handle
foreach net_name $patch_nets {
  set net [get_nets -quiet $net_name]
  if {$net ne ""} {
    report_checks -path_delay max -through $net -scenes ss -format full -fields {slew cap input_pins} -digits 1
  }
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global"} {
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $reports/eco4_global.v
  exit
}

set drc_report $reports/eco4_drc.rpt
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
write_spef $reports/eco4_final.spef
read_spef $reports/eco4_final.spef
set after_summary [timing_summary eco4]
set after_watched [watched_slacks]
set after_patch [patch_paths $patch_nets]
set handle [open $reports/eco4_summary.txt w]
puts $handle [join $before_summary \n]
puts $handle [join $after_summary \n]
puts $handle "watched paths before"
puts $handle [join $before_watched \n]
puts $handle "watched paths after"
puts $handle [join $after_watched \n]
puts $handle "patch nets after"
puts $handle [join $after_patch \n]
puts $handle "spares used [dict size $assigned]"
dict for {cell inst} $assigned {
  lassign [$inst getLocation] x y
  puts $handle [format "  used %s %s at %.2f %.2f as %s, %.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cell \
    [expr {double([dict get $assigned_distance $cell]) / $dbu}]]
}
puts $handle "start cells left without a load [llength $left_unloaded]"
foreach name $left_unloaded {
  puts $handle "  $name"
}
puts $handle "nets rerouted [llength $touched_nets]"
foreach net $touched_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[llength $xs] > 0 ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) : 0}]
  puts $handle [format "  %s pins %d half-perimeter %.1f um" [$net getName] [llength [$net getITerms]] \
    [expr {double($span) / $dbu}]]
}
puts $handle "route violations $violations"
close $handle
if {$violations > 0} {
  error "ECO 4 ends with $violations route violations"
}
