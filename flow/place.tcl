# SLVT only on paths that still fail after detailed placement: each round
# swaps every LVT or RVT cell of the failing paths for its SLVT twin of the
# same footprint, and at most SLVT_MAX_SHARE percent of the cells may end
# up SLVT. SLVT_ROUNDS bounds the rounds; 0 leaves every cell as placed.

estimate_parasitics -placement
for {set round 1} {$round <= $::env(SLVT_ROUNDS)} {incr round} {
  set failing [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $failing] == 0} break
  set swapped 0
  foreach path_end $failing {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {![regsub {_ASAP7_75t_[LR]$} [get_name [$inst cell]] _ASAP7_75t_SL twin]} continue
      set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
      if {$lib_cell eq ""} continue
      replace_cell $inst $lib_cell
      incr swapped
    }
  }
  utl::info FLW 904 "SLVT round $round: [llength $failing] failing endpoints, $swapped cells swapped."
  if {$swapped == 0} break
}

set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set share [expr {100.0 * $slvt_cells / $cells}]
utl::info FLW 902 [format "SLVT cells: %d of %d (%.1f%%)." $slvt_cells $cells $share]
if {$share > $::env(SLVT_MAX_SHARE)} {
  utl::error FLW 903 [format "SLVT takes %.1f%% of the cells, over %s%%." $share $::env(SLVT_MAX_SHARE)]
}

# timing at the slow corner, derates and uncertainty included
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 500 -endpoint_path_count 1 -format end \
  -digits 1 > $::env(REPORTS_DIR)/3_place_ends.rpt
