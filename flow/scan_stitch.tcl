source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] scan.tcl]

# DESIGN
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_layer_clock

set block [ord::get_db_block]

# CLOCK DOMAINS
# Walk from a flop's clock pin back through clock gates and buffers to the port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set name [[$input getMTerm] getName]
        if {$name eq "CLK" || $name eq "A"} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set flops [dict create clk {} lite_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} {
      error "cannot trace the clock of [$inst getName] to clk or lite_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $inst $x $y]
  }
}

# CHAIN ORDER
# lite_clk flops get chains of their own, so that no chain crosses between the two
# clock trees.
set core_flops [dict get $flops clk]
set lite_flops [dict get $flops lite_clk]
set total [expr {[llength $core_flops] + [llength $lite_flops]}]
set target_length [expr {int(ceil(double($total) / $scan_chain_count))}]
set lite_chains [expr {int(ceil(double([llength $lite_flops]) / $target_length))}]
set core_chains [expr {$scan_chain_count - $lite_chains}]
puts "Scan chains: $core_chains on clk ([llength $core_flops] flops),\
  $lite_chains on lite_clk ([llength $lite_flops] flops)"

# Cut the flops of a domain into vertical stripes of equal count. Each chain runs north
# in the west half of its stripe and back south in the east half, so both ends lie
# near the south edge where the scan ports are.
proc order_chains {flops chain_count} {
  set by_x [lsort -real -index 1 $flops]
  set chains {}
  set count [llength $by_x]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set stripe [lrange $by_x $first $last]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -real -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

set chains [concat [order_chains $core_flops $core_chains] [order_chains $lite_flops $lite_chains]]

# STITCH
# Scan ports get their buffers here, because they had no loads or drivers to buffer
# in the placement stage. Each starts at its port and is legalized later.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
proc add_port_buffer {bterm name input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  set x [expr {min(max([[$bterm getBBox] xCenter], [$::core xMin]), [$::core xMax])}]
  set y [expr {min(max([[$bterm getBBox] yCenter], [$::core yMin]), [$::core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie_net]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

set stitched {}
set index 0
foreach chain $chains {
  set in_port [$block findBTerm scan_in\[$index\]]
  set out_port [$block findBTerm scan_out\[$index\]]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "the netlist has no scan_in\[$index\] or scan_out\[$index\] port"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$index]
    $in_port connect $in_net
  }
  set buffered [odb::dbNet_create $block scan_in_${index}_buffered]
  add_port_buffer $in_port scan_in_${index}_port_buffer $in_net $buffered
  set in_net $buffered

  set chain [close_chain $chain $index]

  set previous $in_net
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The port moves to a new buffer after the last flop, and
  # the tie cell and port buffer that drove it go once they drive nothing else.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old_net
  }
  set out_net [odb::dbNet_create $block scan_out_$index]
  $out_port connect $out_net
  add_port_buffer $out_port scan_out_${index}_port_buffer $previous $out_net

  lappend stitched $chain
  incr index
}
write_scan_chains $::env(BUILD)/scan_chains.txt $stitched

if {$tie ne "NULL"} {
  odb::dbInst_destroy $tie
}
if {$tie_net ne "NULL"} {
  odb::dbNet_destroy $tie_net
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
