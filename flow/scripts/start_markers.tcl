# the markers that the detailed router's checker finds on an ECO round's start database, before the round changes
# it, written for the round's routing gate (flow/scripts/eco_gate.tcl); the database is never written
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(HIZ_ROOT)/flow/scripts/eco_gate.tcl

read_db $::env(HIZ_ECO_START)
set report $::env(HIZ_ECO_START_MARKERS)
file delete $report
drt::check_drc -output_file $report
# the checker writes its report even when the start has no marker; a missing report stops the round
set count [llength [eco_gate_markers [eco_gate_read $report]]]
eco_gate_start $report
puts "start markers: $count markers on $::env(HIZ_ECO_START), written to $report"
