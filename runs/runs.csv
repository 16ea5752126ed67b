run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth_first_rtl,1effd22 with the core RTL uncommitted,synthesis,-6496,,,,,21432.7,41762
synth_words,15b9d20 with uncommitted RTL edits,synthesis,-158,,,,,20720.0,37590
ci_place_first,15b9d20 with uncommitted RTL edits,global and detailed placement,-37.4,-119.5,-5.7,,,22314,38069
synth_guard_rebuilt,15b9d20 with uncommitted RTL edits,synthesis,3,,,,,20707.9,37772
place_canonical,15b9d20 with uncommitted RTL edits,global and detailed placement,0.0,0.0,-8.3,,,22364,37772
