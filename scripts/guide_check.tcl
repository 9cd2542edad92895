source $::env(HIZ_ROOT)/flow/scripts/guide_cover.tcl

read_db $::env(HIZ_ODB)
set block [ord::get_db_block]
set uncovered [hiz_uncovered_nets $block]
if {$uncovered ne {}} {
  set names {}
  foreach net [lrange $uncovered 0 4] {
    lappend names [$net getName]
  }
  puts "FAIL guides [$block getName]: [llength $uncovered] nets have a pin outside their stored guides ([join $names {, }])"
  exit 1
}
puts "pass guides [$block getName]: the stored guides of every signal net reach all of its pins"
