read_db $::env(HIZ_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set shift [ord::microns_to_dbu 20.0]

# every step-th logic cell by name
proc logic_cells {block step} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  set chosen {}
  set position 0
  foreach entry [lsort -index 0 $cells] {
    incr position
    if {$position % $step == 0} {
      lappend chosen [lindex $entry 1]
    }
  }
  return [list [llength $cells] $chosen]
}

switch $::env(HIZ_FAULT) {
  slvt {
    # every standard cell swapped to its SLVT twin
    foreach inst [$block getInsts] {
      if {[regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
          $inst swapMaster $master
        }
      }
    }
  }
  vt_swapped {
    # every twentieth logic cell by name to another Vt, as from an ECO round over its 4%
    lassign [logic_cells $block 20] count chosen
    set swapped 0
    foreach inst $chosen {
      set name [[$inst getMaster] getName]
      set twin [regsub {_ASAP7_75t_(R|L|SL)$} $name [expr {[string match *_L $name] ? "_ASAP7_75t_R" : "_ASAP7_75t_L"}]]
      set master [$db findMaster $twin]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
      }
    }
    puts "vt_swapped: $swapped of $count logic cells"
  }
  cells_moved {
    # every two-hundredth logic cell by name 5 um to the east, as by legalisation after a round's resizes
    lassign [logic_cells $block 200] count chosen
    set moved 0
    foreach inst $chosen {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
      incr moved
    }
    puts "cells_moved: $moved of $count logic cells"
  }
  slice_moved {
    # the east slice 20 um further east
    set inst [$block findInst u_slice3]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
  }
  core_widened {
    # die and core 20 um wider, as from an outline sized for more cells
    foreach {reader writer} {getDieArea setDieArea getCoreArea setCoreArea} {
      set area [$block $reader]
      $block $writer [odb::new_Rect [$area xMin] [$area yMin] [expr {[$area xMax] + $shift}] [$area yMax]]
    }
  }
  default {
    error "no fault named $::env(HIZ_FAULT)"
  }
}

file mkdir [file dirname $::env(HIZ_FAULT_ODB)]
write_db $::env(HIZ_FAULT_ODB)
puts "wrote $::env(HIZ_FAULT_ODB): $::env(HIZ_ODB) with the fault $::env(HIZ_FAULT)"
