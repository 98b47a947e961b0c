r10: closure steps judged at placement and at the tree
======================================================

r08 and r09 left three kinds of miss that the flow, not the RTL, causes: slew
on the scan enable trees, setup that placement leaves for the tree stage to
repair, and skew between the tile's clock-gate branches. Each step below was
tried on an existing database of the levels, from the stage that it changes
onwards, with the committed scripts and 4 threads. The tile's stages started
from r08's global placement, whose inputs are unchanged since (the tile's RTL
and flow up to global placement are those of r09). The top's started from
r09's global placement.

Scan enable trees
-----------------

``resize_fanout.tcl`` gave each 16 um square one leaf buffer, however many
scan enable pins it held. In the top's parser a leaf took 167 pins (202 fF,
208 ps of slew at placement), and in the tile's table the routed leaves were
r08's 152 pins over the 0.32 ns limit. Leaves now take at most 32 loads, a
crowded square being cut into strips, and branch levels of at most 12 loads
follow on grids three times as coarse until the driver has four loads or
fewer:

================================  ===================  ===================
placed, SS                        tile                 top
================================  ===================  ===================
tree levels (leaves first)        297, 29, 3           302, 41, 8, 2
worst scan enable slew, before    302.4 ps             208.1 ps
worst scan enable slew, after     144.6 ps             136.3 ps
pins over 250 ps, before/after    506 / 0              
worst scan enable setup           +175.2 to +263.9 ps  -124.5 to +29.4 ps
================================  ===================  ===================

The top's figure after is with the repair below: the tree alone left a
repair_design chain of four small buffers behind one leaf, into a feeder's
capture gate (-243.2 ps), which the repair then sized.

Setup repair before the tree
----------------------------

Placement ended with ideal-clock slack of -89.8 ps in the tile (TNS -29.0 ns)
and -124.5 ps in the top, all of it left to the repair after the tree.
``place_repair.tcl`` now runs ``repair_timing -setup`` after detailed
placement, then legalizes. In the tile the first repair strung 37 buffers in
series on one scan input (``rebuffer17948`` to ``rebuffer17988``), which gained
nothing, and legalizing them made that pin the worst at -73.4 ps. Strings of
four or more are now removed and the repair runs again:

=================================  ====================  ==================
placed, SS, ideal clocks           tile                  top
=================================  ====================  ==================
before                             -89.8 ps, -29.0 ns    -124.5 ps
repaired, strings kept             -73.4 ps, -0.51 ns
strings removed, repaired again    -17.5 ps, -0.47 ns    +8.7 ps, 0
cells (without taps)               63,380 to 63,958      42,201 to 42,432
=================================  ====================  ==================

Both levels are now within 5% of the period at placement (-44.4 ps). The
tile's worst paths are the right edge's area sum into ``first`` and the
staging payload, the top has none.

The tile's tree
---------------

The tile's tree is the platform's stock one. Trees built on the placed tile
(before repair, registers' clock arrival at SS):

=======================================================  ===========  ============
tree                                                     mean         P1 to P99
=======================================================  ===========  ============
stock (platform's clock wire estimate, 51 ohm/um)        317.6 ps     73.0 ps
clock wires estimated on M5                              297.9 ps     55.0 ps
M5, clusters of 12 within 25 um, levels balanced         297.0 ps     55.0 ps
M5, clusters of 30 within 60 um                          297.2 ps     55.0 ps
M5, buffers every 40 um                                  293.1 ps     53.0 ps
M5, then the gates' branches balanced                    313.0 ps     28.3 ps
=======================================================  ===========  ============

Sorting the registers by the clock gate ahead of them showed the cause: the
registers behind one gate lie within a few ps of each other, while the 86
gates' means ranged from 271 to 328 ps (for example the column groups' state
registers, 271 ps in group 0 and 326 ps in group 5). A script put delay
buffers ahead of each early gate until its registers' mean was within half a
step of a target at the 90th percentile of the gates' means (74 buffers), and
the tile estimated its clock wires on M5 before the tree (commit 2b24aac).
The last two columns start from the same repaired placement:

==============================  ========================  ==========================  ========================
after the tree and its repair   r08 (stock, no repair     stock tree                  M5, gates balanced
                                before the tree)
==============================  ========================  ==========================  ========================
registers, P1 to P99            76.9 ps                                               29.2 ps
setup, SS, tree stage           -72.2 ps                  -64.6 ps (TNS -13.3 ns)     -75.7 ps (TNS -9.7 ns)
hold buffers, tree stage        4,375                     2,041                       2,957
setup after global routing      -65.4 ps (TNS -8.9 ns)    -63.6 ps (TNS -8.9 ns)       -80.8 ps (TNS -28.3 ns)
==============================  ========================  ==========================  ========================

The balanced tree was worse for setup and for hold, so it was taken out again
(4abf982) and the tile keeps the stock tree. With repair before the tree and
the new scan enable tree, the tree stage's hold buffers fell from 4,375 to
2,041. The worst path after
the tree, from the right edge's area carry into ``first``, has 847 ps of
logic, and its launch and capture clocks part at the tree's root, so that the
5% derate on about 300 ps of insertion costs some 30 ps that reconvergence
gives back only 6.7 ps of (balanced tree)::

  u_right_edge.low_area_carry3[3]/CLK   320.0 ps  (late, through u_gate3)
  u_right_edge.first[69]/CLK            258.5 ps  (early, through u_gate4)
  data arrival 1167.2 ps, required 1090.3 ps, slack -76.9 ps

That path needs a register in the RTL or a tree that shares more of its trunk,
and is left open.

Clock gate enables from the fill level
--------------------------------------

The table slots' clock gates took the late write request as their enable, and
r08's worst tile paths at sign-off were these enables. A version of the table
that enables the tail slot on every cycle of a frame (branch
``gate-enables``, not merged) was placed with the steps above: the enables had
+226.8 ps at placement, but the tile's placed slack was -34.6 ps against
-17.5 ps, and its repair after the tree stood at -123.2 ps on the right edge's
column product after 4,236 iterations, when it was stopped. Its placement,
not the table, decided its slack, so the change is left out.

Not yet run
-----------

None of these steps has been taken through routing and sign-off. The top's
tree is unchanged here: its registers spread 103 ps (P1 to P99) in r09, with
the row join and the status flags at the foot of the spine about 100 ps after
the mean, which the top's port skew and the status flags' hold repair show.
