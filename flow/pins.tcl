set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set pin_length 0.4

# bits of a bus in index order
proc bits {pattern} {
  set ports [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> i
    regexp {\[(\d+)\]$} $b -> j
    expr {$i - $j}
  }}} $ports
}

# Stream pins, in order from the south: a west pin and its east twin share
# layer, offset and shape, so abutted blocks join without routing. Pins
# alternate between M4 and M6 in slots of 0.384 um, a whole number of
# tracks on both layers.
set stream_west [concat res_in_valid [bits res_in_data*] ing_in_valid [bits ing_in_tag*] [bits ing_in_data*]]
set stream_east [concat res_out_valid [bits res_out_data*] ing_out_valid [bits ing_out_tag*] [bits ing_out_data*]]

set stack_height [expr {2 * [[[$block findInst u_vector_store/u_bank0_beat0/u_macro] getMaster] getHeight] / double($dbu)}]
set band_bottom $core_bottom
set band_top [expr {$core_top - $stack_height}]
set slot 0.384
set slots [expr {([llength $stream_west] + 1) / 2}]
if {$slots * $slot > $band_top - $band_bottom} {
  error "the stream pins need [expr {$slots * $slot}] um below the stacks, which leave [expr {$band_top - $band_bottom}]"
}
set first_slot [expr {$slot * floor(($band_bottom + $band_top - $slots * $slot) / 2 / $slot)}]

foreach west $stream_west east $stream_east index [lsearch -all $stream_west *] {
  set base [expr {$first_slot + $slot * ($index / 2)}]
  if {$index % 2 == 0} {
    set layer M4
    set y [expr {$base + 0.012 + 0.048 * 2}]
    set size [list $pin_length 0.024]
  } else {
    set layer M6
    set y [expr {$base + 0.016 + 0.064 * 4}]
    set size [list $pin_length 0.032]
  }
  place_pin -pin_name $west -layer $layer -location [list [expr {$pin_length / 2}] $y] -pin_size $size
  place_pin -pin_name $east -layer $layer -location [list [expr {$die_width - $pin_length / 2}] $y] -pin_size $size
}

# South pins on M5, grouped by interface, the core clock in the middle
proc place_group {ports center pin_length} {
  set pitch 0.384
  set start [expr {$center - $pitch * ([llength $ports] - 1) / 2.0}]
  set start [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $start [expr {$pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
    set start [expr {$start + $pitch}]
  }
}

set fabric [concat hclk hresetn hsel [bits haddr*] [bits htrans*] hwrite [bits hsize*] hready \
  [bits hwdata*] [bits hrdata*] hreadyout hresp]
set test [concat test_mode scan_en [bits scan_in*] [bits scan_out*]]
place_group $fabric [expr {0.30 * $die_width}] $pin_length
place_group {rst_n clk} [expr {0.50 * $die_width}] $pin_length
place_group $test [expr {0.65 * $die_width}] $pin_length
