set block [ord::get_db_block]

proc microns {value} { ord::dbu_to_microns $value }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }

# bank halves and the level-1 macro, by master and hierarchy
set banks [dict create]
set level1 {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {u_bank([0-9])/u_ram_(low|high)$} [$inst getName] -> bank half]} {
    dict set banks $bank $half $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend level1 $inst
  }
}
if {[dict size $banks] != 4 || [llength $level1] != 1} {
  utl::error FLW 910 "slice macros: expected four banks of two halves and one level-1 macro"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# macros sit on a 2.16 um grid from the die origin, which holds both the M4 tracks of their pins and the rows
set macro_grid 2.16
set site 0.054
set bank_master [[dict get $banks 0 low] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set level1_width [microns [[$level1 getMaster] getWidth]]
set level1_height [microns [[$level1 getMaster] getHeight]]

# two rows of banks between the thin south band and the north band, banks 0 and 2 below 1 and 3
# the rows stand apart by HIZ_ROW_GAP, since the north macros' lowest pins lie 0.048 um above their edge
# and broke M4 spacing against the obstruction of the abutting south macros
set south_row [snap_up [expr {$core_bottom + $::env(HIZ_SOUTH_BAND)}] $macro_grid]
set north_row [expr {$south_row + $bank_height + $::env(HIZ_ROW_GAP)}]
if {$north_row + $bank_height + $::env(HIZ_NORTH_BAND) > $core_top + 1e-6} {
  utl::error FLW 911 "slice macros: the core is too short for two bank rows and the bands"
}

# four columns: each pair faces across its own pin channel, the low half mirrored on the west side
# the centre column between the pairs holds the crossbar and both lanes, within one bank width of every pin
set channel $::env(HIZ_CHANNEL)
set columns [list \
  $core_left \
  [snap_down [expr {$core_left + $bank_width + $channel}] $site] \
  [snap_up [expr {$core_right - 2 * $bank_width - $channel}] $site] \
  [snap_down [expr {$core_right - $bank_width}] $site]]

foreach bank {0 1 2 3} {
  set pair [expr {$bank / 2}]
  set y [expr {$bank % 2 ? $north_row : $south_row}]
  set low_x [lindex $columns [expr {2 * $pair}]]
  set high_x [lindex $columns [expr {2 * $pair + 1}]]
  place_macro -macro_name [[dict get $banks $bank low] getName] -location [list $low_x $y] -orientation MY
  place_macro -macro_name [[dict get $banks $bank high] getName] -location [list $high_x $y] -orientation R0
}

# level 1 at the head of the centre column, against the east pair, pins turned west into the column
# at the foot it left a 3.8 um passage between the south pins and the crossbar, which overflowed at global route
set level1_x [snap_down [expr {[lindex $columns 2] - $::env(MACRO_ROWS_HALO_X) - $level1_width}] $site]
set level1_y [expr {$north_row + $bank_height - $level1_height}]
place_macro -macro_name [$level1 getName] -location [list $level1_x $level1_y] -orientation R0

puts [format "slice macros: columns at %s um, bank rows at %.2f and %.2f um, level 1 at %.2f, %.2f um" \
  $columns $south_row $north_row $level1_x $level1_y]
