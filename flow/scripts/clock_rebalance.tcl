# clock balance of a routed top from sign-off's extraction. The tree step balances its groups with placement
# parasitics, and on the routed top their means came 4 to 136 ps earlier than it estimated, the more so where its
# delay buffers ended up side by side (runs/top-closure-1.rst). Here the slice clock pins are brought level
# first, then each group's chain of delay buffers is shortened or lengthened to the blocks' mean arrival.
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(HIZ_BLOCK_BUFFER)]
set view [open $::env(HIZ_BLOCK_VIEW)]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> block_insertion]} {
  utl::error FLW 951 "clock: no clock insertion delay in $::env(HIZ_BLOCK_VIEW)"
}
close $view

# delay of a new buffer beside its driver, as the routed chains give it at the slow corner
set new_stage $::env(HIZ_PAD_STAGE_ROUTED)
set ::hiz_rebalance_nets {}
set ::hiz_rebalance_count 0

proc hiz_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival != $arrival || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc hiz_refresh {} {
  sta::with_output_to_variable unused {report_worst_slack -max}
}

# tap or clock gate above a register, found by walking up its buffers
proc hiz_root_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clkbuf_tap_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
      return $name
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the delay buffers that follow a root, in order
proc hiz_chain_of {root} {
  set chain {}
  set net [[[ord::get_db_block] findInst $root] getFirstOutput]
  set net [$net getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match clkbuf_pad_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set pad [[lindex $loads 0] getInst]
    lappend chain $pad
    set net [[$pad findITerm Y] getNet]
  }
  return $chain
}

# count buffers between a driver's output and its net
proc hiz_insert_after {driver count} {
  set block [ord::get_db_block]
  set output [$driver findITerm Y]
  set net [$output getNet]
  lassign [$driver getLocation] x y
  $output disconnect
  set previous [odb::dbNet_create $block "clknet_rebalance_[incr ::hiz_rebalance_count]"]
  $previous setSigType CLOCK
  $output connect $previous
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $::hiz_pad_master "clkbuf_rebalance_${::hiz_rebalance_count}_$stage"]
    [$buffer findITerm A] connect $previous
    lappend ::hiz_rebalance_nets $previous
    if {$stage == $count} {
      [$buffer findITerm Y] connect $net
    } else {
      set previous [odb::dbNet_create $block "clknet_rebalance_[incr ::hiz_rebalance_count]"]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  lappend ::hiz_rebalance_nets $net
  sta::arrivals_invalid
}

# one buffer in front of a single clock pin
proc hiz_insert_before {iterm count} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  set next [odb::dbNet_create $block "clknet_rebalance_[incr ::hiz_rebalance_count]"]
  $next setSigType CLOCK
  $iterm connect $next
  lappend ::hiz_rebalance_nets $next
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $::hiz_pad_master "clkbuf_rebalance_${::hiz_rebalance_count}_$stage"]
    [$buffer findITerm Y] connect $next
    if {$stage == $count} {
      [$buffer findITerm A] connect $net
    } else {
      set next [odb::dbNet_create $block "clknet_rebalance_[incr ::hiz_rebalance_count]"]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $next
      lappend ::hiz_rebalance_nets $next
    }
    $buffer setLocation [expr {$x - [ord::microns_to_dbu 2.0]}] $y
    $buffer setPlacementStatus PLACED
  }
  lappend ::hiz_rebalance_nets $net
  sta::arrivals_invalid
}

# the last buffers of a chain are taken out: the one before drives the removed buffer's net, whose wire runs on
# to the tree below. Each edit drops the timer's arrivals: it keeps the source paths of the generated AXI clock
# across edits of the database, and after a buffer under the clock gate was taken out it read a freed path and
# crashed (Genclks::copyGenClkSrcPaths, runs/top-route-3.rst)
proc hiz_remove_last {chain count} {
  for {set index 0} {$index < $count} {incr index} {
    set pad [lindex $chain end-$index]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    set driver [$input getFirstOutput]
    $driver disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $input
    $driver connect $output
    lappend ::hiz_rebalance_nets $output
  }
  sta::arrivals_invalid
}
set ::hiz_pad_master $pad_master

# mean arrival under each root, and the blocks' arrival through their pins
proc hiz_means {block_insertion} {
  hiz_refresh
  set arrivals [dict create]
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set arrival [hiz_arrival $iterm]
    if {$arrival eq ""} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root [hiz_root_of $iterm]
    if {$root ne ""} {
      dict lappend arrivals $root $arrival
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(HIZ_BLOCKS)} {
      set iterm [$inst findITerm clk]
      dict set pins [$inst getName] [list $iterm [hiz_arrival $iterm]]
    }
  }
  set means [dict create]
  dict for {root values} $arrivals {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list $means $pins]
}

# slice clock pins level with the latest one
lassign [hiz_means $block_insertion] means pins
set latest [tcl::mathfunc::max {*}[lmap {name entry} $pins {lindex $entry 1}]]
dict for {name entry} $pins {
  lassign $entry iterm arrival
  set count [expr {int(round(($latest - $arrival) / $new_stage))}]
  puts [format "clock: %s clock pin at %.1f ps of %.1f, %d delay buffers" $name $arrival $latest $count]
  if {$count > 0} {
    hiz_insert_before $iterm $count
  }
}

# every group to the blocks' mean arrival
lassign [hiz_means $block_insertion] means pins
set block_arrivals [lmap {name entry} $pins {expr {[lindex $entry 1] + $block_insertion}}]
set target [expr {[tcl::mathop::+ {*}$block_arrivals] / [llength $block_arrivals]}]
puts [format "clock: blocks at %.1f ps (pins plus %.1f ps)" $target $block_insertion]
dict for {root mean} $means {
  set chain [hiz_chain_of $root]
  set difference [expr {$target - $mean}]
  if {$difference < 0 && [llength $chain]} {
    set first [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
    set last [get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise]
    set stage [expr {($last - $first) / [llength $chain]}]
    set count [expr {min([llength $chain], int(round(-$difference / $stage)))}]
    puts [format "clock: %s at %.1f ps, %d of its %d delay buffers (%.1f ps each) taken out" $root $mean $count [llength $chain] $stage]
    hiz_remove_last $chain $count
  } else {
    set count [expr {max(0, int(round($difference / $new_stage)))}]
    puts [format "clock: %s at %.1f ps, %d delay buffers added to its %d" $root $mean $count [llength $chain]]
    if {$count > 0} {
      set driver [expr {[llength $chain] ? [lindex $chain end] : [[ord::get_db_block] findInst $root]}]
      hiz_insert_after $driver $count
    }
  }
}

# new and changed clock nets carry no extraction until routed, so these figures are estimates
lassign [hiz_means $block_insertion] means pins
dict for {name entry} $pins {
  puts [format "clock: after, %s clock pin at %.1f ps" $name [lindex $entry 1]]
}
dict for {root mean} $means {
  puts [format "clock: after, %s at %.1f ps" $root $mean]
}
