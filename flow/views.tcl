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

# CONSTRAINTS
# The standalone functional view of this corner without its input drivers, which the constraints
# session wrote.
read_sdc $views/view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/$::env(DESIGN).spef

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
