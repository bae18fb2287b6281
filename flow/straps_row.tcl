# The row of SRAMs stands against the north edge, where the chip's nearest
# M8 strap can be up to a whole pitch (21.6 um) south of a load. Over each
# vector SRAM an extra M7 pair halves the pitch to 5.4 um, and over the norm
# store, the largest load per um of width, the pitch is 2.7 um. The channels
# keep the plain pitch, since the read buses climb through them.
set ::pair_width [expr {0.544 + 0.32 + 0.544}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

proc pairs_over {inst first step} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low [expr {[$box xMin] / double($dbu) - $::core_left + 0.5}]
  set high [expr {[$box xMax] / double($dbu) - $::core_left - 0.5}]
  set offsets {}
  for {set offset $first} {$offset + $::pair_width - 0.272 <= $high} {set offset [expr {$offset + $step}]} {
    if {$offset - 0.272 >= $low} { lappend offsets $offset }
  }
  return $offsets
}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set offsets [pairs_over $inst 7.4 10.8] }
    fakeram_256x64 { set offsets [pairs_over $inst 4.7 2.7] }
    default { continue }
  }
  foreach offset $offsets {
    # the plain grid's own pairs
    if {abs(fmod($offset - 2.0, 10.8)) < 0.01} continue
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset $offset -number_of_straps 1
  }
}
