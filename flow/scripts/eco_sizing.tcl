# resizes for a timing ECO round, chosen on sign-off's extraction of the start with one corner a session. The slow
# session sizes the cells of the failing setup paths, each to the cell of its family that improves the worst and
# then the total slack the most, and writes the list; the fast session applies the list and fails on a hold miss.
# repair_timing judges a resize on its estimate of the changed nets, which upsized two cells of the top's tile-update
# input path in the 1.0 GHz round from round 5 and lost 2 ps there at sign-off (runs/top-eco-3.rst)
source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(HIZ_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HIZ_ECO_START)
set block [ord::get_db_block]

set parasitics $::env(HIZ_ECO_PARASITICS)/[dict get {slow SS fast FF} $corner].spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /

# constraints as at sign-off: port budgets follow the built tree, scan controls held low
unset -nocomplain ::env(HIZ_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HIZ_ECO_SDC)
set_propagated_clock [all_clocks]

# slack in ps over the whole level
proc sizing_slack {kind} {
  list [expr {[sta::worst_slack_cmd $kind] * 1e12}] [expr {[sta::total_negative_slack_cmd $kind] * 1e12}]
}

proc sizing_master {inst cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 953 "eco sizing: cannot resize [$inst getName] to $cell"
  }
}

set sizes_file $::env(HIZ_ECO_SIZES)

if {$corner eq "fast"} {
  lassign [sizing_slack min] worst total
  puts [format "eco sizing fast: hold %.2f ps, tns %.2f ps before" $worst $total]
  set channel [open $sizes_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
      continue
    }
    lassign $line name cell
    sizing_master [$block findInst $name] $cell
  }
  close $channel
  lassign [sizing_slack min] worst total
  puts [format "eco sizing fast: hold %.2f ps, tns %.2f ps with the resizes" $worst $total]
  if {$worst < $::env(HIZ_SIZING_HOLD)} {
    utl::error FLW 954 [format "eco sizing: the resizes leave %.2f ps of hold at the fast corner, under %s ps" \
      $worst $::env(HIZ_SIZING_HOLD)]
  }
  exit
}

# families by name: the function, then the drive, then the threshold voltage
set dont_use $::env(DONT_USE_CELLS)
proc sizing_family {cell} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9a-z]+_ASAP7_75t_(SL|L|R)$} $cell -> family]} {
    return {}
  }
  set members {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${family}x\[0-9a-z\]+_ASAP7_75t_(SL|L|R)\$" $name] && ![sizing_dont_use $name]} {
        lappend members $name
      }
    }
  }
  return $members
}
proc sizing_dont_use {cell} {
  foreach pattern $::dont_use {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# cells that drive a stage of a path short of the margin, registers and clock gates left out
set margin $::env(HIZ_SIZING_MARGIN)
set cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]] || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend cells $inst
  }
}
lassign [sizing_slack max] worst total
puts [format "eco sizing slow: setup %.2f ps, tns %.2f ps; %d cells on the paths under %s ps" $worst $total [llength $cells] $margin]

# each cell once, in path order, to the best member of its family; a move must raise the worst slack, or keep it
# and raise the total
set sizes {}
foreach inst $cells {
  set start [[$inst getMaster] getName]
  set best $start
  set best_worst $worst
  set best_total $total
  foreach cell [sizing_family $start] {
    if {$cell eq $start} {
      continue
    }
    sizing_master $inst $cell
    lassign [sizing_slack max] cell_worst cell_total
    if {$cell_worst > $best_worst + 0.05 || ($cell_worst > $best_worst - 0.005 && $cell_total > $best_total + 0.05)} {
      set best $cell
      set best_worst $cell_worst
      set best_total $cell_total
    }
  }
  sizing_master $inst $best
  if {$best ne $start} {
    puts [format "eco sizing slow: %s from %s to %s, setup %.2f ps, tns %.2f ps" [$inst getName] $start $best $best_worst $best_total]
    lappend sizes [$inst getName] $best
    set worst $best_worst
    set total $best_total
  }
  if {$worst >= $margin} {
    break
  }
}

set channel [open $sizes_file w]
puts $channel "# written by flow/scripts/eco_sizing.tcl from $::env(HIZ_ECO_START) and $parasitics"
foreach {name cell} $sizes {
  puts $channel "$name $cell"
}
close $channel
puts [format "eco sizing slow: %d resizes, setup %.2f ps, tns %.2f ps, written to %s" [expr {[llength $sizes] / 2}] $worst $total $sizes_file]
