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

# the arrangement of the outline (MACRO_ARRANGEMENT), then halos and keep-outs
set flow_dir [file dirname [info script]]
source [file join $flow_dir $::env(MACRO_ARRANGEMENT)]
source [file join $flow_dir macro_keepouts.tcl]
