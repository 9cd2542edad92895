# each SRAM clock pin gets a buffer of its own beside it, fed from the tree above the
# nearest leaf buffer of its clock, so that it is clocked with the registers;
# its 25 fF pin on a leaf net would make it the latest sink by 70 ps and cost hold buffers
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set count 0
foreach entry $::hiz_macro_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach inst [$block getInsts] {
    # where the tree builder splits macros from registers, the register tree's leaves carry _regs;
    # with register groups, the leaves of every group's tree count
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> leaf_root] || $leaf_root ni [list $root_name ${root_name}_regs {*}$::hiz_register_roots]} {
      continue
    }
    lassign [[$inst getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "cts: no leaf of $root_name for [[$iterm getInst] getName]"
  }

  # one level above the leaf's own feed, since the macro buffer's wire and 25 fF load cost about a level
  set feed [[$best findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_macro_${count}_$root_name"]
  set output [odb::dbNet_create $block "clknet_macro_${count}_$root_name"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set macro_box [[$iterm getInst] getBBox]
  set step [ord::microns_to_dbu 2.0]
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - $step : $pin_x + $step}]
  $buffer setLocation [expr {int($x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, fed like %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$best getName]]
  incr count
}

# registers that the tree builder left on a branch net beside its leaf buffers see that net's slow edge
# (104 ps at the typical corner in the slice); each moves to the nearest leaf buffer on the branch
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts "cts: [[$iterm getInst] getName] moved from branch [$net getName] to [$best getName]"
  }
}

# the blocks' tree, unless the register groups drew it before the tree builder ran
hiz_draw_block_tree
if {[info exists ::env(HIZ_CLOCK_GROUPS)]} {
  source [file join $::hiz_scripts clock_balance.tcl]
}
global_connect

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(HIZ_SDC)
estimate_parasitics -placement
repair_timing_helper
if {[info exists ::env(HIZ_SLVT_SHARE)]} {
  source [file join $::hiz_scripts vt_recover.tcl]
}
detailed_placement
check_placement -verbose
