# nets over the slew limit. Repair in a round reads sign-off's extraction, which has no wire for a net that the
# round itself makes, so slew repair sized each new repeater for its pins alone (EST-0027). Round 3 of the closing
# rounds left a BUFx2 on a 200 um wire from the strip to the west region at 0.402 ns against 0.32, and placement
# estimates of the other misses read them under the limit (runs/top-closure-4.rst). So a driver is first sized up
# on sign-off's extraction, whose wire stays valid while the cell keeps its place. A net that no size mends is
# repaired from placement estimates of every net, with a margin, with all other nets kept, so that nothing that
# sign-off passed is buffered again; a net that this leaves as it was gets a buffer for its far loads, or halfway to
# its one load. Nets across the slice row are kept by the crossings step and get the wide routing rule on M4 to M7
# instead (hiz_crossing_rule in eco.tcl), since a buffer on them would stand over a slice.
set block [ord::get_db_block]
set margin 20
set sizing_margin 0.95

# pins over the limit in the present parasitics, at any corner, with their limits
proc hiz_slew_violators {} {
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line -> pin limit]} {
      dict set pins $pin $limit
    }
  }
  set count [sta::max_slew_violation_count]
  if {[dict size $pins] != $count} {
    utl::error FLW 960 "slews: read [dict size $pins] pins over the slew limit from the report, where STA counts $count"
  }
  return $pins
}

# net of a pin or a port
proc hiz_pin_net {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  utl::error FLW 961 "slews: no pin or port $name"
}

# a net on a cell that the round added or changed
proc hiz_net_changed {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $::start $name] || [dict get $::start $name] ne [[$inst getMaster] getName]} {
      return 1
    }
  }
  return 0
}

proc hiz_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# worst slew over the loads of a net and over the nets into its driver, in the library's unit
proc hiz_worst_slew {net} {
  set worst 0.0
  set nets [list $net]
  set driver [hiz_driver $net]
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  foreach other $nets {
    foreach iterm [$other getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [sta::find_pin [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

# drive strength of a cell name's drive token, for ordering (p5 is 0.5, 16f is 16)
proc hiz_drive {token} {
  regexp {^(p?)([0-9]+)} $token -> point digits
  expr {$point eq "p" ? "0.$digits" : $digits}
}

set targets [dict create]
set limits [dict create]
set crossing {}
dict for {pin pin_limit} [hiz_slew_violators] {
  set net [hiz_pin_net $pin]
  if {[info exists ::hiz_kept_nets] && $net in $::hiz_kept_nets} {
    if {$net ni $crossing} {
      lappend crossing $net
    }
    continue
  }
  dict set targets [$net getName] $net
  if {![dict exists $limits [$net getName]] || $pin_limit < [dict get $limits [$net getName]]} {
    dict set limits [$net getName] $pin_limit
  }
}
puts "slews: [expr {[dict size $targets] + [llength $crossing]}] nets over the slew limit in sign-off's extraction, [llength $crossing] of them across the slice row"

# the crossing nets over the limit get the crossing rule, wider on M4 to M7
foreach net $crossing {
  assign_ndr -ndr [hiz_crossing_rule] -net [$net getName]
  lappend ::hiz_reroute_nets $net
  puts "slews: [$net getName] routed on the wide rule hiz_crossing"
}

# drivers sized up on sign-off's extraction: the smallest size of the same function and threshold voltage that
# brings the net and the nets into the driver under the limit with 5% to spare
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters [$master getName]
  }
}
# free span of the row around a cell, between its neighbours
proc hiz_free_span {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set left 0
  set right 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set left [$row_box xMin]
      set right [$row_box xMax]
    }
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other_box xMin])}]
    }
  }
  expr {$right - $left}
}

set sized {}
dict for {name net} $targets {
  set driver [hiz_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set original [[$inst getMaster] getName]
  set kind [eco_cell_kind $original]
  if {![llength $kind]} {
    continue
  }
  lassign $kind function drive flavour
  set candidates {}
  foreach master_name $masters {
    set other [eco_cell_kind $master_name]
    if {[llength $other] && [lindex $other 0] eq $function && [lindex $other 2] eq $flavour
        && [hiz_drive [lindex $other 1]] > [hiz_drive $drive] && ![string match CKINVDC* $master_name]} {
      lappend candidates [list [hiz_drive [lindex $other 1]] $master_name]
    }
  }
  set goal [expr {$sizing_margin * [dict get $limits $name]}]
  set span [hiz_free_span $inst]
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set master_name [lindex $candidate 1]
    # a size wider than the cell's gap is legalised away from its wires; round 4 of a clean build moved an
    # AO21x2 two rows up, and its input net then met a supply via stack that no routing pass could clear
    # (runs/top-closure-6.rst)
    if {[[[ord::get_db] findMaster $master_name] getWidth] > $span} {
      puts "slews: no room for $master_name at [$inst getName]"
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $master_name]} {
        set barred 1
      }
    }
    if {$barred} {
      continue
    }
    replace_cell [$inst getName] $master_name
    if {[hiz_worst_slew $net] <= $goal} {
      set chosen $master_name
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [$inst getName] $original
    continue
  }
  lappend sized $name
  puts [format "slews: %s %s to %s, driving %s (%.1f against %.1f)" [$inst getName] $original $chosen $name \
    [hiz_worst_slew $net] [dict get $limits $name]]
}
foreach name $sized {
  dict unset targets $name
}
puts "slews: [llength $sized] drivers sized up, [dict size $targets] nets left for buffering"

# the rest, and nets of this round's cells that miss by estimate, from placement estimates
proc hiz_net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set unmended [dict create]
dict for {name net} $targets {
  dict set unmended $name [hiz_net_pins $net]
}
estimate_parasitics -placement
set estimated 0
foreach pin [dict keys [hiz_slew_violators]] {
  set net [hiz_pin_net $pin]
  if {[dict exists $targets [$net getName]] || $net in $crossing || [$net isDoNotTouch]} {
    continue
  }
  if {[hiz_net_changed $net]} {
    dict set targets [$net getName] $net
    incr estimated
  }
}
puts "slews: $estimated nets of this round's cells over the slew limit by estimate"

set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  if {![dict exists $targets [$net getName]]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}

# slew holds in shift mode too, as in the design repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

foreach net $kept {
  $net setDoNotTouch 0
}

# split buffers of an earlier round keep their names
proc hiz_split_name {} {
  set block [ord::get_db_block]
  incr ::split
  while {[$block findInst slew_split_$::split] ne "NULL" || [$block findNet net_slew_split_$::split] ne "NULL"} {
    incr ::split
  }
  return slew_split_$::split
}

# a net that repair left as it was: the far half of its loads gets the strongest buffer of the driver's threshold
# voltage at their centre
set ::split 0
dict for {name pins} $unmended {
  set net [$block findNet $name]
  if {$net eq "NULL" || [hiz_net_pins $net] ne $pins} {
    continue
  }
  set driver [hiz_driver $net]
  if {$driver eq "NULL"} {
    puts "slews: $name has no driving cell and no repair, left as it is"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
  }
  if {![llength $loads]} {
    puts "slews: $name has no load and no repair, left as it is"
    continue
  }
  set cell BUFx16f_ASAP7_75t_[lindex [eco_cell_kind [[[$driver getInst] getMaster] getName]] 2]

  # a single load gets the buffer halfway along its wire, which halves the wire that each stage drives; round 5
  # of a clean build met a 164 um net from a BUFx12f to one AO21 at 322 ps against 320 (runs/top-closure-6.rst)
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] distance iterm x y
    set buffer [eco_insert_buffer $net [list $iterm] $cell [hiz_split_name] \
      [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    puts [format "slews: %s gets a %s (%s) halfway to its one load" $name $cell [$buffer getName]]
    continue
  }

  set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
  set x_sum 0
  set y_sum 0
  foreach load $far {
    set x_sum [expr {$x_sum + [lindex $load 2]}]
    set y_sum [expr {$y_sum + [lindex $load 3]}]
  }
  set buffer [eco_insert_buffer $net [lmap load $far {lindex $load 1}] $cell [hiz_split_name] \
    [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]]
  puts [format "slews: %s gets a %s (%s) for %d of its %d loads" $name $cell [$buffer getName] [llength $far] [llength $loads]]
}

set left [dict size [hiz_slew_violators]]
puts "slews: $left pins over the slew limit by estimate after repair"
