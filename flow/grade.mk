# The speed grade: the release's outline and arrangement, with the MCS store
# lowered from the north edge of the core. Against the edge it can be a whole
# pitch of the chip's assumed M8 grid (21.6 um) from the nearest M8 strap of
# a net, and at 1.2 GHz it read 1.95% of drop there. Half a pitch would do
# for the drop, but the keep-outs block a pocket under 18 um above a macro,
# and the rows in it would end under the blockage, so the gap is 67 rows
# and logic fills the pocket.
export MACRO_ARRANGEMENT = macros_grade.tcl
export MCS_TOP_GAP = 18.09
