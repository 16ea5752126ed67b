source [file join [file dirname [info script]] config.tcl]

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

# CONSTRAINT CHECK
file mkdir $::env(BUILD)
set setup_report $::env(BUILD)/floorplan_check_setup.rpt
check_setup -verbose > $setup_report
if {![check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "constraints leave endpoints or registers untimed, see $setup_report"
}

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set row_height 0.27
set x_grid 0.432                      ;# common step of the sites and the M5 tracks
set pin_grid [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]  ;# macro pins follow it from the origin
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set height_step [expr {4 * $row_height}]  ;# twice this height is a whole number of x steps
set core_height [expr {$height_step * round(sqrt($core_area / $core_aspect) / $height_step)}]
set core_width [expr {$x_grid * round($core_height * $core_aspect / $x_grid)}]
puts [format "Netlist: %d cells, %.1f um2 of cells, %d macros, %.1f um2 of macros" \
  $cell_count $cell_area [llength $macros] $macro_area]
puts [format "Computed core at %.0f%%: %.3f x %.3f um" \
  [expr {100 * $core_utilization}] $core_width $core_height]
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size core_width core_height
  puts [format "Frozen core: %.3f x %.3f um" $core_width $core_height]
}
puts [format "Starting utilization: %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

lassign $core_margin margin_x margin_y
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "Die: %.3f x %.3f um" $die_ux $die_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO QUERIES
proc natural_key {name} {
  set key {}
  foreach number [regexp -all -inline {[0-9]+} $name] {
    lappend key [format %06d $number]
  }
  return "[join $key .] $name"
}

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [natural_key [$inst getName]] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set store_macros [macros_of $store_master]
set trailer_macros [macros_of $buffer_master $trailer_pattern]
set egress_macros [macros_of $buffer_master $egress_pattern]
set context_macros [macros_of $context_master]
# Banks are told apart by the number after "bank" in the instance path, or else by
# the order of the paths.
set banks {}
foreach inst $store_macros {
  if {[regexp -nocase {bank[^0-9/.]*([0-9]+)} [$inst getName] -> bank]} {
    dict lappend banks $bank $inst
  } else {
    set banks {}
    break
  }
}
if {[dict size $banks] == 0} {
  for {set index 0} {$index < [llength $store_macros]} {incr index 4} {
    dict set banks [expr {$index / 4}] [lrange $store_macros $index [expr {$index + 3}]]
  }
}
set bank_count [dict size $banks]
dict for {bank members} $banks {
  if {[llength $members] != 4} {
    error "bank $bank has [llength $members] $store_master macros, not four"
  }
}
if {$bank_count < 2} {
  error "expected at least two banks of $store_master, found $bank_count"
}
foreach {group count} [list trailer $trailer_macros egress $egress_macros context $context_macros] {
  if {[llength $count] != 2} {
    error "expected two $group macros, found [llength $count]"
  }
}
if {[llength $macros] != [llength $store_macros] + 6} {
  error "[llength $macros] macros in the netlist, [expr {[llength $store_macros] + 6}] placed by this script"
}

proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-6)}]
}

# Soft blockages keep the global placer's logic out of a pin channel but leave its rows
# to the legalizer, since the macro inputs need room for hold buffers later.
proc keep_channel_clear {lx ly ux uy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($lx * $dbu)}] \
    [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# EAST ZONE
# Trailer pair on the north edge and egress buffer pair on the south edge, each mirrored
# so that both pin edges face the channel between them. The egress skid sits between
# the pairs, next to its pins.
lassign [master_size [lindex $trailer_macros 0]] buffer_width buffer_height
set buffer_east_x [snap_down [expr {$core_ux - $east_gap - $buffer_width}] $x_grid]
set buffer_west_x [snap_down [expr {$buffer_east_x - $buffer_channel - $buffer_width}] $x_grid]
set north_buffer_y [snap_down [expr {$core_uy - $buffer_height}] $pin_grid]
set south_y [snap_up $core_ly $pin_grid]
place_at [lindex $trailer_macros 0] $buffer_west_x $north_buffer_y MY
place_at [lindex $trailer_macros 1] $buffer_east_x $north_buffer_y R0
place_at [lindex $egress_macros 0] $buffer_west_x $south_y MY
place_at [lindex $egress_macros 1] $buffer_east_x $south_y R0
set channel_lx [expr {$buffer_west_x + $buffer_width}]
keep_channel_clear $channel_lx $north_buffer_y $buffer_east_x $core_uy
keep_channel_clear $channel_lx $core_ly $buffer_east_x [expr {$south_y + $buffer_height}]

# CONTEXT MACROS
# The context macros belong to the trailer builder, so they are stacked under the west
# trailer macro rather than in the store field's width. Their pins face west onto the
# open end of the central channel.
# The lower halo edge is put in the middle of a row. Just beside a row boundary the
# power grid leaves the rail there without a via up.
# Stacked edge to edge, the wire to the upper macro's lowest pin breaks M4 spacing to
# the lower macro's obstruction, which the router cannot clear, so the two stand a few
# M4 tracks apart.
set context_height [lindex [master_size [lindex $context_macros 0]] 1]
set stack_gap [snap_up [expr {$context_stack_tracks * $pin_grid}] $pin_grid]
set halo_edge [expr {$north_buffer_y - $context_gap - 2 * $context_height - $stack_gap - $macro_halo - $core_ly}]
set halo_edge [expr {$row_height * (floor($halo_edge / $row_height - 0.5) + 0.5)}]
set context_y [snap_down [expr {$core_ly + $halo_edge + $macro_halo}] $pin_grid]
set context_upper_y [snap_up [expr {$context_y + $context_height + $stack_gap}] $pin_grid]
place_at [lindex $context_macros 0] $buffer_west_x $context_upper_y R0
place_at [lindex $context_macros 1] $buffer_west_x $context_y R0

# STORE FIELD
# Each bank is two columns with the same arrangement as the east pairs, one macro of
# a column on the north core edge and one on the south. The payload bus and the store
# write data run along the central channel between the two rows.
lassign [master_size [lindex $store_macros 0]] store_width store_height
set north_store_y [snap_down [expr {$core_uy - $store_height}] $pin_grid]
set bank_width [expr {2 * $store_width + $store_channel}]
set field_width [expr {$bank_count * $bank_width + ($bank_count - 1) * $store_bank_gap}]
set field_ux [expr {$buffer_west_x - $field_gap}]
set field_lx [snap_down [expr {$field_ux - $field_width}] $x_grid]
if {$field_lx - $core_lx < $west_zone_min} {
  error [format "store field starts at x %.2f um, leaving less than %.1f um for the west zone" \
    $field_lx $west_zone_min]
}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set west_x [snap_down [expr {$field_lx + $bank * ($bank_width + $store_bank_gap)}] $x_grid]
  set east_x [snap_up [expr {$west_x + $store_width + $store_channel}] $x_grid]
  lassign [dict get $banks [lindex [lsort -integer [dict keys $banks]] $bank]] \
    north_west north_east south_west south_east
  place_at $north_west $west_x $north_store_y MY
  place_at $north_east $east_x $north_store_y R0
  place_at $south_west $west_x $south_y MY
  place_at $south_east $east_x $south_y R0
  keep_channel_clear [expr {$west_x + $store_width}] $north_store_y $east_x $core_uy
  keep_channel_clear [expr {$west_x + $store_width}] $core_ly $east_x [expr {$south_y + $store_height}]
}
set field_ux [expr {$east_x + $store_width}]
set channel_ly [expr {$south_y + $store_height}]
set channel_uy $north_store_y
puts [format "Store field: x %.2f to %.2f um, %d banks, central channel y %.2f to %.2f um;\
  east macros from x %.2f um" $field_lx $field_ux $bank_count $channel_ly $channel_uy $buffer_west_x]

# MACRO CHECKS
set placed {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < round($core_lx * $dbu) || [$box yMin] < round($core_ly * $dbu)
      || [$box xMax] > round($core_ux * $dbu) || [$box yMax] > round($core_uy * $dbu)} {
    error "macro $name lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "  %-48s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# BUS STATIONS
# A station is a hierarchy whose registers are exactly those of the bus station module
# and which has its own clock gate. Stations are put in order by following the data
# from one station's registers into the next one's.
proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

set prefixes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {[regexp {^(.*)\.([^.\[]+)(\[[0-9]+\])?$} [register_name $inst] -> prefix register]} {
    dict lappend prefixes $prefix [list $register $inst]
  }
}
set stations [dict create]
dict for {prefix registers} $prefixes {
  if {[lsort -unique [lmap entry $registers {lindex $entry 0}]] ne [lsort $station_registers]} {
    continue
  }
  set members [lmap entry $registers {lindex $entry 1}]
  set data [lindex $members [lsearch -index 0 $registers [lindex $station_registers end]]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && [string first $prefix. [register_name $inst]] == 0} {
      lappend members $inst
    }
  }
  dict set stations $prefix [list $data $members]
}

proc upstream {inst candidates} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    dict for {prefix entry} $candidates {
      if {$driver in [lindex $entry 1]} {
        return $prefix
      }
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set station_order {}
set next ""
dict for {prefix entry} $stations {
  if {[upstream [lindex $entry 0] $stations] eq ""} {
    set next $prefix
  }
}
while {$next ne "" && [llength $station_order] < [dict size $stations]} {
  lappend station_order $next
  set follower ""
  dict for {prefix entry} $stations {
    if {[upstream [lindex $entry 0] $stations] eq $next} {
      set follower $prefix
    }
  }
  set next $follower
}
if {[llength $station_order] != [llength $station_fractions]
    || [llength $station_order] != [dict size $stations]} {
  error "found bus stations {$station_order} of [dict size $stations], expected\
    [llength $station_fractions] in one chain"
}

# The region keeps the station's registers and clock gate in a column across the central
# channel, inside the store field. It does not keep other cells out.
lassign $station_region region_width region_height
set region_ly [snap_down [expr {($channel_ly + $channel_uy - $region_height) / 2}] $row_height]
set region_uy [expr {$region_ly + $region_height}]
foreach prefix $station_order fraction $station_fractions index [lsearch -all $station_order *] {
  set centre [expr {$field_lx + $fraction * ($field_ux - $field_lx)}]
  set region_lx [snap_down [expr {min($centre + $region_width / 2, $field_ux) - $region_width}] $x_grid]
  set region_ux [expr {$region_lx + $region_width}]
  set name bus_station_$index
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($region_lx * $dbu)}] [expr {round($region_ly * $dbu)}] \
    [expr {round($region_ux * $dbu)}] [expr {round($region_uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [lindex [dict get $stations $prefix] 1] {
    $group addInst $inst
  }
  puts [format "Bus station %s: %s, %d cells, region x %.2f to %.2f, y %.2f to %.2f um" $name $prefix \
    [llength [lindex [dict get $stations $prefix] 1]] $region_lx $region_ux $region_ly $region_uy]
}

# PINS
set ingress_pins {}
set egress_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match $ingress_ports $name]} {
    lappend ingress_pins $name
  } elseif {[string match $egress_ports $name]} {
    lappend egress_pins $name
  } else {
    lappend south_pins $name
  }
}
set south_ux [expr {$field_lx - $macro_halo}]
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
  # A speed grade keeps the pins of the release that it follows, so that the chip top's floorplan
  # holds for either. The pin placer would move them with the grade's own netlist.
  set tech [ord::get_db_tech]
  set pin_file [open $::env(PIN_FILE)]
  set placed {}
  while {[gets $pin_file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "$::env(PIN_FILE) names pin $name on $layer_name, which the design does not have"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    lappend placed $name
  }
  close $pin_file
  set pins [concat $ingress_pins $egress_pins $south_pins]
  if {[lsort $placed] ne [lsort $pins]} {
    error "$::env(PIN_FILE) places [llength $placed] pins, and the design has [llength $pins]"
  }
  puts "Pins: [llength $placed] from $::env(PIN_FILE)"
} else {
  set_io_pin_constraint -pin_names $ingress_pins -region left:*
  # Egress pins stay between the trailer and egress buffer macros, so that their wires
  # do not have to cross the macros to reach the skid.
  set egress_ly [expr {$south_y + $buffer_height + $macro_halo}]
  set egress_uy [expr {$north_buffer_y - $macro_halo}]
  set_io_pin_constraint -pin_names $egress_pins -region right:$egress_ly-$egress_uy
  set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {$core_lx + $south_pin_inset}]-$south_ux
  place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
    -exclude top:* -exclude bottom:$south_ux-$die_ux
  puts [format "Pins: %d west, %d east, %d south (x up to %.2f um)" \
    [llength $ingress_pins] [llength $egress_pins] [llength $south_pins] $south_ux]
}

set_routing_layers -signal $signal_layers

# OUTPUT
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
