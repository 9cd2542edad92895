# new global-route guides for the nets whose stored guides miss a pin, written to a file for the round's session.
# The round keeps the guides of the last full global route, and a resize in place or a legalisation move can put a
# pin into another gcell, where repair_timing finds no route to it and stops (RSZ-0074). The global router routes
# only nets without wires, and marking a net for its incremental route takes up the net's wires, so here the wires
# of those nets are taken up in a session whose database is never written, and the round's own database keeps
# every wire.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HIZ_ROOT)/flow/scripts/guide_cover.tcl

read_db $::env(HIZ_ECO_START)
set block [ord::get_db_block]
source $::env(PRE_GLOBAL_ROUTE_TCL)

set stale [hiz_uncovered_nets $block]
puts "guides: [llength $stale] of [llength [$block getNets]] nets have a pin outside their stored guides"

set names {}
foreach net $stale {
  lappend names [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$names ne {}} {
  global_route -allow_congestion -congestion_iterations 30 -verbose
}

set channel [open $::env(HIZ_ECO_GUIDES) w]
foreach name $names {
  set net [$block findNet $name]
  puts $channel [list net $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel [list guide [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
}
close $channel

set left [hiz_uncovered_nets $block]
puts "guides: wrote new guides of [llength $names] nets to $::env(HIZ_ECO_GUIDES); [llength $left] nets still miss a pin"
