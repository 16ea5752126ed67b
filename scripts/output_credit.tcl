source [file join [file dirname [info script]] .. flow config.tcl]

# SETTINGS
set mode $::env(CREDIT_MODE)
set corner $::env(CREDIT_CORNER)
set layout $::env(IN_DB)
set constraints $::env(CREDIT_SDC)
set spef $::env(SPEF)
set report_file $::env(CREDIT_REPORT)
if {![llength $constraints]} {
  error "no constraint files for the $mode mode"
}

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

# The budgets take their reference register from the built tree, so the flag goes before them.
set ::clock_tree_built 1
foreach sdc $constraints {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

# PORT GROUPS
# name, direction, port patterns
set groups {
  egress_outputs output {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}
  s_axis_tready output {s_axis_tready}
  s_axil_outputs output {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}
  scan_out output {scan_out[*]}
  ingress_inputs input {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}
  m_axis_tready input {m_axis_tready}
  s_axil_inputs input {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}
  resets input {rst_n lite_rst_n}
  scan_inputs input {scan_en scan_in[*]}
}

foreach {name direction patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "port group $name matches no port"
  }
  dict set port_sets $name $ports
}

# Worst path of a group, as {slack credit startpoint endpoint}, or {} where none is constrained. The
# credit is the reconvergence figure that the timer put into the path, with the sign that raises the
# slack. The start and end stay objects, since their names hold brackets.
proc worst_path {direction ports side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -path_delay $side]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side]
  }
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set credit [sta::time_sta_ui [$worst crpr]]
  if {$side eq "min"} {
    set credit [expr {-$credit}]
  }
  list [sta::time_sta_ui [$worst slack]] $credit [get_property $worst startpoint] [get_property $worst endpoint]
}

# Slack of the worst path from one pin to another.
proc path_slack {start end side} {
  set worst ""
  foreach path_end [find_timing_paths -from $start -to $end -path_delay $side] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return none
  }
  sta::time_sta_ui [$worst slack]
}

proc figure {value} {
  if {$value eq "none" || ![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  if {abs($value) < 5e-5} {
    set value 0.0
  }
  format %.4f $value
}

# WITH THE CREDIT
foreach {name direction patterns} $groups {
  foreach side {max min} {
    dict set found $name $side [worst_path $direction [dict get $port_sets $name] $side]
  }
}

# WITHOUT THE CREDIT
# Reconvergence pessimism removal is switched off for the rest of the session, so that every path is
# timed as a receiver outside the block sees it. The worst path of each group is timed again between
# the same start and end, and the difference must equal the credit that the path reported.
set sta_crpr_enabled 0

set rows {}
foreach {name direction patterns} $groups {
  foreach {check side} {setup max hold min} {
    set with [dict get $found $name $side]
    if {![llength $with]} {
      lappend rows [list $name $direction $check none none none none none - -]
      continue
    }
    lassign $with slack credit start end
    set rerun [path_slack $start $end $side]
    set without [worst_path $direction [dict get $port_sets $name] $side]
    set worst_without [expr {[llength $without] ? [lindex $without 0] : "none"}]
    set leftover [expr {[llength $without] ? [lindex $without 1] : "none"}]
    lappend rows [list $name $direction $check [figure $slack] [figure $credit] [figure $rerun] \
      [figure $worst_without] [figure $leftover] [get_full_name $start] [get_full_name $end]]
  }
}

# REPORT
set lines [list \
  "Port slack with and without the shared clock-path credit, $mode mode at [string toupper $corner] (times in ps)" \
  "layout $layout" \
  "constraints [join $constraints { }]" \
  "parasitics $spef" \
  "" \
  "group direction check slack credit rerun worst_without credit_left startpoint endpoint"]
foreach row $rows {
  lappend lines [join $row " "]
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
