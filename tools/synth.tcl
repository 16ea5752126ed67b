set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The list holds LVT first, then SLVT, then the macros, so the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and the scan flops are put in after the floorplan, so every register
# must map to DFFHQN. The xp and x1p cells are left out as the platform does.
set barred {DFFHQx4_* DFFLQx4_* SDF* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}

# SPARE TYPES
# For a metal-only change the logic is mapped onto the spare cells' types alone, in LVT, so that
# each new gate has a spare to take. Registers, clock gates and ties are left as they are.
if {[info exists ::env(SYNTH_SPARE_TYPES)] && $::env(SYNTH_SPARE_TYPES) ne ""} {
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $name -> type flavour] || [regexp {^(DFF|SDF|ICG|TIE)} $type]} {
      continue
    }
    if {$type ni $::env(SYNTH_SPARE_TYPES) || $flavour ne "L"} {
      lappend barred $name
    }
  }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# RTL
read_rtl -top cbp_packer -ignore_assertions -undefined fixed {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and values, so the sign-off RTL check and the equivalence checker can
# pair them with the RTL. Clock gates are not inferred, because the word-level reference for the
# paired proof cannot be written beside them. The RTL gates its wide registers itself.
set_reset_inputs {rst_n lite_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]

# BUILD
synthesize -stages $out/stages -words $out/words.v
write_hints $out/hints

# RESULTS
write_netlist $out/cbp_packer.v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cell_usage.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/timing.txt
