# Pins of the fakeram views lie on their west edge, clock at the top. R180
# turns them east, MX keeps them west, and both bring the clock, address and
# control pins to the south end.
set bank0 {u_vector_store/u_bank0_beat0 u_vector_store/u_bank0_beat1 u_vector_store/u_bank0_beat2}
set bank1 {u_vector_store/u_bank1_beat0 u_vector_store/u_bank1_beat1 u_vector_store/u_bank1_beat2}
lassign [size [macro [lindex $bank0 0]]] vector_width vector_height
lassign [size [macro u_norm_store/u_sram]] norm_width norm_height
lassign [size [macro u_mcs_store/u_sram]] mcs_width mcs_height

# The turned outline is too low for two stacked vector SRAMs, so all eight
# stand in one row against the north edge. Beat k of both banks forms a
# facing pair with its pins in a channel, and the pairs stand back to back
# from the west edge. The channels and the back gaps hold no rows.
set channel 15.0
set back_gap 2.0
set row_y [expr {$core_top - $vector_height}]
set x $core_left
foreach west $bank0 east $bank1 {
  put [macro $west] $x $row_y R180
  put [macro $east] [expr {$x + $vector_width + $channel}] $row_y MX
  set x [expr {$x + 2 * $vector_width + $channel + $back_gap}]
}

# The norm and MCS stores share a column against the east edge, pins west
# toward open logic. With the column beside the pairs and its pins east,
# the norm store's nets to the west crossed it on M6 and overflowed its pin
# edge. The MCS store stands at the foot of the row, so that its current
# never has to travel more than half the chip's M8 pitch to a strap,
# whatever the phase of that grid.
set column_x [expr {$core_right - $norm_width}]
put [macro u_norm_store/u_sram] $column_x [expr {$core_top - $norm_height}] MX
put [macro u_mcs_store/u_sram] [expr {$core_right - $mcs_width}] $row_y MX
if {$column_x - $x < 30.0} {
  error "CORE_WIDTH leaves under 30 um of logic between the pairs and the stores"
}

# The read data is registered in the band just below each channel, beat k
# of both banks (bits 128k to 128k+127) below pair k. Left free, the placer
# put the registers of the upper read bits behind the backs of the macros,
# and their nets crossed the macros on M6, the only horizontal layer over
# them, and overflowed it. A region holds no other cells, so each is kept
# to about three times its registers' area.
set reach 4.5
set depth [expr {30 * $::row_height}]
set region_top [expr {round(($row_y - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
foreach west $bank0 east $bank1 beat {0 1 2} {
  set region [odb::dbRegion_create $block read_beat$beat]
  odb::dbBox_create $region \
    [expr {[[[macro $west] getBBox] xMax] - round($reach * $dbu)}] [expr {$region_top - round($depth * $dbu)}] \
    [expr {[[[macro $east] getBBox] xMin] + round($reach * $dbu)}] $region_top
  set low [expr {128 * $beat}]
  foreach inst [$block getInsts] {
    if {[regexp {^u_vector_store/bank[01]_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]
        && $bit >= $low && $bit < $low + 128} {
      $region addInst $inst
    }
  }
}
