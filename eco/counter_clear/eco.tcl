source $::env(PLATFORM_TCL)
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

# flops, latches and clock gates are never swept
proc is_state {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [[$iterm getMTerm] getName] [$net getName]
  }
  return $nets
}

# master, place and signal nets of every cell but the filler
proc cell_state {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] [signal_nets $inst]]
  }
  return $cells
}

set state_before [cell_state $block]

# Cells by their netlist name, which the database holds with its slashes
# and brackets escaped, and registers also without the suffix of their kind.
set cells {}
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set cells $name $inst
  set master [$inst getMaster]
  if {[string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]} {
    dict set registers [lindex [split $name "\$"] 0] $inst
  }
}

# The routed layout is edited with the router's incremental mode open, so
# that only the nets touched below get new guides. Signals stay on M2 to M7.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# cone inputs: register outputs, macro pins and ports of the released layout
set net_map {}
foreach entry $eco_inputs {
  lassign $entry netlist_net source
  lassign $source kind name pin
  switch $kind {
    register {
      if {![dict exists $registers $name]} {
        utl::error ECO 1 "Register $name of the patched netlist is not in the layout."
      }
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    macro {
      if {![dict exists $cells $name]} {
        utl::error ECO 2 "Macro $name is not in the layout."
      }
      set iterm [[dict get $cells $name] findITerm $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error ECO 3 "Port $name is not in the layout."
      }
      set net [$bterm getNet]
      # new loads go behind the input buffer that the flow put on the port
      set loads [$net getITerms]
      set buffer [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![string match {BUF*} [[$buffer getMaster] getName]]} {
        dict set net_map $netlist_net $net
        continue
      }
      set iterm NULL
      foreach term [$buffer getITerms] {
        if {[$term isOutputSignal]} {
          set iterm $term
        }
      }
    }
    default {
      utl::error ECO 4 "Cone input $netlist_net comes from $source, which the ECO does not take."
    }
  }
  if {$iterm eq "NULL"} {
    utl::error ECO 5 "No pin $pin on $name."
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_[string trim $netlist_net _]]
    $iterm connect $net
  }
  dict set net_map $netlist_net $net
}

# cone gates, each with a name of its own
set added {}
foreach entry $eco_gates {
  lassign $entry netlist_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 6 "No cell $master_name in the libraries."
  }
  set name eco_[string trim $netlist_name _]
  if {[$block findInst $name] ne "NULL"} {
    utl::error ECO 7 "Cell $name is in the layout already."
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin netlist_net} $pins {
    if {![dict exists $net_map $netlist_net]} {
      dict set net_map $netlist_net [odb::dbNet_create $block eco_[string trim $netlist_net _]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $netlist_net]
  }
}

# the changed registers take their next state from the new cones
set released {}
foreach entry $eco_registers {
  lassign $entry name netlist_net
  if {![dict exists $registers $name]} {
    utl::error ECO 8 "Changed register $name is not in the layout."
  }
  set d_pin [[dict get $registers $name] findITerm D]
  set old_net [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [dict get $net_map $netlist_net]
  lappend released [$old_net getName]
}

# Gates that now drive nothing are removed, back from the released nets,
# and so are their inputs' drivers once those drive nothing either.
set removed {}
set touched {}
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [is_state $master]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
        lappend released [$input_net getName]
        dict set touched [$input_net getName] 1
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# New cells start at the mean place of the cells that they connect to, found
# over a few rounds so that gates between new gates settle in between.
set fixed_points {}
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
        lappend points [$other_inst getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  dict set fixed_points $inst $points
}
set place {}
foreach inst $added {
  set points [dict get $fixed_points $inst]
  if {[llength $points] == 0} {
    set points [list [[$block getCoreArea] xCenter] [[$block getCoreArea] yCenter]]
    set points [list $points]
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set place $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 10} {incr round} {
  set next {}
  foreach inst $added {
    set points [dict get $fixed_points $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $place $other_inst]} {
          lappend points [dict get $place $other_inst]
        }
      }
    }
    if {[llength $points] == 0} {
      dict set next $inst [dict get $place $inst]
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}
foreach inst $added {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# legalize the new cells around the released ones, which stay put
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# every net of a new cell, and every net that lost a pin, is routed again
set rerouted $touched
foreach inst $added {
  foreach {pin net_name} [signal_nets $inst] {
    dict set rerouted $net_name 1
  }
}
foreach entry $eco_registers {
  set net [[dict get $registers [lindex $entry 0]] findITerm D]
  dict set rerouted [[$net getNet] getName] 1
}
set rerouted [lsort [dict keys $rerouted]]
foreach net_name $rerouted {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# pinned, as in the flow, so that a rerun gives the same wires
set_thread_count 8
detailed_route -output_drc $::env(REPORTS_DIR)/counter_clear_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# checks
check_placement
if {![design_is_routed]} {
  utl::error ECO 9 "The ECO route left nets unrouted."
}
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  utl::error ECO 10 "The ECO route left [$markers getMarkerCount] markers."
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/counter_clear_antennas.log]
if {$antennas > 0} {
  utl::error ECO 11 "The ECO route left $antennas antenna violations."
}
write_db $::env(ECO_ODB)
write_def $::env(ECO_DEF)

# report: every cell added, removed, resized or moved, and every net rerouted
set state_after [cell_state $block]
set report [open $::env(ECO_REPORT) w]
set moved {}
set resized {}
dict for {name state} $state_before {
  if {![dict exists $state_after $name]} continue
  set after [dict get $state_after $name]
  if {[lindex $state 0] ne [lindex $after 0]} {
    lappend resized [list $name [lindex $state 0] [lindex $after 0]]
  } elseif {[lrange $state 1 2] ne [lrange $after 1 2]} {
    lappend moved [list $name [lindex $after 0]]
  }
}
puts $report "changed registers [llength $eco_registers], cone gates [llength $eco_gates], cone inputs [llength $eco_inputs]"
puts $report "cells added [llength $added], removed [llength $removed], resized [llength $resized], moved [llength $moved], nets rerouted [llength $rerouted]"
puts $report ""
foreach entry $eco_registers {
  puts $report [format "%-9s %s" register [lindex $entry 0]]
}
foreach inst $added {
  puts $report [format "%-9s %-44s %s" added [$inst getName] [[$inst getMaster] getName]]
}
foreach entry $removed {
  puts $report [format "%-9s %-44s %s" removed {*}$entry]
}
foreach entry $resized {
  puts $report [format "%-9s %-44s %s to %s" resized {*}$entry]
}
foreach entry $moved {
  puts $report [format "%-9s %-44s %s" moved {*}$entry]
}
foreach net_name $rerouted {
  puts $report "rerouted  $net_name"
}
close $report
