source [file join [file dirname [info script]] config.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# DESIGN
if {$corner eq "ss"} {
  set corner_libs $liberty_files
} elseif {$corner eq "ff"} {
  set corner_libs $fast_liberty_files
} else {
  error "unknown corner $corner"
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1

# CONSTRAINTS
if {$mode eq "func"} {
  set sdc $::env(SDC)
} elseif {$mode eq "shift"} {
  set sdc $::env(SHIFT_SDC)
} else {
  error "unknown mode $mode"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The platform has one set of extraction rules, so the first session extracts and every later one,
# at either corner, reads the same SPEF.
set spef $views/$::env(DESIGN).spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}
read_spef $spef

# CLOCK ARRIVALS
# {early late} of the rising clock edge at a pin, from the clock's own edge.
proc clock_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  list [expr {$early - $rise}] [expr {$late - $rise}]
}

# The common clock path credit of the worst path into an output port, as the timer adds it to the
# required time. It comes from the launching register's own clock path, so it can differ by port.
proc shared_path_credit {port side} {
  set worst ""
  foreach end [find_timing_paths -to $port -path_delay $side] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return 0.0
  }
  sta::time_sta_ui [$worst crpr]
}

# Port names with whole buses written as one pattern.
proc port_patterns {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr bits $bus
    }
  }
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]
        && [dict get $bits $bus] == [llength [get_ports "${bus}\[*\]"]]} {
      set name "${bus}\[*\]"
    }
    if {$name ni $patterns} {
      lappend patterns $name
    }
  }
  join $patterns
}

# BUDGETS
# Every budget is run again with the delay commands caught, so that its clock, reference pin,
# sides, delay and ports come back as the timer took them.
rename set_input_delay ::view_set_input_delay
rename set_output_delay ::view_set_output_delay
proc set_input_delay {args} {
  set ::caught [list input $args]
}
proc set_output_delay {args} {
  set ::caught [list output $args]
}

set references {}

# An input counts from the late arrival for its -max delay and from the early one for -min. An
# output counts from the early arrival for -max and the late one for -min, each with the credit
# for its shared clock path.
proc resolve {command} {
  set ::caught {}
  uplevel #0 $command
  lassign $::caught direction words
  set clock ""
  set reference ""
  set sides {}
  set add ""
  set values {}
  while {[llength $words]} {
    set words [lassign $words word]
    switch -- $word {
      -clock { set words [lassign $words clock] }
      -reference_pin { set words [lassign $words reference] }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay { set add " -add_delay" }
      default {
        if {[string match -* $word]} {
          error "$direction delay option $word is not resolved: $command"
        }
        lappend values $word
      }
    }
  }
  if {$reference eq ""} {
    return $command
  }
  lassign $values delay ports
  set clock [get_name [get_clocks $clock]]
  set pin_name [get_full_name $reference]
  dict set ::references $clock $pin_name [clock_arrival $clock $reference]
  lassign [dict get $::references $clock $pin_name] early late
  if {![llength $sides]} {
    set sides {max min}
  }

  # The command's own port list is kept where all its ports share one figure.
  set port_text ""
  for {set at [string length $command]} {$at > 0} {incr at -1} {
    set word [string range $command $at end]
    if {[string index $command $at-1] in {" " "\t" "\n"} && [string index $word 0] in {$ [}
        && [info complete $word]} {
      set port_text [string trim $word]
      break
    }
  }
  set lines {}
  foreach side $sides {
    set by_value {}
    foreach port $ports {
      if {$direction eq "input"} {
        set value [expr {$delay + ($side eq "max" ? $late : $early)}]
      } else {
        set value [expr {$delay - ($side eq "max" ? $early : $late) - [shared_path_credit $port $side]}]
      }
      dict lappend by_value [format %.4f $value] [get_full_name $port]
    }
    dict for {value names} $by_value {
      if {[dict size $by_value] == 1 && $port_text ne ""} {
        set target $port_text
      } else {
        set target "\[get_ports {[port_patterns $names]}\]"
      }
      lappend lines "set_${direction}_delay -clock $clock -$side $value$add $target"
    }
  }
  join $lines \n
}

# VIEW
set handle [open $sdc]
set source_lines [split [read $handle] \n]
close $handle

set view {}
set command ""
set budget_note -1
foreach line $source_lines {
  append command $line
  if {![info complete $command]} {
    append command \n
    continue
  }
  set text [string trim $command]
  if {$text eq "" || [string match "#*" $text]} {
    lappend view $command
  } elseif {[regexp {^source\s+(\S+)} $text -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "$sdc sources $file, which a standalone view cannot carry"
    }
    set budget_note [llength $view]
  } elseif {[regexp {^set\s+\w+\s+\[at_mean_arrival\s} $text]} {
    # the edge stays as read_sdc set it
  } elseif {[string match *mean_clock_arrival* $text]} {
    error "mean_clock_arrival is not resolved: $text"
  } elseif {[regexp {^set_(input|output)_delay\s} $text]} {
    lappend view [resolve $text]
  } elseif {[regexp {^set\s} $text]} {
    uplevel #0 $text
    lappend view $command
  } else {
    lappend view $command
  }
  set command ""
}

rename set_input_delay {}
rename set_output_delay {}
rename ::view_set_input_delay set_input_delay
rename ::view_set_output_delay set_output_delay

# The reference registers and their arrivals go where the procedure was sourced.
set note [list \
  "# The budgets count from each clock's arrival at its register nearest the mean, on the final" \
  "# layout's extracted parasitics at [string toupper $corner] (ps from the clock edge):"]
dict for {clock pins} $references {
  dict for {pin times} $pins {
    lassign $times early late
    lappend note [format "#   %-9s mean %.4f, early %.4f, late %.4f at %s" $clock \
      [mean_clock_arrival $clock] $early $late $pin]
  }
}
lappend note \
  "# Inputs add the late arrival to -max and the early one to -min. Outputs take the early arrival" \
  "# from -max and the late one from -min, and keep the timer's credit for the clock path that the" \
  "# port's launching register shares with the reference register. The figures hold for this" \
  "# layout with propagated clocks."
if {$budget_note < 0} {
  error "$sdc sources no port budget procedure"
}
set view [linsert $view $budget_note {*}$note]

set header "# Written by flow/view_constraints.tcl (make views) from $sdc for the [string toupper $corner] corner of the final layout."
set handle [open $views/$::env(DESIGN)_${mode}_$corner.sdc w]
puts $handle [join [linsert $view 0 $header] \n]
close $handle

# TIMING MODEL CONSTRAINTS
# The timing model is written without the input drivers, because write_timing_model counts a
# port's driving cell into every arc and the integrating level brings its own drivers.
if {$mode eq "func"} {
  set model_view [lsearch -all -inline -not -regexp $view {^set_driving_cell\s}]
  set header "# Written by flow/view_constraints.tcl (make views) from $sdc for the [string toupper $corner] timing model, without set_driving_cell."
  set handle [open $views/view_$corner.sdc w]
  puts $handle [join [linsert $model_view 0 $header] \n]
  close $handle
}
