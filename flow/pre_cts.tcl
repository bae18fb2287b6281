# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 and above. M5's values size it as routed.
set_wire_rc -clock -layer M5
