set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK TRUNK
# From a buffer under the clk pin on the north edge to the middle of the spine, then
# to each column in two stages: 225 um west and east to the outer columns, and
# 112 um east and back for the middle column, so that every column has the same
# wire and the same cells at every corner. Each column tap feeds a buffer beside the
# clock pin of the partition above and below it. SLVT BUFx16f, which reach the pins
# about 49 ps earlier than LVT at SS.
source $::env(XC_ROOT)/flow/xc_top/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::xc_trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set port_net [[$block findBTerm clk] getNet]

proc xc_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $::xc_trunk_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

lassign [xc_spine] spine_bottom spine_top
set middle_y [expr {($spine_bottom + $spine_top) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# DROP TO THE SPINE
# Global route never took the drop over u_port1 on M7. It went east along the north
# channel, down the channel between u_port1 and u_port2 and back west along the
# spine, 374 um with no buffer (run t: 99 ps of Elmore delay, 347.6 ps of slew at
# the centre buffer at SS). The drop now follows that path in three stages, with a
# buffer at each end of the channel.
set north_row {}
foreach {column entry} [xc_partition_plan] {
  if {[lindex $entry 2] eq "R0"} {
    lappend north_row [lindex $entry 0]
  }
}
set north_row [lsort -real $north_row]
set partition_width [lindex [xc_partition_size] 0]
set channel_x ""
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
  set middle [expr {($west + $partition_width + $east) / 2}]
  if {$channel_x eq "" && $middle > $centre_x} {
    set channel_x $middle
  }
}
if {$channel_x eq ""} {
  utl::error FLW 962 "no channel east of the clk pin"
}
set north_y [expr {[ord::dbu_to_microns [$pin_box yMin]] - 4.0}]

# SEPARATE RUNS ALONG THE SPINE
# Three runs of about 110 um lie between the centre and the east column's first
# branch buffer: the drop's last run, the centre net towards the east column and the
# middle column's run back to its tap. At one height they were routed on neighbouring
# M6 tracks, and their coupling put the middle column's pins 25 to 42 ps and the east
# column's 12 to 26 ps after the west column's (pb1's clock nets routed alone). The
# drop's last run and the centre buffer stand 20 um north of the spine's middle, and
# the middle column's run 20 um south of it, so that each run has a gcell row of its
# own.
set drop_y [expr {$middle_y + 20.0}]
set return_y [expr {$middle_y - 20.0}]
set net [xc_clock_buffer clock_trunk_0 $centre_x $north_y $port_net]
set net [xc_clock_buffer clock_trunk_1 $channel_x $north_y $net]
set drop_net [xc_clock_buffer clock_trunk_2 $channel_x $drop_y $net]
set centre_net [xc_clock_buffer clock_trunk_centre $centre_x $drop_y $drop_net]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xc_port"} {
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    dict lappend partitions [expr {round([ord::dbu_to_microns $pin_x])}] [list $inst [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  }
}
set column 0
foreach tap_x [lsort -real [dict keys $partitions]] {
  if {abs($tap_x - $centre_x) > 50.0} {
    set first_x [expr {($centre_x + $tap_x) / 2}]
    set branch_y $middle_y
  } else {
    set first_x [expr {$tap_x + 112.0}]
    set branch_y $return_y
  }
  set net [xc_clock_buffer clock_branch_${column}_1 $first_x $branch_y $centre_net]
  set net [xc_clock_buffer clock_branch_${column}_2 $tap_x $branch_y $net]
  foreach entry [dict get $partitions $tap_x] {
    lassign $entry inst pin_x pin_y
    set offset [expr {$pin_y > $middle_y ? -2.0 : 2.0}]
    set leaf [xc_clock_buffer clock_leaf_[$inst getName] $pin_x [expr {$pin_y + $offset}] $net]
    [$inst findITerm clk] connect $leaf
  }
  incr column
}
set_dont_touch [get_cells {clock_trunk_* clock_branch_* clock_leaf_*}]

# TRUNK WIRES
# The trunk's nets keep their neighbours a track away (double spacing, as the tree
# builder gives its own root nets). Double width was left out: the platform's
# extraction rules hold one width a layer and gave a double-width M6 run the
# resistance of a single one, and on M2 to M5 the router left 136 RECTONLY
# violations at vias and pin stubs after two passes (pb1's clock nets routed alone).
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|branch)_} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
  }
}

# REGISTER TREE ROOT
# The tree builder hangs the top's register tree on the port net, which then ran
# from the pin down to the spine with no buffer (265 ps and 671 ps of slew at SS on a
# trial of the release build). The register tree takes the drop's last net instead,
# beside the trunk's centre buffer, so that the port drives the buffer under the pin
# only. The entry lockup latches ahead of the partitions' scan inputs stay on this
# tree like the other registers.

foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_trunk_0"} {
    $iterm disconnect
    $iterm connect $drop_net
  }
}
estimate_parasitics -placement

# LEAF SPREAD
# The tree builder's sink clustering bounds no leaf's extent. One BUFx8 leaf of run x
# drove four registers 129 um apart, and its far register read 63.1 ps of clock slew
# at TT against sign-off's 60 ps. Fixed cluster settings (CTS_CLUSTER_SIZE,
# CTS_CLUSTER_DIAMETER) spread leaves further, up to 188 um. A clock buffer that
# drives only sinks spread over more than XC_LEAF_SPREAD_UM (half perimeter) is
# split in rounds. Its sinks are cut in two at the median along the longer side, and
# the half away from the buffer gets a copy of it at that half's centre, on the same
# input net.
proc xc_sink_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set spread_limit [expr {$::env(XC_LEAF_SPREAD_UM) * $dbu}]
set splits 0
for {set round 1} {$round <= 4} {incr round} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    # The builder's dummy loads drive nothing and stay on the buffer.
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } elseif {$output eq "NULL" || [$output getNet] ne "NULL"} {
        set sinks {}
        break
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    lassign [xc_sink_box $sinks] left bottom right top
    if {($right - $left) + ($top - $bottom) > $spread_limit} {
      lappend leaves [list $inst $sinks [expr {$right - $left >= $top - $bottom ? 0 : 1}]]
    }
  }
  if {![llength $leaves]} {
    break
  }
  foreach leaf $leaves {
    lassign $leaf inst sinks axis
    set ordered {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend ordered [list [expr {$axis == 0 ? $x : $y}] $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]
    lassign [$inst getLocation] buffer_x buffer_y
    set buffer_at [expr {$axis == 0 ? $buffer_x : $buffer_y}]
    set near [lrange $ordered 0 [expr {$half - 1}]]
    set far [lrange $ordered $half end]
    if {abs([lindex $near end 0] - $buffer_at) > abs([lindex $far 0 0] - $buffer_at)} {
      lassign [list $far $near] near far
    }
    set moved {}
    foreach entry $far {
      lappend moved [lindex $entry 1]
    }
    lassign [xc_sink_box $moved] left bottom right top
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$round]
    $copy setLocation [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set output [odb::dbNet_create $block [$inst getName]_split_${round}_net]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    incr splits
  }
}
utl::info FLW 958 "leaf spread: $splits clock buffers added for leaves over $::env(XC_LEAF_SPREAD_UM) um"
estimate_parasitics -placement

# HIERARCHY BALANCE
# The partitions' registers follow their pin by the abstract's own insertion; its
# max arc at the slow corner stands for them. The min arc is the earliest sink: the
# routed partition's arcs read 201.6 and 304.1 ps, and its registers' mean at
# sign-off 302.4 ps. The mean of the two arcs put the partitions 50 ps early, so on
# the routed top of run o they launched 71 ps after the top registers' mean, and the
# shim outputs, budgeted from that mean, missed by 46.5 ps.
# The earlier of the two trees, registers or partitions, is delayed at its root by
# a chain of buffers, to bring the means within one buffer of each other.
proc xc_late_arrival {pin} {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [$path arrival]
}
# PARTITION PIN EQUALIZATION
# The middle column's two branch stages stand at the centre with no wire, so on
# run p its pins were clocked 42 to 64 ps before the outer columns' (299 against
# 341 to 363 ps at SS, routed). A column earlier than the latest by more than 5 ps
# gets SLVT BUFx4 stages between its last branch buffer and its two leaf buffers,
# sized from the measured delay of a stage.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set columns [dict create]
foreach inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {
    set tap [[$inst findITerm A] getNet]
    set partition [string range [$inst getName] [string length clock_leaf_] end]
    dict lappend columns [$tap getName] [list $inst [get_pins $partition/clk]]
  }
}

proc xc_column_arrival {members} {
  set arrivals {}
  foreach member $members {
    lappend arrivals [xc_late_arrival [lindex $member 1]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc xc_set_pads {tap members count} {
  upvar block block pad_master pad_master
  set net [$block findNet $tap]
  for {set k 1} {[set pad [$block findInst clock_pad_${tap}_$k]] ne "NULL"} {incr k} {
    odb::dbInst_destroy $pad
    odb::dbNet_destroy [$block findNet clock_pad_${tap}_${k}_net]
  }
  lassign [[$net getFirstOutput] getAvgXY] found x y
  for {set k 1} {$k <= $count} {incr k} {
    set pad [odb::dbInst_create $block $pad_master clock_pad_${tap}_$k]
    $pad setLocation [expr {round($x)}] [expr {round($y + 1080 * $k)}]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [odb::dbNet_create $block clock_pad_${tap}_${k}_net]
    $net setSigType CLOCK
    [$pad findITerm Y] connect $net
  }
  foreach member $members {
    set input [[lindex $member 0] findITerm A]
    $input disconnect
    $input connect $net
  }
}

estimate_parasitics -placement
set stage_delay 25e-12
set pads [dict create]
dict for {tap members} $columns {
  dict set pads $tap 0
}
foreach round {1 2 3} {
  set arrivals [dict create]
  dict for {tap members} $columns {
    dict set arrivals $tap [xc_column_arrival $members]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set changed 0
  dict for {tap members} $columns {
    set gap [expr {$latest - [dict get $arrivals $tap]}]
    set count [expr {[dict get $pads $tap] + int(round($gap / $stage_delay))}]
    if {$gap > 5e-12 && $count != [dict get $pads $tap]} {
      xc_set_pads $tap $members $count
      dict set pads $tap $count
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  # The stage delay from the first padded column, for the next round.
  dict for {tap members} $columns {
    set count [dict get $pads $tap]
    if {$round == 1 && $count > 0} {
      set stage_delay [expr {([xc_column_arrival $members] - [dict get $arrivals $tap]) / $count}]
      utl::info FLW 956 [format "pin equalization: %.1f ps a stage" [expr {1e12 * $stage_delay}]]
      break
    }
  }
}
dict for {tap members} $columns {
  utl::info FLW 957 [format "pin equalization: %s pins at %.1f ps after %d stages" $tap \
    [expr {1e12 * [xc_column_arrival $members]}] [dict get $pads $tap]]
}
if {[llength [get_cells -quiet clock_pad_*]]} {
  set_dont_touch [get_cells clock_pad_*]
}

set library [lsearch -inline -glob $::env(SLOW_LIB_FILES) */xc_port_slow.lib]
set text [read [set channel [open $library]]]
close $channel
set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}
if {![regexp $pattern $text -> value]} {
  utl::error FLW 950 "$library has no max_clock_tree_path arc"
}
set internal [expr {1e-12 * $value}]
proc xc_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc xc_means {} {
  upvar internal internal
  set partition_arrivals {}
  foreach pin [get_pins u_port*/clk] {
    lappend partition_arrivals [expr {[xc_late_arrival $pin] + $internal}]
  }
  set register_arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [xc_late_arrival $pin]
    if {$arrival ne ""} {
      lappend register_arrivals $arrival
    }
  }
  return [list [xc_mean $partition_arrivals] [xc_mean $register_arrivals]]
}

lassign [xc_means] partition_mean register_mean
utl::info FLW 951 [format "clock means before balance: partitions %.1f ps, registers %.1f ps" \
  [expr {1e12 * $partition_mean}] [expr {1e12 * $register_mean}]]

# The delay chain goes between the drop's last buffer and the earlier tree's
# first buffer, spread along the wire towards it. A first chain at a nominal 25 ps a stage gives
# each stage's real delay, from which the second chain is sized.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set early_loads {}
foreach iterm [$drop_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {($partition_mean < $register_mean) == ($name eq "clock_trunk_centre")} {
    lappend early_loads $iterm
  }
}
lassign [[lindex $early_loads 0] getAvgXY] found end_x end_y
# The chain starts in the middle of the spine below the clk pin: no buffer can stand
# over u_port1, and at the spine's north edge the chain took the sites of that
# partition's fabric pin buffers, and global route overflowed there (run r).
set start_x [expr {round($centre_x * $dbu)}]
set start_y [expr {round(($middle_y + 10.0) * $dbu)}]

proc xc_balance_chain {count} {
  upvar block block drop_net drop_net delay_master delay_master early_loads early_loads
  upvar start_x start_x start_y start_y end_x end_x end_y end_y
  set net $drop_net
  for {set k 1} {$k <= $count} {incr k} {
    set buffer [odb::dbInst_create $block $delay_master clock_balance_$k]
    set fraction [expr {double($k) / ($count + 1)}]
    $buffer setLocation [expr {round($start_x + $fraction * ($end_x - $start_x))}] \
      [expr {round($start_y + $fraction * ($end_y - $start_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_balance_${k}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $early_loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc xc_remove_chain {count} {
  upvar block block drop_net drop_net early_loads early_loads
  foreach iterm $early_loads {
    $iterm disconnect
    $iterm connect $drop_net
  }
  for {set k 1} {$k <= $count} {incr k} {
    odb::dbInst_destroy [$block findInst clock_balance_$k]
    odb::dbNet_destroy [$block findNet clock_balance_${k}_net]
  }
}


set gap [expr {abs($partition_mean - $register_mean)}]
set count [expr {int(round($gap / 25e-12))}]
if {$count > 0} {
  xc_balance_chain $count
  estimate_parasitics -placement
  lassign [xc_means] partition_trial register_trial
  set stage_delay [expr {abs(($partition_trial - $register_trial) - ($partition_mean - $register_mean)) / $count}]
  xc_remove_chain $count
  set count [expr {int(round($gap / $stage_delay))}]
  utl::info FLW 954 [format "clock balance: %.1f ps a stage" [expr {1e12 * $stage_delay}]]
  xc_balance_chain $count
}
if {$count > 0} {
  set_dont_touch [get_cells clock_balance_*]
}
estimate_parasitics -placement
utl::info FLW 952 [format "clock balance: %d buffers ahead of the %s" $count \
  [expr {$partition_mean < $register_mean ? "partition trunk" : "register tree"}]]
detailed_placement
estimate_parasitics -placement
lassign [xc_means] partition_mean register_mean
utl::info FLW 953 [format "clock means after balance: partitions %.1f ps, registers %.1f ps" \
  [expr {1e12 * $partition_mean}] [expr {1e12 * $register_mean}]]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is
# built, so the constraints are read again before timing repair. SDC_FILE is unset
# by this stage, hence the flow's own name for it.
read_sdc $::env(XC_SDC_FILE)

# BOUNDARY HOLD MARGIN (flow only)
# A partition view holds one clock-to-output table per corner, lying between the
# routed partition's early and late arrivals: at FF, fab_out[44] reads 224 ps in the
# view against 208 ps early and 242 ps late in the partition itself (5 fF load). Flat
# timing of the routed top of run k found hold 36 to 44 ps worse than sign-off's
# timing on the views, on partition outputs into top registers (fab_out into plane
# input registers, cfg_rdata into the register port) and on a top input into a
# partition (tx3_ready). Here, in the flow only, the top registers that capture a
# partition's functional output get 40 ps more hold uncertainty, so that hold
# repair covers what the view hides. Sign-off reads the project's SDC, which has
# none of this.
# The capturing registers are found in the database: from each partition output
# other than scan_out, through combinational cells, to the first cell with a clock
# pin. Left out:
# - the partitions' own clock pins: with them, every top input into a partition
#   (rx_data above all, 5,263 endpoints from -86.8 ps) took hold buffers until the
#   repair stopped at its buffer limit (10,560 buffers, RSZ-0060), so the top inputs
#   into partitions keep the plain margin and their flat figure stays open;
# - registers whose scan input a partition's scan_out drives (the chains' exit
#   flops): their scan path holds half a cycle of setup, and in the same trial the
#   repair could not add delay there (stuck at -20.9 ps).
set boundary_clock_pins {}
set frontier {}
set exit_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xc_port"} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[string match scan_out* [[$iterm getMTerm] getName]]} {
        # Through the chain pin's buffers to the first cell with a clock pin.
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
          set net [lindex $nets end]
          set nets [lrange $nets 0 end-1]
          foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {![$sink isInputSignal] || [[$cell getMaster] getName] eq "xc_port"} {
              continue
            }
            if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
              dict set exit_flops [$cell getName] 1
            } else {
              foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend nets [$output getNet]
                }
              }
            }
          }
        }
      } else {
        lappend frontier [$iterm getNet]
      }
    }
  }
}
set seen {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "xc_port" || [dict exists $exit_flops [$inst getName]]} {
      continue
    }
    if {[$master findMTerm CLK] ne "NULL"} {
      lappend boundary_clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
set boundary_clock_pins [lsort -unique $boundary_clock_pins]

# A pin's own uncertainty replaces its clock's for setup as well as hold, so these
# pins are given the clock's setup uncertainty again. With the hold value alone,
# every setup check at them, and every port budget that counts from one of them,
# read 30 ps better here than in sign-off (run aa: tx1_data[32] +23.8 ps in the
# flow against -5.9 ps in sign-off, at the reference register
# u_plane2/g_column[0].input_block[0][56]).
set_clock_uncertainty -setup 30 $boundary_clock_pins
set_clock_uncertainty -hold 48 $boundary_clock_pins
utl::info FLW 955 "boundary hold margin: 40 ps more hold uncertainty at [llength $boundary_clock_pins] clock pins ([dict size $exit_flops] chain exit cells left out)"

estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement
