source /opt/signoff/sdc.tcl

# core clock, 960 MHz; the 1.0 GHz ECO revision sets HIZ_CLOCK_PERIOD to 1000
set clk_period 1041.6
if {[info exists ::env(HIZ_CLOCK_PERIOD)]} {
  set clk_period $::env(HIZ_CLOCK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
# setup uncertainty is 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $clk_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the fakeram views exist only at the typical corner, so their delays carry twice the margin
set typical_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $typical_macros
set_timing_derate -cell_delay -late 1.10 $typical_macros

# scan controls
# the flow leaves scan_en and test_mode free, so that their trees are buffered and shift paths get hold repair
if {![info exists ::env(HIZ_SCAN_FREE)]} {
  # scan_en and test_mode are held low in functional use, which keeps the shift paths out of this mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
# the views for the top are written without drivers, since write_timing_model adds the driver to every arc
if {![info exists ::hiz_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# port budgets
# every port but tu_ready meets a register of the top under or above its pins, so inputs arrive by 250 ps after the edge and outputs leave by 250 ps before the next one
# tu_data comes straight from the skid buffer above the pins by 150 ps, and tu_ready must be back at that buffer 250 ps before the edge, which leaves the slice about 600 ps for the path between them
set outside [at_mean_arrival clk]

set tile_inputs [get_ports {tu_valid tu_data[*]}]
set_input_delay {*}$outside -max 150 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

set registered_inputs [get_ports {rst slice_id[*] qry_valid qry_data[*] clr_start scan_in[*]}]
if {[info exists ::env(HIZ_SCAN_FREE)]} {
  set registered_inputs [concat $registered_inputs [get_ports {scan_en test_mode}]]
}
set_input_delay {*}$outside -max 250 $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs

set_output_delay {*}$outside -max 250 [get_ports tu_ready]
set_output_delay {*}$outside -min 0 [get_ports tu_ready]

set registered_outputs [get_ports {qry_credit vrd_valid vrd_data rgn_valid rgn_data[*] clr_busy upd_busy evt_drop scan_out[*]}]
set_output_delay {*}$outside -max 250 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
