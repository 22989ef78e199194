# SPEF HIERARCHY DIVIDER
# OpenRCX writes '|' as the divider of its SPEF. Read with OpenSTA's default '/', the
# nets inside modules keep no parasitics: on build t 854 drivers were left without
# them and 127 in part, 384 with the file's own divider (nets without wires). Every
# read therefore takes the divider from the file's header.
proc xc_read_spef {args} {
  set file [lindex $args end]
  if {[catch {exec grep -m1 {^\*DIVIDER} $file} header]} {
    error "$file: no *DIVIDER line"
  }
  sta::set_path_divider [lindex $header 1]
  set failed [catch {read_spef {*}$args} message]
  sta::set_path_divider /
  if {$failed} {
    error $message
  }
}
