# fill and decap cells are removed and placed again by every round, so they are neither compared nor counted
proc eco_is_fill {master_name} {
  regexp {^(FILLER|DECAP)} $master_name
}

# function, drive and Vt of an ASAP7 cell name (NAND2xp5_ASAP7_75t_L gives NAND2 p5 L); empty for other masters
proc eco_cell_kind {master_name} {
  if {[regexp {^(.+)x([0-9p][0-9a-z]*)_ASAP7_75t_(R|L|SL)$} $master_name -> function drive flavour]} {
    # the clock inverters are inverters of other sizes
    if {$function eq "CKINVDC"} {
      set function INV
    }
    return [list $function $drive $flavour]
  }
  return {}
}

# instance name to master name, fill left out
proc eco_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![eco_is_fill $master_name]} {
      dict set masters [$inst getName] $master_name
    }
  }
  return $masters
}

# instances of the start that carry logic or are macros, the base of the change share
proc eco_counted {masters} {
  set count 0
  dict for {name master_name} $masters {
    if {![string match TAPCELL* $master_name]} {
      incr count
    }
  }
  return $count
}

# changes from the start's masters to the result's, by instance name; each entry is {name start_master result_master}
proc eco_changes {start result} {
  set changes [dict create resized {} vt_swapped {} added {} removed {} unclassified {}]
  dict for {name master_name} $result {
    if {![dict exists $start $name]} {
      dict lappend changes added [list $name {} $master_name]
      continue
    }
    set before [dict get $start $name]
    if {$before eq $master_name} {
      continue
    }
    set old [eco_cell_kind $before]
    set new [eco_cell_kind $master_name]
    if {![llength $old] || ![llength $new] || [lindex $old 0] ne [lindex $new 0]} {
      set kind unclassified
    } elseif {[lindex $old 1] ne [lindex $new 1]} {
      set kind resized
    } elseif {[lindex $old 2] ne [lindex $new 2]} {
      set kind vt_swapped
    } else {
      set kind unclassified
    }
    dict lappend changes $kind [list $name $before $master_name]
  }
  dict for {name master_name} $start {
    if {![dict exists $result $name]} {
      dict lappend changes removed [list $name $master_name {}]
    }
  }
  return $changes
}

# prints the changes and their share; returns 1 when they are within the limit and every one is classified
proc eco_report {label changes counted limit} {
  set changed 0
  foreach kind {resized vt_swapped added removed unclassified} {
    set entries [dict get $changes $kind]
    incr changed [llength $entries]
    foreach entry $entries {
      lassign $entry name before after
      puts [format "  %-12s %-40s %s -> %s" $kind $name [expr {$before eq "" ? "-" : $before}] [expr {$after eq "" ? "-" : $after}]]
    }
  }
  foreach kind {resized vt_swapped added removed unclassified} {
    puts [format "%s %-12s %6d" $label $kind [llength [dict get $changes $kind]]]
  }
  set share [expr {100.0 * $changed / $counted}]
  puts [format "%s changed      %6d of %d instances, %.2f%% (at most %.1f%%)" $label $changed $counted $share $limit]
  set unclassified [llength [dict get $changes unclassified]]
  if {$unclassified} {
    puts "FAIL $label: $unclassified instances changed master to another function or to a cell that is not an ASAP7 logic cell"
  }
  if {$share > $limit} {
    puts [format "FAIL %s: %.2f%% of the instances changed, above %.1f%%" $label $share $limit]
  }
  expr {!$unclassified && $share <= $limit}
}
