# PARASITICS PER CORNER
# The stock report reads the extracted SPEF once for all corners, and its fast-corner
# hold then came out a few ps from sign-off's. Its read_spef is redirected so that the
# file is read once for each corner.
rename ::read_spef ::xc_read_spef_all
proc ::read_spef {args} {
  foreach corner $::env(CORNERS) {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} [lindex $args end]] 1]
    ::xc_read_spef_all -corner $corner {*}$args
    sta::set_path_divider /
  }
}

# SUPPLY PINS
# Buffers created by the flow's own scripts (SRAM clocks, the top's trunk) are
# dont_touch, and global_connect left their supply pins open. They are tied here.
set block [ord::get_db_block]
global_connect
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] ne "NULL" || ($type ne "POWER" && $type ne "GROUND")} {
      continue
    }
    set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
    if {$net eq "NULL"} {
      utl::error FLW 960 "no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    $iterm connect $net
    $inst setDoNotTouch $held
    incr tied
  }
}
utl::info FLW 961 "supply pins tied by script: $tied"

# INPUT PORT NETS
# The netlist writer gives an input port no assignment to a net of another name, so
# such a net (the scan chains' first nets) would read as undriven. It takes the
# port's name.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    utl::error FLW 962 "input [$bterm getName] is on [$net getName], and its own name is taken"
  }
  utl::info FLW 963 "net [$net getName] renamed [$bterm getName]"
  $net rename [$bterm getName]
}
