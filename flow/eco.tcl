# the flow's repair helpers
source $::env(SCRIPTS_DIR)/util.tcl

# libraries of the sign-off corners; the SRAM views are typical only and serve every corner
source $::env(PLATFORM_TCL)
define_corners ss tt ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner tt $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}

read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The platform's extraction rules hold a single model, so one extraction is
# read into all three corners.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

# worst slack, total negative slack and failing endpoints at one corner
proc slack_figures {corner side} {
  set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  list [get_property $worst slack] $total $failing
}

proc worst_slack {side} {
  get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack
}

proc timing_figures {} {
  lassign [slack_figures ss max] setup setup_tns setup_failing
  lassign [slack_figures ff min] hold hold_tns hold_failing
  dict create setup $setup setup_tns $setup_tns setup_failing $setup_failing \
    hold $hold hold_tns $hold_tns hold_failing $hold_failing \
    setup_any [worst_slack max] hold_any [worst_slack min] \
    slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

proc electrical_violations {figures} {
  expr {[dict get $figures slew] + [dict get $figures cap] + [dict get $figures fanout]}
}

# master, place and signal nets of every cell but the filler
proc cell_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

extract_corners $::env(RESULTS_DIR)/eco_routed.spef
set ::clock_tree_built 1
read_sdc $::env(ESM_SDC)
set_propagated_clock [all_clocks]
set before [timing_figures]
set setup_fails [expr {[dict get $before setup_any] < 0}]
set hold_fails [expr {[dict get $before hold_any] < 0}]
set failing [expr {$setup_fails || $hold_fails || [electrical_violations $before] > 0}]

# Each repair runs only where its check fails at some corner, and then aims
# at the flow's margins. The routed layout can hold ends a few ps inside the
# hold margin, which sign-off passes, and padding them would reroute a clean
# layout.
set changes {}
if {$failing} {
  # kept if the repair finds nothing to change
  write_def $::env(ECO_DEF)
  set state_before [cell_state $block]

  # hold cells need rows free of filler
  remove_fillers
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  if {[electrical_violations $before] > 0} {
    repair_design_helper
  }
  if {$setup_fails} {
    repair_timing_helper -setup
  }
  # ECO_HOLD_OPTIONS keeps hold repair to the ends that miss, where the
  # router can tell them apart
  if {$hold_fails} {
    repair_timing_helper -hold {*}[expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
  }

  set state_after [cell_state $block]
  dict for {name state} $state_after {
    if {![dict exists $state_before $name]} {
      dict set changes $name added
    } elseif {[lindex [dict get $state_before $name] 0] ne [lindex $state 0]} {
      dict set changes $name resized
    } elseif {[lrange [dict get $state_before $name] 1 2] ne [lrange $state 1 2]} {
      dict set changes $name moved
    } elseif {[dict get $state_before $name] ne $state} {
      dict set changes $name reconnected
    }
  }
  dict for {name state} $state_before {
    if {![dict exists $state_after $name]} {
      dict set changes $name removed
    }
  }
}

if {[dict size $changes] == 0} {
  # a copy keeps the date of the routed database, which make would take as stale
  file copy -force $::env(ECO_INPUT) $::env(ECO_ODB)
  file mtime $::env(ECO_ODB) [clock seconds]
  if {!$failing} {
    write_def $::env(ECO_DEF)
  }
  set after $before
} else {
  # legalize the new, resized and moved cells around the others
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $changes [$inst getName]]
        && [dict get $changes [$inst getName]] in {added resized moved}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set state_placed [cell_state $block]

  # every net on a pin of a changed cell, before and after
  set rerouted {}
  dict for {name change} $changes {
    foreach states [list $state_before $state_placed] {
      if {![dict exists $states $name]} continue
      foreach {pin net_name} [lindex [dict get $states $name] 3] {
        if {[$block findNet $net_name] ne "NULL"} {
          dict set rerouted $net_name 1
        }
      }
    }
  }
  set rerouted [lsort [dict keys $rerouted]]
  foreach net_name $rerouted {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # pinned, as in the flow, so that a rerun gives the same wires
  set_thread_count 8
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  # checks
  check_placement
  if {![design_is_routed]} {
    utl::error FLW 951 "The ECO route left nets unrouted."
  }
  set markers [$block findMarkerCategory DRC]
  if {$markers eq "NULL"} {
    utl::error FLW 952 "The ECO route left no record of its markers."
  }
  if {[$markers getMarkerCount] > 0} {
    utl::error FLW 953 "The ECO route left [$markers getMarkerCount] markers ($::env(REPORTS_DIR)/eco_drc.rpt)."
  }
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
  if {$antennas > 0} {
    utl::error FLW 954 "The ECO route left $antennas antenna violations."
  }

  extract_corners $::env(RESULTS_DIR)/eco.spef
  set after [timing_figures]
  write_db $::env(ECO_ODB)
  write_def $::env(ECO_DEF)
}

# report
set report [open $::env(ECO_REPORT) w]
puts $report "ECO of [file tail $::env(ECO_INPUT)]"
puts $report ""
puts $report "Timing is read on the router's own extraction of the routed wires, with"
puts $report "the platform's rules, for SS, TT and FF, in ps. Sign-off extracts the layout"
puts $report "again with its own tools."
puts $report ""
puts $report [format "%-26s %10s %10s" figure before after]
foreach {key label} {
  setup "setup WNS, SS" setup_tns "setup TNS, SS" setup_failing "setup failing endpoints"
  hold "hold WNS, FF" hold_tns "hold TNS, FF" hold_failing "hold failing endpoints"
  setup_any "setup WNS, any corner" hold_any "hold WNS, any corner"
  slew "slew violations" cap "capacitance violations" fanout "fanout violations"
} {
  set values {}
  foreach figures [list $before $after] {
    set value [dict get $figures $key]
    lappend values [expr {[string is integer $value] ? $value : [format %.1f $value]}]
  }
  puts $report [format "%-26s %10s %10s" $label {*}$values]
}
puts $report ""

if {[dict size $changes] == 0} {
  puts $report [expr {$failing ? "no change: the repair found nothing to change" : "no change: every check passes"}]
} else {
  set counts {}
  dict for {name change} $changes {
    dict incr counts $change
  }
  set summary [lmap {change count} $counts {list $count $change}]
  puts $report "changes: [join $summary {, }], [llength $rerouted] nets rerouted"
  puts $report ""
  dict for {name change} $changes {
    switch $change {
      added {
        puts $report [format "%-9s %-44s %s" added $name [lindex [dict get $state_placed $name] 0]]
      }
      removed {
        puts $report [format "%-9s %-44s %s" removed $name [lindex [dict get $state_before $name] 0]]
      }
      resized {
        puts $report [format "%-9s %-44s %s to %s" resized $name \
                        [lindex [dict get $state_before $name] 0] [lindex [dict get $state_placed $name] 0]]
      }
      moved {
        puts $report [format "%-9s %-44s %s" moved $name [lindex [dict get $state_placed $name] 0]]
      }
    }
  }
  puts $report ""
  foreach net_name $rerouted {
    puts $report "rerouted  $net_name"
  }
}
close $report
