# scan_en and test_mode stay free in the flow, so that shift paths are timed
# and repaired for hold; the sign-off modes set them by case analysis.

# clk's period in ps, from the clocks of the configuration's design file,
# which ESM_DESIGN names
if {![info exists ::env(ESM_DESIGN)]} {
  error "ESM_DESIGN does not name a design file, so clk has no period"
}
set design_handle [open $::env(ESM_DESIGN)]
set design_text [read $design_handle]
close $design_handle
if {![regexp {\{[^{}]*"port"\s*:\s*"clk"[^{}]*\}} $design_text clk_entry]
    || ![regexp {"period_ns"\s*:\s*([0-9.]+)[^0-9.eE]} $clk_entry -> clk_period_ns]} {
  error "$::env(ESM_DESIGN) gives no period_ns for clk"
}
set clk_period [expr {round($clk_period_ns * 1000)}]

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views exist only at the typical corner, so their arcs get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {ing_out_* res_out_* scan_out*}]
set_load 10 [get_ports {hrdata* hreadyout hresp}]

source /opt/signoff/sdc.tcl

# stream ports, against the mean arrival of clk at the registers
set core_clock [at_mean_arrival clk]
set stream_inputs [get_ports {ing_in_* res_in_*}]
set stream_outputs [get_ports {ing_out_* res_out_*}]
set_input_delay {*}$core_clock -max 330 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 330 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# test ports; scan_en and test_mode settle well ahead of a shift or capture
# edge, so their trees get a whole cycle here
set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 330 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 330 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# AHB-Lite slave
set fabric_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# rst_n may change at any time and is sampled by the reset synchronizer,
# within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer's first stage has no hold requirement on rst_n
set_false_path -hold -from [get_ports rst_n]

# The request and its address and data leave on one hclk edge, and the core
# can take the data two clk edges after the first synchronizer stage samples
# the request. That stage samples the request no sooner than the request
# reaches it, so the data is taken at least two clk periods after it would
# arrive with a delay equal to the request's. A bound of one clk period keeps
# the data a whole period ahead of that edge at every clk period, and hclk's
# period does not enter.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# only the bound above matters on a crossing, not its hold
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The acknowledge and the response leave on one clk edge, and the fabric
# takes the response two hclk edges after the first stage samples it.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# only the bound above matters on a crossing, not its hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
