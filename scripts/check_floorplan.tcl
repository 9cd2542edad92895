source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(DESIGN_NAME)
set stage $::env(HIZ_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set legalized [regexp {^(3_5|3_place|[4-6]_)} $stage]

# a miss listed in signoff/pending under its key (hiz_slice_utilization, for example) stays open and does not fail the run
set pending {}
set pending_file [file join $::env(HIZ_ROOT) signoff pending]
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([^\s#]+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

set failures 0
set open 0
proc verdict {key name problems {note ""}} {
  global failures open pending design
  if {[llength $problems] && "${design}_$key" in $pending} {
    incr open
    puts "OPEN $name (${design}_$key in signoff/pending)"
  } elseif {[llength $problems]} {
    incr failures
    puts "FAIL $name"
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     ... [expr {[llength $problems] - 20}] more"
    }
  } else {
    puts "pass $name $note"
  }
}

proc microns {value} { ord::dbu_to_microns $value }
proc box {rect} { list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] }
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}
proc grow {rect x y} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# constraints: every object named, every endpoint constrained
set sdc_files [expr {[info exists ::env(HIZ_CHECK_SDC)] ? $::env(HIZ_CHECK_SDC) : $::env(SDC_FILE)}]
utl::teeStringBegin
foreach sdc $sdc_files {
  read_sdc $sdc
}
set messages [utl::teeStringEnd]
set problems {}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend problems $line
  }
}
verdict constraints_named "constraints name only existing objects" $problems

# a forwarded clock's own port needs no output delay
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[sta::Pin_is_top_level_port $source]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
set problems {}
set heading ""
set listed 0
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {[regexp {^Warning} $name]} {
    if {$heading ne "" && !$listed} {
      lappend problems $heading
    }
    set heading $name
    set listed 0
  } elseif {$name ne "" && $name ni $clock_ports} {
    lappend problems "$heading $name"
    set listed 1
  } elseif {$name ne ""} {
    set listed 1
  }
}
if {$heading ne "" && !$listed} {
  lappend problems $heading
}
verdict constraints_complete "constraints leave no port, register or endpoint unconstrained" $problems

# macros: fixed, on the manufacturing grid, inside the core, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set rect [box [$inst getBBox]]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  lassign $rect x0 y0 x1 y1
  if {$x0 < $core_left - 1e-6 || $y0 < $core_bottom - 1e-6 || $x1 > $core_right + 1e-6 || $y1 > $core_top + 1e-6} {
    lappend problems "$name lies outside the core"
  }
  foreach other $macros {
    if {[$other getName] > $name && [overlap $rect [box [$other getBBox]]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict macros "macros are fixed, on grid, inside the core and apart" $problems "([llength $macros] macros)"

# keep-outs: no row, and after legalisation no cell, inside a macro halo
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set problems {}
foreach inst $macros {
  set keepout [grow [box [$inst getBBox]] [expr {$halo_x - 0.001}] [expr {$halo_y - 0.001}]]
  foreach row [$block getRows] {
    if {[overlap $keepout [box [$row getBBox]]]} {
      lappend problems "row [$row getName] enters the halo of [$inst getName]"
    }
  }
  if {$legalized} {
    foreach cell $cells {
      if {[$cell isPlaced] && [overlap $keepout [box [$cell getBBox]]]} {
        lappend problems "[$cell getName] lies in the halo of [$inst getName]"
      }
    }
  }
}
verdict keepouts "keep-outs of $halo_x x $halo_y um around macros are free" $problems

if {$legalized} {
  utl::teeStringBegin
  set placement_error [catch {check_placement -verbose} result]
  set messages [utl::teeStringEnd]
  verdict placement "check_placement" [expr {$placement_error ? [list $result] : {}}]
}

# utilization: standard cells, taps and macros over the core, as the floorplan counts it
# the placed stage is held instead by its standard-cell density in the core that macros leave free
proc utilization {block {free_only 0}} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  if {$free_only} {
    return [expr {$cell_area / ($core_area - $macro_area)}]
  }
  expr {($cell_area + $macro_area) / $core_area}
}
set placed_utilization [utilization $block 1]
set problems {}
if {[info exists ::env(HIZ_UTILIZATION)]} {
  set floorplan_db [odb::dbDatabase_create]
  # a layout variant after the flow, such as a closing round, has no floorplan database of its own
  set floorplan_odb [expr {[info exists ::env(HIZ_FLOORPLAN_ODB)] ? $::env(HIZ_FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
  odb::read_db $floorplan_db $floorplan_odb
  set start [utilization [[$floorplan_db getChip] getBlock]]
  odb::dbDatabase_destroy $floorplan_db
  if {abs($start - $::env(HIZ_UTILIZATION)) > 0.01} {
    lappend problems [format "floorplan starts at %.1f%%, the target is %.1f%%" [expr {100 * $start}] [expr {100 * $::env(HIZ_UTILIZATION)}]]
  }
  set note [format "(floorplan %.1f%%, %s density %.1f%% of the macro-free core)" [expr {100 * $start}] $stage [expr {100 * $placed_utilization}]]
} else {
  set note [format "(%s density %.1f%% of the macro-free core, no target at this level)" $stage [expr {100 * $placed_utilization}]]
}
if {$placed_utilization > 0.70} {
  lappend problems [format "%s holds %.1f%%, above the 70%% that leaves room for the tree and routing" $stage [expr {100 * $placed_utilization}]]
}
verdict utilization "utilization" $problems $note

# pin sides
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  box [[lindex $pins 0] getBBox]
}
proc edge_of {rect} {
  global die_left die_bottom die_right die_top
  lassign $rect x0 y0 x1 y1
  if {abs($y1 - $die_top) < 1e-3} { return north }
  if {abs($y0 - $die_bottom) < 1e-3} { return south }
  if {abs($x0 - $die_left) < 1e-3} { return west }
  if {abs($x1 - $die_right) < 1e-3} { return east }
  return inside
}
proc expected_edge {design name} {
  if {$design eq "hiz_slice"} {
    return [expr {[string match tu_* $name] ? "north" : "south"}]
  }
  if {[regexp {^(box|res)_} $name]} { return west }
  if {[regexp {^tu[0-3]_} $name]} { return north }
  return south
}
set problems {}
set supply_layer [expr {$design eq "hiz_slice" ? "M6" : "M7"}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set rect [pin_box $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne $supply_layer} {
      lappend problems "$name has pins on [lsort -unique $layers], not $supply_layer"
    }
    continue
  }
  if {$rect eq {}} {
    lappend problems "$name is not placed"
    continue
  }
  lassign $rect x0 y0 x1 y1
  if {$x0 < $die_left || $y0 < $die_bottom || $x1 > $die_right || $y1 > $die_top} {
    lappend problems "$name lies outside the die"
  }
  set edge [edge_of $rect]
  set wanted [expected_edge $design $name]
  if {$edge ne $wanted} {
    lappend problems "$name is on the $edge edge, not the $wanted edge"
  }
}
if {$design eq "hiz_top"} {
  lassign [pin_box [$block findBTerm clk]] x0 y0
  if {$x0 - $die_left > 20.0} {
    lappend problems [format "clk is %.1f um from the south-west corner" [expr {$x0 - $die_left}]]
  }
  foreach slice $macros {
    if {![regexp {u_slice([0-3])$} [$slice getName] -> index]} continue
    lassign [box [$slice getBBox]] sx0 sy0 sx1 sy1
    foreach bterm [$block getBTerms] {
      if {[string match tu${index}_* [$bterm getName]]} {
        lassign [pin_box $bterm] x0 y0 x1 y1
        if {$x0 < $sx0 || $x1 > $sx1} {
          lappend problems "[$bterm getName] is not above [$slice getName]"
        }
      }
    }
  }
}
verdict pins "pin sides" $problems

# pin widths: across its routing direction a pin shape on M4 to M7 is an odd multiple of the layer's minimum
# width, as the kit's rules M4.W.3 to M7.W.3 ask, since sign-off's DRC samples windows and may miss a die corner
set problems {}
set checked 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getName] ni {M4 M5 M6 M7}} continue
      incr checked
      set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$shape getDY] : [$shape getDX]}]
      set minimum [$layer getMinWidth]
      if {$across % $minimum || ($across / $minimum) % 2 == 0} {
        lappend problems [format "%s is %.3f um wide on %s at (%.3f, %.3f), not an odd multiple of %.3f um" \
          [$bterm getName] [microns $across] [$layer getName] [microns [$shape xMin]] [microns [$shape yMin]] [microns $minimum]]
      }
    }
  }
}
if {!$checked} {
  lappend problems "no pin shape on M4 to M7"
}
verdict pin_widths "pin widths" $problems "($checked shapes on M4 to M7)"

# macro arrangement
set problems {}
if {$design eq "hiz_slice"} {
  set banks [dict create]
  foreach inst $macros {
    if {[regexp {u_bank([0-9])/u_ram_(low|high)$} [$inst getName] -> bank half]} {
      dict set banks $bank $half $inst
    } elseif {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set level1 $inst
    }
  }
  set middle [expr {($core_left + $core_right) / 2}]
  set highest_bank $core_bottom
  dict for {bank halves} $banks {
    set low [dict get $halves low]
    set high [dict get $halves high]
    lassign [box [$low getBBox]] lx0 ly0 lx1 ly1
    lassign [box [$high getBBox]] hx0 hy0 hx1 hy1
    set highest_bank [expr {max($highest_bank, $ly1, $hy1)}]
    # pins lie on the left edge, so MY turns them east and R0 keeps them west
    if {[$low getOrient] ne "MY" || [$high getOrient] ne "R0"} {
      lappend problems "bank $bank: halves are [$low getOrient] and [$high getOrient], not MY and R0"
    }
    if {abs($ly0 - $hy0) > 1e-3} {
      lappend problems "bank $bank: halves stand at [format %.3f $ly0] and [format %.3f $hy0] um"
    }
    if {$lx1 > $hx0} {
      lappend problems "bank $bank: the low half is not west of the high half"
    }
    set side [expr {$bank < 2 ? "west" : "east"}]
    if {($side eq "west") != ($hx0 < $middle)} {
      lappend problems "bank $bank does not use the $side channel"
    }
  }
  if {[dict size $banks] != 4} {
    lappend problems "[dict size $banks] banks found, not 4"
  }
  if {![info exists level1]} {
    lappend problems "no level-1 macro"
  } else {
    lassign [box [$level1 getBBox]] x0 y0 x1 y1
    set west_pair [box [[dict get $banks 0 high] getBBox]]
    set east_pair [box [[dict get $banks 2 low] getBBox]]
    if {$x0 < [lindex $west_pair 2] || $x1 > [lindex $east_pair 0] || $y1 < $highest_bank - 1e-3} {
      lappend problems "the level-1 macro is not at the head of the centre column"
    }
  }
} else {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "hiz_slice"} {
      lappend slices [list [lindex [box [$inst getBBox]] 0] $inst]
    }
  }
  set slices [lsort -real -index 0 $slices]
  set previous {}
  foreach entry $slices {
    set inst [lindex $entry 1]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0"} {
      lappend problems "[$inst getName] is [$inst getOrient], not R0"
    }
    if {$previous ne {}} {
      lassign $previous px0 py0 px1 py1
      if {abs($py0 - $y0) > 1e-3} {
        lappend problems "[$inst getName] is not in a row with its west neighbour"
      }
      if {$x0 - $px1 > 12.0 + 1e-6} {
        lappend problems [format "%.2f um channel west of %s, above 12" [expr {$x0 - $px1}] [$inst getName]]
      }
    }
    set previous [list $x0 $y0 $x1 $y1]
  }
  set order [lmap entry $slices {[lindex $entry 1] getName}]
  if {$order ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    lappend problems "slices from west to east are $order"
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "hiz_slice" && [lindex [box [$inst getBBox]] 2] > [lindex [lindex $slices 0] 0]} {
      lappend problems "[$inst getName] is not in the top region west of the slices"
    }
  }
}
verdict arrangement "macro arrangement and orientation" $problems

# scan: every flop a scan flop, apart from asynchronous ones that have no scan twin
set flops 0
set scan_flops 0
set asynchronous {}
set problems {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  incr flops
  if {[regexp {^SDF} $master]} {
    incr scan_flops
  } elseif {[regexp {^DFFASRHQN} $master]} {
    lappend asynchronous [$cell getName]
  } else {
    lappend problems "[$cell getName] ($master) is not a scan flop"
  }
}
# chains: once the stage is stitched, each scan flop's SI comes from a scan_in port or from another scan flop's
# output, through buffers and inverters at most, in exactly as many chains as the specification gives (eight at
# each level, Specification section Clocks, resets and modes)
set specified_chains 8
set stitched [regexp {^(3_3|3_4|3_5|3_place|[4-6]_)} $stage]
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none}
}
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return {none}
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set pin [lindex $driver 1]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return [list flop [$inst getName]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list cell "[$inst getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none}
}
set chain_heads {}
set next_flop [dict create]
set chain_note "chains not stitched yet"
if {$stitched} {
  foreach cell $cells {
    if {![regexp {^SDF} [[$cell getMaster] getName]]} continue
    set name [$cell getName]
    lassign [scan_source [$cell findITerm SI]] kind source
    switch $kind {
      port {
        if {[string match scan_in* $source]} {
          lappend chain_heads [list $source $name]
        } else {
          lappend problems "$name: SI is driven by port $source, not a scan_in port"
        }
      }
      flop {
        if {[dict exists $next_flop $source]} {
          lappend problems "$name and [dict get $next_flop $source] both follow $source"
        }
        dict set next_flop $source $name
      }
      cell {
        lappend problems "$name: SI is driven by $source, not by a scan_in port or a flop"
      }
      default {
        lappend problems "$name: SI is not driven"
      }
    }
  }

  # walk each chain from its port, so that loops and forks show as flops that no chain reaches
  set reached [dict create]
  foreach head $chain_heads {
    lassign $head port flop
    while {$flop ne "" && ![dict exists $reached $flop]} {
      dict set reached $flop $port
      set flop [expr {[dict exists $next_flop $flop] ? [dict get $next_flop $flop] : ""}]
    }
  }
  set unreached [expr {$scan_flops - [dict size $reached]}]
  if {$unreached > 0} {
    lappend problems "$unreached scan flops are on no chain from a scan_in port"
  }
  set ports [lmap head $chain_heads {lindex $head 0}]
  foreach port [lsort -unique $ports] {
    if {[llength [lsearch -all $ports $port]] > 1} {
      lappend problems "$port starts more than one chain"
    }
  }
  set chain_count [llength [lsort -unique $ports]]
  if {$chain_count != $specified_chains} {
    lappend problems "$chain_count chains, the specification gives $specified_chains"
  }
  set chain_note "$chain_count chains from scan_in ports"
}
verdict scan "scan flops and chains" $problems "($scan_flops of $flops flops, [llength $asynchronous] asynchronous without a scan twin, $chain_note)"
foreach name $asynchronous {
  puts "     asynchronous: $name"
}

# routing layers and supplies
set problems {}
set wanted_layer [expr {$design eq "hiz_slice" ? "M6" : "M7"}]
if {$::env(MAX_ROUTING_LAYER) ne $wanted_layer} {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $wanted_layer"
}
set top_level [[[ord::get_db_tech] findLayer $wanted_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$bterm getName] has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend problems "[$net getName] has a strap on [$layer getName]"
          break
        }
      }
    }
  }
}
verdict layers "routing layers up to $wanted_layer" $problems

# cells that repair added since the grid was built take their supplies from the stored rules
global_connect
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# before legalisation only fixed cells and macros stand on the rails
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  utl::teeStringBegin
  set error [catch {check_power_grid -net $net {*}$grid_options} result]
  set messages [utl::teeStringEnd]
  if {$error} {
    lappend problems "$net: $result"
  }
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend problems $line
    }
  }
}
verdict supplies "every supply pin reaches the grid" $problems

if {$failures} {
  puts "check_floorplan: $failures checks failed on $design $stage"
  exit 1
}
puts "check_floorplan: no check failed on $design $stage, $open open"
