read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} { ord::dbu_to_microns $value }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

# standard-cell area as the floorplan will hold it, with every flop already a scan flop
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge drive flavour]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}
set cell_area [expr {$cell_area + $scan_area}]

# outline from the macro arrangement: four bank columns, two pin channels and the centre column, two bank rows between the bands
set margin 1.08
set bank [$db findMaster fakeram_256x128]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set core_width [snap_up [expr {4 * $bank_width + 2 * $::env(HIZ_CHANNEL) + $::env(HIZ_CENTRE)}] 0.054]
set bank_y [snap_up [expr {$margin + $::env(HIZ_SOUTH_BAND)}] 2.16]
set core_top [expr {$bank_y + 2 * $bank_height + $::env(HIZ_ROW_GAP) + $::env(HIZ_NORTH_BAND)}]
set core_height [snap_up [expr {$core_top - $margin}] 0.27]

# placeable area: rows left after the macros and their keep-outs
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set level1 [$db findMaster fakeram_256x64]
set bank_block [expr {(4 * $bank_width + 2 * $::env(HIZ_CHANNEL) + $::env(HIZ_CENTRE)) * (2 * $bank_height + $::env(HIZ_ROW_GAP) + 2 * $halo_y)}]
set open_channels [expr {(2 * ($::env(HIZ_CHANNEL) - 2 * $halo_x) + $::env(HIZ_CENTRE) - 2 * $halo_x) * (2 * $bank_height + $::env(HIZ_ROW_GAP))}]
set level1_block [expr {([microns [$level1 getWidth]] + 2 * $halo_x) * ([microns [$level1 getHeight]] + $halo_y)}]
set placeable [expr {$core_width * $core_height - $bank_block + $open_channels - $level1_block}]

set free [expr {$core_width * $core_height - $macro_area}]
puts [format "standard cells %.1f um2 (scan swap adds %.1f), macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "core %.3f x %.3f um, free of macros %.1f um2, placeable %.1f um2" $core_width $core_height $free $placeable]
puts [format "utilization %.1f%% of the free core, %.1f%% of the placeable rows" \
  [expr {100 * $cell_area / $free}] [expr {100 * $cell_area / $placeable}]]
puts [format "die %.3f x %.3f um, aspect %.2f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] \
  [expr {($core_height + 2 * $margin) / ($core_width + 2 * $margin)}]]
puts [format "export DIE_AREA = 0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
