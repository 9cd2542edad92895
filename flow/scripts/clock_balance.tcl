# the groups' trees differ in depth, so each group is delayed after its tap to the latest mean arrival,
# and the blocks to that arrival less their own insertion delay, the latest clock tree path of their slow view
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(HIZ_BLOCK_BUFFER)]
set pad_stage $::env(HIZ_PAD_STAGE)
set view [open $::env(HIZ_BLOCK_VIEW)]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> block_insertion]} {
  utl::error FLW 931 "cts: no clock insertion delay in $::env(HIZ_BLOCK_VIEW)"
}
close $view
puts "cts: block insertion delay $block_insertion ps from its view"
set ::hiz_pad_buffers 0

# tap or clock gate above a sink, found by walking up its tree
proc hiz_root_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::hiz_group_taps [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# delay buffers between a driver and its net, set HIZ_PAD_SPACING apart so that each drives a wire like a
# level of the slice's own tree; stacked on one spot, each drove only the next one's input, and the groups
# balanced at the slow corner spread over 45 ps at the fast corner (top-route-1)
proc hiz_pad_after {driver_name count} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set output [$driver getFirstOutput]
  set net [$output getNet]
  lassign [$driver getLocation] x y
  set spacing [ord::microns_to_dbu $::env(HIZ_PAD_SPACING)]
  set core [$block getCoreArea]
  set direction [expr {$x + $spacing < [$core xMax] ? 1 : -1}]
  $output disconnect
  set previous [odb::dbNet_create $block "clknet_pad_[incr ::hiz_pad_buffers]"]
  $previous setSigType CLOCK
  $output connect $previous
  for {set stage 1} {$stage <= $count} {incr stage} {
    set buffer [odb::dbInst_create $block $::hiz_pad_master "clkbuf_pad_${::hiz_pad_buffers}_$driver_name"]
    [$buffer findITerm A] connect $previous
    if {$stage == $count} {
      [$buffer findITerm Y] connect $net
    } else {
      set previous [odb::dbNet_create $block "clknet_pad_[incr ::hiz_pad_buffers]"]
      $previous setSigType CLOCK
      [$buffer findITerm Y] connect $previous
    }
    $buffer setLocation [expr {$x + ($stage % 2) * $direction * $spacing}] $y
    $buffer setPlacementStatus PLACED
  }
}
set ::hiz_pad_master $pad_master

# mean late arrival of each root's registers, and of the blocks' registers through their pins
proc hiz_root_arrivals {block_insertion} {
  estimate_parasitics -placement
  sta::with_output_to_variable unused {report_worst_slack -max}
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root [hiz_root_of $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$root eq "" || ![string is double -strict $arrival]} {
      continue
    }
    # a sink that no clock reaches reads an infinite or undefined arrival
    if {$arrival != $arrival || abs($arrival) > 1e6} {
      puts "cts: [get_full_name $pin] under $root has no clock arrival"
      continue
    }
    dict lappend arrivals $root $arrival
  }
  set means [dict create]
  dict for {root values} $arrivals {
    dict set means $root [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
  }
  set block_pins {}
  foreach entry $::hiz_block_clocks {
    set iterm [lindex $entry 0]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival != $arrival || abs($arrival) > 1e6} {
      utl::error FLW 933 "cts: no clock arrival at [get_full_name $pin]"
    }
    lappend block_pins [expr {$arrival + $block_insertion}]
  }
  dict set means blocks [expr {[tcl::mathfunc::sum {*}$block_pins] / [llength $block_pins]}]
  return $means
}

# taps and the blocks first, then the clock gates below them, twice over, all to the latest tap's or the
# blocks' own arrival; the first pass rounds down and the second to the nearest stage, since an arrival
# that overshoots would raise every other one with it (runs/top-grt-4.rst)
set_propagated_clock [all_clocks]
set means [hiz_root_arrivals $block_insertion]
set target [tcl::mathfunc::max {*}[dict values [dict filter $means script {root mean} {
  expr {$root eq "blocks" || [dict exists $::hiz_group_taps $root]}
}]]]
puts [format "cts: registers and blocks balanced to %.1f ps" $target]
foreach pass {1 2} {
  foreach kind {taps gates} {
    set means [hiz_root_arrivals $block_insertion]
    dict for {root mean} $means {
      set is_gate [expr {$root ne "blocks" && ![dict exists $::hiz_group_taps $root]}]
      if {$is_gate != ($kind eq "gates")} {
        continue
      }
      set stages [expr {($target - $mean) / $pad_stage}]
      set count [expr {int($pass == 1 ? floor($stages) : round($stages))}]
      puts [format "cts: pass %d, %s at %.1f ps of %.1f, %d delay buffers" $pass $root $mean $target $count]
      if {$count > 0} {
        set driver [expr {$root eq "blocks" ? [[[$::hiz_block_root getFirstOutput] getInst] getName] : $root}]
        hiz_pad_after $driver $count
      }
    }
  }
}
set means [hiz_root_arrivals $block_insertion]
dict for {root mean} $means {
  puts [format "cts: %s at %.1f ps" $root $mean]
}
