source [file join [file dirname [info script]] config.tcl]

# DESIGN
# Slow corner only. With the fast libraries loaded as well, the timer mixes the corners
# on the clock paths.
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$::env(IN_DB) has no routed wires, and the bus plan is taken on the final layout only"
}
set spef $::env(BUILD)/bus_plan.spef
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

# STAGES
# West to east in data-flow order: key, title, instance name prefixes, following stages.
# A prefix that starts with "port:" names top-level ports.
set stages {
  west_pins     "West pins (s_axis)"        {port:s_axis_}
                {ingress}
  ingress       "Ingress queue"             {u_core.u_ingress.g_entry[}
                {token}
  token         "Beat token (scheduler)"    {u_core.u_scheduler.token_}
                {aligner merge}
  aligner       "Aligner rows"              {u_core.u_aligner.left_row u_core.u_aligner.partial_row}
                {merge}
  merge         "Merge register"            {u_core.u_aligner.store_ u_core.u_aligner.lane_store_banks}
                {bank_0 bank_1 bank_2 bank_3}
  bank_0        "Store bank 0"              {u_core.u_store.g_bank[0].}
                {lane_buffer lane}
  bank_1        "Store bank 1"              {u_core.u_store.g_bank[1].}
                {lane_buffer lane}
  bank_2        "Store bank 2"              {u_core.u_store.g_bank[2].}
                {lane_buffer lane}
  bank_3        "Store bank 3"              {u_core.u_store.g_bank[3].}
                {lane_buffer lane}
  lane_buffer   "Readout lane row buffer"   {u_core.u_lane.g_buffer[}
                {lane}
  lane          "Readout lane register"     {u_core.u_lane.out_}
                {station_west}
  station_west  "West bus station"          {u_core.u_station_west.out_}
                {station_east}
  station_east  "East bus station"          {u_core.u_station_east.out_}
                {combiner pair buffer ahead}
  combiner      "Sector combiner"           {u_core.u_sector_combiner.}
                {pair}
  pair          "Egress pair and PI FIFO"   {u_egress.even_data u_egress.g_pi[}
                {buffer}
  buffer        "Egress buffer macros"      {u_egress.u_even_sram. u_egress.u_odd_sram.}
                {ahead}
  ahead         "Egress read-ahead"         {u_egress.g_bank[}
                {output}
  output        "Egress skid and output"    {u_egress.skid_ u_egress.m_axis_}
                {east_pins}
  east_pins     "East pins (m_axis)"        {port:m_axis_}
                {}
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Registers and macros only. Clock gates and the cells between registers are left out.
set members [dict create]
set ports [dict create]
foreach {key title prefixes following} $stages {
  dict set members $key {}
  dict set ports $key {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
    continue
  }
  set name [plain_name [$inst getName]]
  foreach {key title prefixes following} $stages {
    if {[has_prefix $name $prefixes]} {
      dict lappend members $key $inst
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach {key title prefixes following} $stages {
    set port_prefixes [lmap prefix $prefixes {string range $prefix 5 end}]
    if {[string match port:* [lindex $prefixes 0]] && [has_prefix [$bterm getName] $port_prefixes]} {
      dict lappend ports $key $bterm
    }
  }
}
foreach {key title prefixes following} $stages {
  if {[llength [dict get $members $key]] + [llength [dict get $ports $key]] == 0} {
    error "stage $key ($title) matches no register, macro or port"
  }
}

proc timing_objects {key} {
  global members ports
  if {[llength [dict get $ports $key]] > 0} {
    return [get_ports [lmap bterm [dict get $ports $key] {$bterm getName}]]
  }
  return [get_cells [lmap inst [dict get $members $key] {$inst getName}]]
}

proc worst_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# LOCATION
proc stage_box {key} {
  global members ports dbu
  set boxes {}
  foreach inst [dict get $members $key] {
    lappend boxes [$inst getBBox]
  }
  foreach bterm [dict get $ports $key] {
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}] \
    [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
}

# LAYERS
# The nets that leave a stage, followed through buffers and inverters up to the next
# logic or register, so that a repeated run counts whole.
proc stage_nets {key} {
  global members ports block
  set pending {}
  foreach inst [dict get $members $key] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [list [$iterm getNet] 0]
      }
    }
  }
  foreach bterm [dict get $ports $key] {
    lappend pending [list [$bterm getNet] 0]
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$depth >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$sink getMaster] getName]]} {
        continue
      }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [dict keys $seen]
}

# Wire length per layer in um, from the centre lines of the routed segments.
proc layer_lengths {nets} {
  global dbu
  set lengths [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set width [expr {[$shape xMax] - [$shape xMin]}]
      set height [expr {[$shape yMax] - [$shape yMin]}]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
    }
  }
  set result [dict create]
  dict for {layer length} $lengths {
    dict set result $layer [expr {double($length) / $dbu}]
  }
  return $result
}

proc layer_shares {lengths} {
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  if {$total == 0} {
    return "-"
  }
  set parts {}
  foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
    set share [expr {100.0 * $length / $total}]
    if {$share >= 1.0} {
      lappend parts [format "%s %.0f%%" $layer $share]
    }
  }
  return [join $parts ", "]
}

# MEASURE
set rows {}
foreach {key title prefixes following} $stages {
  set from [timing_objects $key]
  set worst ""
  set worst_next ""
  foreach next $following {
    set slack [worst_slack $from [timing_objects $next]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_next $next
    }
  }
  set nets [stage_nets $key]
  set lengths [layer_lengths $nets]
  set count [expr {[llength [dict get $members $key]] + [llength [dict get $ports $key]]}]
  lappend rows [list $key $title $count [stage_box $key] $lengths [llength $nets] $following $worst $worst_next]
}

# Store read data into the merge, the partial row and the readout lane, bank by bank.
set merge_register {}
foreach inst [dict get $members merge] {
  if {[string first u_core.u_aligner.store_data [plain_name [$inst getName]]] == 0} {
    lappend merge_register [$inst getName]
  }
}
set partial_row {}
foreach inst [dict get $members aligner] {
  if {[string first u_core.u_aligner.partial_row [plain_name [$inst getName]]] == 0} {
    lappend partial_row [$inst getName]
  }
}
set lane_cells [concat [lmap inst [dict get $members lane_buffer] {$inst getName}] \
  [lmap inst [dict get $members lane] {$inst getName}]]
set bank_rows {}
foreach key {bank_0 bank_1 bank_2 bank_3} {
  set macros [timing_objects $key]
  lappend bank_rows [list $key [llength [dict get $members $key]] \
    [worst_slack [timing_objects merge] $macros] \
    [worst_slack $macros [get_cells $merge_register]] \
    [worst_slack $macros [get_cells $partial_row]] \
    [worst_slack $macros [get_cells $lane_cells]]]
}

# PLAIN LIST
# One line a stage for scripts, with the layers' wire length in um.
set plan [open $::env(BUILD)/bus_plan.txt w]
puts $plan "# stage cells x_um y_um x_min x_max y_min y_max next worst_next_slack_ps layer_um..."
foreach row $rows {
  lassign $row key title count box lengths net_count following worst worst_next
  set layer_words {}
  foreach {layer length} [lsort -stride 2 -index 0 $lengths] {
    lappend layer_words [format "%s=%.1f" $layer $length]
  }
  puts $plan [format "%s %d %.2f %.2f %.2f %.2f %.2f %.2f %s %s %s" $key $count {*}$box \
    [expr {$worst_next eq "" ? "-" : $worst_next}] [expr {$worst eq "" ? "-" : [format %.1f $worst]}] \
    [join $layer_words " "]]
}
foreach row $bank_rows {
  lassign $row key count write merge partial lane
  puts $plan [format "%s_read macros %d write_in_ps %.1f to_merge_ps %.1f to_partial_row_ps %.1f to_lane_ps %.1f" \
    $key $count $write $merge $partial $lane]
}
close $plan

# TABLES
proc rst_table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  set text [format %.1f $slack]
  if {$slack >= 0} {
    set text +$text
  }
  return $text
}

set titles [dict create]
foreach {key title prefixes following} $stages {
  dict set titles $key $title
}

set stage_table {}
set layer_table {}
set index 0
foreach row $rows {
  lassign $row key title count box lengths net_count following worst worst_next
  lassign $box x y x_min x_max y_min y_max
  incr index
  set next_title -
  set slack -
  if {[llength $following] > 0} {
    set slack [slack_text $worst]
  }
  if {$worst_next ne ""} {
    set next_title [dict get $titles $worst_next]
  }
  lappend stage_table [list $index $title $count [format "%.1f, %.1f" $x $y] \
    [format "%.1f to %.1f" $x_min $x_max] [format "%.1f to %.1f" $y_min $y_max] $next_title $slack]
  set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
  lappend layer_table [list $index $title $net_count [format %.0f $total] [layer_shares $lengths]]
}

set bank_table {}
foreach row $bank_rows {
  lassign $row key count write merge partial lane
  lappend bank_table [list [string index $key end] $count [slack_text $write] [slack_text $merge] \
    [slack_text $partial] [slack_text $lane]]
}

set database [file normalize $::env(IN_DB)]
set digest [lindex [exec sha256sum $database] 0]
set text [open $::env(BUILD)/bus_plan.rst w]
puts $text "Generated by \`\`flow/bus_plan.tcl\`\` from \`\`[file tail $database]\`\` (SHA-256 [string range $digest 0 15])
at the slow corner (SS, 0.63 V, 100 C), with the functional constraints and the parasitics
extracted from the routed wires. Slack is in ps, and locations are in um in die coordinates.
Slack into or out of an SRAM macro rests on the macros' typical-only timing views and is an
estimate."
puts $text "
Stages
------

The worst setup slack from each stage into the stages that follow it, and the stage that sets it.

[rst_table {# stage cells "centre x, y" "x span" "y span" "worst into" slack} $stage_table]

Routing layers
--------------

The nets that leave each stage, followed through buffers and inverters, and each layer's share of
their wire length. Layers under 1% are left out.

[rst_table {# stage nets "wire (um)" "layer shares"} $layer_table]

Store banks
-----------

The worst setup slack of the write data from the merge register into each bank, and of each bank's
read data into the merge register, the partial-row register and the readout lane.

[rst_table {bank macros "merge to bank" "read to merge" "read to partial row" "read to lane"} $bank_table]"
close $text

# PICTURE
# Die, core and macros, with every register of a stage as a dot in the stage's colour and
# its number at the centre. Dots are merged on a 1 um grid to keep the file small.
set scale 4.0
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
proc svg_x {x} {
  global scale
  return [format %.1f [expr {$x * $scale}]]
}
proc svg_y {y} {
  global scale die_height
  return [format %.1f [expr {($die_height - $y) * $scale}]]
}
proc svg_rect {box style} {
  global dbu
  set x [svg_x [expr {double([$box xMin]) / $dbu}]]
  set y [svg_y [expr {double([$box yMax]) / $dbu}]]
  set width [format %.1f [expr {$::scale * ([$box xMax] - [$box xMin]) / $dbu}]]
  set height [format %.1f [expr {$::scale * ([$box yMax] - [$box yMin]) / $dbu}]]
  return "<rect x=\"$x\" y=\"$y\" width=\"$width\" height=\"$height\" $style/>"
}

set colours {#e6194b #3cb44b #4363d8 #f58231 #911eb4 #0fa3c4 #f032e6 #9a6324 #469990 #808000
  #000075 #800000 #b8860b #00a087 #d45500 #5b2c6f #1f77b4 #2e8b57 #c71585}
set svg [open $::env(BUILD)/bus_plan.svg w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f" font-family="sans-serif">} \
  [expr {$die_width * $scale}] [expr {$die_height * $scale}]]
puts $svg [svg_rect $die {fill="white" stroke="black" stroke-width="2"}]
puts $svg [svg_rect [$block getCoreArea] {fill="none" stroke="grey" stroke-dasharray="6 4"}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $svg [svg_rect [$inst getBBox] {fill="#dddddd" stroke="#888888"}]
  }
}

# The largest stages are drawn first, so that the small ones stay visible on top.
set order {}
set index 0
foreach row $rows {
  lassign $row key title count
  lappend order [list $index $key $count]
  incr index
}
foreach entry [lsort -integer -decreasing -index 2 $order] {
  lassign $entry index key
  set colour [lindex $colours $index]
  set dots [dict create]
  foreach inst [dict get $members $key] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      puts $svg [svg_rect $cell "fill=\"$colour\" fill-opacity=\"0.25\" stroke=\"$colour\""]
      continue
    }
    dict set dots [expr {round(([$cell xMin] + [$cell xMax]) / 2.0 / $dbu)}],[expr {round(([$cell yMin] + [$cell yMax]) / 2.0 / $dbu)}] 1
  }
  foreach bterm [dict get $ports $key] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        dict set dots [expr {round(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu)}],[expr {round(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu)}] 1
      }
    }
  }
  puts $svg "<g fill=\"$colour\">"
  foreach dot [dict keys $dots] {
    lassign [split $dot ,] x y
    puts $svg "<circle cx=\"[svg_x $x]\" cy=\"[svg_y $y]\" r=\"2\"/>"
  }
  puts $svg "</g>"
}

set index 0
foreach row $rows {
  lassign $row key title count box
  lassign $box x y
  set x [expr {min(max($x, 6.0), $die_width - 6.0)}]
  puts $svg "<text x=\"[svg_x $x]\" y=\"[svg_y $y]\" font-size=\"18\" font-weight=\"bold\" text-anchor=\"middle\"\
    dominant-baseline=\"middle\" fill=\"[lindex $colours $index]\" stroke=\"white\" stroke-width=\"4\"\
    paint-order=\"stroke\">[incr index]</text>"
}
puts $svg "</svg>"
close $svg

puts [join [lmap row $stage_table {join $row " | "}] \n]
puts [join [lmap row $bank_table {join $row " | "}] \n]
