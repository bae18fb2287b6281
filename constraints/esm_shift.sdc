# clk's functional period in ps, from the clocks of the configuration's
# design file, which ESM_DESIGN names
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

# clocks: both shift at 10 ns in every configuration
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: the scan enable is held high
set_case_analysis 1 [get_ports scan_en]
# scan shift: test mode keeps every clock gate open and bypasses the reset synchronizer
set_case_analysis 1 [get_ports test_mode]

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

# test ports
set test_inputs [get_ports scan_in*]
set_input_delay {*}$core_clock -max 330 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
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

# The tester holds rst_n while it shifts, and releases it ahead of capture
# clocks at clk's functional period. Behind the synchronizer's bypass it
# reaches every flop, so it keeps func's bound of one functional period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# the tester holds rst_n while it shifts, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# In shift every flop takes SI, so the data pins of the core-side handshake
# registers capture nothing from the fabric; in func their crossing keeps its
# bound of one clk period.
set_false_path -hold -from [get_clocks hclk] \
  -to [get_pins {u_regs/u_req_sync/meta*/D u_regs/core_address*/D u_regs/core_wdata*/D u_regs/core_write*/D}]
