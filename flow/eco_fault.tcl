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
# Only the nets whose pins changed lose their wires. Nets on which an earlier try
# stopped (XC_ECO_RETRY) lose theirs too.
set retried {}
if {[file exists $::env(XC_ECO_RETRY)]} {
  set source [open $::env(XC_ECO_RETRY)]
  foreach name [split [string trim [read $source]] "\n"] {
    if {$name ne ""} {
      set net [xc_find_net $block $name]
      lappend touched $net
      dict set retried [$net getName] 1
    }
  }
  close $source
}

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
global_route -end_incremental -allow_congestion

# HELD NETS
# The detailed router routes every net that has guides from scratch, and the base
# keeps the guides of its own global route. Every net that keeps its wire loses its
# guides, so the router takes the wire as it is and routes only the others.
proc xc_wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

set rerouted_names {}
foreach net $reroute {
  dict set rerouted_names [$net getName] 1
}
set held {}
set rules {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $rerouted_names [$net getName]]} {
    continue
  }
  $net clearGuides
  dict set held [$net getName] [xc_wire_shapes $wire]

  # A held clock net keeps the wire of its non-default rule, but the router reads
  # that rule's double spacing against the cells' own pins, which it never mends
  # on a held wire: on gcd, four violations at the clock root. The rule is taken
  # off for the route and put back after it.
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 986 "ECO: nets rerouted [llength $reroute], [dict size $retried] of them listed by earlier tries;\
  nets held [dict size $held]"

# DETAILED ROUTE
# A pin without access point (DRT-1231) stops the router, on nets that the ECO did
# not touch too. Those nets, and the held nets that a violation names, are listed
# for the next try, which takes their wires away as well.
proc xc_retry {names reason} {
  set source [open $::env(XC_ECO_RETRY)]
  set listed [split [string trim [read $source]] "\n"]
  close $source
  set new {}
  foreach name [lsort -unique $names] {
    if {[lsearch -exact $listed $name] < 0} {
      lappend new $name
    }
  }
  if {[llength $new] == 0 || $::env(XC_ECO_LAST_TRY)} {
    utl::error FLW 991 "ECO: $reason, and no further try"
  }
  set target [open $::env(XC_ECO_RETRY) a]
  puts $target [join $new "\n"]
  close $target
  utl::error FLW 992 "ECO: $reason, [llength $new] nets listed for the next try"
}

# The router cannot mend a violation on a held wire, and past its first passes it
# rips up ever more: on gcd, four spacing violations at the held clock root stood
# from the second pass on and grew to 53 by the 64th. Each try therefore stops
# after eight passes and leaves such nets to the next one.
set drc_report $::env(REPORTS_DIR)/5_eco_fault_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 8]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_log ""
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
  set stopped {}
  foreach line [split "$route_log\n$message" "\n"] {
    if {[regexp {Pin (\S+) does not have access point} $line -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stopped [[$iterm getNet] getName]
      }
    }
  }
  xc_retry $stopped "detailed route stopped: $message"
}

set violations 0
set named {}
set source [open $drc_report]
while {[gets $source line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  } else {
    foreach {item name} [regexp -all -inline {net:(\S+)} $line] {
      if {[dict exists $held $name]} {
        lappend named $name
      }
    }
  }
}
close $source
utl::info FLW 993 "ECO: detailed route violations $violations"
if {$violations > 0} {
  xc_retry $named "$violations violations after the detailed route"
}

foreach name [dict keys $rules] {
  [$block findNet $name] setNonDefaultRule [dict get $rules $name]
}

# The router may rip up and route again a held net. Held wires are compared by
# their shapes, since the router writes back some that it did not move.
set changed_held 0
set listed [open $::env(REPORTS_DIR)/5_eco_fault_held_rerouted.txt w]
foreach name [dict keys $held] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [xc_wire_shapes $wire] ne [dict get $held $name]} {
    puts $listed $name
    incr changed_held
  }
}
close $listed
utl::info FLW 994 "ECO: unchanged nets rerouted [expr {[dict size $retried] + $changed_held}]\
  ([dict size $retried] listed by earlier tries, $changed_held held wires changed by the router)"

# FILL
# The technology LEF has no antenna rules and the kit no diode, so a violation
# stops the stage rather than going to a repair.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_fault_antennas.log]
if {$antenna_nets > 0} {
  utl::error FLW 988 "ECO: $antenna_nets nets break the antenna rules"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
