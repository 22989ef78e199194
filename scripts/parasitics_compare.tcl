# Times one routed database at SS twice, on the global-route estimate from the
# routes stored in it and on its extracted SPEF, and prints what moved between the
# two: worst setup and TNS, wire capacitance by net type, register clock arrivals
# and the slack of the worst endpoints.
#
#   DB=... SDC=... SPEF=... [COUNT=300] openroad -exit scripts/parasitics_compare.tcl

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$library
  }
}
read_liberty $nldm/fakeregfile_64x64.lib

# DESIGN
read_db $::env(DB)
if {![grt::have_routes]} {
  utl::error FLW 980 "$::env(DB) holds no global routes"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 300}]

proc record {label} {
  global count
  set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set scene [sta::cmd_scene]
  set caps {signal 0.0 clock 0.0}
  foreach net [get_nets -hierarchical *] {
    set type [[sta::sta_to_db_net $net] getSigType]
    if {$type eq "SIGNAL" || $type eq "CLOCK"} {
      dict set caps [string tolower $type] [expr {[dict get $caps [string tolower $type]] + [$net wire_capacitance $scene max]}]
    }
  }
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end
  set report [sta::redirect_string_end]
  set slacks {}
  foreach line [split $report "\n"] {
    set words [regsub -all {\((VIOLATED|MET)\)} $line ""]
    if {[llength $words] < 4} {
      continue
    }
    set slack [lindex $words end]
    if {[string is double -strict $slack] && [string is double -strict [lindex $words end-1]]} {
      dict set slacks [lindex $words 0] $slack
    }
  }
  if {[dict size $slacks] == 0} {
    utl::error FLW 981 "$label: no endpoint read from the path report:\n[string range $report 0 400]"
  }
  puts [format "%s: worst setup %.1f ps, TNS %.1f ps, wire capacitance %.2f pF signal, %.2f pF clock" \
    $label $worst $total \
    [expr {1e12 * [dict get $caps signal]}] [expr {1e12 * [dict get $caps clock]}]]
  return [list $arrivals $slacks]
}

# TWO PARASITICS
estimate_parasitics -global_routing
lassign [record estimate] estimate_arrivals estimate_slacks
source $::env(XC_ROOT)/flow/spef.tcl
xc_read_spef $::env(SPEF)
lassign [record extracted] extracted_arrivals extracted_slacks

# CLOCK ARRIVALS
set moves {}
dict for {pin arrival} $extracted_arrivals {
  lappend moves [expr {$arrival - [dict get $estimate_arrivals $pin]}]
}
set moves [lsort -real $moves]
set pins [llength $moves]
puts [format "clock pins: %d, extracted minus estimate %.1f to %.1f ps, median %.1f ps" $pins \
  [lindex $moves 0] [lindex $moves end] [lindex $moves [expr {$pins / 2}]]]

# WORST ENDPOINTS
set common 0
set loss 0.0
dict for {endpoint slack} $extracted_slacks {
  if {[dict exists $estimate_slacks $endpoint]} {
    incr common
    set loss [expr {$loss + [dict get $estimate_slacks $endpoint] - $slack}]
  }
}
if {$common == 0} {
  utl::error FLW 982 "no endpoint among the worst $count of both parasitics"
}
puts [format "worst %d endpoints: %d in both lists, extracted %.1f ps worse on average" \
  $count $common [expr {$loss / $common}]]
