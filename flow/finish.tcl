source [file join [file dirname [info script]] config.tcl]

read_db $::env(IN_DB)
set block [ord::get_db_block]
set reports $::env(BUILD)
file mkdir $reports

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROW CHECK
# Every site of every row must hold a cell, or the deck reports gaps in the wells.
set spans {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
set gap_sites {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      lassign $span low high
      set low [expr {max($low, [$box xMin])}]
      set high [expr {min($high, [$box xMax])}]
      if {$high > $low} {
        incr covered [expr {$high - $low}]
      }
    }
  }
  set open [expr {[$box xMax] - [$box xMin] - $covered}]
  if {$open > 0} {
    incr gaps
    lappend gap_sites "[$row getName] ($open dbu)"
  }
}
if {$gaps > 0} {
  error "$gaps rows are not filled: [lrange $gap_sites 0 9]"
}
puts "Rows filled: [llength [$block getRows]]"

# OUTPUT
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# GDS
if {[info exists ::env(OUT_GDS)]} {
  set gds $::env(OUT_GDS)
} else {
  set gds [file rootname $::env(OUT_DEF)].gds
}
set macro_gds_files {}
foreach master $macro_masters {
  set path $platform_dir/gds/$master.gds
  if {[file exists $path]} {
    lappend macro_gds_files $path
  }
}
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
} else {
  set python python3
}
set stream_log $reports/stream_gds.log
if {[catch {exec $python [file join [file dirname [info script]] stream_gds.py] \
    --def $::env(OUT_DEF) --out $gds --tech $layer_map_tech \
    --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
    --gds {*}$cell_gds_files {*}$macro_gds_files \
    --allow-empty {*}$gds_allow_empty > $stream_log 2>@1} message]} {
  error "GDS stream failed, see $stream_log: $message"
}
set handle [open $stream_log]
puts [read $handle]
close $handle
