source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGED CELLS
# The ECO summary lists each added cell with its place. They are highlighted, and the picture
# covers them with a margin.
set names {}
set handle [open $::env(ECO_SUMMARY)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+added (\S+) } $line -> name]} {
    lappend names $name
  }
}
close $handle
if {[llength $names] == 0} {
  error "no added cells in $::env(ECO_SUMMARY)"
}
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added cell $name is not in the layout"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
  select -type Inst -name $name -highlight 0
}
set margin [expr {8 * $dbu}]
set area [list [expr {double([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
  [expr {double([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
puts "picture area $area um"
save_image -area $area -resolution 0.02 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
