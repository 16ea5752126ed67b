source [file join [file dirname [info script]] .. flow config.tcl]

# SETTINGS
set corner $::env(PATH_CORNER)
set check $::env(PATH_CHECK)
set port $::env(PATH_PORT)

# DESIGN
# One corner a session, as in the credit report.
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
set ::clock_tree_built 1
foreach sdc $::env(PATH_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# PATH
set pins [get_ports $port]
if {![llength $pins]} {
  error "no port $port"
}
report_checks -path_delay $check -to $pins -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_check_types -max_slew -max_capacitance -violators
