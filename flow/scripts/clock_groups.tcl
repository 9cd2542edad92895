# register tree of the top in groups by area: the west region, and the strip, the north band and the channel
# of each slice's column. One tree over the whole die put 8 buffers between the port and every register and
# spread the leaves from 430 to 690 ps, with the north band above the east slice latest. Each group gets a tap
# fed from the blocks' trunk, and the tree builder builds below the taps only; the groups are then brought
# to one arrival by delay buffers after each tap.
set block [ord::get_db_block]
hiz_draw_block_tree

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(HIZ_BLOCKS)} {
    set box [$inst getBBox]
    lappend slices [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
set ::hiz_slices [lsort -real -index 0 $slices]
set north_edge [lindex $::hiz_slices 0 3]

# groups: the west region, the strip and the north band in one column for each slice, and each channel
proc hiz_group_of {x y} {
  lassign [lindex $::hiz_slices 0] west_edge - strip_edge north_edge
  if {$x < $west_edge && $y >= $strip_edge && $y < $north_edge} {
    return west
  }
  set column 0
  for {set index 1} {$index < [llength $::hiz_slices]} {incr index} {
    set border [expr {([lindex $::hiz_slices [expr {$index - 1}] 1] + [lindex $::hiz_slices $index 0]) / 2.0}]
    if {$x >= $border} {
      set column $index
    }
  }
  if {$y >= $north_edge} {
    return north$column
  }
  if {$y < $strip_edge} {
    return strip$column
  }
  if {$x > [lindex $::hiz_slices $column 1]} {
    return channel$column
  }
  if {$x < [lindex $::hiz_slices $column 0]} {
    return channel[expr {$column - 1}]
  }
  return strip$column
}

# sinks still on the port net, by group
set port_net [[$block findBTerm clk] getNet]
set groups [dict create]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clkbuf_* [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set group [hiz_group_of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set group gates
  }
  dict lappend groups $group $iterm
}

# the groups have a trunk of their own beside the blocks' one, since taps on the blocks' trunk made the
# blocks latest by 36 ps; the groups wait for the blocks in any case
set trunk_y [expr {$::env(HIZ_BLOCK_TREE_Y) + 3.0}]
set north_y [expr {$north_edge + $::env(HIZ_NORTH_BAND) / 2.0}]
set centres [dict create]
dict for {group sinks} $groups {
  set xs [lmap iterm $sinks {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]
  dict set centres $group [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set east_x [tcl::mathfunc::max {*}[dict values $centres]]
set steps [expr {max(1, int(ceil(($east_x - $port_x) / $::env(HIZ_BLOCK_TREE_STEP))))}]
set net $port_net
set group_trunk {}
for {set step 0} {$step < $steps} {incr step} {
  set step_x [expr {$port_x + $step * ($east_x - $port_x) / $steps}]
  set net [hiz_clock_buffer clkbuf_groups_trunk_$step $step_x $trunk_y $net]
  lappend group_trunk [list $net $step_x]
}

# the north band's groups have a trunk of their own, up the west edge and then along the band, since a riser
# from the strip crosses a slice in one stage of about 190 um, whose delay the placement estimate missed by up
# to 127 ps at global route (runs/top-grt-5.rst)
set north_trunk {}
set north_centres [lmap group [lsearch -all -inline [dict keys $groups] north*] {dict get $centres $group}]
if {[llength $north_centres]} {
  set north_east [tcl::mathfunc::max {*}$north_centres]
  set rise_steps [expr {max(1, int(ceil(($north_y - $trunk_y) / $::env(HIZ_BLOCK_TREE_STEP))))}]
  set run_steps [expr {max(1, int(ceil(($north_east - $port_x) / $::env(HIZ_BLOCK_TREE_STEP))))}]
  set net $port_net
  for {set step 0} {$step < $rise_steps} {incr step} {
    set step_y [expr {$trunk_y + $step * ($north_y - $trunk_y) / $rise_steps}]
    set net [hiz_clock_buffer clkbuf_north_trunk_$step $port_x $step_y $net]
  }
  for {set step 0} {$step < $run_steps} {incr step} {
    set step_x [expr {$port_x + $step * ($north_east - $port_x) / $run_steps}]
    set net [hiz_clock_buffer clkbuf_north_trunk_[expr {$rise_steps + $step}] $step_x $north_y $net]
    lappend north_trunk [list $net $step_x]
  }
}

# each tap on its trunk's net that passes over it
set ::hiz_group_taps [dict create]
set clock_nets {}
foreach group [lsort [dict keys $groups]] {
  set sinks [dict get $groups $group]
  set centre [dict get $centres $group]
  set trunk [expr {[string match north* $group] ? $north_trunk : $group_trunk}]
  set feed [lindex $trunk 0 0]
  foreach entry $trunk {
    if {[lindex $entry 1] <= $centre} {
      set feed [lindex $entry 0]
    }
  }
  if {$group in {west gates}} {
    set tap [hiz_clock_buffer clkbuf_tap_$group [expr {$port_x + 2.0}] $trunk_y $feed]
  } elseif {[string match north* $group]} {
    set tap [hiz_clock_buffer clkbuf_tap_$group $centre $north_y $feed]
  } else {
    set tap [hiz_clock_buffer clkbuf_tap_$group $centre $trunk_y $feed]
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
  # a clock gate is fed early, so that its own tree can be delayed to the others
  if {$group eq "gates"} {
    puts [format "cts: %d clock gates on a tap beside the port" [llength $sinks]]
    continue
  }
  dict set ::hiz_group_taps clkbuf_tap_$group $group
  lappend clock_nets [$tap getName]
  puts [format "cts: group %s, %d sinks, tap at x %.1f um" $group [llength $sinks] $centre]
}

set ::hiz_register_roots $clock_nets

# clock gates under the taps get their own trees
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
