# Runs after the power grid, so that no pin lands on a track that a strap of
# its layer takes at the edge.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pin_length [expr {round(0.4 * $dbu)}]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# bits of a bus in index order
proc bits {pattern} {
  set ports [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> i
    regexp {\[(\d+)\]$} $b -> j
    expr {$i - $j}
  }}} $ports
}

# Tracks of a layer between low and high, every step-th, skipping those within
# a pitch of a supply strap that crosses the band at the edge.
proc free_tracks {layer_name low high step} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [$layer getPitch]
  set edge [expr {$horizontal ? [[$block getCoreArea] xMin] : [[$block getCoreArea] yMin]}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$horizontal && [$wire xMin] > $edge + $pitch} continue
        if {!$horizontal && [$wire yMin] > $edge + $pitch} continue
        lappend blocked [expr {$horizontal ? [list [$wire yMin] [$wire yMax]] : [list [$wire xMin] [$wire xMax]]}]
      }
    }
  }
  set free {}
  set next $low
  foreach track $tracks {
    if {$track < $next || $track > $high} continue
    set clear 1
    foreach span $blocked {
      if {$track > [lindex $span 0] - $pitch && $track < [lindex $span 1] + $pitch} { set clear 0 }
    }
    if {$clear} {
      lappend free $track
      set next [expr {$track + $step * $pitch}]
    }
  }
  return $free
}

# Stream pins in the band below the stacks. Even bits of the list go on M4,
# odd ones on M6, each from the south up; an east pin has the layer, offset
# and shape of its west twin, so abutted blocks join without routing.
set stream_west [concat res_in_valid [bits res_in_data*] ing_in_valid [bits ing_in_tag*] [bits ing_in_data*]]
set stream_east [concat res_out_valid [bits res_out_data*] ing_out_valid [bits ing_out_tag*] [bits ing_out_data*]]
set stack_bottom [[[$block findInst u_vector_store/u_bank0_beat1/u_macro] getBBox] yMin]
set band_low [expr {[$core yMin] + round(2.0 * $dbu)}]
set band_high [expr {$stack_bottom - round(2.0 * $dbu)}]
set slots [dict create M4 [free_tracks M4 $band_low $band_high 6] M6 [free_tracks M6 $band_low $band_high 4]]

foreach west $stream_west east $stream_east index [lsearch -all $stream_west *] {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [lindex [dict get $slots $layer] [expr {$index / 2}]]
  if {$y eq ""} {
    error "the band below the stacks has too few free $layer tracks for the stream pins"
  }
  set width [[$tech findLayer $layer] getWidth]
  set size [list [um $pin_length] [um $width]]
  place_pin -pin_name $west -layer $layer -location [list [um [expr {[$die xMin] + $pin_length / 2}]] [um $y]] -pin_size $size
  place_pin -pin_name $east -layer $layer -location [list [um [expr {[$die xMax] - $pin_length / 2}]] [um $y]] -pin_size $size
}

# south pins on M5, grouped by interface, the core clock in the middle
proc place_group {ports center pin_length} {
  set block [ord::get_db_block]
  set width [[[ord::get_db_tech] findLayer M5] getWidth]
  set span [expr {round(0.5 * [llength $ports] * [[[ord::get_db_tech] findLayer M5] getPitch] * 8)}]
  set tracks [free_tracks M5 [expr {$center - $span}] [expr {$center + $span}] 6]
  if {[llength $tracks] < [llength $ports]} {
    error "too few free M5 tracks for [lindex $ports 0] and its group"
  }
  set first [expr {([llength $tracks] - [llength $ports]) / 2}]
  foreach port $ports x [lrange $tracks $first [expr {$first + [llength $ports] - 1}]] {
    place_pin -pin_name $port -layer M5 -location [list [um $x] [um [expr {[[$block getDieArea] yMin] + $pin_length / 2}]]] \
      -pin_size [list [um $width] [um $pin_length]]
  }
}

set fabric [concat hclk hresetn hsel [bits haddr*] [bits htrans*] hwrite [bits hsize*] hready \
  [bits hwdata*] [bits hrdata*] hreadyout hresp]
set test [concat test_mode scan_en [bits scan_in*] [bits scan_out*]]
set die_width [$die dx]
place_group $fabric [expr {round(0.30 * $die_width)}] $pin_length
place_group {rst_n clk} [expr {round(0.50 * $die_width)}] $pin_length
place_group $test [expr {round(0.65 * $die_width)}] $pin_length
