set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER TREE
# Buffered nets below the clock port, clock gates excluded.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL"} {
      lappend tree_nets $next
      lappend pending $next
    }
  }
}

proc xc_late_arrival {pin} {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}

proc xc_distance {iterm x y} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}

# SRAM CLOCKS
# Each macro gets an LVT buffer beside its clock pins, fed from the register tree
# net that clocks the macro at the mean arrival of the registers that drive its
# inputs. The 50 ps hold of the macro inputs is met by delay cells in the pin
# channels. Clocking the macros 40 ps early instead (builds to p) spent half of the
# 80 ps skew limit on the offset.
set lead 0.0
set reach [expr {60 * $dbu}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_clocks {}
set index 0
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  set inst [sta::sta_to_db_inst $macro]
  set registers [get_fanin -to [get_pins -of_objects $macro -filter "direction == input"] \
    -startpoints_only -only_cells -flat]
  set arrivals {}
  foreach register $registers {
    foreach pin [get_pins -of_objects $register] {
      if {[get_property $pin is_register_clock]} {
        set arrival [xc_late_arrival $pin]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
  }
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin lib_pin_name] eq "rclk"} {
      set clock_pin $pin
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 920 "[$inst getName]: no clocked register drives the macro"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]

  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set x [expr {$x + ([$inst getOrient] eq "MY" ? 1 : -1) * 1.5 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $net
  }

  set candidates {}
  foreach tree_net $tree_nets {
    set near 0
    foreach iterm [$tree_net getITerms] {
      if {[xc_distance $iterm $x $y] < $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set driver [$tree_net getFirstOutput]
    set arrival [xc_late_arrival [get_pins [[$driver getInst] getName]/Y]]
    if {$arrival ne ""} {
      lappend candidates [list $arrival $tree_net]
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 921 "[$inst getName]: no register tree net within reach"
  }
  dict set sram_clocks $index [list $inst $buffer $target $candidates 20e-12 NULL $clock_pin]
  incr index
}

# Two rounds: the first takes a nominal buffer and wire delay, the second each
# macro's own delay from its buffer input, as measured after the first.
foreach round {1 2} {
  dict for {index entry} $sram_clocks {
    lassign $entry inst buffer target candidates offset chosen clock_pin
    set best ""
    foreach candidate $candidates {
      lassign $candidate arrival tree_net
      set error [expr {abs($arrival + $offset - $target)}]
      if {$best eq "" || $error < $best} {
        set best $error
        set chosen $tree_net
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne $chosen} {
      $input disconnect
      $input connect $chosen
    }
    dict set sram_clocks $index [list $inst $buffer $target $candidates $offset $chosen $clock_pin]
  }
  estimate_parasitics -placement
  dict for {index entry} $sram_clocks {
    lassign $entry inst buffer target candidates offset chosen clock_pin
    set driver [$chosen getFirstOutput]
    set start [xc_late_arrival [get_pins [[$driver getInst] getName]/Y]]
    set macro_arrival [xc_late_arrival $clock_pin]
    dict set sram_clocks $index [list $inst $buffer $target $candidates [expr {$macro_arrival - $start}] $chosen $clock_pin]
    if {$round == 2} {
      utl::info FLW 922 [format "%s: clock %.1f ps, target %.1f ps, from %s" [$inst getName] \
        [expr {1e12 * $macro_arrival}] [expr {1e12 * $target}] [$chosen getName]]
    }
  }
}
set_dont_touch [get_cells sram_clock_buffer_*]
source $::env(XC_ROOT)/flow/clock_balance.tcl
xc_balance_leaves
xc_place_port_latches
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair. SDC_FILE is unset
# by this stage, hence the flow's own name for it.
read_sdc $::env(XC_SDC_FILE)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement
