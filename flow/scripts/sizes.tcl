# resizes chosen on sign-off's extraction by scripts/eco_sizing.tcl, one instance and its new cell a line
set sizes_file $::env(HIZ_ECO_SIZES)
if {![file exists $sizes_file]} {
  utl::error FLW 950 "eco: no list of resizes $sizes_file"
}
set channel [open $sizes_file]
set sizes_lines [split [read $channel] \n]
close $channel

set resized 0
foreach line $sizes_lines {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lassign $line name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 951 "eco: cannot resize $name to $cell"
  }
  puts "sizes: $name from [[$inst getMaster] getName] to $cell"
  if {![$inst swapMaster $master]} {
    utl::error FLW 952 "eco: $cell does not fit the pins of $name"
  }
  incr resized
}
puts "sizes: $resized instances resized"
