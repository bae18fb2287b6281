# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(ESM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# arrival of clk at the SRAMs against the registers, at the slow corner
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
utl::info FLW 941 [format "Late arrival of clk at %d registers %.1f to %.1f ps, mean %.1f." [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
foreach sram [get_cells -hierarchical */u_macro] {
  set pin [get_pins -of_objects $sram -filter "name == clk"]
  utl::info FLW 942 [format "Late arrival of clk at %s %.1f ps." [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

repair_timing_helper
detailed_placement
