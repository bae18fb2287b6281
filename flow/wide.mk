# The turned outline: the release's core width of 214.380 um turned, and the
# whole number of rows nearest two thirds of the die width less the margins
# (527 rows, 142.290 um), so the die is 216.540 by 144.450 um.
export CORE_WIDTH = 214.38
export DIE_ASPECT_RATIO = 0.666667

# floorplan: the SRAMs in one row against the north edge
export MACRO_ARRANGEMENT = macros_row.tcl
export M7_STRAPS = straps_row.tcl
