# no cell stands between the slices at their height, since its wires to the strip, the north band or the
# west region would cross a slice, over which the top has only M7, running north to south; the rows there and
# their tap cells go, so that repeaters that repair sets over a slice are legalised into the strip or the north
# band (runs/top-grt-4.rst). A placement blockage would do the same, but the global placer counts its area
# into every region's and stops.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hiz_slice"} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns [lsort -integer -index 0 $columns]

proc inside {box channel} {
  lassign $channel x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}

for {set index 1} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns [expr {$index - 1}]] - south west_side north
  set east_side [lindex $columns $index 0]
  set channel [list $west_side $south $east_side $north]
  set rows 0
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $channel]} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME) && [inside [$inst getBBox] $channel]} {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  puts [format "top channels: x %.2f to %.2f um, %d rows and %d tap cells removed" \
    [ord::dbu_to_microns $west_side] [ord::dbu_to_microns $east_side] $rows $cells]
}
