source [file join [file dirname [info script]] config.tcl]

# DESIGN
read_db $::env(IN_DB)
set block [ord::get_db_block]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 mesh carries the block's supply pins, fed from above by the parent.
proc strap {grid layer settings} {
  lassign $settings width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRID
# The macros' supply pins are horizontal M4 bars across their whole width. Dense M5
# straps pick them up, and M6 straps of the macro's own meet the core grid's M7, which
# crosses even the narrowest macro for both nets. The core grid's M6 pitch does not.
define_pdn_grid -name macros -macro -cells [list $store_master $buffer_master] -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
strap macros M5 $macro_m5_strap
strap macros M6 $macro_m6_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $v6_cut_pitch

# CONTEXT MACRO GRID
# The two context macros draw about as much as a store macro from a fifteenth of its
# area, and the core grid's single M7 strap pair over them dropped 7% on its way from
# the M8 straps. Their own grid runs up to M8 straps over each macro, which meet the
# core grid's M9 pins right above. The two macros are stacked 0.2 um apart, so the grid
# keeps no halo above and below them, or each would cut the other's straps short.
define_pdn_grid -name context -macro -cells $context_master -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0]
strap context M5 $macro_m5_strap
strap context M6 $context_m6_strap
strap context M7 $context_m7_strap
strap context M8 $context_m8_strap
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
add_pdn_connect -grid context -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid context -layers {M7 M8}
add_pdn_connect -grid context -layers {M8 M9} -cut_pitch $v8_cut_pitch

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(BUILD)/pdn_$net.rpt
}

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are not connected: [lrange $unconnected 0 9]"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
