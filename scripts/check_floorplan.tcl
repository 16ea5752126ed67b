set platform $::env(FLOW_HOME)/platforms/asap7

# TARGETS
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 2.0
set aspect_tolerance 0.1
set top_signal_layer M7
set min_pin_channel 8.0               ;# um clear in front of a macro's pin edge
set scan_chains 16

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set settings [interp create]
$settings eval [list source $::env(SETTINGS)]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# UTILIZATION AT THE START
# The cells are counted with their scan flops, before taps and repair buffers were added, as the
# outline was derived at RTL freeze.
set start_area 0.0
set in_components 0
set start_file [open $::env(START_DEF)]
while {[gets $start_file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "the start DEF names $master_name, which no LEF holds"
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
      set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $start_file
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of a %.1f x %.1f um core, target %.0f%%" $utilization $core_width $core_height $target_utilization]

# OUTLINE
set aspect [expr {[$die dx] / double([$die dy])}]
verdict outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "die %.1f x %.1f um, %.2f:1 with the long side west to east" [um [$die dx]] [um [$die dy]] $aspect]

# ROUTING LAYERS
set signal_layers [$settings eval {set signal_layers}]
set layers [split $signal_layers -]
set bottom [[$db getTech] findLayer [lindex $layers 0]]
set top [[$db getTech] findLayer [lindex $layers end]]
verdict signal_layers [expr {$bottom ne "NULL" && $top ne "NULL" && [lindex $layers end] eq $top_signal_layer}] \
  "the flow routes signals on $signal_layers, up to $top_signal_layer"

# PINS
set highest [[$db getTech] findLayer $top_signal_layer]
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0 || [$box dx] == 0 && [$box dy] == 0} {
    lappend misplaced "$name (not placed)"
    continue
  }
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  set wanted [expr {[string match s_axis_* $name] ? "west" : [string match m_axis_* $name] ? "east" : "south"}]
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {[$layer getRoutingLevel] > [$highest getRoutingLevel]} {
        lappend pin_layers "$name ([$layer getName])"
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [lrange $misplaced 0 7]" : "ingress west, egress east, the rest south"}]
verdict pin_layers [expr {[llength $pin_layers] == 0}] \
  [expr {[llength $pin_layers] ? "above $top_signal_layer: [lrange $pin_layers 0 7]" : "every signal pin on $top_signal_layer or below"}]

# MACROS
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set no_halo {}
set facing {}
foreach inst $macros {
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) <= 0} {
    lappend no_halo $name
  }

  # Pin edge: the side of the macro nearest to the bounding box of its signal pins.
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [$iterm getBBox]
    }
  }
  set pin_x_min [tcl::mathfunc::min {*}[lmap pin $pins {$pin xMin}]]
  set pin_x_max [tcl::mathfunc::max {*}[lmap pin $pins {$pin xMax}]]
  set pin_y_min [tcl::mathfunc::min {*}[lmap pin $pins {$pin yMin}]]
  set pin_y_max [tcl::mathfunc::max {*}[lmap pin $pins {$pin yMax}]]
  set gaps [dict create \
    west [expr {$pin_x_min - [$box xMin]}] east [expr {[$box xMax] - $pin_x_max}] \
    south [expr {$pin_y_min - [$box yMin]}] north [expr {[$box yMax] - $pin_y_max}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]

  # The channel in front of the pin edge, up to the core edge or the next macro.
  switch $edge {
    west  { set clear [expr {[$box xMin] - [$core xMin]}] }
    east  { set clear [expr {[$core xMax] - [$box xMax]}] }
    south { set clear [expr {[$box yMin] - [$core yMin]}] }
    north { set clear [expr {[$core yMax] - [$box yMax]}] }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set beside_x [expr {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]}]
    set beside_y [expr {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]}]
    switch $edge {
      west  { if {$beside_y && [$near xMax] <= [$box xMin]} { set clear [expr {min($clear, [$box xMin] - [$near xMax])}] } }
      east  { if {$beside_y && [$near xMin] >= [$box xMax]} { set clear [expr {min($clear, [$near xMin] - [$box xMax])}] } }
      south { if {$beside_x && [$near yMax] <= [$box yMin]} { set clear [expr {min($clear, [$box yMin] - [$near yMax])}] } }
      north { if {$beside_x && [$near yMin] >= [$box yMax]} { set clear [expr {min($clear, [$near yMin] - [$box yMax])}] } }
    }
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180} || [um $clear] < $min_pin_channel} {
    lappend facing [format "%s (%s, pins %s, %.1f um clear)" $name $orient $edge [um $clear]]
  }
}
verdict macro_halos [expr {[llength $macros] > 0 && [llength $no_halo] == 0}] \
  [expr {[llength $no_halo] ? "[llength $no_halo] of [llength $macros] macros without a halo: [lrange $no_halo 0 3]" : "[llength $macros] macros, each with a halo"}]
verdict macro_orientation [expr {[llength $macros] > 0 && [llength $facing] == 0}] \
  [expr {[llength $facing] ? "pin edge without a $min_pin_channel um channel: [lrange $facing 0 3]" : "every pin edge faces a channel of $min_pin_channel um or more"}]

# SCAN
proc next_scan_flop {net} {
  # The scan flop whose SI the net reaches, through buffers and inverters.
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$load getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return ""
}

proc scan_out_port {net} {
  # The output port that the net reaches, through buffers and inverters.
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [$bterm getName]
      }
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  return ""
}

proc driver_port {net} {
  # The port or tie cell behind a net, through buffers and pairs of inverters.
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return [list undriven $inverted]
    }
    set master_name [[[$source getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name kind]} {
      return [list $master_name $inverted]
    }
    if {$kind in {INV CKINV}} {
      set inverted [expr {!$inverted}]
    }
    set input [lindex [lmap iterm [[$source getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list undriven $inverted]
    }
  }
}

set ports_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port {scan_in scan_out} {
    if {[$block findBTerm "$port\[$chain\]"] ne "NULL"} {
      incr ports_found
    }
  }
}
verdict scan_ports [expr {$ports_found == 2 * $scan_chains}] "$ports_found of [expr {2 * $scan_chains}] scan_in and scan_out ports"

set plain_flops {}
set scan_flops {}
set loose_enables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    lappend plain_flops [$inst getName]
  } elseif {[regexp {^(SDF|ICG)} $master_name kind]} {
    if {$kind eq "SDF"} {
      lappend scan_flops $inst
    }
    set enable [$inst findITerm SE]
    set source [expr {[$enable getNet] eq "NULL" ? {undriven 0} : [driver_port [$enable getNet]]}]
    if {$source ne {scan_en 0}} {
      lappend loose_enables "[$inst getName] ([lindex $source 0])"
    }
  }
}
verdict full_scan [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan: [lrange $plain_flops 0 3]" : "[llength $scan_flops] scan flops"}]
verdict scan_enable [expr {[llength $loose_enables] == 0}] \
  [expr {[llength $loose_enables] ? "[llength $loose_enables] SE pins not driven by scan_en: [lrange $loose_enables 0 3]" : "every scan flop and clock gate takes SE from scan_en"}]

# Chains: each scan_in port feeds one chain, which runs from QN to SI up to its scan_out port.
set lengths {}
set stitched 0
foreach inst $scan_flops {
  set source [driver_port [[$inst findITerm SI] getNet]]
  if {[string match scan_in* [lindex $source 0]]} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "NOTE scan_chains: not stitched yet, so chain lengths are not judged"
} else {
  foreach inst $scan_flops {
    set source [[$inst findITerm SI] getNet]
    set port [lindex [driver_port $source] 0]
    if {[string match scan_in* $port]} {
      set head($port) $inst
    }
  }
  set open_ends {}
  foreach port [lsort -dictionary [array names head]] {
    set length 0
    set inst $head($port)
    while {$inst ne "" && $length <= [llength $scan_flops]} {
      incr length
      set last $inst
      set output [[$inst findITerm QN] getNet]
      set inst [expr {$output eq "NULL" ? "" : [next_scan_flop $output]}]
    }
    lappend lengths $length
    set output [[$last findITerm QN] getNet]
    set out_port [expr {$output eq "NULL" ? "" : [scan_out_port $output]}]
    if {$out_port ne [string map {scan_in scan_out} $port]} {
      lappend open_ends "$port ends at [expr {$out_port eq {} ? {no port} : $out_port}]"
    }
  }
  set chained [tcl::mathop::+ {*}$lengths]
  verdict scan_chains [expr {[llength $lengths] == $scan_chains && $chained == [llength $scan_flops] && [llength $open_ends] == 0}] \
    "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $chained of [llength $scan_flops] scan flops[expr {[llength $open_ends] ? ", [lrange $open_ends 0 3]" : ""}]"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
