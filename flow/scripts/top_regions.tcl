set block [ord::get_db_block]

proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
proc bbox_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_ROWS_HALO_X)

# fixed macros that the regions are drawn around
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    hiz_slice {
      regexp {u_slice([0-3])$} [$inst getName] -> index
      dict set slices $index [bbox_of $inst]
    }
    fakeram7_64x256 {
      set level2_inst $inst
      set level2 [bbox_of $inst]
    }
    fakeregfile_128x64 { lappend queues [bbox_of $inst] }
  }
}
# queue halves from west to east: the merge's, then the dispatcher's
set queues [lsort -real -index 0 $queues]
lassign [lindex $queues 0] merge_queue_x0 queue_y0 merge_queue_x1 queue_y1
lassign [lindex $queues 1] dispatch_queue_x0 - dispatch_queue_x1
lassign $level2 - level2_y0 level2_x1

# standard-cell area of each top-level unit, by hierarchy
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [regexp {^([^/]+)/} [$inst getName] -> unit]} {
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $unit_area $unit]} {
      set area [expr {$area + [dict get $unit_area $unit]}]
    }
    dict set unit_area $unit $area
  }
}

# the combiner's selection of four group maxima out of the coarse test's 64 stands in the coarse test's region,
# beside the registers that it reads, so that 64 bits cross between the regions in place of all 1,024; the
# whole bus overflowed global route where the two regions meet (runs/top-grt-5.rst)
set group_readers [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_combiner/stage2_cell_groups*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set pending [lassign $pending inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set source [$other getInst]
      if {[$other isOutputSignal] && ![[$source getMaster] isSequential] && [string match u_combiner/* [$source getName]] \
          && ![dict exists $group_readers [$source getName]]} {
        dict set group_readers [$source getName] 1
        lappend pending $source
      }
    }
  }
}
set moved 0.0
foreach name [dict keys $group_readers] {
  set master [[$block findInst $name] getMaster]
  set moved [expr {$moved + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
dict set unit_area u_combiner [expr {[dict get $unit_area u_combiner] - $moved}]
dict set unit_area u_coarse_test [expr {[dict get $unit_area u_coarse_test] + $moved}]
puts [format "top regions: %d cells (%.1f um2) of the combiner's group selection join the coarse test's region" \
  [dict size $group_readers] $moved]

# a margin along the west and south edges stays free for the port buffers, which belong to no unit
set margin 2.16
set west [expr {$core_left + $margin}]
set east [expr {[lindex [dict get $slices 0] 0] - $halo}]
set strip_top [expr {$queue_y0 - $halo}]
set queue_top [expr {$queue_y1 + $halo}]
set ingress_width 8.1

# the coarse test and the combiner share the height above the queues at equal density, the combiner wrapped
# around the level-2 macro's east side and below it
# region boxes meet only along rows, since the placement check wants every cell inside one box
set level2_east [expr {$level2_x1 + $halo}]
set level2_south [expr {$level2_y0 - $halo}]
set test_area [dict get $unit_area u_coarse_test]
set combiner_area [dict get $unit_area u_combiner]
set combiner_fixed [expr {($east - $level2_east) * $core_top + ($level2_east - $west) * $level2_south}]
set test_west [expr {$west + $ingress_width}]
set split [expr {($test_area * $combiner_fixed + $combiner_area * ($east - $test_west) * $queue_top) \
  / ($test_area * ($east - $west) + $combiner_area * ($east - $test_west))}]
set split [snap_down $split 0.54]
if {$split >= $level2_south} {
  utl::error FLW 931 "top regions: the split at $split um lies above the level-2 macro's south edge"
}

# the strip's west end: register port, counters and sequencer under the queue halves
# the tile-update ports keep their own copies of the sequencer's accepting state, so the sequencer stays beside
# the units whose idle terms it samples
set axi_east [expr {$west + 20.52}]
set counters_east [expr {$axi_east + 21.6}]
set box_queue_south [expr {$queue_top - 8.1}]

set regions [dict create \
  u_axi_regs [list [list $west [expr {$core_bottom + $margin}] $axi_east $strip_top]] \
  u_counters [list [list $axi_east [expr {$core_bottom + $margin}] $counters_east $strip_top]] \
  u_sequencer [list [list $counters_east [expr {$core_bottom + $margin}] $east $strip_top]] \
  u_result_merge [list [list [expr {$merge_queue_x1 + $halo}] $strip_top [expr {$dispatch_queue_x0 - $halo}] $box_queue_south]] \
  u_box_queue [list [list [expr {$merge_queue_x1 + $halo}] $box_queue_south [expr {$dispatch_queue_x0 - $halo}] $queue_top]] \
  u_dispatcher [list [list [expr {$dispatch_queue_x1 + $halo}] $strip_top $east $queue_top]] \
  u_box_ingress [list [list $west $queue_top $test_west $split]] \
  u_coarse_test [list [list $test_west $queue_top $east $split]] \
  u_combiner [list [list $west $split $east $level2_south] [list $level2_east $level2_south $east $core_top]]]

# each slice's port registers in the top of the strip under the slice's pins, with the rest of the strip
# free for the buses' repeaters
set pin_west 1e9
set pin_east -1e9
foreach mterm [[[ord::get_db] findMaster hiz_slice] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMin] == 0} {
        set pin_west [expr {min($pin_west, [microns [$shape xMin]])}]
        set pin_east [expr {max($pin_east, [microns [$shape xMax]])}]
      }
    }
  }
}
dict for {index box} $slices {
  set x [lindex $box 0]
  dict set regions u_slice_port$index [list [list [expr {$x + $pin_west}] [expr {$strip_top - 4.32}] [expr {$x + $pin_east}] $strip_top]]
}

# the counters' tile-update registers sample an accept that starts at a north port with 550 ps of the cycle
# spent outside, so they and the gates that feed only them stay outside the counters' region, beside the ports
set port_side [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_counters/update_taken*} [$inst getName]]} {
    dict set port_side [$inst getName] 1
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set pending [lassign $pending inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set source [$other getInst]
      if {[$other isOutputSignal] && ![[$source getMaster] isSequential] && [string match u_counters/* [$source getName]] \
          && ![dict exists $port_side [$source getName]]} {
        dict set port_side [$source getName] 1
        lappend pending $source
      }
    }
  }
}

# the core reset synchroniser stands with the register port beside the clock divider, whose gate takes its
# enable from it within a cycle of the gate's early clock; placed by its fanout, it stood in the north band
# and that enable missed by 151 ps after the tree (runs/top-grt-4.rst)
set joined_units [dict create u_axi_regs {u_core_reset_sync}]

# one region and group a unit; the placers keep a group's cells inside its region and every other cell out of it
dict for {unit boxes} $regions {
  set region [odb::dbRegion_create $block $unit]
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu [snap_down $x0 0.054]] [dbu [snap_down $y0 0.27]] [dbu [snap_down $x1 0.054]] [dbu [snap_down $y1 0.27]]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $unit]
  set count 0

  # the level-2 macro and its halo join the combiner's region, since the global placer spreads a group over
  # its region's bounding box and sees only the group's own fixed cells
  if {$unit eq "u_combiner"} {
    lassign $level2 x0 y0 x1 y1
    odb::dbBox_create $region [dbu [expr {$x0 - $halo}]] [dbu [expr {$y0 - $halo}]] [dbu [expr {$x1 + $halo}]] [dbu $core_top]
    $group addInst $level2_inst
  }
  set members [list $unit {*}[expr {[dict exists $joined_units $unit] ? [dict get $joined_units $unit] : {}}]]
  foreach inst [$block getInsts] {
    set member 0
    foreach name $members {
      if {[string match $name/* [$inst getName]]} {
        set member 1
      }
    }
    if {[dict exists $group_readers [$inst getName]]} {
      set member [expr {$unit eq "u_coarse_test"}]
    }
    if {$member && ![[$inst getMaster] isBlock] && ![dict exists $port_side [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  set density [expr {[dict get $unit_area $unit] / $area}]
  puts [format "top regions: %-16s %6d cells, %7.1f um2 in %7.1f um2 (%.0f%%), %s" $unit $count \
    [dict get $unit_area $unit] $area [expr {100 * $density}] [join [lmap box $boxes {format "(%.2f %.2f %.2f %.2f)" {*}$box}] " "]]
  if {$density > $::env(PLACE_DENSITY)} {
    utl::error FLW 932 "top regions: $unit fills [format %.0f [expr {100 * $density}]]% of its region"
  }
}
