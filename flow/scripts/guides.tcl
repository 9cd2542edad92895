# a net whose pin lies outside its stored guides is routed again globally before any repair. The database keeps
# the guides of the last full global route, and a resize in an earlier round can move a pin into the next gcell
# (u_tu_buffer0/_326_ on net12908 in the 1.0 GHz round from round 5), where repair_timing finds no route to it and
# stops (RSZ-0074). Reconnecting a pin marks its net for the incremental global route. This comes before sign-off's
# extraction is read, since nets that the global router takes again lose their annotated parasitics to its estimate.
global_route -start_incremental
if {![grt::have_routes]} {
  utl::error FLW 949 "eco: $start_database holds no global-route guides"
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell_width [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_height [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

set stale 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set boxes {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set outside {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set center_x [expr {int($x / $gcell_width) * $gcell_width + $gcell_width / 2}]
    set center_y [expr {int($y / $gcell_height) * $gcell_height + $gcell_height / 2}]
    set inside 0
    foreach box $boxes {
      lassign $box west south east north
      if {$center_x >= $west && $center_x <= $east && $center_y >= $south && $center_y <= $north} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set outside $iterm
      break
    }
  }
  if {$outside ne ""} {
    $outside disconnect
    $outside connect $net
    incr stale
  }
}
puts "guides: $stale nets with a pin outside their stored guides, routed again globally"

global_route -end_incremental
