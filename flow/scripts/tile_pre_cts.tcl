# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, against 19 on M5. With the
# M5 figure the tree builder made the tile's tree 20 ps shorter, and spread its
# registers over 55 ps rather than 73 (P1 to P99).
set_wire_rc -clock -layer M5
