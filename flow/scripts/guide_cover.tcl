# signal nets whose stored global-route guides miss one of their pins. A pin counts as reached when a guide box of
# its net holds the centre of a gcell that the pin's shapes touch, since the global router places a pin at the
# centre of the gcell of one of its access points. A net of two or more pins without guides misses them all.
proc hiz_uncovered_nets {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 951 "guides: [$block getName] has no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set tile_x [expr {[lindex $grid_x 1] - $origin_x}]
  set tile_y [expr {[lindex $grid_y 1] - $origin_y}]
  set last_x [expr {[llength $grid_x] - 1}]
  set last_y [expr {[llength $grid_y] - 1}]

  set uncovered {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] < 2} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$boxes eq {}} {
      lappend uncovered $net
      continue
    }
    foreach term $terms {
      set pin [$term getBBox]
      set west [expr {max(0, min($last_x, ([$pin xMin] - $origin_x) / $tile_x))}]
      set east [expr {max(0, min($last_x, ([$pin xMax] - $origin_x) / $tile_x))}]
      set south [expr {max(0, min($last_y, ([$pin yMin] - $origin_y) / $tile_y))}]
      set north [expr {max(0, min($last_y, ([$pin yMax] - $origin_y) / $tile_y))}]
      set reached 0
      for {set column $west} {$column <= $east && !$reached} {incr column} {
        set x [expr {$origin_x + $column * $tile_x + $tile_x / 2}]
        for {set row $south} {$row <= $north && !$reached} {incr row} {
          set y [expr {$origin_y + $row * $tile_y + $tile_y / 2}]
          foreach box $boxes {
            lassign $box box_west box_south box_east box_north
            if {$x >= $box_west && $x <= $box_east && $y >= $box_south && $y <= $box_north} {
              set reached 1
              break
            }
          }
        }
      }
      if {!$reached} {
        lappend uncovered $net
        break
      }
    }
  }
  return $uncovered
}
