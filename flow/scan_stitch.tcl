# SCAN CHAINS
# Chains are stitched by placement after global placement. The flops are cut into
# XC_SCAN_CHAINS slices by x. Without hardened blocks each slice runs north along its
# west half and back south along its east half; with them, each block's chain is
# followed by the flops nearest to its exit (see ORDER). A chain that changes clock, or leaves the level, passes
# a lockup latch clocked by the clock it leaves. The order goes to scan_chains.txt for
# the shift simulation.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(XC_SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

proc xc_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates.
proc xc_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set next [$inst findITerm $input]
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  utl::error FLW 920 "no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Frees a pin from its tie cell or constant, returning the net it was on.
proc xc_release {term} {
  set net [$term getNet]
  $term disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
  }
}

# Returns elements ordered north on the west half of the slice and south on the east half.
proc xc_u_order {elements} {
  set ordered [lsort -integer -index 1 $elements]
  set middle [lindex [lsort -integer [lmap element $elements {lindex $element 0}]] [expr {[llength $elements] / 2}]]
  set west {}
  set east {}
  foreach element $ordered {
    if {[lindex $element 0] < $middle} {
      lappend west $element
    } else {
      lappend east $element
    }
  }
  return [concat $west [lreverse $east]]
}

# ELEMENTS
# {x y kind object clock}: a scan flop, or a chain of a hardened block.
set flops {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lassign [xc_location [$inst findITerm SI]] x y
    lappend flops [list $x $y flop $inst [xc_clock_root [$inst findITerm CLK]]]
  } elseif {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    for {set j 0} {[$master findMTerm "scan_in\[$j\]"] ne "NULL"} {incr j} {
      lassign [xc_location [$inst findITerm "scan_in\[$j\]"]] x y
      lappend blocks [list $x $y block [list $inst $j] [xc_clock_root [$inst findITerm clk]]]
    }
  }
}

# EXIT FLOPS
# A block's chain ends on its exit lockup latch, which leaves only half a cycle for
# the wire to the next flop. Each block chain is therefore followed by the flop of
# the level's main clock nearest to its scan_out pin, taken from all the level's
# flops before they are cut into slices; the rest of its group follows from the
# slice. Chosen within the slice alone, that flop was up to 200 um from the pin
# (routed top of run k: -92.6 ps at SS). Synchronizers' first stages are left out.
set flop_count [llength $flops]
set clock_counts {}
foreach element $flops {
  dict incr clock_counts [lindex $element 4]
}
set level_clock [lindex [lsort -stride 2 -index 1 -integer $clock_counts] end-1]
set exit_flops {}
foreach element $blocks {
  lassign [lindex $element 3] inst j
  lassign [xc_location [$inst findITerm "scan_out\[$j\]"]] x y
  set best -1
  set best_distance -1
  set index 0
  foreach flop $flops {
    if {[lindex $flop 4] eq $level_clock && ![string match *stage_meta* [[lindex $flop 3] getName]]} {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best >= 0} {
    dict set exit_flops [lindex $element 3] [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
}

# SLICES
set flops [lsort -integer -index 0 $flops]
set blocks [lsort -integer -index 0 $blocks]
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set first [expr {$c * [llength $flops] / $chain_count}]
  set last [expr {($c + 1) * [llength $flops] / $chain_count - 1}]
  set slice [lrange $flops $first $last]
  set first [expr {$c * [llength $blocks] / $chain_count}]
  set last [expr {($c + 1) * [llength $blocks] / $chain_count - 1}]
  set block_slice [lrange $blocks $first $last]

  # ORDER
  # Each hardened block's chain is followed by the main clock's flops nearest to its
  # scan_out pin, so that it leaves into a flop of this level beside it rather than
  # into the next block across the die: a block's chain ends on its exit lockup
  # latch, which leaves only half a cycle for the wire that follows. The flops of the
  # less common clocks follow the first block's exit flop, and the main clock's flops
  # follow them, so that every block is entered from a flop of the main clock; they
  # lead where there is no block. A chain of another clock must never reach a block's
  # entry lockup (routed top of run o: a reg_clk chain into u_port0 missed shift hold
  # by 222.6 ps).
  set clocks {}
  foreach element $slice {
    dict incr clocks [lindex $element 4]
  }
  set clock_order [dict keys [lsort -stride 2 -index 1 -integer $clocks]]
  set main_clock [lindex $clock_order end]
  set others {}
  foreach clock [lrange $clock_order 0 end-1] {
    set others [concat $others [xc_u_order [lsearch -all -inline -index 4 -exact $slice $clock]]]
  }
  set remaining [lsearch -all -inline -index 4 -exact $slice $main_clock]
  if {$main_clock eq ""} {
    set remaining {}
  }
  set block_order [xc_u_order $block_slice]
  set chain {}
  if {[llength $block_order] == 0} {
    set chain [concat $others [xc_u_order $remaining]]
  }
  set group_size [expr {[llength $block_order] ? [llength $remaining] / [llength $block_order] : 0}]
  foreach element $block_order {
    lappend chain $element
    lassign [lindex $element 3] inst j
    lassign [xc_location [$inst findITerm "scan_out\[$j\]"]] x y
    if {[dict exists $exit_flops [lindex $element 3]]} {
      set flop [dict get $exit_flops [lindex $element 3]]
      lappend chain $flop
      lassign $flop x y
    }
    if {$element eq [lindex $block_order 0] && [llength $others]} {
      set chain [concat $chain $others]
      lassign [lindex $others end] x y
    }
    set count [expr {$element eq [lindex $block_order end] ? [llength $remaining] : $group_size}]
    for {set k 0} {$k < $count} {incr k} {
      # Nearest flop to the last one taken.
      set best 0
      set best_distance -1
      set index 0
      foreach flop $remaining {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend chain $flop
      lassign $flop x y
    }
  }

  # No chain may end on a synchronizer's first stage: such a flop moves to the front.
  while {[llength $chain] > 1 && [lindex $chain end 2] eq "flop" &&
         [string match *stage_meta* [[lindex $chain end 3] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  lappend chains $chain
}

# STITCH
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
proc xc_bterm_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# written by flow/scan_stitch.tcl: chain, then one element a line (position, kind, name, inverts)"
set lockups 0
for {set c 0} {$c < $chain_count} {incr c} {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  xc_release $scan_in
  xc_release $scan_out
  # Each scan port meets a buffer beside its pin. The first net keeps the port's
  # name, which the netlist writer needs for an input.
  set port_net [odb::dbNet_create $block "scan_in\[$c\]"]
  $scan_in connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$c"]
  $buffer setLocation {*}[xc_bterm_location $scan_in]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_chain_${c}_in"]
  [$buffer findITerm Y] connect $net

  set elements [lindex $chains $c]
  puts $record "chain $c scan_in\[$c\] scan_out\[$c\] elements [llength $elements]"
  set position 0
  set previous_clock ""
  set previous_location {}
  foreach element $elements {
    lassign $element x y kind object clock

    if {$kind eq "block" && $previous_clock ne "" && $clock ne $previous_clock} {
      utl::error FLW 922 "chain $c enters [[lindex $object 0] getName] from a flop of $previous_clock"
    }

    # A lockup latch goes in where the clock changes and ahead of a hardened block.
    # A block's own chains end on a lockup latch, so the flops after it need none.
    if {$previous_clock ne "" && ($clock ne $previous_clock || $kind eq "block")} {
      # Ahead of a block the latch stands beside the block's pin, so that the wire
      # before it may borrow into the low phase and the path after it is short.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$position"]
      if {$kind eq "block"} {
        $latch setLocation $x $y
      } else {
        $latch setLocation {*}$previous_location
      }
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$block findBTerm $previous_clock] getNet]
      set net [odb::dbNet_create $block "scan_chain_${c}_lockup_$position"]
      [$latch findITerm Q] connect $net
      puts $record "$position lockup [$latch getName] 0"
      incr position
      incr lockups
    }

    if {$kind eq "flop"} {
      [$object findITerm SI] connect $net
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${c}_$position"]
        [$object findITerm QN] connect $net
      }
      puts $record "$position flop [$object getName] 1"
      set previous_clock $clock
    } else {
      lassign $object inst j
      set input [$inst findITerm "scan_in\[$j\]"]
      xc_release $input
      $input connect $net
      set output [$inst findITerm "scan_out\[$j\]"]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${c}_$position"]
        $output connect $net
      }
      puts $record "$position block [$inst getName]/scan_in\[$j\] 0"
      # The block's own chain ends on its lockup latch.
      set previous_clock ""
    }
    set previous_location [list $x $y]
    incr position
  }

  # A hardened block's chains leave the level at scan_out, through a last lockup latch.
  if {$previous_clock ne "" && $::env(XC_SCAN_EXIT_LOCKUP)} {
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${c}_$position"]
    $latch setLocation {*}$previous_location
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$block findBTerm $previous_clock] getNet]
    set net [odb::dbNet_create $block "scan_chain_${c}_out"]
    [$latch findITerm Q] connect $net
    puts $record "$position lockup [$latch getName] 0"
    incr lockups
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$c"]
  $buffer setLocation {*}[xc_bterm_location $scan_out]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_chain_${c}_port"]
  [$buffer findITerm Y] connect $net
  $scan_out connect $net
}
close $record

# BLOCK PINS
# The resizer leaves a net alone that has a hardened block's pin on it, so every
# chain pin of a block gets a buffer of its own beside it. The long wire then runs
# between standard cells, where repair buffers it.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffers 0
foreach element $blocks {
  lassign $element x y kind object
  lassign $object inst j
  foreach {pin direction} [list "scan_in\[$j\]" input "scan_out\[$j\]" output] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [xc_location $iterm] pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master "scan_buffer_$buffers"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set local [odb::dbNet_create $block "scan_buffer_${buffers}_net"]
    $iterm disconnect
    $iterm connect $local
    if {$direction eq "input"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $local
    } else {
      [$buffer findITerm A] connect $local
      [$buffer findITerm Y] connect $net
    }
    incr buffers
  }
}

utl::info FLW 921 "scan: $chain_count chains over $flop_count flops and [llength $blocks] block chains, $lockups lockup latches, $buffers block pin buffers"
