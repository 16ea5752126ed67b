set timing_scenes {ss ff}

# The slow and fast corners of the functional mode, read before the design.
proc read_corners {} {
  define_corners ss ff
  foreach lib $::liberty_files {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_liberty_files {
    read_liberty -corner ff $lib
  }
}

proc read_functional_constraints {} {
  set_mode func
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Shift is timed beside the functional mode once the tree is built, so that repair
# sees the hold of the scan paths, which the functional constraints disable by holding
# scan_en low. Its port budgets need the tree too.
proc add_shift_mode {} {
  read_sdc -mode shift $::env(SHIFT_SDC)
  define_scene shift_ss -mode shift -liberty $::liberty_files
  define_scene shift_ff -mode shift -liberty $::fast_liberty_files
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  set ::timing_scenes {ss ff shift_ss shift_ff}
}
