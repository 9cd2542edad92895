# long nets on the setup paths that the repairs before this step leave failing get twice the width and spacing on
# M4 to M7. At 1.0 GHz the top's worst paths run from a slice port register in the strip to the sequencer and on
# to the port-accept registers in the north band, about 900 um, through repeaters about 110 um apart that each
# take 70 to 110 ps; sizing, threshold swaps and buffering left them failing by up to 16.6 ps in the round's
# estimate (runs/top-eco-2.rst). Halving a wire's resistance shortens such a stage, and changes no instance.
# The round's own estimates do not see the rule: sign-off's extraction of the routed round does.
set block [ord::get_db_block]
# nets whose farthest load lies at least this far from the driver, in um, Manhattan
set wide_span 60.0
set wide_nets [dict create]
set wide_paths 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
                    -sort_by_slack] {
  incr wide_paths
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found x0 y0
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$bterm getNet]
      set box [$bterm getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $wide_nets [$net getName]]
        || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set span 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      set span [expr {max($span, abs(([$box xMin] + [$box xMax]) / 2 - $x0) + abs(([$box yMin] + [$box yMax]) / 2 - $y0))}]
    }
    set span [expr {$span / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {$span >= $wide_span} {
      dict set wide_nets [$net getName] [list $net $span [$path_end slack]]
    }
  }
}
dict for {name entry} $wide_nets {
  lassign $entry net span slack
  assign_ndr -ndr [hiz_wide_rule] -net $name
  lappend ::hiz_reroute_nets $net
  puts [format "wide: %s, %.0f um from driver to farthest load, on a path at %s ps, routed at twice the width and spacing" \
    $name $span [sta::format_time $slack 1]]
}
puts "wide: [dict size $wide_nets] nets of $wide_paths failing setup paths routed at twice the width and spacing"
