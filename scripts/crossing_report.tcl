set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/config.tcl

# SETTINGS
set corner [string tolower $::env(CROSSING_CORNER)]
if {[info exists ::env(IN_DB)]} {
  set layout $::env(IN_DB)
} else {
  set layout $root/build/flow/6_final.odb
}
if {[info exists ::env(CROSSING_SDC)]} {
  set constraints $::env(CROSSING_SDC)
} else {
  set constraints [list $root/constraints/func.sdc]
}
if {[info exists ::env(CROSSING_DIR)]} {
  set report_dir $::env(CROSSING_DIR)
} else {
  set report_dir [file join [file dirname $layout] crossing]
}
file mkdir $report_dir

# DESIGN
# One corner a session. With both corners loaded the timer mixes them on the clock paths.
if {$corner eq "ss"} {
  set corner_libs $liberty_files
} elseif {$corner eq "ff"} {
  set corner_libs $fast_liberty_files
} else {
  error "unknown corner $corner, expected ss or ff"
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $layout

# The budgets in the constraints are taken from the built tree, so the flag goes before them.
set ::clock_tree_built 1
foreach sdc $constraints {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# PARASITICS
# A sign-off run of the same layout lends each corner its own SPEF. Without one, the platform's single
# set of extraction rules gives one SPEF that serves both corners.
if {[info exists ::env(CROSSING_SIGNOFF)] && $::env(CROSSING_SIGNOFF) ne ""} {
  set run $::env(CROSSING_SIGNOFF)
  set checked [exec $root/scripts/signoff_run_layout --run $run --layout $layout --corner $corner]
  puts $checked
  if {![regexp {SHA-256 ([0-9a-f]{64})} $checked -> def_digest]} {
    error "no DEF digest in '$checked'"
  }
  set spef $run/parasitics/[string toupper $corner].spef
  set parasitics $spef
  set source "sign-off run $run, DEF SHA-256 $def_digest"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  set parasitics "read from $spef"
  set source "the router's extraction, not a sign-off run"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "$layout has no routed wires, and the crossings are measured on a routed layout only"
  }
  set spef $report_dir/crossing.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  set parasitics "extracted with [file tail $rc_rules], written to $spef"
  set source "the router's extraction, not a sign-off run"
}
read_spef $spef

# A net that the SPEF misses is timed without wires, and so is a whole SPEF whose names do not match
# the layout's. Only the drivers of nets with neither a load nor a wire may go without parasitics.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set block [ord::get_db_block]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [[$block findBTerm $name] getNet]
  } elseif {[set pin [$block findITerm $name]] ne "NULL"} {
    set net [$pin getNet]
  } else {
    error "unparsed line in the parasitic annotation report: $line"
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > 0 || [$net getWire] ne "NULL"} {
    lappend missing [$net getName]
  }
}
if {[llength $missing] > 0} {
  puts "FAIL loaded or routed nets without parasitics: [llength $missing]"
  foreach net [lrange $missing 0 9] {
    puts "  $net"
  }
  error "$spef misses parasitics of nets of $layout"
}

foreach name {clk lite_clk} {
  if {[llength [get_clocks -quiet $name]] != 1} {
    error "the constraints define no clock $name"
  }
}

# CROSSINGS
# One path per endpoint, so the count below is a count of endpoints.
set rows {}
set worst {}
foreach {launch capture} {clk lite_clk lite_clk clk} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path from $launch to $capture"
    }
    set slack_min ""
    set under_30 0
    set under_40 0
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "a $check path from $launch to $capture has no slack"
      }
      if {$slack < 30} {
        incr under_30
      }
      if {$slack < 40} {
        incr under_40
      }
      if {$slack_min eq "" || $slack < $slack_min} {
        set slack_min $slack
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    if {$check eq "setup"} {
      set under_30 -
      set under_40 -
    }
    dict set worst $launch $capture $check $slack_min
    lappend rows [format "%-8s %-8s %-5s %9d %8.1f %8s %8s  %s  %s" $launch $capture $check \
      [llength $paths] $slack_min $under_30 $under_40 $start $end]
  }
}

# TOLERANCE
# A lite_clk edge d ps late at its pin takes d from the hold slack from clk to lite_clk and from
# the setup slack from lite_clk to clk. An early one takes it from the other two.
set late [expr {min([dict get $worst clk lite_clk hold], [dict get $worst lite_clk clk setup])}]
set early [expr {min([dict get $worst lite_clk clk hold], [dict get $worst clk lite_clk setup])}]

# REPORT
set lines [list \
  "Clock crossings at [string toupper $corner] (times in ps)" \
  "layout $layout" \
  "constraints [join $constraints { }]" \
  "parasitics $parasitics" \
  "source $source" \
  "" \
  [format "%-8s %-8s %-5s %9s %8s %8s %8s  %s  %s" launch capture check endpoints worst under_30 under_40 \
    startpoint endpoint]]
lappend lines {*}$rows
lappend lines "" [format "tolerance late %.1f early %.1f" $late $early]
set handle [open $report_dir/crossing_$corner.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
