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

set stale_guides [dict create]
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
    set saved {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set stale_guides [$net getName] $saved
    $outside disconnect
    $outside connect $net
  }
}
puts "guides: [dict size $stale_guides] nets with a pin outside their stored guides, routed again globally"
global_route -end_incremental

# the database keeps the start's guides of these nets, which their wires follow: with the new ones the router's
# first iteration on the top had 7,760 violations halfway, where the round before had 1,239 in all. The repairs
# read the new routes held in memory, and eco.tcl puts the start's guides back once more after the round's own
# global route, for every such net that no repair changed
proc hiz_restore_guides {stale_guides skipped} {
  set block [ord::get_db_block]
  dict for {name saved} $stale_guides {
    if {[dict exists $skipped $name]} {
      continue
    }
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide [lreverse $saved] {
      lassign $guide layer via_layer west south east north congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $west $south $east $north] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }
}
hiz_restore_guides $stale_guides {}
