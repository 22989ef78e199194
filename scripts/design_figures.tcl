# DATABASE
if {[info exists ::env(XC_LIBERTY)]} {
  foreach library $::env(XC_LIBERTY) {
    read_liberty $library
  }
}
read_db $::env(XC_ODB)
set block [ord::get_db_block]

# OUTLINE AND UTILIZATION
# Standard cells, buffers, taps and macros over the core; fill and decap left out.
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "OUTLINE die %.3f %.3f core %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
set used 0.0
set cells 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "UTILIZATION used %.1f core %.1f macros %d" $used $core_area $macros]
puts "CELLS cells $cells slvt $slvt"

# PARTITIONS AND PINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xc_port"} {
    set box [$inst getBBox]
    puts [format "PARTITION %s %.3f %.3f %.3f %.3f %s" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
  }
}
if {$::env(XC_LEVEL) eq "xc_top"} {
  foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {!$found} {
      puts "PIN [$bterm getName] unplaced"
      continue
    }
    puts [format "PIN %s %.3f %.3f" [$bterm getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# CLOCK TREE
if {[info exists ::env(XC_SDC)]} {
  if {[info exists ::env(XC_SPEF)]} {
    source [file join [file dirname [info script]] .. flow spef.tcl]
    xc_read_spef $::env(XC_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(XC_SDC)
  set_propagated_clock [all_clocks]
  source $::env(XC_CLOCK_REPORT)
}
puts "FIGURES DONE"
