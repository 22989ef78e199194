# CLOCK ARRIVALS
# Arrival of the rising edge at every sink, for the whole design and for each
# partition instance. A sink is a register, latch or macro clock pin; a clock gate's
# clock pin is a node of the tree and is left out. Skew is the spread of the sinks'
# arrivals within the scope. Insertion delay and skew describe the tree itself, so the SDC's
# OCV derates are taken off first, and the clock pins are driven ideally in place of
# the SDC's driving cell.
unset_timing_derate
foreach clock [all_clocks] {
  set_drive 0 [get_ports [lmap pin [get_property $clock sources] {get_full_name $pin}]]
}
set reached [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set scopes [dict create all {}]
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    dict set reached [get_full_name $pin] 1
    dict lappend scopes all $arrival
    if {[regexp {^(u_port\d+)/} [get_full_name $pin] -> instance]} {
      dict lappend scopes $instance $arrival
    }
  }
  dict for {scope arrivals} $scopes {
    if {![llength $arrivals]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "CLOCK %s %s sinks %d insertion %.1f earliest %.1f skew %.1f" $name $scope \
      [llength $arrivals] $latest $earliest [expr {$latest - $earliest}]]
  }
}

# A clock pin that no clock reaches would leave the figures short.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "CLOCK UNCLOCKED [llength $unclocked] first [lindex $unclocked 0]"
}

# PARTITION CLOCK PINS
# Only where the partition is a leaf cell with its timing view. In the flat netlist its
# clock pin is hierarchical and carries no arrival.
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ne "xc_port" || [get_property $cell is_hierarchical]} {
    continue
  }
  set pin [get_pins [get_full_name $cell]/clk]
  puts [format "ENTRY %s %s" [get_full_name $cell] [get_property $pin arrival_max_rise]]
}
