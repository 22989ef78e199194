# DATABASE
foreach library $::env(XC_LIBERTY) {
  read_liberty $library
}
read_db $::env(XC_ODB)
set block [ord::get_db_block]
set output $::env(XC_OUT)

# TRUNK NETS ONLY
# The partition clock trunk is routed in detail alone, on the guides of the flow's
# own global route. Every other signal net is removed from this copy, so the trunk
# meets no neighbour but itself, and its figures come out a little early against a
# full route.
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
set trunk {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "clk" || [regexp {^clock_(trunk|branch|leaf|pad)_} $name]} {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 970 "trunk net $name has no global-route guides"
    }
    lappend trunk $name
    continue
  }
  odb::dbNet_destroy $net
}
if {[llength $trunk] < 14} {
  utl::error FLW 971 "[llength $trunk] trunk nets found, expected at least 14"
}
detailed_route -output_drc $output.drc -verbose 0 -droute_end_iter $::env(XC_ROUTE_PASSES)
write_db $output.odb

# EXTRACTION
# OpenRCX with the platform's rules, as in the flow's final report, at SS without
# derates, and the clock port driven ideally.
source $::env(PLATFORM_DIR)/setRC.tcl
create_clock -name clk -period 914 [get_ports clk]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output.spef
read_spef $output.spef

# NETS
# Length by layer, vias, resistance, and ground and coupling capacitance from the
# SPEF just written (ohm and pF).
set channel [open $output.spef]
set spef [read $channel]
close $channel
set names [dict create]
foreach {all index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $spef] {
  dict set names $index $name
}
foreach section [lrange [split [string map {"*D_NET " \x01} $spef] \x01] 1 end] {
  set name [dict get $names [string trimleft [lindex $section 0] *]]
  if {$name ni $trunk} {
    continue
  }
  set ground 0.0
  set coupling 0.0
  set resistance 0.0
  set part ""
  foreach line [split $section "\n"] {
    if {[regexp {^\*(CAP|RES|CONN|END)} $line -> part]} {
      continue
    }
    set fields [split [string trim $line]]
    if {$part eq "CAP" && [llength $fields] == 3} {
      set ground [expr {$ground + [lindex $fields 2]}]
    } elseif {$part eq "CAP" && [llength $fields] == 4} {
      set coupling [expr {$coupling + [lindex $fields 3]}]
    } elseif {$part eq "RES" && [llength $fields] == 4} {
      set resistance [expr {$resistance + [lindex $fields 3]}]
    }
  }
  tee -quiet -variable lengths [list report_wire_length -net $name -detailed_route -verbose]
  set layers ""
  foreach {all layer length} [regexp -all -inline {Layer (M\d)\s*:\s*([0-9.]+)um} $lengths] {
    if {$length >= 1.0} {
      append layers [format " %s %.0f" $layer $length]
    }
  }
  set total 0.0
  regexp {wire length: ([0-9.]+)um} $lengths -> total
  set wire [[$block findNet $name] getWire]
  set vias 0
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        incr vias
      }
    }
  }
  set rule [[$block findNet $name] getNonDefaultRule]
  puts [format "NET %s length %.0f um%s vias %d rule %s R %.0f ohm C %.1f fF (coupling %.1f fF)" $name $total \
    $layers $vias [expr {$rule eq "NULL" ? "-" : [$rule getName]}] $resistance \
    [expr {1e3 * ($ground + $coupling)}] [expr {1e3 * $coupling}]]
}

# STAGES
# From the clk port to each partition's clock pin: each buffer's own delay, the wire
# delay to the next pin on the path, and the slew there.
set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == xc_port" *] -filter "name == clk"]
if {[llength $pins] != 6} {
  utl::error FLW 972 "[llength $pins] partition clock pins, expected 6"
}
# Arrivals are read only once the timing graph exists.
report_tns
foreach pin [lsort [lmap pin $pins {get_full_name $pin}]] {
  set stages {}
  set load [get_pins $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    lappend stages [list [get_full_name $cell] $input $driver $load]
    set load $input
  }
  set port_wire [get_property $load arrival_max_rise]
  puts [format "PATH %s port wire %.1f" $pin $port_wire]
  foreach stage [lreverse $stages] {
    lassign $stage name input driver load
    set start [get_property $input arrival_max_rise]
    set end [get_property $driver arrival_max_rise]
    set at [get_property $load arrival_max_rise]
    puts [format "STAGE %-22s cell %5.1f wire %5.1f slew %5.1f at %5.1f" $name [expr {$end - $start}] \
      [expr {$at - $end}] [get_property $load slew_max_rise] $at]
  }
  puts [format "ENTRY %s %.1f" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
