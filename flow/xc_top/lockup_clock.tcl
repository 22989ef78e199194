# ENTRY LOCKUP CLOCKS
# The lockup latch ahead of each partition scan input is clocked from the leaf
# buffer beside that partition's clock pin, not from the register tree. The latch
# opens at the falling edge and the partition's first flop captures at the next
# rising edge, so the path has half a period plus the difference of the two clocks.
# On the register tree the latch opened about 350 ps after the partition's clock
# pin (register tree about 650 ps, partition pins about 300 ps at SS), and the half
# period was short by up to 63 ps (routed top of run h, u_port4/scan_in[1]). On the
# leaf net the latch follows the partition's own clock. Hold stays safe on both
# sides: the top flop that feeds the latch is clocked about 350 ps after the latch
# closes, and the latch opens half a period after the partition's capture edge.
#
# The latches stand at the partition's scan inputs, about 110 um from its clock pin,
# so they get a buffer of their own beside them: on the leaf net itself their clock
# pins saw 130 ps of slew at TT (routed top of run o).
#
# xc_reclock_entry_lockups moves the latches' clock pins and returns the nets whose
# pins changed.
proc xc_entry_lockup_driver {net} {
  # The latch that drives a partition scan input, through any buffers between.
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match DLLx1_ASAP7_75t_* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc xc_reclock_entry_lockups {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set changed {}
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xc_port"} {
      continue
    }
    set leaf [[$inst findITerm clk] getNet]
    if {$leaf eq "NULL"} {
      utl::error FLW 960 "[$inst getName]/clk is on no net"
    }
    set latches {}
    foreach iterm [$inst getITerms] {
      if {![string match {scan_in*} [[$iterm getMTerm] getName]]} {
        continue
      }
      set latch [xc_entry_lockup_driver [$iterm getNet]]
      if {$latch ne ""} {
        lappend latches $latch
      }
    }
    if {[llength $latches] == 0} {
      continue
    }

    set name clock_lockup_[$inst getName]
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      set x 0
      set y 0
      foreach latch $latches {
        lassign [$latch getLocation] latch_x latch_y
        incr x $latch_x
        incr y $latch_y
      }
      set buffer [odb::dbInst_create $block $buffer_master $name]
      $buffer setLocation [expr {$x / [llength $latches]}] [expr {$y / [llength $latches]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $leaf
      set local [odb::dbNet_create $block ${name}_net]
      $local setSigType CLOCK
      [$buffer findITerm Y] connect $local
      lappend changed $leaf $local
    }
    set local [[$buffer findITerm Y] getNet]
    foreach latch $latches {
      set clock_pin [$latch findITerm CLK]
      set old [$clock_pin getNet]
      if {$old eq $local} {
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $local
      lappend changed $old $local
      incr moved
    }
  }
  utl::info FLW 961 "entry lockups: $moved latches moved to a buffer on their partition's clock leaf"
  return [lsort -unique $changed]
}
