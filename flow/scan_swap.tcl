source [file join [file dirname [info script]] config.tcl]

# DESIGN
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "the netlist has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# CLOCK GATE TEST ENABLES
# Clock gates that synthesis inferred come with SE tied low. Every gate must be held
# open in shift, so those SE pins move to scan_en and their tie cells go.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL"} {
    set tie_cell NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie_cell [$iterm getInst]
      }
    }
    if {$tie_cell eq "NULL"} {
      continue
    }
    $test_enable disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $enable_net
  incr retied
}
puts "Scan swap: $retied clock gate test enables moved to scan_en"

# TEMPORARY TIE
# Every SI pin hangs on one tie cell until the chains are stitched. The net is
# dont_touch so that repair_design does not build a buffer tree for it.
set tie_master [$db findMaster $tie_low_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_net]
[$tie findITerm $tie_low_pin] connect $tie_net

# FLOP SWAP
# SDFH has the same QN = !D behaviour as DFFHQN when SE is low, so D, CLK and QN
# move across unchanged.
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan flop SDFHx${drive}_$suffix for [$inst getName]"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $tie_net
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]
            && ![string match SDF* $master_name]} {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}
$tie_net setDoNotTouch 1
puts "Scan swap: $swapped flops replaced by SDFH"
if {[llength $unscannable] > 0} {
  error "[llength $unscannable] registers have no scan twin: [lrange $unscannable 0 9]"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
