# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set store_master fakeram_256x64
set buffer_master fakeram7_64x256
set context_master fakeram7_64x28
set macro_masters [list $store_master $buffer_master $context_master]
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
}

# Slow corner only: 0.63 V, 100 C. The macros' views are typical and get their
# own derate in the constraints.
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty_files $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $macro_masters {
  lappend liberty_files $lib_dir/$master.lib
}

# The platform bars the x1p and xp sizes, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_low_pin L

# FLOORPLAN
set core_utilization 0.52             ;# cells and macros over the core
set core_aspect 2.0                   ;# width over height, long side west to east
set core_margin {4.32 2.16}           ;# die edge to core in x and y, 2:1 like the core
set frozen_core_size {315.36 157.68}  ;# {width height} in um, fixed at RTL freeze (commit 2163114)

set east_gap 2.16                     ;# east macros to the east core edge, halo only
set buffer_channel 16.416             ;# pin channel between trailer or egress macros
set field_gap 4.32                    ;# store field to the east macros
set store_channel 10.368              ;# pin channel between the two macros of a bank
set store_bank_gap 2.592              ;# back-to-back gap between neighbouring banks
set west_zone_min 30.0                ;# least width left west of the store field
set context_gap 4.32                  ;# trailer macro to the context macros below it
set context_stack_tracks 4            ;# M4 tracks between the two context macros
set macro_halo 2.16                   ;# rows kept clear around every macro

set trailer_pattern {*trailer*}
set egress_pattern {*egress*}

# Bus stations sit at these fractions of the store field, west to east, in regions of
# this width and height centred on the central channel. The second one stands at the
# east edge of the field, because its stage out feeds the sector guard's CRC tree and
# is the only stage of the bus with logic in it.
set station_registers {out_valid out_tag out_data}  ;# the bus station module's registers
set station_fractions {0.667 1.0}
set station_region {8.64 43.2}

set ingress_ports {s_axis_*}
set egress_ports {m_axis_*}
set horizontal_pin_layers {M4 M6}     ;# west and east edges
set vertical_pin_layers {M5}          ;# south edge
set south_pin_inset 4.32              ;# south pins start this far from the west core edge

set signal_layers M2-M7               ;# M1 holds only the cells' own pins

# POWER GRID
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}     ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.128 10.8 1.0}
set m8_strap {1.6 1.0 21.6 2.0}
set m9_strap {1.6 1.0 21.6 2.0}
set macro_m5_strap {0.12 0.072 2.7 1.35}
set macro_m6_strap {0.288 0.096 2.7 1.0}
set context_m6_strap {0.288 0.096 1.35 0.5}
set context_m7_strap {0.544 0.128 2.7 0.6}
set context_m8_strap {1.6 1.0 6.0 0.5}
# pdngen's default cut arrays break V6 and V8 spacing on ASAP7.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# SCAN
set scan_chain_count 16

# PLACEMENT
set place_density 0.62
set routability_driven 1
set wire_rc_layer_clock M5
set port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# CLOCK TREE, ROUTING AND FINISHING

# CORNERS
# Timing repair from the clock tree on sees the slow and the fast corner together.
set fast_liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SIMPLE_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz
                 SEQ_%s_FF_nldm_220123.lib} {
    lappend fast_liberty_files $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $macro_masters {
  lappend fast_liberty_files $lib_dir/$master.lib
}
set rc_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25                 ;# ps, within the 30 ps that port registers may stray from the mean
set clock_trunk_layers M5-M7
set balance_buffer BUFx4_ASAP7_75t_L
set balance_chain_limit 40
# The global-route estimate puts the clk tree about 9% later than it extracts once
# routed (320.6 against 349.9 ps at the slow corner), while the small lite_clk tree
# estimates right. The lite_clk chain aims at the clk mean scaled by this ratio.
set clock_route_ratio 0.92
set sram_clock_window 30              ;# ps, SRAM clock pins from the register mean
set setup_margin 10                   ;# ps
# Hold is repaired on estimates. The worst hold at FF read up to 3.1 ps lower once the
# routed layout was extracted than on the global routes it was repaired on, and sign-off
# reads 0.7 ps below the flow's extracted figure. The margin covers both.
set hold_margin 5                     ;# ps

# GLOBAL ROUTE
# Share of each layer's tracks kept back from the global router.
set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 100

# DETAILED ROUTE
set route_bottom_layer M2
set route_top_layer M7
set route_end_iteration 64

# FILL AND GDS
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set layer_map_tech $platform_dir/KLayout/asap7.lyt
set cell_gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fakeram*}        ;# the kit ships no layout for its SRAM models

# ECO
set eco_rounds 3
