source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(XC_RESULTS)/$::env(XC_STAGE).odb
set block [ord::get_db_block]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "CI FAIL: $text"
}

# CONSTRAINTS MATCH
# Each object query in the mode's sign-off constraints must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command xc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [xc_COMMAND {*}$args]
    if {![llength $found]} {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
unset -nocomplain ::env(XC_FLOW)
set sdc $::env(XC_ROOT)/constraints/$::env(DESIGN_NAME).$::env(XC_MODE).sdc
if {[info exists ::env(XC_SDC)]} {
  set sdc $::env(XC_SDC)
}
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc]: $message"
}

# UNCONSTRAINED ENDPOINTS
# check_setup prints nothing when clean. Functional mode only: with scan_en held
# high, OpenSTA passes no clock edge through a clock gate, so in shift mode every
# register behind one looks unclocked here, although sign-off times them.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$::env(XC_MODE) eq "func"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_text [string trim [sta::redirect_string_end]]
  if {$setup_text ne ""} {
    puts $setup_text
    fail "check_setup reports [llength [split $setup_text \n]] lines"
  }
}

# MACROS
# Placed and fixed, inside the core, in an allowed orientation, on the manufacturing
# grid, no overlap.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $::env(XC_MACRO_ORIENTATIONS)} {
    fail "macro $name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}

# SUPPLIES
# Every supply pin sits on a net of its kind.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not on their rows yet, so the grid is checked with the macros alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid $net: $message"
  }
}

# The floorplan check reads the placement as DEF.
if {$::env(XC_MODE) eq "func"} {
  write_def $::env(XC_RESULTS)/$::env(XC_STAGE).def
}

if {[llength $failures]} {
  puts "CI: [llength $failures] failures"
  exit 1
}
puts "CI: constraints, endpoints, macros and supplies clean"
