# the ECO rounds' routing gate (flow/scripts/eco_gate.tcl) on a start report and a round report: the marker that
# both have, with its sources in another order, is the start's; a marker between nets that the round may not have
# touched (VSS and net9472, the top's first 1.0 GHz round's) that the start lacks, a start marker whose box moved
# and a marker without sources are the round's own. Run with: openroad -no_init -exit tests/eco_gate/test.tcl
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow scripts eco_gate.tcl]
set start [eco_gate_start [file join $here start.rpt]]
lassign [eco_gate_judge [eco_gate_read [file join $here round.rpt]] $start] own inherited
set failures 0
proc expect {label condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass eco_gate: $label"
  } else {
    puts "FAIL eco_gate: $label"
    incr ::failures
  }
}
expect "4 markers read from the round" {[llength $own] + [llength $inherited] == 4}
expect "1 marker of the start" {[llength $inherited] == 1 && [string match "*inst:u_queue/_1432_*" [lindex $inherited 0]]}
expect "VSS and net9472 counted as the round's own" {[llength [lsearch -all $own "*net:net9472*"]] == 1}
expect "a start marker with a moved box counted as the round's own" {[llength [lsearch -all $own "*97.2600*"]] == 1}
expect "a marker without sources counted as the round's own" {[llength [lsearch -all $own "*50.0000*"]] == 1}
expect "a missing start report stops the gate" {[catch {eco_gate_start [file join $here missing.rpt]}]}
set channel [file tempfile unreadable]
puts $channel "violation type: Short\n\tbbox = (1.0, 1.0) - (2.0, 2.0)"
close $channel
expect "an unreadable start marker stops the gate" {[catch {eco_gate_start $unreadable}]}
file delete $unreadable
if {$failures} {
  puts "FAIL eco_gate: $failures expectations missed"
  exit 1
}
puts "pass eco_gate: the round's own markers counted"
