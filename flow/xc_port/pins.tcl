source $::env(XC_ROOT)/flow/xc_port/plan.tcl

# PIN SPREADING
# Pins go on M5 tracks along the north or south die edge, spread evenly over a list of
# x intervals taken end to end.
proc xc_spread_pins {names edge intervals} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : 0.0}]
  set length 0.0
  foreach interval $intervals {
    set length [expr {$length + [lindex $interval 1] - [lindex $interval 0]}]
  }
  set pitch [expr {$length / [llength $names]}]
  if {$pitch < 0.096} {
    utl::error FLW 901 "$edge edge: [llength $names] pins at a pitch of $pitch um"
  }

  set position [expr {$pitch / 2}]
  set interval_index 0
  set interval_start 0.0
  foreach name $names {
    while {$position > $interval_start + [lindex $intervals $interval_index 1] - [lindex $intervals $interval_index 0]} {
      set interval_start [expr {$interval_start + [lindex $intervals $interval_index 1] - [lindex $intervals $interval_index 0]}]
      incr interval_index
    }
    set x [expr {[lindex $intervals $interval_index 0] + $position - $interval_start}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.5} -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc xc_bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

lassign [xc_core] core_left core_bottom core_right core_top

# NORTH EDGE: SHIM LANES
# Inbound and outbound bits alternate, lane 0 to the west of the handshake pins and
# lane 1 to the east.
set north {}
for {set i 0} {$i < 66} {incr i} {
  lappend north "rx_data\[$i\]" "tx_data\[$i\]"
}
lappend north rx_valid rx_round tx_valid tx_round tx_ready
for {set i 66} {$i < 132} {incr i} {
  lappend north "rx_data\[$i\]" "tx_data\[$i\]"
}
xc_spread_pins $north north [list [list $core_left $core_right]]

# SOUTH EDGE: FABRIC
# Plane p sits under macro group p, 4.5 um in from the group's edges. Outbound and
# inbound bits alternate.
set fabric_margin 4.5
set clock_gap 1.0
set die_middle [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] / 2}]
set free {}
set free_left $core_left
for {set p 0} {$p < 3} {incr p} {
  lassign [xc_group_span $p] left right
  set left [expr {$left + $fabric_margin}]
  set right [expr {$right - $fabric_margin}]
  lappend free [list $free_left $left]
  set free_left $right

  set plane {}
  for {set i [expr {66 * $p}]} {$i < 66 * $p + 66} {incr i} {
    lappend plane "fab_out\[$i\]" "fab_in\[$i\]"
  }
  if {$left < $die_middle && $die_middle < $right} {
    xc_spread_pins [lrange $plane 0 65] south [list [list $left [expr {$die_middle - $clock_gap}]]]
    xc_spread_pins [lrange $plane 66 end] south [list [list [expr {$die_middle + $clock_gap}] $right]]
  } else {
    xc_spread_pins $plane south [list [list $left $right]]
  }
}
lappend free [list $free_left $core_right]

# SOUTH EDGE: CLOCK, CONTROL, CONFIGURATION, SCAN
xc_spread_pins {clk} south [list [list [expr {$die_middle - 0.5}] [expr {$die_middle + 0.5}]]]
set control [concat {scan_en scan_mode} [xc_bus scan_in 0 7] {rst_n fab_round fab_swap cfg_req cfg_write} \
  [xc_bus cfg_addr 0 11] [xc_bus cfg_wdata 0 31] {cfg_ack} [xc_bus cfg_rdata 0 31] [xc_bus scan_out 0 7]]
xc_spread_pins $control south $free
