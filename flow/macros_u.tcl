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
