source [file join [file dirname [info script]] config.tcl]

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
# The timing model is written without the input drivers, because write_timing_model counts a
# port's driving cell into every arc and the integrating level brings its own drivers.
set handle [open $::env(SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set view_sdc $views/view_$corner.sdc
set handle [open $view_sdc w]
puts $handle $constraints
close $handle
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The platform has one set of extraction rules, so both corners read the same SPEF.
set spef $views/$::env(DESIGN).spef
if {$corner eq "ss"} {
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}
read_spef $spef

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$::env(DESIGN).v
}
