# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 (19 ohm/um on M5). On r12's placement that estimate put the gated
# groups 6 to 61 ps later against the ungated registers than global routing
# did, so the tree, the useful skew step and the tree stage's repair worked on
# skews that routing does not keep. This estimate builds the tree; the useful
# skew step and the repair after it estimate on RAST_POST_CTS_CLOCK_LAYER
# (post_cts.tcl).
set_wire_rc -clock -layer M5
