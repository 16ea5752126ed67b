source [file join [file dirname [info script]] config.tcl]

# DESIGN
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_layer_clock

# CONSTRAINT CHECK
set reports $::env(BUILD)
file mkdir $reports
check_setup -verbose > $reports/place_check_setup.rpt
if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "constraints leave endpoints or registers untimed, see $reports/place_check_setup.rpt"
}

# GLOBAL PLACEMENT
set place_options [list -timing_driven -density $place_density]
if {$routability_driven} {
  lappend place_options -routability_driven
}
global_placement {*}$place_options

# PORT BUFFERS
# buffer_ports passes over inputs held by case analysis (scan_en), so those get a
# buffer of their own. Unconnected ports (scan_in) are buffered when the chains are
# stitched.
buffer_ports -buffer_cell $port_buffer
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  puts "Port buffer added on [$bterm getName]"
}
if {[llength $unbuffered] > 0} {
  puts "Output ports left without a buffer: $unbuffered"
}

# REPAIR
# scan_en drives every flop. Where the constraints hold it by case analysis,
# repair_design leaves it unbuffered unless -case_ports is given.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_wns
report_tns
report_worst_slack -min
report_design_area

set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt_cells $cells [expr {100.0 * $slvt_cells / $cells}]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
