# PARTITION ROWS
# Two rows of three partitions around the spine. The north row is placed R0 and the
# south row MX, so every fabric edge faces the spine. The spine height comes from
# the column cut's routing; the rest of the height and width goes to equal channels.
set ::xc_spine_height 85.0

proc xc_partition_size {} {
  set master [[ord::get_db] findMaster xc_port]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Returns port number -> {x y orientation}.
proc xc_partition_plan {} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die xMax]]
  set die_height [ord::dbu_to_microns [$die yMax]]
  lassign [xc_partition_size] width height
  set column_gap [expr {($die_width - 3 * $width) / 4}]
  set row_gap [expr {($die_height - 2 * $height - $::xc_spine_height) / 2}]
  if {$column_gap > 12.0 || $row_gap > 12.0 || $column_gap < 0 || $row_gap < 0} {
    utl::error FLW 930 "channels of $column_gap and $row_gap um"
  }

  set plan {}
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$column_gap + $column * ($width + $column_gap)}]
    dict set plan $column [list $x [expr {$die_height - $row_gap - $height}] R0]
    dict set plan [expr {$column + 3}] [list $x $row_gap MX]
  }
  return $plan
}

# Spine bottom and top.
proc xc_spine {} {
  lassign [xc_partition_size] width height
  set south [lindex [dict get [xc_partition_plan] 3] 1]
  set north [lindex [dict get [xc_partition_plan] 0] 1]
  return [list [expr {$south + $height}] $north]
}
