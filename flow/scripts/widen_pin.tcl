# a deliberately broken copy for the checker: the clock pin twice the minimum width of its layer
read_db $::env(RESULTS_DIR)/$::env(HIZ_STAGE).odb
set bterm [[ord::get_db_block] findBTerm clk]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
set width [$layer getMinWidth]
set y0 [$shape yMin]
set y1 [$shape yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {$x - $width}] $y0 [expr {$x + $width}] $y1
$pin setPlacementStatus PLACED
write_db $::env(RESULTS_DIR)/$::env(HIZ_STAGE)_pin_wide.odb
