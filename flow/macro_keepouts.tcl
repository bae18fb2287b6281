# halos
set halo $::env(MACRO_ROWS_HALO_X)
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Rows shorter than 14 um get no taps: such pieces go, and placement
# blockages cover the gaps that held them, the channel of the pair included.
cut_rows -halo_width_x $halo -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width 14
set shortest [expr {round((14.0 + 2 * $halo) * $dbu)}]
proc block_gap {x0 y0 x1 y1} {
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
  }
}
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  set right [$core xMax]
  set above [$core yMax]
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $by0 < $ay1 && $by1 > $ay0} { set right [expr {min($right, $bx0)}] }
    if {$by0 >= $ay1 && $bx0 < $ax1 && $bx1 > $ax0} { set above [expr {min($above, $by0)}] }
  }
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 == $right && $right - $ax1 < $shortest} {
      block_gap $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
    }
    if {$by0 == $above && $above - $ay1 < $shortest} {
      block_gap [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
    }
  }
  if {$right == [$core xMax] && $right - $ax1 < $shortest} { block_gap $ax1 $ay0 $right $ay1 }
  if {$above == [$core yMax] && $above - $ay1 < $shortest} { block_gap $ax0 $ay1 $ax1 $above }
  if {$ax0 - [$core xMin] < $shortest} { block_gap [$core xMin] $ay0 $ax0 $ay1 }
}
