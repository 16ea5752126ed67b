source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)

set block [ord::get_db_block]

# UNITS
# Highlight group, legend text and instance name patterns. The viewer has eight highlight groups
# with fixed colours, so the bus stations share a group with the CRC combiners.
set units {
  0 "ingress"                {u_core.u_ingress.*}
  1 "scheduler"              {u_core.u_scheduler.*}
  2 "aligner"                {u_core.u_aligner.*}
  3 "lane"                   {u_core.u_lane.*}
  4 "trailer"                {u_core.u_trailer.*}
  5 "egress"                 {u_egress.*}
  6 "stations and CRC"       {u_core.u_station_* u_core.u_block_combiner.* u_core.u_sector_combiner.*}
  7 "control"                {u_ctrl_* u_*_reset*}
}
set colours {#00e000 #d0d000 #00d0d0 #d000d0 #d00000 #006400 #700070 #0000d0}   ;# as drawn on black

# Kept out of the unit colouring: fill, taps, clock tree, spares and the macros.
set unowned {FILLER* TAP* PHY_EDGE* clk* spare_*}

# NAMED CELLS
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $unowned {
    if {[string match $pattern $name]} {
      set skip 1
      break
    }
  }
  if {$skip} {
    continue
  }
  foreach {group title patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit($inst) $group
        break
      }
    }
    if {[info exists unit($inst)]} {
      break
    }
  }
  if {![info exists unit($inst)]} {
    lappend open $inst
  }
}
set named [array size unit]

# UNNAMED CELLS
# Synthesis flattens most gates to bare numbers, and the repair stages add buffers without a unit
# name. Each such cell takes the unit that most of its neighbours on small signal nets belong to,
# repeated so that chains of unnamed gates fill in from both ends.
for {set pass 0} {$pass < 8 && [llength $open] > 0} {incr pass} {
  set still {}
  set found {}
  foreach inst $open {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 32} {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {[info exists unit($other)]} {
          incr votes($unit($other))
        }
      }
    }
    set best -1
    set most 0
    foreach {group count} [array get votes] {
      if {$count > $most} {
        set most $count
        set best $group
      }
    }
    if {$best < 0} {
      lappend still $inst
    } else {
      lappend found $inst $best
    }
  }
  foreach {inst group} $found {
    set unit($inst) $group
  }
  set open $still
}
puts "overview: [array size unit] cells coloured, $named by name, [llength $open] without a unit"

foreach {inst group} [array get unit] {
  gui::highlight_inst [$inst getName] $group
}

# SPARES AND CLOCK TREE
# Both are drawn as markers, because every highlight colour is taken by a unit.
set spare_colour #ff9020
set clock_colour #ffffff
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {[string match clk* $name]} {
    gui::add_label $x $y "\u2022" center $clock_colour 7
  } elseif {[regexp {^spare_s(\d+)_} $name -> site]} {
    lappend spare_sites($site) $x $y
  }
}
foreach site [array names spare_sites] {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $spare_sites($site) {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $spare_sites($site)] / 2}]
  gui::add_label [expr {$sum_x / $count}] [expr {$sum_y / $count}] "\u25c6" center $spare_colour 8
}

# PAYLOAD BUS
# Nets from the lane's output register through both bus stations, followed through buffers and
# inverters to the next logic cell. The last flops of some scan chains sit on the bus, so the
# trace stops at port buffers to keep the scan outputs off the picture.
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_core.u_lane.out_data* $name] || [string match u_core.u_station_*.out_data* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
set bus_nets 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[info exists traced($net)]} {
    continue
  }
  set traced($net) 1
  set ports 0
  foreach iterm [$net getITerms] {
    if {[string match *port_buffer* [[$iterm getInst] getName]]} {
      incr ports
    }
  }
  if {$ports > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  gui::focus_net $net
  incr bus_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet]
      }
    }
  }
}
puts "overview: $bus_nets payload bus nets"
if {$bus_nets == 0} {
  error "no payload bus nets found from u_core.u_lane.out_data or the bus stations"
}

# DISPLAY
foreach layer {M1 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  gui::set_display_controls Layers/$layer visible false
}
set bus_colour #ffffff70
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls Layers/$layer color $bus_colour
}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Misc/Instances/Names Misc/Instances/Pins
                 Misc/Instances/Blockages {Shape Types/Pins} {Misc/Scale bar}} {
  gui::set_display_controls $control visible false
}

# MACRO LABELS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {[regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} {
    gui::add_label $x $y "bank $bank" center #b0b0b0 9
  } elseif {[string match u_core.u_trailer.g_trailer* $name]} {
    gui::add_label $x $y "trailer" center #b0b0b0 9
  } elseif {[string match u_egress.* $name]} {
    gui::add_label $x $y "egress" center #b0b0b0 9
  }
}

# LEGEND
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set legend {}
foreach {group title patterns} $units {
  lappend legend "\u25a0" [lindex $colours $group] $title
}
lappend legend "\u25c6" $spare_colour "spare site" "\u2022" $clock_colour "clock buffer" "\u2550" $bus_colour "payload bus wires"
set columns 4
set step [expr {$width / $columns}]
set index 0
foreach {swatch colour title} $legend {
  set x [expr {3.0 + ($index % $columns) * $step}]
  set y [expr {-4.0 - ($index / $columns) * 6.5}]
  gui::add_label $x $y $swatch center $colour 11
  gui::add_label [expr {$x + 3.5}] $y $title "left center" white 11
  incr index
}

# A failed write is only a warning from the viewer.
file delete -force $::env(IMAGE)
save_image -area [list 0 -21 $width $height] -width 900 $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
