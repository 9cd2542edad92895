source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)

# one corner is enough, since the written constraints are the same at every corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HIZ_ODB)
read_spef $::env(HIZ_SPEF)

# the mode as sign-off reads it: scan controls held by the mode's own constraints, port budgets from the built tree
unset -nocomplain ::env(HIZ_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HIZ_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(HIZ_SDC_OUT)

# write_sdc lists the derates of library cells in no fixed order, so each run of derates is sorted, which keeps the
# view equal from one build of a layout to the next
set channel [open $::env(HIZ_SDC_OUT)]
set lines [split [read $channel] "\n"]
close $channel
set ordered {}
set derates {}
foreach line $lines {
  if {[string match {set_timing_derate *} $line]} {
    lappend derates $line
    continue
  }
  lappend ordered {*}[lsort $derates] $line
  set derates {}
}
lappend ordered {*}[lsort $derates]
set channel [open $::env(HIZ_SDC_OUT) w]
puts -nonewline $channel [join $ordered "\n"]
close $channel
puts "handoff: wrote $::env(HIZ_SDC_OUT) from $::env(HIZ_SDC)"
