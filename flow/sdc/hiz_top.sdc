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

# register clock behind the divider's gate
# the gate passes every second high phase of clk, so the clock keeps clk's high time over twice its period
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *axi_clock_gate*]
set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_output
set_clock_uncertainty -setup [expr {ceil(0.6 * $clk_period) / 10.0}] [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# forwarded register clock
create_generated_clock -name s_axi_aclk -source $axi_gate_output -divide_by 1 [get_ports s_axi_aclk]
set_clock_uncertainty -setup [expr {ceil(0.6 * $clk_period) / 10.0}] [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks s_axi_aclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the level-2 and queue macros have only a typical view, so their delays carry twice the margin
set typical_macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_macros
set_timing_derate -cell_delay -late 1.10 $typical_macros

# scan controls
# the flow leaves scan_en and test_mode free, so that their trees are buffered and shift paths get hold repair
if {![info exists ::env(HIZ_SCAN_FREE)]} {
  # scan_en and test_mode are held low in functional use, which keeps the shift paths and the gate bypass out of this mode
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# asynchronous resets
set resets [get_ports {rst_n s_axi_aresetn}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports s_axi_aresetn]

# rst_n and s_axi_aresetn assert without a clock and are released through synchronisers, so only their delay to the synchronisers, the divider and the masked outputs is bounded, to one period of the domain that each resets
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports s_axi_aresetn]
set_false_path -hold -from $resets

# box and result ports
set outside [at_mean_arrival clk]

# scan data reaches the slices' scan pins in every mode, so it keeps a budget here too
set_input_delay {*}$outside -max 400 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# the flow's budget for the free scan controls only gets their trees built, on paths that sign-off's modes hold
# by case analysis or time at 100 MHz; with 200 ps outside, the enable's tree across the die missed by 140 ps
# at global route and the repair after it spent its passes on scan-enable pins (runs/top-grt-5.rst)
if {[info exists ::env(HIZ_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

set box_inputs [get_ports {box_valid box_data[*]}]
set_input_delay {*}$outside -max 400 $box_inputs
set_input_delay {*}$outside -min 0 $box_inputs
set_output_delay {*}$outside -max 400 [get_ports box_ready]
set_output_delay {*}$outside -min 0 [get_ports box_ready]

set_input_delay {*}$outside -max 450 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max 450 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# tile-update ports
set tile_inputs [get_ports {tu*_valid tu*_data[*]}]
set_input_delay {*}$outside -max 550 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 550 [get_ports tu*_ready]
set_output_delay {*}$outside -min 0 [get_ports tu*_ready]

# register port, against the forwarded clock
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_input_delay -clock s_axi_aclk -max 1000 $axi_inputs
set_input_delay -clock s_axi_aclk -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay -clock s_axi_aclk -max 1000 $axi_outputs
set_output_delay -clock s_axi_aclk -min 0 $axi_outputs
