Tile: the tree's clock wire estimate
====================================

The tile's tree stage builds the tree, places useful skew at chosen clock
gates (``tile_gate_skew.rst``) and repairs setup and hold, all on the flow's
estimate of the clock wires. The platform estimates them at 51 ohm/um, while
the tree is routed on M4 and M5 (19 ohm/um on M5). On r12's placement that
estimate put the gated groups 6 to 61 ps later against the ungated registers
than global routing did, so the skew step and the repair worked on skews that
routing did not keep.

Groups aligned to one target
----------------------------

The first trial, on r12's placement, estimated the clock wires on M5, removed
the tree builder's delay buffers and gave each gated group a buffer chain up
to one common target. The groups' means came within 14 ps and the tree stage
read -54.9 ps with 2,590 hold buffers (5,367 in r12), but global routing then
read -93.3 ps against r12's -78.7 ps. The worst path's skew lies between leaf
buffers inside the left edge's gates, which the groups' means do not show.
The trial's scripts were not taken into the flow.

M5 estimate and split leaves
----------------------------

The second trial keeps the stock tree and the skew step, and changes only the
estimate: ``tile_pre_cts.tcl`` sets ``set_wire_rc -clock -layer M5`` ahead of
the tree, and the tree stage splits any leaf net over 40 um (half perimeter),
as the top does (``clock_leaf_split.tcl``). Only 4 of the tile's leaf nets
were that long (6 buffers added). All runs below start from one placement
(run r13, RTL and flow of ``9916d45``, 14 threads to placement) and ran side
by side on 4 threads each.

=====================================  ===========================  ===========================
tile, from one placement               stock estimate (as r12)      M5 estimate, split leaves
=====================================  ===========================  ===========================
tree stage, end of repair              -65.4 ps, 184 ends,          -52.3 ps, 100 ends,
                                       TNS -1.84 ns                 TNS -1.01 ns
hold buffers, tree stage               5,367                        3,003
gates delayed by the skew step         14                           13 (16 buffers)
global route, before repair            -89.2 ps, 953 ends,          -87.3 ps, 1,048 ends,
                                       TNS -30.1 ns                 TNS -22.8 ns
global route, after repair             -78.7 ps, 377 ends,          -80.4 ps, 331 ends,
                                       TNS -7.25 ns                 TNS -5.52 ns
hold buffers, global route             257                          217
time, tree and global route            123 min                      96 min
=====================================  ===========================  ===========================

The M5 estimate does not bring the tree stage's figures close to global
routing's: both runs lose about 25 to 35 ps between the two stages. It cuts
the hold buffers by 44% and the stages' time by a fifth, and leaves TNS lower
at global routing, while the worst endpoint stays the left edge's crossing
height product (``low_mantissa1`` to ``low_height2``), whose 775 ps of logic
no clock can give room to. The stock-estimate run repeats r12's figures
exactly, as pinned threads should.

A third run routed the clock nets on M4 to M6 at global routing
(``set_routing_layers -clock M4-M6`` in the stage's hook), from the M5 run's
tree. Its repair gave the same figures as the M5 run to the last digit, so the
setting had no effect on the router here, and it was not kept.

The M5 estimate and the leaf split are in the flow from here on. The crossing
height product is taken up in the RTL (the edge's Booth digits, formed a stage
ahead).

M3 after the tree
-----------------

With the edge's Booth digits formed a stage ahead (RTL of ``6489294``), the
tree stage ends near zero but global routing reads about 48 ps worse (r15).
The worst paths at global routing launch from the left edge's last gate
(``u_gate4``) and capture in the columns' ``code_q``, 823 ps of logic apart;
the launch registers' clock arrives 360.6 ps after the port, three buffer
levels below their gate, and the capture registers' at 285.0 ps, two levels
below theirs, so the path loses 75 ps to skew (r15's global route, slow
corner). The global router routed the nets into registers and gates on M1
to M4, as it routes signals (the guides of ``clknet_leaf_21_u_left_edge.clk4``,
for one); the clock layer range of the M4 to M6 run above did not move them,
which fits that run's unchanged figures. The tree stage, though, timed those
nets on M5, whose resistance per um is about half of M3's.

Two runs started from r16's placement (RTL of ``6489294``, the flow of
``eb1646a``; its placement database is identical to r15's), 4 threads each,
beside r16's own stages. Both changed only the clock estimate; r16's
own tree is r15's (M5 throughout).

=====================================  ==================  ==================  ==================
tile, from one placement               M5 (r15, r16)       M3 throughout       M5 for the tree,
                                                                               M3 after it
=====================================  ==================  ==================  ==================
tree stage, end of repair              -0.03 ps, 1 end     -1.77 ps, 2 ends    +0.04 ps
hold buffers, tree stage               225 (stopped at     578                 462
                                       +7.7 ps, RSZ-0064)
gates delayed by the skew step         15 (20 buffers)     20 (24 buffers)     14 (17 buffers)
global route, before repair            -59.3 ps, 920 ends  -54.1 ps, 1,051     -45.7 ps, 927
global route, after setup repair       -47.8 ps, 63 ends,  -18.9 ps, 35 ends,  -16.0 ps, 32 ends,
                                       TNS -0.84 ns        TNS -0.34 ns        TNS -0.20 ns
worst hold before hold repair          -24.8 ps            -1.9 ps             -5.1 ps
=====================================  ==================  ==================  ==================

With the tree built on the M5 estimate and its wires timed on M3 afterwards,
the useful skew step and the repair see the skew that global routing keeps:
global routing after its repair read -16.0 ps against -47.8 ps, and the worst
hold before repair -5.1 ps against -24.8 ps. Building the tree itself on M3
gave a deeper tree (578 hold buffers) and a slightly worse result. The two
runs repaired hold at global routing to 30 ps, which the flow no longer does
(r16), and were stopped during that repair; their setup figures come before
it and do not depend on the hold margin. Neither was routed.

The flow now estimates the tile's clock wires on M5 while the tree is built
(``tile_pre_cts.tcl``) and on M3 afterwards (``RAST_POST_CTS_CLOCK_LAYER``
in ``post_cts.tcl``). The top keeps M5 throughout, since its feeds and port
groups are balanced on that estimate.
