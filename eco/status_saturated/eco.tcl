source $::env(PLATFORM_TCL)
read_db $::env(FIX_START)
set block [ord::get_db_block]

# master, place and orientation of every cell, filler included, and the
# signal nets of each
proc cell_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# cells by their netlist name, registers also without the suffix of their kind
set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set cells $name $inst
  dict set cells [lindex [split $name "\$"] 0] $inst
}
proc find_cell {name} {
  global cells
  if {![dict exists $cells $name]} {
    utl::error ECO 41 "Cell $name is not in the layout."
  }
  return [dict get $cells $name]
}
proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 42 "No pin $pin on [$inst getName]."
  }
  return $iterm
}

set state_before [cell_state $block]

# the gate-level change: cell, pin and the net that the pin joins
set connections {}
set stream [open $::env(FIX_GATES)]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  lappend connections $line
}
close $stream

# The base layers stay as they are, so the filler stays and nothing is
# placed. Only the router's incremental mode is opened.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A used spare becomes logic and leaves dont_touch. Its tie net keeps the
# mark, lifted only while the spare's pins leave it.
set held {}
foreach connection $connections {
  set cell_name [lindex $connection 0]
  if {![string match spare_* $cell_name]} continue
  set inst [find_cell $cell_name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set held [$net getName] $net
    }
  }
}

set touched {}
set used {}
foreach connection $connections {
  lassign $connection cell_name pin kind source source_pin
  set inst [find_cell $cell_name]
  if {[string match spare_* $cell_name]} {
    dict set used $cell_name 1
  } elseif {$pin ne "D"} {
    utl::error ECO 43 "Only spare cells and register inputs may be rewired: $cell_name/$pin."
  }
  switch $kind {
    pin {
      set net [[find_pin [find_cell $source] $source_pin] getNet]
      if {$net eq "NULL"} {
        utl::error ECO 44 "Pin $source/$source_pin has no net."
      }
    }
    new {
      set net [$block findNet $source]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $source]
      }
    }
    default {
      utl::error ECO 45 "Unknown source $kind for $cell_name/$pin."
    }
  }
  set iterm [find_pin $inst $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $iterm disconnect
    dict set touched [$old_net getName] 1
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

dict for {net_name net} $held {
  $net setDoNotTouch 1
}

# a used spare keeps no pin on its tie net
dict for {cell_name flag} $used {
  foreach iterm [[find_cell $cell_name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      utl::error ECO 46 "$cell_name/[[$iterm getMTerm] getName] is still tied."
    }
  }
}

# every net that gained or lost a pin is routed again
set rerouted [lsort [dict keys $touched]]
foreach net_name $rerouted {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# pinned, as in the flow, so that a rerun gives the same wires
set_thread_count 8
detailed_route -output_drc $::env(REPORTS_DIR)/status_saturated_drc.rpt -verbose 1

# checks
check_placement
if {![design_is_routed]} {
  utl::error ECO 47 "The ECO route left nets unrouted."
}
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  utl::error ECO 48 "The ECO route left [$markers getMarkerCount] markers."
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/status_saturated_antennas.log]
if {$antennas > 0} {
  utl::error ECO 49 "The ECO route left $antennas antenna violations."
}

# no cell, filler included, may be added, removed, moved or resized
set state_after [cell_state $block]
if {[dict size $state_after] != [dict size $state_before]} {
  utl::error ECO 50 "The cell count changed."
}
dict for {name state} $state_before {
  if {![dict exists $state_after $name] || [lrange [dict get $state_after $name] 0 2] ne [lrange $state 0 2]} {
    utl::error ECO 51 "Cell $name changed in the base layers."
  }
}
write_db $::env(FIX_ODB)
write_def $::env(FIX_DEF)

# report: used spares and their connections, and every net routed again
set report [open $::env(FIX_REPORT) w]
puts $report "spares used [dict size $used], connections [llength $connections], nets rerouted [llength $rerouted]"
puts $report ""
foreach cell_name [dict keys $used] {
  set inst [find_cell $cell_name]
  set location [$inst getLocation]
  puts $report [format "used      %-20s %-22s %9.3f %9.3f" $cell_name [[$inst getMaster] getName] \
                  [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}] [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]]
}
foreach connection $connections {
  lassign $connection cell_name pin
  puts $report [format "connect   %-20s %-3s %s" $cell_name $pin [[[find_pin [find_cell $cell_name] $pin] getNet] getName]]
}
foreach net_name $rerouted {
  puts $report "rerouted  $net_name"
}
close $report
