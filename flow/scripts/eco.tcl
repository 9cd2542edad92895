source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HIZ_ROOT)/scripts/eco_changes.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start_database $::env(HIZ_ECO_START)
set parasitics $::env(HIZ_ECO_PARASITICS)
foreach file [list $start_database $parasitics/SS.spef $parasitics/FF.spef $::env(HIZ_ECO_SDC) $::env(HIZ_ECO_GUIDES) \
    $::env(HIZ_ECO_START_MARKERS)] {
  if {![file exists $file]} {
    utl::error FLW 940 "eco: no $file"
  }
}
read_db $start_database
set block [ord::get_db_block]
set level [$block getName]

# new guides of the nets whose stored guides miss a pin (flow/scripts/guides.tcl); the round starts only when
# every signal net's guides reach all of its pins
source $::env(HIZ_ROOT)/flow/scripts/guide_cover.tcl
set renewed [dict create]
set channel [open $::env(HIZ_ECO_GUIDES)]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    net {
      set name [lindex $line 1]
      dict set renewed $name {}
    }
    guide {
      dict lappend renewed $name [lrange $line 1 end]
    }
    default {
      utl::error FLW 952 "eco: unreadable line in $::env(HIZ_ECO_GUIDES): $line"
    }
  }
}
close $channel
set tech [ord::get_db_tech]
dict for {name guides} $renewed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 953 "eco: $::env(HIZ_ECO_GUIDES) names the net $name, which $start_database does not hold"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer west south east north congested jumper connected
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $west $south $east $north] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $connected
  }
}
set uncovered [hiz_uncovered_nets $block]
puts "eco: guides of [dict size $renewed] nets renewed; [llength $uncovered] nets miss a pin"
if {$uncovered ne {}} {
  utl::error FLW 950 "eco: the guides of [llength $uncovered] nets miss a pin, [[lindex $uncovered 0] getName] among them"
}

# sign-off's extraction, one file a corner. Its divider is '|', since instance names hold '/'; read with the
# default divider, the nets of the top's delay buffers behind the AXI clock gate came without parasitics and their
# registers read 134 ps early (runs/top-closure-1.rst)
foreach {corner file} [list slow $parasitics/SS.spef fast $parasitics/FF.spef] {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef -corner $corner $file
  sta::set_path_divider /
}

# port budgets follow the built tree, so the constraints come after the parasitics
# scan_en and test_mode are held low as at sign-off, since the flow's free scan controls would draw hold buffers
# onto the scan-enable tree for paths that no sign-off mode times
unset -nocomplain ::env(HIZ_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HIZ_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(HIZ_CLOCK_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# routing rule of the crossing nets over the slew limit: on M4 to M7 five times the minimum width, the next width
# that the kit's width table allows (0.12 um on M4 and M5, 0.16 on M6 and M7), and twice the spacing. Round 4 gave
# twice the minimum, which the table does not allow and the deck's M4.W.3 and M5.W.3 forbid, on u_counters/net13892
# (runs/top-closure-5.rst); a rule found in the database is brought to the allowed widths.
proc hiz_crossing_rule {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set rule [$block findNonDefaultRule hiz_crossing]
  if {$rule eq "NULL"} {
    set widths {}
    set spacings {}
    foreach layer {M4 M5 M6 M7} {
      set shape [$tech findLayer $layer]
      lappend widths $layer [expr {5.0 * [$shape getWidth] / $units}]
      lappend spacings $layer [expr {2.0 * [$shape getSpacing] / $units}]
    }
    create_ndr -name hiz_crossing -width $widths -spacing $spacings
  } else {
    foreach layer {M4 M5 M6 M7} {
      set shape [$tech findLayer $layer]
      set layer_rule [$rule getLayerRule $shape]
      if {$layer_rule eq "NULL"} {
        utl::error FLW 948 "eco: the rule hiz_crossing has no width on $layer"
      }
      $layer_rule setWidth [expr {5 * [$shape getWidth]}]
    }
  }
  return hiz_crossing
}

# a buffer of the given cell at (x, y) in dbu, driven by net, that takes over the given load pins
proc eco_insert_buffer {net loads cell name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block "net_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc eco_figures {label} {
  foreach corner {slow fast} {
    puts [format "eco %-10s %-4s setup %8.1f ps  tns %9.1f ps    hold %7.1f ps  tns %8.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  # the count of fanout misses is left out, since it crashes this build of OpenSTA (CheckFanouts::check)
  set slew_misses [sta::max_slew_violation_count]
  set worst_slew [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
  puts [format "eco %-10s endpoints failing setup %d, hold %d; slew misses %d (worst %.1f ps against %.1f ps), cap misses %d" \
    $label [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    $slew_misses $worst_slew [sta::max_slew_check_limit] \
    [sta::max_capacitance_violation_count]]
}

eco_figures start

# start placement, for the changes and the cells that must stay put
set start [eco_masters $block]
set counted [eco_counted $start]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
# the start's global routes are its guides, which the router loads only when asked whether it has routes. Unless a
# repair that changes the netlist asks first, repair_timing reads an empty route for a routed net that it buffers
# and stops (RSZ-0074 on u_axi_regs/_008_ at the top's 1.0 GHz round from round 4, runs/top-eco-2.rst)
if {![grt::have_routes]} {
  utl::error FLW 947 "eco: $start_database holds no global-route guides"
}

# repairs by resizing, Vt swap and buffering only
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
# the base revision's closing round may also take out buffers on failing setup paths, hold buffers among them;
# a timing ECO round may not
if {[info exists ::env(HIZ_ECO_REMOVE_BUFFERS)] && $::env(HIZ_ECO_REMOVE_BUFFERS)} {
  set ::env(SKIP_BUFFER_REMOVAL) 0
}
set repairs $::env(HIZ_ECO_REPAIRS)
set limit $::env(HIZ_ECO_LIMIT)
foreach repair $repairs {
  switch $repair {
    clock {
      source $::env(HIZ_ROOT)/flow/scripts/clock_rebalance.tcl
    }
    strays {
      source $::env(HIZ_ROOT)/flow/scripts/strays.tcl
    }
    crossings {
      source $::env(HIZ_ROOT)/flow/scripts/crossings.tcl
    }
    slews {
      source $::env(HIZ_ROOT)/flow/scripts/slews.tcl
    }
    rules {
      # nets on the crossing rule are routed again at its allowed widths
      set rule [$block findNonDefaultRule hiz_crossing]
      if {$rule ne "NULL"} {
        hiz_crossing_rule
        foreach net [$block getNets] {
          if {[$net getNonDefaultRule] eq $rule} {
            lappend ::hiz_reroute_nets $net
            puts "eco: [$net getName] routed again at the allowed widths of the rule hiz_crossing"
          }
        }
      }
    }
    repeaters {
      source $::env(HIZ_ROOT)/flow/scripts/repeaters.tcl
    }
    sizes {
      source $::env(HIZ_ROOT)/flow/scripts/sizes.tcl
    }
    design {
      # slew and capacitance hold in shift mode too, so the scan controls' trees are repaired with them free
      unset_case_analysis [get_ports {scan_en test_mode}]
      repair_design_helper
      set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    setup {
      repair_timing_helper -setup
    }
    hold {
      repair_timing_helper -hold -max_buffer_percent $limit
    }
    default {
      utl::error FLW 941 "eco: no repair named $repair (clock, strays, crossings, slews, rules, repeaters, sizes, design, setup, hold)"
    }
  }
}
eco_figures repaired

# nets that a repair step kept from the later ones are free again for legalisation and routing
if {[info exists ::hiz_kept_nets]} {
  foreach net $::hiz_kept_nets {
    $net setDoNotTouch 0
  }
}

# a round above the limit is not written
set changes [eco_changes $start [eco_masters $block]]
if {![eco_report "eco $level" $changes $counted $limit]} {
  utl::error FLW 942 "eco: the round changed more of $level than it may, or changed a cell that it may not"
}

# cells that kept their footprint are locked, so that legalisation moves only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[info exists ::hiz_moved] && $name in $::hiz_moved} {
    continue
  }
  set before [[ord::get_db] findMaster [dict get $start $name]]
  set master [$inst getMaster]
  if {[$before getWidth] == [$master getWidth] && [$before getHeight] == [$master getHeight]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a new, resized or moved cell are taken up; a Vt swap keeps its pins and its wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[eco_is_fill [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $start $name] && [dict get $start_place $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    set kind [eco_cell_kind [dict get $start $name]]
    set now [eco_cell_kind [[$inst getMaster] getName]]
    if {[lrange $kind 0 1] eq [lrange $now 0 1]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach list {::hiz_rebalance_nets ::hiz_reroute_nets} {
  if {[info exists $list]} {
    foreach net [set $list] {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken up for routing again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# detailed routing with the flow's settings
set_propagated_clock [all_clocks]
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# wires of every net on a cell whose pin the router found no access to, and on the cells beside it, are taken up,
# since an untouched neighbour's wire can cover the pin once a new cell stands next to it
proc eco_free_pins {route_log} {
  set block [ord::get_db_block]
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set margin [ord::microns_to_dbu 1.0]
  set freed 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set name [file dirname $pin]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[$box xMin] - $margin}]
    set east [expr {[$box xMax] + $margin}]
    set south [expr {[$box yMin] - $margin}]
    set north [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $west || [$other_box xMin] > $east || [$other_box yMax] < $south || [$other_box yMin] > $north} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr freed
        }
      }
    }
  }
  puts "eco: wires of $freed nets around pins without access taken up"
  return $freed
}

# the routing gate: a marker counts as the round's violation unless the start has the same one
source $::env(HIZ_ROOT)/flow/scripts/eco_gate.tcl
set eco_start_markers [eco_gate_start $::env(HIZ_ECO_START_MARKERS)]
puts "eco: [dict size $eco_start_markers] markers of the start, from $::env(HIZ_ECO_START_MARKERS)"

proc eco_route {pass args} {
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  set route_log $::env(REPORTS_DIR)/eco_route_$pass.log
  file delete $drc_report
  if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report {*}$args -verbose 1]} message]} {
    set channel [open $route_log]
    set stalled [regexp {DRT-1231} [read $channel]]
    close $channel
    if {!$stalled} {
      utl::error FLW 944 "eco: detailed routing stopped: $message"
    }
    puts "eco: routing pass $pass stopped on a pin without access point"
    eco_free_pins $route_log
    return -1
  }
  set text {}
  if {[file exists $drc_report]} {
    set text [eco_gate_read $drc_report]
  }
  lassign [eco_gate_judge $text $::eco_start_markers] own inherited
  foreach marker $inherited {
    puts "eco: marker that the start has too:[string map [list \n { }] $marker]"
  }
  foreach marker $own {
    puts "eco: marker of the round:[string map [list \n { }] $marker]"
  }
  puts "eco: routing pass $pass left [llength $own] violations, and [llength $inherited] of the start's own"
  return [llength $own]
}

# the router keeps the wires of untouched nets, and where a new wire meets one of them its count of violations
# stalls after about three iterations; on this slice it also stopped on a pin of an untouched net without an
# access point (DRT-1231), which up to two more tries with the wires around such pins taken up may clear.
# Otherwise every signal wire is taken up and routed again along its own guides.
# HIZ_ECO_ROUTE=all goes straight to the second pass
set violations -1
if {$::env(HIZ_ECO_ROUTE) eq "touched"} {
  for {set attempt 0} {$attempt < 3 && $violations < 0} {incr attempt} {
    set violations [eco_route 1 {*}$route_args -droute_end_iter 4]
  }
  # the router's further passes work on the wires that it has, so a stall is carried on once before all is
  # taken up
  if {$violations > 0} {
    set violations [eco_route 1b {*}$route_args -droute_end_iter 4]
  }
}
if {$violations != 0} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of all $count routed nets taken up"
  # the router keeps the last end iteration that it was given, so the full pass names its default of 64.
  # Without it, the top's round 4 in a clean build stopped after the fourth iteration at 14 violations.
  set violations [eco_route 2 {*}$route_args -droute_end_iter 64]
}
if {$violations != 0} {
  utl::error FLW 946 "eco: detailed routing left $violations violations"
}
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 0
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt {*}$route_args -verbose 1
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 943 "eco: nets are left unrouted"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
if {[env_var_equals USE_FILL 1]} {
  density_fill -rules $::env(FILL_CONFIG)
}
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb from $start_database"

# extraction drops the router's patches from the wires, so it comes after the database is written;
# the flow's rules give both corners the same parasitics, so these figures come before sign-off's
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/eco.spef
read_spef -corner fast $::env(OBJECTS_DIR)/eco.spef
eco_figures routed
