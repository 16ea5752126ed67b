source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] scan_links.tcl]

# LIBRARIES AND DESIGN
read_corners
read_db $::env(IN_DB)
set_mode func
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $wire_rc_layer_clock

set block [ord::get_db_block]
set reports $::env(BUILD)
file mkdir $reports

# CHANNEL BLOCKAGES
# The partial blockages over the macro pin channels kept the global placer at half
# density there. The legalizer would keep every new cell out of them, which sends the
# hold buffers of the SRAM inputs far from their pins, so they go now that placement
# is done.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# CLOCK TREE
# The SRAM clock pins stay on the clock, so the tree builder balances them with the
# registers. The clock report holds each SRAM to the register mean.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
report_cts -out_file $reports/cts.rpt

# SCAN ORDER
# The placement stage stitched the chains by location, which links flops on different
# leaves of the tree, and the fast corner then reads most of those links short of hold
# by the skew and derate below their common buffer. Each domain's chains are cut anew
# from a walk down its tree, so that a link mostly stays under one leaf buffer.
set core_flops [tree_flops clk]
set lite_flops [tree_flops lite_clk]
set target_length [expr {int(ceil(double([llength $core_flops] + [llength $lite_flops]) / $scan_chain_count))}]
set lite_chains [expr {int(ceil(double([llength $lite_flops]) / $target_length))}]
set chains {}
foreach flops [list $core_flops $lite_flops] chain_count [list [expr {$scan_chain_count - $lite_chains}] $lite_chains] {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    lappend chains [close_chain [lrange $flops $first $last] [llength $chains]]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {[llength $chains] != $scan_chain_count || $chained != $scan_flops} {
  error "the tree order gives [llength $chains] chains of $chained flops, for $scan_chain_count chains of $scan_flops"
}
restitch_scan_chains $chains
write_scan_chains $::env(BUILD)/scan_chains.txt $chains
puts "Scan chains restitched in tree order: [lmap chain $chains {llength $chain}]"

# LITE_CLK BALANCE
# The lite_clk tree is far shallower than the clk tree, yet the two exchange single-cycle
# paths. A chain of buffers after the lite_clk port brings its mean register arrival up
# to that of clk, measured on a trial global route and scaled by clock_route_ratio. The
# chain is kept out of repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
global_route -allow_congestion
estimate_parasitics -global_routing
set core_mean [expr {$clock_route_ratio * [mean_clock_arrival clk ss]}]
set gap [expr {$core_mean - [mean_clock_arrival lite_clk ss]}]
puts [format "lite_clk arrives %.1f ps before clk" $gap]
set step $gap
set chain {}
set port_x [[[$block findBTerm lite_clk] getBBox] xCenter]
set dbu [$block getDbUnitsPerMicron]
set chain_location [list [expr {double($port_x) / $dbu}] [lindex $core_margin 1]]
while {$gap > $step / 2 && [llength $chain] < $balance_chain_limit} {
  set port_net [[$block findBTerm lite_clk] getNet]
  set index [llength $chain]
  lappend chain [insert_buffer -buffer_cell $balance_buffer -net [$port_net getName] \
    -location $chain_location -buffer_name lite_clk_delay_$index -net_name lite_clk_delay_$index]
  estimate_parasitics -global_routing
  set next_gap [expr {$core_mean - [mean_clock_arrival lite_clk ss]}]
  set step [expr {$gap - $next_gap}]
  set gap $next_gap
}
puts [format "lite_clk delay chain: %d buffers, %.1f ps left" [llength $chain] $gap]
foreach buffer $chain {
  set_dont_touch $buffer
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC reads off the tree.
read_functional_constraints
add_shift_mode
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency_before_repair.rpt
timing_summary tree
report_scan_links $::env(BUILD)/scan_chains.txt $reports/cts_scan_links.tsv $hold_margin

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
foreach scene $timing_scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 \
    -fields {slew capacitance fanout} > $reports/cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 > $reports/cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
set summary [timing_summary cts]
set handle [open $reports/cts_summary.txt w]
puts $handle [join $summary \n]
close $handle
report_design_area

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
