source [file join [file dirname [info script]] .. flow config.tcl]

# SETTINGS
set corner [string tolower $::env(PROFILE_CORNER)]
set check $::env(PROFILE_CHECK)
set margin [expr {[info exists ::env(PROFILE_MARGIN)] ? $::env(PROFILE_MARGIN) : 0.0}]
if {$check eq "setup"} {
  set side max
} elseif {$check eq "hold"} {
  set side min
} else {
  error "unknown check $check, expected setup or hold"
}

# DESIGN
# One corner a session, so that the clock paths carry that corner's delays alone.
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
read_db $::env(IN_DB)

# A placed layout has no clock tree yet, and its clocks are ideal.
set ideal [expr {[info exists ::env(PROFILE_IDEAL)] && $::env(PROFILE_IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
foreach sdc $::env(CONSTRAINTS) {
  read_sdc $sdc
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The timer sees the extracted wires only once they are read back from a SPEF.
    set spef [file rootname $::env(PROFILE_OUT)].spef
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with [file tail $rc_rules]"
  } else {
    set_wire_rc -clock -layer $wire_rc_layer_clock
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# STAGES
# The bus plan's stages first, then the other units. The longest prefix wins, and an instance that
# no prefix names is classed by its first two levels of hierarchy.
set stages {
  west_pins       port:s_axis_
  ingress         u_core.u_ingress.g_entry[
  ingress_ctl     u_core.u_ingress.
  token           u_core.u_scheduler.token_
  scheduler       u_core.u_scheduler.
  aligner         u_core.u_aligner.left_row
  aligner         u_core.u_aligner.partial_row
  merge           u_core.u_aligner.store_
  merge           u_core.u_aligner.lane_store_banks
  aligner_ctl     u_core.u_aligner.
  bank_0          u_core.u_store.g_bank[0].
  bank_1          u_core.u_store.g_bank[1].
  bank_2          u_core.u_store.g_bank[2].
  bank_3          u_core.u_store.g_bank[3].
  store_ctl       u_core.u_store.
  lane_buffer     u_core.u_lane.g_buffer[
  lane            u_core.u_lane.out_
  lane_ctl        u_core.u_lane.
  station_west    u_core.u_station_west.
  station_east    u_core.u_station_east.
  combiner        u_core.u_sector_combiner.
  context         u_core.u_trailer.u_context_
  trailer         u_core.u_trailer.
  pair            u_egress.even_data
  pair            u_egress.g_pi[
  buffer          u_egress.u_even_sram.
  buffer          u_egress.u_odd_sram.
  ahead           u_egress.g_bank[
  output          u_egress.skid_
  output          u_egress.m_axis_
  output_gate     u_egress.u_output_gate.
  egress_ctl      u_egress.
  east_pins       port:m_axis_
  m_axis_tready   port:m_axis_tready
  lite_pins       port:s_axil_
  resets          port:rst_n
  resets          port:lite_rst_n
  scan_pins       port:scan_
  lite            u_ctrl_lite.
  registers       u_ctrl_regs.
}

proc stage_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[get_property $pin is_port]} {
    set name port:$name
  }
  set best ""
  set best_length 0
  foreach {stage prefix} $::stages {
    set length [string length $prefix]
    if {$length > $best_length && [string equal -length $length $prefix $name]} {
      set best $stage
      set best_length $length
    }
  }
  if {$best ne ""} {
    return $best
  }
  return [join [lrange [split $name .] 0 1] .]
}

# PATH PARTS
# Clock arrival at both ends, the launch arc (clock to output, or the arrival at an input port),
# the cells and wires of the data path, and the check's own margin and reconvergence credit. The
# points run from the clock port through the launching clock tree, so the data path starts at the
# startpoint's own point.
proc parts {end} {
  set points [$end points]
  set start_name [get_full_name [$end startpoint]]
  set index -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    if {[get_full_name [[lindex $points $i] pin]] eq $start_name} {
      set index $i
      break
    }
  }
  if {$index < 0} {
    error "the path to [get_full_name [$end endpoint]] does not pass its startpoint"
  }
  set start_arrival [sta::time_sta_ui [[lindex $points $index] arrival]]
  set capture_latency [sta::time_sta_ui [$end target_clk_delay]]
  if {[get_property [$end startpoint] is_port]} {
    set skew -
    set launch_latency -
    set launch $start_arrival
  } else {
    # The timer's skew is the launch clock's arrival less the capture clock's.
    set skew [sta::time_sta_ui [$end clk_skew]]
    set launch_latency [expr {$capture_latency + $skew}]
    set launch [expr {$start_arrival - $launch_latency}]
    set skew [format %.1f $skew]
    set launch_latency [format %.1f $launch_latency]
  }
  set cells 0.0
  set wires 0.0
  set previous [[lindex $points $index] pin]
  set previous_arrival $start_arrival
  foreach point [lrange $points [expr {$index + 1}] end] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    set delay [expr {$arrival - $previous_arrival}]
    if {![get_property $previous is_port] && ![get_property $pin is_port] &&
        [get_full_name [get_property $previous instance]] eq [get_full_name [get_property $pin instance]]} {
      set cells [expr {$cells + $delay}]
    } else {
      set wires [expr {$wires + $delay}]
    }
    set previous $pin
    set previous_arrival $arrival
  }
  return [list launch_latency $launch_latency capture_latency $capture_latency skew $skew \
    launch $launch cells $cells wires $wires check [sta::time_sta_ui [$end margin]] \
    crpr [sta::time_sta_ui [$end crpr]] stages [expr {([llength $points] - $index - 1) / 2}]]
}

# ENDPOINTS
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set classes {}
set rows {}
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set start_pin [$end startpoint]
  set end_pin [$end endpoint]
  set class "[stage_of $start_pin] > [stage_of $end_pin]"
  lappend rows [format "%9.1f  %-30s  %s  %s" $slack $class [get_full_name $start_pin] [get_full_name $end_pin]]
  if {![dict exists $classes $class] || $slack < [dict get $classes $class worst]} {
    dict set classes $class worst $slack
    dict set classes $class end $end
  }
  dict incr counts $class
}

# REPORT
set period [get_property [get_clocks clk] period]
set lines [list "[string toupper $corner] $check, clk period [format %.1f $period] ps (times in ps)" \
  "layout $::env(IN_DB)" "constraints $::env(CONSTRAINTS)" "parasitics $parasitics" \
  "endpoints with slack under $margin: [llength $ends]" "" \
  [format "%-30s %5s %8s %8s %8s %8s %8s %8s %8s %8s %8s %10s" class ends worst launch_lat capture_lat \
    skew launch cells wires check crpr cells_deep]]
set sorted {}
dict for {class info} $classes {
  lappend sorted [list $class [dict get $info worst]]
}
foreach item [lsort -real -index 1 $sorted] {
  set class [lindex $item 0]
  set end [dict get $classes $class end]
  set part [parts $end]
  lappend lines [format "%-30s %5d %8.1f %8s %8.1f %8s %8.1f %8.1f %8.1f %8.1f %8.1f %10d" $class \
    [dict get $counts $class] [lindex $item 1] [dict get $part launch_latency] [dict get $part capture_latency] \
    [dict get $part skew] \
    [dict get $part launch] [dict get $part cells] [dict get $part wires] [dict get $part check] \
    [dict get $part crpr] [dict get $part stages]]
}
lappend lines "" "endpoints" {*}[lsort -real -index 0 $rows]
set handle [open $::env(PROFILE_OUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
