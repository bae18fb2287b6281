source $::env(PLATFORM_TCL)
read_db $::env(SPARE_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# one group: kind, master and count
set members {}
set stream [open $::env(SPARE_SET)]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  lassign $line kind master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 21 "No cell $master_name in the libraries."
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [expr {$count > 1 ? "$kind$index" : $kind}] $master
  }
}
close $stream
if {![dict exists $members tie]} {
  utl::error ECO 22 "The spare set has no tie cell."
}

# group centres
set groups {}
set stream [open $::env(SPARE_PLAN)]
foreach line [split [read $stream] \n] {
  if {[llength $line] < 3} continue
  lassign $line group x y
  lappend groups [list $group [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $stream

set state_before [cell_state $block]

# The filler goes, so that its sites count as free, and comes back after the
# route. The router's incremental mode is opened ahead of any edit.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# free stretches of every row, in sites
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
  set y [$box yMin]
  lappend rows_at($y) [list $row [$box xMin] [$box xMax]]
  set taken($row) {}
}
set row_base [tcl::mathfunc::min {*}[array names rows_at]]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set first [expr {$row_base + (([$box yMin] - $row_base) / $row_height) * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    if {![info exists rows_at($y)]} continue
    foreach entry $rows_at($y) {
      lassign $entry row low high
      if {[$box xMax] <= $low || [$box xMin] >= $high} continue
      lappend taken($row) [list [expr {max([$box xMin], $low)}] [expr {min([$box xMax], $high)}]]
    }
  }
}
foreach y [array names rows_at] {
  foreach entry $rows_at($y) {
    lassign $entry row low high
    set gaps {}
    set from $low
    foreach span [lsort -integer -index 0 $taken($row)] {
      lassign $span start end
      if {$start > $from} {
        lappend gaps [list $from $start]
      }
      set from [expr {max($from, $end)}]
    }
    if {$from < $high} {
      lappend gaps [list $from $high]
    }
    set free($row) $gaps
  }
}

# Each member goes to the free stretch that brings its centre nearest the
# group's centre, widest cells first, on the site grid of its row.
proc place_member {inst group_x group_y} {
  global rows_at free row_height site_width
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach y [array names rows_at] {
    set dy [expr {abs($y + $row_height / 2 - $group_y)}]
    if {$dy > 10 * $row_height} continue
    foreach entry $rows_at($y) {
      lassign $entry row low high
      set index 0
      foreach gap $free($row) {
        lassign $gap start end
        if {$end - $start >= $width} {
          set x [expr {$group_x - $width / 2}]
          set x [expr {max($start, min($x, $end - $width))}]
          set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
          if {$x < $start} {
            incr x $site_width
          }
          if {$x + $width <= $end} {
            set distance [expr {hypot($x + $width / 2 - $group_x, $dy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $row $index $x $y]
            }
          }
        }
        incr index
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 23 "No free site for [$inst getName]."
  }
  lassign $best distance row index x y
  lassign [lindex $free($row) $index] start end
  set rest {}
  if {$x > $start} {
    lappend rest [list $start $x]
  }
  if {$x + $width < $end} {
    lappend rest [list [expr {$x + $width}] $end]
  }
  set free($row) [lreplace $free($row) $index $index {*}$rest]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# spare groups, each on its own tie net
set added {}
set spare_nets {}
foreach entry $groups {
  lassign $entry group group_x group_y
  set cells {}
  dict for {kind master} $members {
    set name spare_${group}_$kind
    if {[$block findInst $name] ne "NULL"} {
      utl::error ECO 24 "Cell $name is in the layout already."
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend cells [list [$master getWidth] $inst]
  }
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    set inst [lindex $cell 1]
    place_member $inst $group_x $group_y
    lappend added $inst
  }

  set tie [$block findInst spare_${group}_tie]
  set net [odb::dbNet_create $block spare_${group}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach cell $cells {
    set inst [lindex $cell 1]
    if {$inst eq $tie} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  lappend spare_nets [$net getName]
}

# legalize the spares with every cell of the release locked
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

global_route -end_incremental

# pinned, as in the flow, so that a rerun gives the same wires
set_thread_count 8
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# checks
check_placement
if {![design_is_routed]} {
  utl::error ECO 25 "The spare route left nets unrouted."
}
set markers [$block findMarkerCategory DRC]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
  utl::error ECO 26 "The spare route left [$markers getMarkerCount] markers."
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log]
if {$antennas > 0} {
  utl::error ECO 27 "The spare route left $antennas antenna violations."
}

set state_after [cell_state $block]
set changed {}
dict for {name state} $state_before {
  if {![dict exists $state_after $name]} {
    lappend changed "removed $name"
  } elseif {[dict get $state_after $name] ne $state} {
    lappend changed "changed $name"
  }
}
if {[llength $changed] > 0} {
  utl::error ECO 28 "Cells of the release changed: [lrange $changed 0 9]"
}
write_db $::env(SPARE_ODB)
write_def $::env(SPARE_DEF)

# report: each group's cells and places
set report [open $::env(SPARE_REPORT) w]
puts $report "groups [llength $groups], cells added [llength $added], nets added [llength $spare_nets]"
puts $report ""
foreach entry $groups {
  lassign $entry group group_x group_y
  set spread 0.0
  foreach kind [dict keys $members] {
    set inst [$block findInst spare_${group}_$kind]
    set box [$inst getBBox]
    set spread [expr {max($spread, hypot([$box xCenter] - $group_x, [$box yCenter] - $group_y))}]
  }
  puts $report [format "group %-4s centre %8.3f %8.3f  spread %.2f um" $group \
                  [expr {double($group_x) / $dbu}] [expr {double($group_y) / $dbu}] [expr {$spread / $dbu}]]
}
puts $report ""
foreach inst $added {
  set location [$inst getLocation]
  puts $report [format "added     %-24s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
                  [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
foreach net_name $spare_nets {
  puts $report "routed    $net_name"
}
close $report
