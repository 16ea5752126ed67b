source [file join [file dirname [info script]] .. flow config.tcl]

# DESIGN
set corner $::env(VIEW_CORNER)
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
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PORT GROUPS
# name, ports whose paths start there, ports whose paths end there
set groups [list \
  ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}] {} \
  s_axis_tready {} [get_ports s_axis_tready] \
  egress_outputs {} [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}] \
  m_axis_tready [get_ports m_axis_tready] {} \
  s_axil_inputs [get_ports -filter "direction == input" s_axil_*] {} \
  s_axil_outputs {} [get_ports -filter "direction == output" s_axil_*] \
  resets [get_ports {rst_n lite_rst_n}] {} \
  scan [get_ports {scan_en scan_in[*]}] [get_ports {scan_out[*]}]]

# WORST SLACKS
# A group without a constrained path is written as none, which the comparison fails.
set report [open $::env(SLACKS) w]
foreach {name inputs outputs} $groups {
  foreach {check side} {setup max hold min} {
    set ends {}
    if {[llength $inputs]} {
      lappend ends {*}[find_timing_paths -from $inputs -path_delay $side]
    }
    if {[llength $outputs]} {
      lappend ends {*}[find_timing_paths -to $outputs -path_delay $side]
    }
    set worst none
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.4f $worst]
    }
    puts $report "$name $check $worst"
  }
}
close $report
