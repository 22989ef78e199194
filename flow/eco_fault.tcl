source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(XC_ECO_START) $::env(XC_ECO_START_SDC)
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# EDITS
proc xc_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no instance $name"
  }
  return $inst
}

proc xc_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "ECO: no net $name"
  }
  return $net
}

set touched {}
set added {}
set removed 0
set moved_pins 0
set source [open $::env(XC_ECO_PATCH)]
while {[gets $source line] >= 0} {
  set fields [split $line " "]
  set command [lindex $fields 0]
  switch $command {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields command name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 982 "ECO: no master $master_name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $fields command name pin net_name
      set iterm [[xc_find_inst $block $name] findITerm $pin]
      set net [xc_find_net $block $net_name]
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
        incr moved_pins
      }
      $iterm connect $net
      lappend touched $net
    }
    disconnect {
      lassign $fields command name pin
      set iterm [[xc_find_inst $block $name] findITerm $pin]
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    remove {
      set inst [xc_find_inst $block [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      utl::error FLW 983 "ECO: unknown patch line: $line"
    }
  }
}
close $source

# Nets left without pins by the removed cells are deleted.
set kept {}
set deleted [open $::env(RESULTS_DIR)/eco_fault_nets_deleted.txt w]
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts $deleted [$net getName]
    odb::dbNet_destroy $net
  } else {
    lappend kept $net
  }
}
close $deleted
set touched $kept
global_connect

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to. A cell that
# connects only to other new cells waits for them, pass by pass.
set placed_names [dict keys $start_places]
set waiting $added
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $start_places [$neighbour getName]]} {
          lassign [$neighbour getLocation] neighbour_x neighbour_y
          incr x $neighbour_x
          incr y $neighbour_y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    dict set start_places [$inst getName] [$inst getLocation]
  }
  if {[llength $still] == [llength $waiting]} {
    utl::error FLW 984 "ECO: [llength $still] new cells connect to no placed cell"
  }
  set waiting $still
}
foreach inst $added {
  dict unset start_places [$inst getName]
}

# TIMING
# The new cone comes from synthesis without the routed loads, and the classifier's
# outputs feed the adaptation loop: routed without this step, build s's ECO read
# -234.65 ps of setup at SS against -12.48 ps on the base. Every other cell and
# every net that reaches no new cell is kept as it is while repair_timing sizes the
# new cells and buffers their nets, so repairs stay inside the patch.
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_last_gasp
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
}
utl::info FLW 985 "ECO: cells added [llength $added], removed $removed, moved $moved; pins moved $moved_pins"

# GLOBAL ROUTE
# Only the nets whose pins changed lose their wires. Every other net keeps its wire
# and the guides of the base's own global route.
set reroute {}
foreach net [lsort -unique $touched] {
  if {[$net isSpecial]} {
    continue
  }
  lappend reroute $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 986 "ECO: nets rerouted [llength $reroute]"
global_route -end_incremental -allow_congestion

# HAND-OFF TO THE DETAILED ROUTE
# The router reads the design from the DEF (flow/eco_fault_route.py). Guides go out
# for every net, since a repair round routes held nets again on their own guides.
write_db $::env(RESULTS_DIR)/5_eco_fault_placed.odb
write_def $::env(RESULTS_DIR)/5_eco_fault_placed.def
set names [open $::env(RESULTS_DIR)/eco_fault_nets.txt w]
foreach net $reroute {
  puts $names [$net getName]
}
close $names
set guides [open $::env(RESULTS_DIR)/eco_fault.guide w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] == 0} {
    continue
  }
  puts $guides "[$net getName]\n("
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $guides ")"
}
close $guides
