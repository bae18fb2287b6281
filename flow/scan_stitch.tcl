set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc scan_name {object} {
  string map {\\ {}} [$object getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend pins $mterm
    }
  }
  return $pins
}

proc scan_function {master pin} {
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
  if {$lib_pin eq ""} {
    return ""
  }
  get_property $lib_pin function
}

# How a net is reached through one cell, by the cell's Liberty function:
# {input_pin inverts} for a buffer or an inverter, {clock_pin 0} for a clock
# gate, and nothing for any other cell.
proc scan_through {master} {
  set key [$master getName]
  if {[info exists ::scan_through_cache($key)]} {
    return $::scan_through_cache($key)
  }
  set result {}
  set inputs [scan_signal_pins $master INPUT]
  set outputs [scan_signal_pins $master OUTPUT]
  if {[llength $outputs] == 1} {
    set function [scan_function $master [[lindex $outputs 0] getName]]
    if {[llength $inputs] == 1} {
      set input [[lindex $inputs 0] getName]
      if {$function eq $input} {
        set result [list $input 0]
      } elseif {$function eq "!$input"} {
        set result [list $input 1]
      }
    } elseif {$function eq ""} {
      foreach mterm $inputs {
        if {[$mterm getSigType] eq "CLOCK"} {
          set result [list [$mterm getName] 0]
        }
      }
    }
  }
  set ::scan_through_cache($key) $result
  return $result
}

# the input port behind a pin, through buffers, inverters and clock gates
proc scan_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set start [$net getName]
  if {[info exists ::scan_source_cache($start)]} {
    return $::scan_source_cache($start)
  }
  set inversions 0
  set result {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [$port getIoType] eq "INPUT"} {
      set result [list [$port getName] [expr {$inversions % 2}]]
      break
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set step [scan_through [[$driver getInst] getMaster]]
    if {$step eq {}} break
    lassign $step pin inverts
    set net [[[$driver getInst] findITerm $pin] getNet]
    if {$net eq "NULL"} break
    incr inversions $inverts
  }
  set ::scan_source_cache($start) $result
  return $result
}

# A flop that samples a register of the other clock through logic alone is
# the first stage of a synchronizer, or a held data register of a crossing.
# No segment may end on one: its output would then reach the next segment's
# lockup latch or a scan output, which the crossing check counts as a second
# load of a synchronizer stage.
proc scan_captures_other_clock {inst domains} {
  set own [dict get $domains $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen {}
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      set driver [scan_driver $net]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $domains $source]} {
        if {[dict get $domains $source] ne $own} {
          return 1
        }
        continue
      }
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# move the segment's last flop back until one that is no crossing's capture
# stage ends it
proc scan_safe_end {segment domains} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![scan_captures_other_clock [lindex $segment $index] $domains]} {
      set flop [lindex $segment $index]
      set segment [lreplace $segment $index $index]
      return [linsert $segment end $flop]
    }
  }
  utl::error FLW 921 "Every flop of a scan segment samples the other clock."
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Serpentine over bands of radius around the scan pins: outward across the
# western half of a wedge, back inward across the eastern half, so that the
# chain starts and ends beside its pins.
proc scan_serpentine {flops origin band outward} {
  lassign $origin origin_x origin_y
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set radius [expr {hypot($x - $origin_x, $y - $origin_y)}]
    set angle [expr {atan2($y - $origin_y, $x - $origin_x)}]
    set ring [expr {int($radius / $band)}]
    set along [expr {$ring % 2 == 0 ? -$angle : $angle}]
    lappend keyed [list $ring $along $flop]
  }
  set order [expr {$outward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -real -index 1 $keyed]
  lmap item [lsort -integer $order -index 0 $keyed] { lindex $item 2 }
}

# scan flops, their clocks and their enables
set domains [dict create]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set lost_enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name] && ![string match DFF* $master_name]} continue
  if {[string match {u_reset_sync[/\\]*} [$inst getName]]} continue
  if {![string match SDF* $master_name]} {
    utl::error FLW 922 "[scan_name $inst] ($master_name) is no scan flop."
  }
  set clock [scan_source [$inst findITerm CLK]]
  if {[llength $clock] == 0 || [lindex $clock 1]} {
    utl::error FLW 923 "The clock of [scan_name $inst] is no clock port's rising edge."
  }
  dict set domains $inst [lindex $clock 0]
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable_net
    incr lost_enables
  } elseif {[scan_source $enable] ne {scan_en 0}} {
    utl::error FLW 924 "SE of [scan_name $inst] is not driven by scan_en."
  }
}
if {$lost_enables} {
  utl::warn FLW 925 "$lost_enables scan enables were open and now take scan_en."
}

set clocks [lsort -unique [dict values $domains]]
if {[llength $clocks] != 2 || "hclk" ni $clocks} {
  utl::error FLW 926 "Scan flops are clocked by {$clocks}, not by clk and hclk."
}
set core_flops {}
set fabric_flops {}
dict for {inst clock} $domains {
  if {$clock eq "hclk"} {
    lappend fabric_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# scan ports, and their center on the south edge
set scan_inputs {}
set scan_outputs {}
set pin_x 0.0
set pin_y 0.0
foreach port [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> kind index]} {
    dict set [expr {$kind eq "in" ? "scan_inputs" : "scan_outputs"}] $index $port
    set box [$port getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || [dict size $scan_outputs] != $chain_count} {
  utl::error FLW 927 "$chain_count scan inputs and [dict size $scan_outputs] scan outputs."
}
set origin [list [expr {$pin_x / (2 * $chain_count)}] [expr {$pin_y / (2 * $chain_count)}]]

# A band about sqrt(3 / density) wide makes the steps across it as long as
# the steps along it, which gives the shortest serpentine.
set free_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - [$box getDX] * double([$box getDY])}]
  }
}
set band [expr {sqrt(3.0 * $free_area / [dict size $domains])}]

# chain lengths, and the wedge that takes the fabric segment
set total [dict size $domains]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
lassign $origin origin_x origin_y
set by_angle {}
foreach flop $core_flops {
  lassign [scan_center $flop] x y
  lappend by_angle [list [expr {atan2($y - $origin_y, $x - $origin_x)}] $flop]
}
set by_angle [lmap item [lsort -real -decreasing -index 0 $by_angle] { lindex $item 1 }]
set fabric_x 0.0
set fabric_y 0.0
foreach flop $fabric_flops {
  lassign [scan_center $flop] x y
  set fabric_x [expr {$fabric_x + $x}]
  set fabric_y [expr {$fabric_y + $y}]
}
set fabric_angle [expr {atan2($fabric_y / [llength $fabric_flops] - $origin_y, $fabric_x / [llength $fabric_flops] - $origin_x)}]
set west_of_fabric 0
foreach flop $by_angle {
  lassign [scan_center $flop] x y
  if {atan2($y - $origin_y, $x - $origin_x) > $fabric_angle} {
    incr west_of_fabric
  }
}
set fabric_chain [expr {min($chain_count - 1, $west_of_fabric * $chain_count / [llength $core_flops])}]
if {[llength $fabric_flops] >= [lindex $lengths $fabric_chain]} {
  utl::error FLW 928 "The [llength $fabric_flops] hclk flops do not fit one chain of [lindex $lengths $fabric_chain]."
}

# chain order; wedges run from west to east like the pins
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $fabric_chain} {
    incr count -[llength $fabric_flops]
  }
  set wedge [lrange $by_angle $start [expr {$start + $count - 1}]]
  incr start $count
  set half [expr {($count + 1) / 2}]
  set core [concat [scan_serpentine [lrange $wedge 0 [expr {$half - 1}]] $origin $band 1] \
                   [scan_serpentine [lrange $wedge $half end] $origin $band 0]]
  set core [scan_safe_end $core $domains]
  if {$chain == $fabric_chain} {
    set fabric [scan_safe_end [scan_serpentine $fabric_flops $origin $band 1] $domains]
    lappend chains [concat $fabric [list lockup] $core]
  } else {
    lappend chains $core
  }
}

# The fabric segment hands over to clk through a latch that is transparent
# while hclk is low. A bit launched on a rising hclk edge then reaches the clk
# segment only after the falling edge, which leaves half a cycle of hold
# margin whatever the skew between the two trees.
set last_fabric [lindex $fabric end]
set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
if {$lockup eq "NULL"} {
  utl::error FLW 929 "No lockup latch could be made."
}
[$lockup findITerm CLK] connect [[$last_fabric findITerm CLK] getNet]
$lockup setLocation {*}[$last_fabric getLocation]
$lockup setPlacementStatus PLACED

proc scan_output {element} {
  set iterm [$element findITerm QN]
  if {$iterm eq "NULL"} {
    set iterm [$element findITerm Q]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [scan_name $element]_out]
    $iterm connect $net
  }
  return $net
}

proc scan_input {element} {
  set iterm [$element findITerm SI]
  if {$iterm eq "NULL"} {
    set iterm [$element findITerm D]
  }
  return $iterm
}

# The RTL ties every scan output low: the tie goes, and an AND gate beside
# the pin drives it from the chain's last flop and scan_en. Outside shift the
# output stays low, as in the RTL, and does not toggle with the last flop.
proc scan_cut_tie {net} {
  if {[llength [$net getBTerms]] != 1} {
    utl::error FLW 934 "[$net getName] joins [llength [$net getBTerms]] ports."
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      utl::error FLW 935 "[$net getName] also feeds [scan_name [$iterm getInst]]."
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 930 "[$net getName] is driven by [scan_name $inst], not by a tie."
    }
    $iterm disconnect
    set loaded 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }
}

# stitching
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set port_gate [$db findMaster AND2x2_ASAP7_75t_R]
set chain 0
foreach elements $chains {
  set previous [[dict get $scan_inputs $chain] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [dict get $scan_inputs $chain] connect $previous
  }
  # a buffer beside the pin, so that no port drives a flop directly
  set in_port [dict get $scan_inputs $chain]
  set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  set box [$in_port getBBox]
  $buffer setLocation [expr {[$box xMin] - [$port_buffer getWidth] / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  # timing repair removed one such buffer as needless
  $buffer setDoNotTouch 1
  set resolved {}
  foreach element $elements {
    if {$element eq "lockup"} {
      set element $lockup
    }
    lappend resolved $element
    set input [scan_input $element]
    $input disconnect
    $input connect $previous
    set previous [scan_output $element]
  }
  set out_port [dict get $scan_outputs $chain]
  set out_net [$out_port getNet]
  scan_cut_tie $out_net
  set gate [odb::dbInst_create $block $port_gate scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $gated
  # and a buffer between the gate and the pin, so that no port meets logic
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  set box [$out_port getBBox]
  $gate setLocation [expr {[$box xMin] - [$port_gate getWidth] / 2}] [[$block getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  $buffer setLocation [expr {[$box xMin] - [$port_buffer getWidth] / 2}] [expr {[[$block getCoreArea] yMin] + [$port_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  $gate setDoNotTouch 1
  $buffer setDoNotTouch 1
  lset chains $chain $resolved
  incr chain
}

# checks
set stitched [dict create]
set mean [expr {double($total) / $chain_count}]
foreach elements $chains {
  set flops 0
  foreach element $elements {
    if {[dict exists $domains $element]} {
      dict incr stitched $element
      incr flops
    }
  }
  if {$flops > 1.1 * $mean} {
    utl::error FLW 931 "A scan chain of $flops flops is longer than 1.1 times the mean of [format %.1f $mean]."
  }
}
dict for {inst clock} $domains {
  if {![dict exists $stitched $inst] || [dict get $stitched $inst] != 1} {
    utl::error FLW 932 "[scan_name $inst] is not stitched into exactly one scan chain."
  }
}

# Every SDFH stage passes the complement of what it holds on QN, and the
# lockup latch passes its data true. A chain's scan_out therefore shows
# scan_in after as many cycles as it has flops, inverted when that number is
# odd, and its flops hold the shifted bits true at odd places counted from
# scan_in and inverted at even ones.
set report_path [expr {[info exists ::env(SCAN_CHAIN_REPORT)] ? $::env(SCAN_CHAIN_REPORT) : "$::env(REPORTS_DIR)/scan_chains.txt"}]
set report [open $report_path w]
puts $report "chain  scan_in      scan_out      length  inversions  polarity  first flop / last flop"
set wire 0.0
set chain 0
foreach elements $chains {
  set flops 0
  set inversions 0
  set previous [dict get $scan_inputs $chain]
  foreach element $elements {
    if {$element ne $lockup} {
      incr flops
    }
    if {[[$element getMaster] findMTerm QN] ne "NULL"} {
      incr inversions
    }
    lassign [scan_center $previous] x0 y0
    lassign [scan_center $element] x y
    set wire [expr {$wire + abs($x - $x0) + abs($y - $y0)}]
    set previous $element
  }
  lassign [scan_center $previous] x0 y0
  lassign [scan_center [dict get $scan_outputs $chain]] x y
  set wire [expr {$wire + abs($x - $x0) + abs($y - $y0)}]
  set polarity [expr {$inversions % 2 ? "inverted" : "true"}]
  puts $report [format "%-5d  %-11s  %-12s  %6d  %10d  %-8s  %s / %s" $chain scan_in\[$chain\] \
    scan_out\[$chain\] $flops $inversions $polarity [scan_name [lindex $elements 0]] [scan_name [lindex $elements end]]]
  incr chain
}
puts $report ""
puts $report [format "Chain %d starts with the %d hclk flops, up to %s, then the lockup latch %s (transparent low on hclk), then %d clk flops." \
  $fabric_chain [llength $fabric_flops] [scan_name $last_fabric] [scan_name $lockup] \
  [expr {[lindex $lengths $fabric_chain] - [llength $fabric_flops]}]]
puts $report "Flop k of a chain, counted from 1 at scan_in, holds the shifted bit inverted when k is even."
puts $report [format "Scan wire from pin to pin, by cell centers: %.0f um." [expr {$wire / $dbu}]]
close $report

global_connect
utl::info FLW 933 [format "Stitched %d scan flops into %d chains of %d to %d, mean %.1f; report in %s." \
  $total $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean $report_path]
