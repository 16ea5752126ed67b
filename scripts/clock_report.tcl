set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/config.tcl

# SETTINGS
set layout $::env(DEF)
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
} else {
  set report_dir [file join [file dirname $layout] clock_report]
}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
} else {
  set modes [list func=$root/constraints/func.sdc shift=$root/constraints/shift.sdc]
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {ss tt ff}
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# SCENE
# A child session measures one mode at one corner and writes its own section.
if {[info exists ::env(CLOCK_SCENE)]} {
  lassign $::env(CLOCK_SCENE) mode corner sdc
  foreach lib $liberty_files {
    read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
  read_def $layout
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    set_wire_rc -clock -layer $wire_rc_layer_clock
    estimate_parasitics -placement
  }

  # Limits that the constraints set on clock paths, as the timer holds them.
  set written $report_dir/constraints_${mode}_$corner.sdc
  write_sdc $written
  set limits {}
  set held {}
  set handle [open $written]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      lappend held {*}$names
    }
    if {[string match "set_max_transition *-clock_path *" $line]
        && [regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      foreach word [split $line] {
        if {[string is double -strict $word]} {
          set limit $word
          break
        }
      }
      foreach name $names {
        if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
          dict set limits $name $limit
        }
      }
    }
  }
  close $handle

  # The timer passes no edge through a clock gate whose enable is held by case analysis,
  # so the constants are lifted for this measurement. They select no clock path here.
  foreach port $held {
    unset_case_analysis [get_ports $port]
  }

  set section [open $report_dir/section_${mode}_$corner.txt w]
  set listing [open $report_dir/pins_${mode}_$corner.tsv w]
  puts $listing "clock\tpin\tkind\tdepth\tlatency_ps\tslew_ps"
  puts $section "SECTION $mode $corner"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]

    # Walk the network from the clock's source port through every cell that passes it on.
    set pending {}
    foreach source [get_property $clock sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port ne "NULL"} {
        lappend pending [list [get_nets [[$port getNet] getName]] 0]
      } else {
        lappend pending [list [get_nets -of_objects $source] 0]
      }
    }
    set seen {}
    set pins {}
    set buffers 0
    set gates 0
    set depth_max 0
    while {[llength $pending] > 0} {
      set pending [lassign $pending entry]
      lassign $entry net depth
      set net_name [get_full_name $net]
      if {[dict exists $seen $net_name]} {
        continue
      }
      dict set seen $net_name 1
      foreach pin [get_pins -quiet -of_objects $net] {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
        if {[get_property $pin direction] eq "output"} {
          lappend pins [list $pin driver $depth]
          continue
        }
        set outputs {}
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend outputs $output
          }
        }
        if {[llength $outputs] > 0} {
          lappend pins [list $pin tree [expr {$depth + 1}]]
          if {[string match ICG* $cell]} {
            incr gates
          } else {
            incr buffers
          }
          foreach output $outputs {
            lappend pending [list [get_nets -of_objects $output] [expr {$depth + 1}]]
          }
        } elseif {$cell in $macro_masters} {
          lappend pins [list $pin macro [expr {$depth + 1}]]
        } else {
          lappend pins [list $pin register [expr {$depth + 1}]]
        }
        set depth_max [expr {max($depth_max, $depth + 1)}]
      }
    }

    # Latency is the middle of early and late arrival of the rising edge, as for the port budgets.
    set register_latencies {}
    set macro_latencies {}
    set unreached 0
    set slew_max 0.0
    set slew_pin ""
    set over 0
    foreach entry $pins {
      lassign $entry pin kind depth
      set slew [get_property $pin slew_max]
      set latency ""
      if {$kind in {register macro}} {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e9 || abs($early) > 1e9} {
          incr unreached
        } else {
          set latency [expr {($late + $early) / 2.0}]
          if {$kind eq "register"} {
            lappend register_latencies $latency
          } else {
            lappend macro_latencies $latency
          }
        }
      }
      if {$slew > $slew_max} {
        set slew_max $slew
        set slew_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        incr over
      }
      puts $listing [format "%s\t%s\t%s\t%d\t%s\t%.1f" $name [get_full_name $pin] $kind $depth \
        [expr {$latency eq "" ? "-" : [format %.1f $latency]}] $slew]
    }
    if {[llength $register_latencies] == 0} {
      puts $section "CLOCK $name registers 0 unreached $unreached"
      continue
    }
    set sorted [lsort -real $register_latencies]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    set macro_low -
    set macro_high -
    if {[llength $macro_latencies] > 0} {
      set macro_sorted [lsort -real $macro_latencies]
      set macro_low [format %.1f [expr {[lindex $macro_sorted 0] - $mean}]]
      set macro_high [format %.1f [expr {[lindex $macro_sorted end] - $mean}]]
    }
    puts $section [format "CLOCK %s registers %d macros %d buffers %d gates %d depth %d\
      latency_min %.1f latency_mean %.1f latency_max %.1f skew %.1f macro_offset_min %s macro_offset_max %s\
      slew_max %.1f slew_pin %s limit %s over %d unreached %d" \
      $name [llength $register_latencies] [llength $macro_latencies] $buffers $gates $depth_max \
      $low $mean $high [expr {$high - $low}] $macro_low $macro_high $slew_max $slew_pin \
      [expr {$limit eq "" ? "-" : $limit}] $over $unreached]
  }
  puts $section END
  close $section
  close $listing
  exit 0
}

# PARASITICS
file mkdir $report_dir
read_def $layout
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && ![info exists ::env(SPEF)]} {
  set ::env(SPEF) $report_dir/layout.spef
  extract_parasitics -ext_model_file $rc_rules
  write_spef $::env(SPEF)
}

# SCENES
set failures {}
set rows {}
foreach entry $modes {
  lassign [split $entry =] mode sdc
  foreach corner $corners {
    set section_file $report_dir/section_${mode}_$corner.txt
    file delete $section_file
    set log $report_dir/session_${mode}_$corner.log
    set ::env(CLOCK_SCENE) [list $mode $corner [file normalize $sdc]]
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads 4 -exit [info script] \
        > $log 2>@1}]} {
      lappend failures "$mode $corner: the session failed, see $log"
    }
    unset ::env(CLOCK_SCENE)
    set text ""
    if {[file exists $section_file]} {
      set handle [open $section_file]
      set text [read $handle]
      close $handle
    }
    if {![string match "SECTION $mode $corner*END*" $text]} {
      lappend failures "$mode $corner: no complete section in $section_file"
      continue
    }
    set clocks 0
    foreach line [split $text \n] {
      if {![string match "CLOCK *" $line]} {
        continue
      }
      incr clocks
      set fields [lrange $line 2 end]
      set clock [lindex $line 1]
      if {[dict get $fields registers] == 0} {
        lappend failures "$mode $corner $clock: no register is reached"
        continue
      }
      foreach side {macro_offset_min macro_offset_max} {
        set offset [dict get $fields $side]
        if {$offset ne "-" && abs($offset) > $sram_clock_window} {
          lappend failures "$mode $corner $clock: an SRAM is clocked $offset ps from the register mean"
        }
      }
      if {[dict get $fields unreached] > 0} {
        lappend failures "$mode $corner $clock: [dict get $fields unreached] clock pins without an arrival"
      }
      if {[dict get $fields buffers] == 0} {
        lappend failures "$mode $corner $clock: no clock tree is built"
      }
      if {[dict get $fields over] > 0} {
        lappend failures [format "%s %s %s: %d clock pins over the slew limit of %s ps, worst %.1f ps at %s" \
          $mode $corner $clock [dict get $fields over] [dict get $fields limit] \
          [dict get $fields slew_max] [dict get $fields slew_pin]]
      }
      lappend rows [format "%-6s %-3s %-9s %6d %4d %5d %9.1f %9.1f %9.1f %7.1f %13s %8.1f %6s" \
        $mode $corner $clock [dict get $fields registers] [dict get $fields macros] \
        [dict get $fields depth] [dict get $fields latency_min] [dict get $fields latency_mean] \
        [dict get $fields latency_max] [dict get $fields skew] \
        "[dict get $fields macro_offset_min]/[dict get $fields macro_offset_max]" \
        [dict get $fields slew_max] [dict get $fields limit]]
    }
    if {$clocks == 0} {
      lappend failures "$mode $corner: the section names no clock"
    }
  }
}

# SUMMARY
set header [format "%-6s %-3s %-9s %6s %4s %5s %9s %9s %9s %7s %13s %8s %6s" \
  mode cor clock regs mac depth lat_min lat_mean lat_max skew sram_offset slew_max limit]
set lines [concat [list "Clock trees of $layout (times in ps)" "" $header] $rows]
if {[llength $failures] > 0} {
  lappend lines "" "FAILED"
  foreach failure $failures {
    lappend lines "  $failure"
  }
} else {
  lappend lines "" "PASSED"
}
set handle [open $report_dir/clock_report.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures] > 0} {
  error "clock report: [llength $failures] failures, see $report_dir/clock_report.txt"
}
