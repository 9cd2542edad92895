# buffers of the top's buses that legalisation carried into the north band. Placement repair buffers a net from the
# strip to the west region along a Steiner tree that may cut across a slice; a buffer that lands over the slice is
# legalised to the nearest row, which can be the north band, and the net then climbs over the slice and back on M7
# (runs/top-closure-1.rst). Such cells are moved to the middle of their pins, kept out of the slice row, in a few
# passes so that chains of them straighten together.
set block [ord::get_db_block]
set ::hiz_moved {}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(HIZ_BLOCKS)} {
    lappend slices [$inst getBBox]
  }
}
set row_west [tcl::mathfunc::min {*}[lmap box $slices {$box xMin}]]
set row_east [tcl::mathfunc::max {*}[lmap box $slices {$box xMax}]]
set row_south [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
set row_north [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
set margin [ord::microns_to_dbu 1.0]

# the north band's own cells, those on its ports and the port paths' buffers stay
proc hiz_north_owned {inst} {
  if {[regexp {^(u_tu|g_port_accept|clk)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[regexp {^(u_tu|g_port_accept)} [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set movable [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[[$inst getBBox] yMin] < $row_north || [regexp {^(hold|input|output)} [$inst getName]] || [hiz_north_owned $inst]} {
    continue
  }
  # buffers and inverters only. The tile-update counters' flops and gates take their data from the north band, so
  # the middle of their pins lies over a slice; moved to the strip with their buffers, their paths crossed the
  # slice twice on M7, where no buffer can stand (runs/top-closure-2.rst)
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    continue
  }
  dict set movable [$inst getName] [$inst getLocation]
}
# a chain of buffers that reaches a cell staying in the north band belongs there
set kept 1
while {$kept} {
  set kept 0
  dict for {name location} $movable {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ![dict exists $movable [$other_inst getName]] && [[$other_inst getBBox] yMin] >= $row_north} {
          dict unset movable $name
          set kept 1
          break
        }
      }
      if {![dict exists $movable $name]} {
        break
      }
    }
  }
}
puts "strays: [dict size $movable] buffers of other units in the north band"

proc hiz_middle {values} {
  expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
}

# a point in the slice row goes to the strip below it, or west of the row when that is nearer
proc hiz_outside {x y} {
  upvar row_west row_west row_east row_east row_south row_south row_north row_north margin margin
  if {$x <= $row_west || $x >= $row_east || $y <= $row_south || $y >= $row_north} {
    return [list $x $y]
  }
  set to_strip [expr {$y - $row_south}]
  set to_west [expr {$x - $row_west}]
  if {$to_west < $to_strip} {
    return [list [expr {$row_west - $margin}] $y]
  }
  return [list $x [expr {$row_south - $margin}]]
}

for {set pass 0} {$pass < 10} {incr pass} {
  dict for {name location} $movable {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $movable $other_name]} {
          lassign [dict get $movable $other_name] x y
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [$other_inst getLocation] x y
          }
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set movable $name [hiz_outside [hiz_middle $xs] [hiz_middle $ys]]
    }
  }
}

# each pin is connected again, so that the timer drops the extracted parasitics of the old wires
dict for {name location} $movable {
  set inst [$block findInst $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend ::hiz_moved $name
}
puts "strays: [llength $::hiz_moved] buffers moved toward their pins"
