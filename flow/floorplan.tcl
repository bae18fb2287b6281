# The flow sources this file twice: before it initializes the floorplan, to
# set the outline, and again as its macro placement step.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
# the flow sources this file inside a procedure, so the procedures below read globals
set ::site_width [expr {[$site getWidth] / double($dbu)}]
set ::row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch} {
  format %.3f [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# outline
if {[llength [$block getRows]] == 0} {
  # the stock floorplan step repairs timing before any step bars cells, and
  # would bring in SLVT
  set_dont_use $::env(DONT_USE_CELLS)
  set margin $::env(CORE_MARGIN)
  set width [snap $::env(CORE_WIDTH) $::site_width]

  # The die, which the abstract gives to integration, is DIE_ASPECT_RATIO
  # times as tall as wide. The core takes the whole rows nearest to that.
  set die_height [expr {($width + 2 * $margin) * $::env(DIE_ASPECT_RATIO)}]
  set rows [expr {round(($die_height - 2 * $margin) / $::row_height)}]
  set height [format %.3f [expr {$rows * $::row_height}]]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
  return
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro {path} {
  set inst [[ord::get_db_block] findInst $path/u_macro]
  if {$inst eq "NULL"} {
    error "no macro $path/u_macro"
  }
  return $inst
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc put {inst x y orientation} {
  place_macro -macro_name [string map {\\ {}} [$inst getName]] \
    -location [list [snap $x $::site_width] [snap $y $::row_height]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Pins of the fakeram views lie on their west edge, clock at the top. R180
# turns them east, MX keeps them west, and both bring the clock, address and
# control pins to the south end.
set bank0 {u_vector_store/u_bank0_beat0 u_vector_store/u_bank0_beat1 u_vector_store/u_bank0_beat2}
set bank1 {u_vector_store/u_bank1_beat0 u_vector_store/u_bank1_beat1 u_vector_store/u_bank1_beat2}
lassign [size [macro [lindex $bank0 0]]] vector_width vector_height
lassign [size [macro u_norm_store/u_sram]] norm_width norm_height
lassign [size [macro u_mcs_store/u_sram]] mcs_width mcs_height

# Rows end 2 um short of a macro, and rows under 14 um get no taps, so the
# logic gap beside the west stack is 19 um. The gaps on the east side of the
# pair are only for routing and get blockages below.
set logic_gap 19.0
set channel 15.0
set back_gap 2.0

# The lower SRAM of a stack stands two rows below the upper one. Abutted,
# the upper one's obstruction came within 48 nm of the lower one's rd_out[0]
# pin in the corner, and the router could not reach that pin within spacing.
set stack_gap [expr {2 * $::row_height}]

# west stack, pins east
put [macro [lindex $bank0 0]] $core_left [expr {$core_top - $vector_height}] R180
put [macro [lindex $bank0 1]] $core_left [expr {$core_top - 2 * $vector_height - $stack_gap}] R180

# east stack, pins west
set east_x [expr {$core_right - $vector_width}]
put [macro [lindex $bank1 0]] $east_x [expr {$core_top - $vector_height}] MX
put [macro [lindex $bank1 1]] $east_x [expr {$core_top - 2 * $vector_height - $stack_gap}] MX

# the facing pair on the north edge, pins into the channel
set pair_x [expr {$core_left + $vector_width + $logic_gap}]
put [macro [lindex $bank0 2]] $pair_x [expr {$core_top - $vector_height}] R180
put [macro [lindex $bank1 2]] [expr {$pair_x + $vector_width + $channel}] [expr {$core_top - $vector_height}] MX

# norm and MCS stores between the pair and the east stack, pins facing
set norm_x [expr {$pair_x + 2 * $vector_width + $channel + $back_gap}]
set mcs_x [expr {$east_x - $back_gap - $mcs_width}]
if {$mcs_x - $norm_x - $norm_width < 2.0} {
  error "CORE_WIDTH leaves no routing gap between the norm and MCS stores"
}
put [macro u_norm_store/u_sram] $norm_x [expr {$core_top - $norm_height}] R180
put [macro u_mcs_store/u_sram] $mcs_x [expr {$core_top - $mcs_height}] MX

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
