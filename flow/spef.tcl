# SPEF HIERARCHY DIVIDER
# The flow's SPEF files use '/' as the divider, sign-off's '|'. Read with OpenSTA's
# default '/', a file with '|' leaves the nets inside modules without parasitics
# (854 drivers unannotated on build t, against 384 with the right divider), so every
# read takes the divider from the file's header.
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
