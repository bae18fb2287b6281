# The timing picture of a placed layout, for planning: the router runs it
# from the project's root with ODB (a placed database), SDC (the flow's
# constraints), ESM_DESIGN (the design file whose clk period they read) and
# OUT (a text report) in the environment.
#
# It times the placement at the slow corner on placement estimates, with
# ideal clocks and the constraints' uncertainty and derates, and writes
#   - a histogram of the worst slack of every clk endpoint,
#   - the failing and near-failing endpoints by unit (the top's instance, and
#     the lane for the Gram unit),
#   - the cells on paths within NEAR ps of failing, by unit and flavor, as
#     the candidates for SLVT,
#   - the worst paths, with those through an SRAM apart, since the SRAM
#     views are typical only.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set near [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 25.0}]

foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(OUT) w]
proc say {text} {
  global out
  puts $out $text
}

# the unit of a pin or cell name: the top's instance, and the lane in the
# Gram unit
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_gram/g_lane\[\d+\]\.u_lane)/} $name -> unit]} { return $unit }
  if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} { return $unit }
  return top
}

proc is_macro_pin {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL"} { return 0 }
  string match fakeram* [get_name [$inst cell]]
}

# every clk endpoint's worst path
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max 1000 -sort_by_slack]
set bins {-150 -100 -75 -50 -25 0 25 50 75 100 150 200 1000}
set counts [lrepeat [llength $bins] 0]
set endpoints 0
set failing_by_unit {}
set near_by_unit {}
foreach path $paths {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "clk"} continue
  set slack [get_property $path slack]
  incr endpoints
  set index 0
  while {$index < [llength $bins] - 1 && $slack >= [lindex $bins $index]} { incr index }
  lset counts $index [expr {[lindex $counts $index] + 1}]
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} { dict incr failing_by_unit $unit }
  if {$slack < $near} { dict incr near_by_unit $unit }
}

say [format "clk endpoints timed: %d (slack by placement estimates, ideal clocks, slow corner)" $endpoints]
say ""
say "slack histogram, ps"
set low "below"
foreach bin $bins count $counts {
  say [format "  %-16s %6d" "$low $bin" $count]
  set low "from $bin to"
}
say ""
say [format "%-34s %8s %8s" unit failing "< $near"]
foreach unit [lsort [dict keys $near_by_unit]] {
  set failing [expr {[dict exists $failing_by_unit $unit] ? [dict get $failing_by_unit $unit] : 0}]
  say [format "%-34s %8d %8d" $unit $failing [dict get $near_by_unit $unit]]
}

# cells on the paths within NEAR of failing: every path to each such end,
# up to 20 an end, as the SLVT swap would take them
# Synthesis flattens the logic, so a cell counts to the unit of the end that
# its path reaches.
set cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 20 \
                -slack_max $near] {
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  foreach pin [[$path path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    set name [get_full_name $inst]
    if {![dict exists $cells $name]} {
      dict set cells $name [list $unit [get_name [$inst cell]]]
    }
  }
}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr total
}
set by_unit {}
foreach {name entry} $cells {
  lassign $entry unit cell
  if {[string match fakeram* $cell]} continue
  set flavor [expr {[string match *_ASAP7_75t_SL $cell] ? "SL" : [string match *_ASAP7_75t_L $cell] ? "L" : "R"}]
  dict incr by_unit "$unit $flavor"
}
say ""
say [format "cells on paths within %s ps of failing (up to 20 paths an end): %d of %d logic cells (%.1f%%)" \
  $near [dict size $cells] $total [expr {100.0 * [dict size $cells] / $total}]]
say [format "%-34s %6s %6s %6s   (by the unit of the end)" unit LVT RVT SLVT]
set units {}
foreach key [dict keys $by_unit] { lappend units [lindex $key 0] }
foreach unit [lsort -unique $units] {
  set row {}
  foreach flavor {L R SL} {
    lappend row [expr {[dict exists $by_unit "$unit $flavor"] ? [dict get $by_unit "$unit $flavor"] : 0}]
  }
  say [format "%-34s %6d %6d %6d" $unit {*}$row]
}

# the worst paths, logic alone and through an SRAM
proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set cells {}
  foreach pin [[$path path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL"} { dict set cells [get_full_name $inst] 1 }
  }
  format "%8.1f  %3d  %s -> %s" [get_property $path slack] [dict size $cells] $start $end
}
set logic {}
set sram {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set pins [[$path path] pins]
  set through_sram 0
  foreach pin $pins {
    if {[is_macro_pin $pin]} { set through_sram 1; break }
  }
  if {$through_sram} {
    if {[llength $sram] < 10} { lappend sram [path_line $path] }
  } elseif {[llength $logic] < 25} {
    lappend logic [path_line $path]
  }
}
say ""
say "worst logic paths: slack ps, cells on the path, start -> end"
foreach line $logic { say $line }
say ""
say "worst paths through an SRAM (typical-only views, derated 10%)"
foreach line $sram { say $line }
close $out
