# SLVT only where setup still fails after detailed placement, swapped cell by
# cell within the same footprint, and at most SLVT_MAX_SHARE percent of the
# cells.

set slvt [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
  unset_dont_use $slvt
  repair_timing -setup -sequence vt_swap -skip_last_gasp -verbose
  set_dont_use $slvt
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
