# SLVT cells with setup slack to spare go back to LVT, the most slack first, until at most HIZ_SLVT_SHARE
# percent of the standard cells are SLVT; synthesis left the top at 31.6% against the 28% limit
set block [ord::get_db_block]
set db [ord::get_db]

proc hiz_slvt_cells {block} {
  set cells 0
  set slvt {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      incr cells
      if {$flavour eq "SL"} {
        lappend slvt $inst
      }
    }
  }
  return [list $cells $slvt]
}

# each round swaps cells above a slack floor and times again, since a path may hold many of them
foreach floor {200 150 100 70} {
  lassign [hiz_slvt_cells $block] cells slvt
  set allowed [expr {int($cells * $::env(HIZ_SLVT_SHARE) / 100.0)}]
  if {[llength $slvt] <= $allowed} {
    break
  }
  estimate_parasitics -placement
  set candidates {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst > $floor} {
      lappend candidates [list [sta::sta_to_db_inst $cell] $worst]
    }
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    if {[llength $slvt] - $swapped <= $allowed} {
      break
    }
    set inst [lindex $entry 0]
    set master [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  puts [format "vt recovery: slack above %d ps, %d of %d SLVT cells to LVT, %d cells" $floor $swapped [llength $slvt] $cells]
}
lassign [hiz_slvt_cells $block] cells slvt
puts [format "vt recovery: %d SLVT of %d cells, %.1f%%" [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}]]
