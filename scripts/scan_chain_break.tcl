# a deliberately broken copy for the floorplan check's scan verdict: HIZ_SCAN_BREAK=join runs the second chain on
# from the end of the first, which leaves one chain fewer; HIZ_SCAN_BREAK=off takes one flop's SI from a logic net
read_db $::env(RESULTS_DIR)/$::env(HIZ_STAGE).odb
set block [ord::get_db_block]
set break $::env(HIZ_SCAN_BREAK)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# flops in chain order, from the flow's listing
set chains {}
set channel [open $::env(RESULTS_DIR)/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "chain"} {
    lappend chains [lrange $fields 4 end]
  }
}
close $channel
if {[llength $chains] < 2} {
  utl::error FLW 930 "scan chain break: fewer than two chains listed"
}

if {$break eq "join"} {
  set last [$block findInst [lindex $chains 0 end]]
  set first [$block findInst [lindex $chains 1 0]]
  set scan_input [$first findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$last findITerm QN] getNet]
} elseif {$break eq "off"} {
  # the first flop of the first chain whose D pin logic drives takes its SI from that net
  set net NULL
  foreach name [lindex $chains 0] {
    set flop [$block findInst $name]
    set driver [driver_of [[$flop findITerm D] getNet]]
    if {$driver ne "NULL" && ![regexp {^(SDF|BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      set net [[$flop findITerm D] getNet]
      break
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 931 "scan chain break: no flop of the first chain has a logic driver on D"
  }
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
} else {
  utl::error FLW 932 "scan chain break: HIZ_SCAN_BREAK is join or off, not $break"
}
write_db $::env(RESULTS_DIR)/$::env(HIZ_STAGE)_scan_$break.odb
