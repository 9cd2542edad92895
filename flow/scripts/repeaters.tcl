# long nets on the setup paths that the repairs before this step leave failing get a repeater halfway to their far
# loads. At 1.0 GHz the top's worst paths run from slice 3's clear_busy register in the strip to the sequencer and
# on to the port-accept registers in the north band, about 900 um, through repeaters about 110 um apart; round 4
# routed the strip's stages on M2 (87 to 114 um each), where a stage takes 70 to 110 ps in sign-off's extraction,
# and sizing, threshold swaps and buffering left these paths failing by up to 16.6 ps in the round's estimate
# (runs/top-eco-2.rst). A wire's delay grows with the square of its length, so a repeater halfway takes about half
# of it for the delay of one buffer. The round's own figures still read the start's extraction for the driver's
# part of such a net: sign-off's extraction of the routed round decides.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
# nets whose farthest load lies at least this far from the driver, in um, Manhattan
set repeater_span 60.0
set repeater_nets [dict create]
set repeater_paths 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
                    -sort_by_slack] {
  incr repeater_paths
  foreach pin [[$path_end path] pins] {
    set driver [$block findITerm [get_full_name $pin]]
    if {$driver eq "NULL" || ![$driver isOutputSignal]} {
      continue
    }
    set net [$driver getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"
        || [llength [$net getBTerms]] || [dict exists $repeater_nets [$net getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    set span 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        lappend loads [list $distance $iterm $x $y]
        set span [expr {max($span, $distance)}]
      }
    }
    if {$span >= $repeater_span * $units} {
      dict set repeater_nets [$net getName] [list $net $driver $loads $span [$path_end slack]]
    }
  }
}

# the loads beyond half the span move to the repeater, which stands halfway between the driver and their centre;
# it is a BUFx12f in the driver's threshold voltage
set added 0
dict for {name entry} $repeater_nets {
  lassign $entry net driver loads span slack
  lassign [$driver getAvgXY] found x0 y0
  set far {}
  set x_sum 0.0
  set y_sum 0.0
  foreach load $loads {
    lassign $load distance iterm x y
    if {$distance > $span / 2.0} {
      lappend far $iterm
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
  }
  set flavour [lindex [eco_cell_kind [[[$driver getInst] getMaster] getName]] 2]
  set cell BUFx12f_ASAP7_75t_[expr {$flavour eq "" ? "R" : $flavour}]
  set x [expr {($x0 + $x_sum / [llength $far]) / 2.0}]
  set y [expr {($y0 + $y_sum / [llength $far]) / 2.0}]
  set buffer [eco_insert_buffer $net $far $cell "long_repeater_[incr added]" $x $y]
  puts [format "repeaters: %s, %.0f um to its farthest load, on a path at %s ps: %s (%s) for %d of its %d loads" \
    $name [expr {$span / $units}] [sta::format_time $slack 1] [$buffer getName] $cell [llength $far] [llength $loads]]
}
puts "repeaters: $added repeaters on long nets of $repeater_paths failing setup paths"
