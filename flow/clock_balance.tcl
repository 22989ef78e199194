# LEAF BALANCE
# The tree builder balances by wire length. On build p its registers were clocked
# between 261 and 361 ps at the slow corner with placement parasitics, the gated
# u_config registers earliest and the north-east leaves latest. Every group of
# registers on one driver that arrives more than xc_balance_window before the
# register mean gets a delay buffer between the driver and the group. Late leaves
# stay as built. The figures are judged with placement parasitics and the clock
# wires on M5.
set ::xc_balance_window 20e-12
set ::xc_balance_reach 40.0

proc xc_pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 933 "clock balance: no timing pin $name"
  }
  return [xc_late_arrival $pin]
}

proc xc_iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc xc_clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc xc_clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Clock tree nodes below the port: buffers and clock gates, each with its gate
# domain (the nearest clock gate above it, or root).
proc xc_clock_nodes {} {
  set block [ord::get_db_block]
  set nodes [dict create]
  set pending [list [list [[$block findBTerm clk] getNet] root]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net domain
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [$iterm getMTerm] eq [[xc_clock_input $inst] getMTerm]} {
        set inner [$inst getName]
      } elseif {[string match BUF* $master] || [string match CLKBUF* $master]} {
        set inner $domain
      } else {
        continue
      }
      set output [[xc_clock_output $inst] getNet]
      dict set nodes [$inst getName] [list $inst $domain $net $output]
      if {$output ne "NULL"} {
        lappend pending [list $output $inner]
      }
    }
  }
  return $nodes
}

proc xc_mean_arrival {iterms} {
  set arrivals {}
  foreach iterm $iterms {
    set arrival [xc_pin_arrival $iterm]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc xc_register_mean {} {
  set pins [all_registers -clock clk -edge_triggered -clock_pins]
  set arrivals {}
  foreach pin $pins {
    set arrival [xc_late_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Early registers get an LVT BUFx8 between their driver and them, one a round; a
# driver that also feeds buffers or gates keeps those.
proc xc_delay_round {target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set added 0
  dict for {name entry} [xc_clock_nodes] {
    lassign $entry inst domain input_net output_net
    if {[string match sram_clock_buffer_* $name] || $output_net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set mean [xc_mean_arrival $sinks]
    if {$mean eq "" || $target - $mean <= $::xc_balance_window} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block $master clock_delay_$::xc_delay_index]
    $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_delay_${::xc_delay_index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    utl::info FLW 931 [format "clock balance: delay buffer after %s for %d registers (%.1f ps)" $name \
      [llength $sinks] [expr {1e12 * $mean}]]
    incr ::xc_delay_index
    incr added
  }
  estimate_parasitics -placement
  return $added
}

proc xc_balance_leaves {} {
  set ::xc_delay_index 0
  set target [xc_register_mean]
  utl::info FLW 932 [format "clock balance: register mean %.1f ps" [expr {1e12 * $target}]]
  foreach round {1 2 3 4} {
    if {![xc_delay_round $target]} {
      break
    }
  }
  utl::info FLW 934 [format "clock balance: %d delay buffers, register mean %.1f ps" $::xc_delay_index \
    [expr {1e12 * [xc_register_mean]}]]
  set_dont_touch [get_cells -quiet clock_delay_*]
}

# PORT LATCHES
# A chain's exit lockup latch is a port register, which sign-off holds within 5% of
# the period of the register mean. On build p one stood on a late north-east leaf at 47.8 ps. Each
# latch that drives a port takes the leaf net within reach whose nearest register
# arrival is closest to the mean.
proc xc_place_port_latches {} {
  set target [xc_register_mean]
  set nodes [xc_clock_nodes]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    # The port may stand behind repair buffers and the flow's output buffer.
    set net [[$inst findITerm Q] getNet]
    set reaches_port 0
    for {set depth 0} {$net ne "NULL" && $depth < 6} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set reaches_port 1
        break
      }
      set next NULL
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$load getMaster] getName]]} {
          set next [[$load findITerm Y] getNet]
        }
      }
      set net $next
    }
    if {!$reaches_port} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [xc_iterm_xy $clock_pin] x y
    set best ""
    set best_error ""
    dict for {name entry} $nodes {
      lassign $entry node domain input_net output_net
      if {$domain ne "root" || $output_net eq "NULL" || [string match ICG* [[$node getMaster] getName]]} {
        continue
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK" || [$iterm getInst] eq $inst} {
          continue
        }
        lassign [xc_iterm_xy $iterm] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $::xc_balance_reach} {
          continue
        }
        set arrival [xc_pin_arrival $iterm]
        if {$arrival ne "" && ($best eq "" || abs($arrival - $target) < $best_error)} {
          set best $output_net
          set best_load [$iterm getInst]
          set best_error [expr {abs($arrival - $target)}]
        }
        break
      }
    }
    if {$best eq ""} {
      utl::warn FLW 935 "[$inst getName]: no register leaf within reach"
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    # The latch moves beside the register whose arrival chose the leaf. Left in
    # place, up to 40 um from it, scan_lockup_6_810 of build s was clocked 46.5 ps
    # after the mean, with 83 ps of slew at TT.
    lassign [$best_load getLocation] load_x load_y
    $inst setLocation $load_x $load_y
    $inst setPlacementStatus PLACED
    utl::info FLW 936 [format "port latch %s on %s, about %.1f ps from the mean" [$inst getName] \
      [$best getName] [expr {1e12 * $best_error}]]
  }
  estimate_parasitics -placement
}
