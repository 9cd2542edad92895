set block [ord::get_db_block]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort -dictionary $names
}

# one pin every pitch along an edge, in the order given
proc place_pin_row {names edge start pitch} {
  set block [ord::get_db_block]
  set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set position $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $position $top] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.192} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

# slice columns and the queue halves' top, as the macro placement will set them
set db [ord::get_db]
set slice_width [ord::dbu_to_microns [[$db findMaster hiz_slice] getWidth]]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set slice_west [snap_up [expr {$core_left + $::env(HIZ_TOP_REGION)}] 0.432]
set slice_pitch [snap_up [expr {$slice_width + $::env(HIZ_SLICE_CHANNEL)}] 0.432]
set queue_top [expr {[snap_up [expr {$core_bottom + $::env(HIZ_STRIP)}] 2.16] + \
  [ord::dbu_to_microns [[$db findMaster fakeregfile_128x64] getHeight]] + $::env(MACRO_ROWS_HALO_Y)}]

# boxes in and results out on the west edge, results just above the queue halves and boxes above them,
# both beside the box ingress
set box_pins [concat [ports_matching {box_valid box_ready}] [ports_matching {box_data*}]]
set result_pins [concat [ports_matching {res_valid res_ready}] [ports_matching {res_data*}]]
set pitch 0.576
set first [expr {$queue_top + 2.0}]
place_pin_row $result_pins west $first $pitch
place_pin_row $box_pins west [expr {$first + $pitch * ([llength $result_pins] + 4)}] $pitch

# tile updates on the north edge, each port centred above its slice
set pitch 0.864
foreach index {0 1 2 3} {
  set pins [concat [ports_matching [list tu${index}_valid tu${index}_ready]] [ports_matching tu${index}_data*]]
  set centre [expr {$slice_west + $index * $slice_pitch + $slice_width / 2}]
  place_pin_row $pins north [expr {$centre - $pitch * [llength $pins] / 2}] $pitch
}

# clock at the south-west corner, where the engine's clock spine ends
place_pin -pin_name clk -layer M5 -location {2.0 0} -pin_size {0.024 0.192} -force_to_die_boundary

# register port and resets on the south edge under the top region
set pitch 0.432
set south_pins [concat \
  [ports_matching {rst_n s_axi_aresetn s_axi_aclk}] \
  [ports_matching {s_axi_aw* s_axi_w*}] \
  [ports_matching {s_axi_b*}] \
  [ports_matching {s_axi_ar* s_axi_r*}]]
place_pin_row $south_pins south 5.0 $pitch

# scan controls in the middle of the south edge, since they reach every scan flop of the top from the west
# region to the east slice's port registers
set middle [expr {$slice_west + 1.5 * $slice_pitch + $slice_width / 2}]
place_pin_row [ports_matching {scan_en test_mode}] south $middle $pitch

# scan chains under the slices they pass through, the top's own chains under the top region
foreach index {0 1 2 3} {
  set first [expr {8 * $index}]
  set pins {}
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set centre [expr {$slice_west + $index * $slice_pitch + $slice_width / 2}]
  place_pin_row $pins south [expr {$centre - $pitch * [llength $pins] / 2}] $pitch
}
set pins {}
for {set bit 32} {$bit < 40} {incr bit} {
  lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pin_row $pins south [expr {5.0 + $pitch * ([llength $south_pins] + 4)}] $pitch
