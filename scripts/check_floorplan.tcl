# openroad -exit scripts/check_floorplan.tcl, with DEF set in the environment

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# settings of the flow; the turned outline (ESM_OUTLINE=wide) overrides
# some in flow/wide.mk, and the speed grade (ESM_GRADE=1200) in flow/grade.mk
set outline [expr {[info exists ::env(ESM_OUTLINE)] ? $::env(ESM_OUTLINE) : ""}]
set grade [expr {[info exists ::env(ESM_GRADE)] ? $::env(ESM_GRADE) : ""}]
set files flow/config.mk
if {$outline eq "wide"} { lappend files flow/wide.mk }
if {$grade eq "1200"} { lappend files flow/grade.mk }
set settings {}
foreach file $files {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set ratio [dict get $settings DIE_ASPECT_RATIO]
if {abs($die_height - $ratio * $die_width) > $row_height + 1e-6} {
  fail [format "die is %.3f by %.3f um, %.3f um off %s times the width, more than a row" \
    $die_width $die_height [expr {$die_height - $ratio * $die_width}] $ratio]
}
set used 0.0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    incr fillers
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $die_width $die_height $core_width $core_height $utilization]

# The plan's 56% holds for the routed layout, with its tree and repair
# buffers. A placed one has neither, so its figure is only printed.
set target 56.0
if {$fillers == 0} {
  puts "utilization not judged: no filler, so this is not the routed layout"
} elseif {abs($utilization - $target) > 1.0} {
  fail [format "utilization %.1f%%, the plan's %.0f%% give or take 1" $utilization $target]
}

# macros: side, orientation, grid and halo
proc macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "$path/u_macro"} {
      return $inst
    }
  }
  fail "no macro $path/u_macro"
  return ""
}
if {$outline eq "wide"} {
  set expected {
    u_vector_store/u_bank0_beat0 {R180 west north}
    u_vector_store/u_bank1_beat0 {MX {} north}
    u_vector_store/u_bank0_beat1 {R180 {} north}
    u_vector_store/u_bank1_beat1 {MX {} north}
    u_vector_store/u_bank0_beat2 {R180 {} north}
    u_vector_store/u_bank1_beat2 {MX {} north}
    u_norm_store/u_sram {MX east north}
    u_mcs_store/u_sram {MX east {}}
  }
  set pairs {0 1 2}
} else {
  set expected {
    u_vector_store/u_bank0_beat0 {R180 west north}
    u_vector_store/u_bank0_beat1 {R180 west {}}
    u_vector_store/u_bank1_beat0 {MX east north}
    u_vector_store/u_bank1_beat1 {MX east {}}
    u_vector_store/u_bank0_beat2 {R180 {} north}
    u_vector_store/u_bank1_beat2 {MX {} north}
    u_norm_store/u_sram {R180 {} north}
    u_mcs_store/u_sram {MX {} north}
  }
  set pairs {2}
  if {[dict exists $settings MCS_TOP_GAP]} {
    dict set expected u_mcs_store/u_sram {MX {} {}}
  }
}
set edge_reach [expr {round(0.5 * $dbu)}]
set boxes {}
dict for {path want} $expected {
  set inst [macro $path]
  if {$inst eq ""} continue
  lassign $want orientation side north
  set box [$inst getBBox]
  dict set boxes $path $box
  if {[$inst getOrient] ne $orientation} {
    fail "$path is $orientation in the plan and [$inst getOrient] here"
  }
  if {$side eq "west" && [$box xMin] - [$core xMin] > $edge_reach} {
    fail "$path stands [um [expr {[$box xMin] - [$core xMin]}]] um off the west edge"
  }
  if {$side eq "east" && [$core xMax] - [$box xMax] > $edge_reach} {
    fail "$path stands [um [expr {[$core xMax] - [$box xMax]}]] um off the east edge"
  }
  if {$north ne "" && [$core yMax] - [$box yMax] > $edge_reach} {
    fail "$path stands [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$path is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getHalo] eq "NULL"} {
    fail "$path has no halo"
  }
}
if {$outline ne "wide"} {
  foreach {upper lower} {u_vector_store/u_bank0_beat0 u_vector_store/u_bank0_beat1 u_vector_store/u_bank1_beat0 u_vector_store/u_bank1_beat1} {
    if {[dict exists $boxes $upper] && [dict exists $boxes $lower]
        && [[dict get $boxes $lower] yMax] > [[dict get $boxes $upper] yMin]} {
      fail "$lower is not below $upper"
    }
  }
  # the speed grade's MCS store stands MCS_TOP_GAP below the north edge
  if {[dict exists $settings MCS_TOP_GAP] && [dict exists $boxes u_mcs_store/u_sram]} {
    set gap [um [expr {[$core yMax] - [[dict get $boxes u_mcs_store/u_sram] yMax]}]]
    set want [dict get $settings MCS_TOP_GAP]
    if {$gap < $want - 0.05 || $gap > $want + $row_height + 0.05} {
      fail [format "u_mcs_store/u_sram stands %.3f um below the north edge, not %s" $gap $want]
    }
  }
} elseif {[dict exists $boxes u_mcs_store/u_sram] && [dict exists $boxes u_vector_store/u_bank0_beat0]} {
  # the MCS store at the foot of the row
  set foot [[dict get $boxes u_vector_store/u_bank0_beat0] yMin]
  if {abs([[dict get $boxes u_mcs_store/u_sram] yMin] - $foot) > $edge_reach} {
    fail "u_mcs_store/u_sram stands [um [expr {[[dict get $boxes u_mcs_store/u_sram] yMin] - $foot}]] um above the foot of the row"
  }
}
foreach beat $pairs {
  set west u_vector_store/u_bank0_beat$beat
  set east u_vector_store/u_bank1_beat$beat
  if {![dict exists $boxes $west] || ![dict exists $boxes $east]} continue
  set channel [um [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
  if {$channel < 12.0 || $channel > 18.0} {
    fail [format "the channel of pair %d is %.2f um wide, not about 15" $beat $channel]
  }
}

# keep-outs: a gap between macros whose rows would be under 14 um is
# covered by a placement blockage, and no cell stands in one
set halo [dict get $settings MACRO_ROWS_HALO_X]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc covered {x0 y0 x1 y1} {
  foreach box $::blockages {
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
dict for {left a} $boxes {
  dict for {right b} $boxes {
    set gap [expr {[$b xMin] - [$a xMax]}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    if {$gap <= 0 || $y1 <= $y0 || [um $gap] >= 14.0 + 2 * $halo} continue
    if {![covered [$a xMax] $y0 [$b xMin] $y1]} {
      fail [format "the %.2f um gap between %s and %s has no blockage" [um $gap] $left $right]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach blockage $blockages {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin]
        && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      fail "[$inst getName] stands in a placement blockage"
    }
  }
}

# pins: sides, band, layers, and each east stream pin the mirror of its west twin
proc pin_shape {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
    return {}
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    fail "$name has [llength $bpins] pins, not one shape"
    return {}
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set band_top [expr {[[dict get $boxes u_vector_store/u_bank0_beat1] yMin]}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shape [pin_shape $name]
  if {$shape eq ""} continue
  lassign $shape layer x0 y0 x1 y1
  if {[string match {ing_in_*} $name] || [string match {res_in_*} $name]} {
    set side west
  } elseif {[string match {ing_out_*} $name] || [string match {res_out_*} $name]} {
    set side east
  } else {
    set side south
  }
  set at [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : "north"}]
  if {$at ne $side} {
    fail "$name is on the $at edge, not the $side"
  }
  if {$side ne "south" && ($layer ni {M4 M6} || $y1 > $band_top)} {
    fail "$name is on $layer at y [um $y0], not on M4 or M6 below the stacks"
  }
  if {$side eq "west"} {
    set twin [string map {_in_ _out_} $name]
    set mirror [pin_shape $twin]
    if {$mirror eq ""} continue
    lassign $mirror twin_layer tx0 ty0 tx1 ty1
    if {$twin_layer ne $layer || $ty0 != $y0 || $ty1 != $y1
        || $tx1 - $tx0 != $x1 - $x0 || [$die xMax] - $tx1 != $x0 - [$die xMin]} {
      fail "$twin is not the mirror of $name"
    }
  }
}

# routing layers and supply pins
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7" || [dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} {
  fail "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not within M1 to M7"
}
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne "M7"} {
    fail "the pins of $supply are on {[lsort -unique $layers]}, not on M7 alone"
  }
}

# scan: every flop but the reset synchronizer's is a scan flop on scan_en
proc port_behind_buffers {net} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [expr {$inverted ? "!$port" : $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return [expr {$driver eq "" ? "nothing" : [$driver getName]}]
    }
    set inverted [expr {$inverted ^ [string match *INV $kind]}]
    set net [[$driver findITerm A] getNet]
  }
  return nothing
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match DFF* $master] && ![string match u_reset_sync/* $name]} {
    fail "$name is a $master, with no scan"
  }
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set source [port_behind_buffers [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
      fail "$name takes its scan enable from $source"
    }
  }
}
if {[llength $scan_flops] == 0} {
  fail "no scan flops"
}
# the chains count as stitched once a scan output comes from a scan flop,
# through buffers and the gate that holds it low outside shift
proc driver_behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|AND2)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set stitched 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set driver [driver_behind_buffers [$bterm getNet]]
  if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
    set stitched 1
  }
}
# What a scan net reaches through buffers, inverters and the lockup latch:
# the scan flops whose SI it drives, and the ports.
proc scan_sinks {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([regexp {^D[HL]L} $master] && $pin eq "D") || ([regexp {^AND2} $master] && $pin eq "A")} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  list $flops $ports
}

if {$stitched} {
  set seen {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      lassign [scan_sinks $net] next ports
      if {[llength $next] != 1} break
      set inst [lindex $next 0]
      if {[dict exists $seen $inst]} {
        fail "chain $chain runs through [$inst getName] twice"
        break
      }
      dict set seen $inst $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flops"
    } elseif {"scan_out\[$chain\]" ni $ports} {
      fail "chain $chain stops after $length flops, short of scan_out\[$chain\]"
    }
    puts "chain $chain: $length flops"
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    fail "the chains hold [dict size $seen] of [llength $scan_flops] scan flops"
  }
} else {
  fail "[llength $scan_flops] scan flops, but no scan output comes from a chain"
}

if {$failures} {
  puts "check-floorplan: $failures misses"
  exit 1
}
puts "check-floorplan: passed"
