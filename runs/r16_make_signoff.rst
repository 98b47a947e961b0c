r16: make signoff with the edge's Booth digits
==============================================

r16 is one ``make signoff`` of the edge's Booth digits (RTL of ``6489294``)
with the flow of main at ``eb1646a``, on the branch ``edge-digits``, in a
clone with ``build/`` on a scratch disk, on the machine's 15 cores. It is not the clean single run that closure asks for: the tile's
global route stalled and was stopped, the flow was changed and the run was
started again, and the tile's tree and global route were taken from r15, as
below. Its aim was to measure the new RTL through routing and sign-off, the
margins added in the previous runs, and the build's timeline.

What ran
--------

- 18:01, ``make signoff``: the tile from synthesis to its
  tree, the tile's early views and the top to placement beside it.
- 18:41 to 20:19, the tile's global route with hold repaired to 30 ps
  (``RAST_GRT_HOLD_MARGIN``, added after r13). It did not converge: hold
  repair started at -24.8 ps on ``u_left_edge.back_slope[3]`` and stayed at
  -12.1 ps there while it added buffers elsewhere (7,666 buffers, +5.7%
  area, after 78 minutes of hold repair). r15, from the same tree with a
  margin of 15 ps, had ended at +15.0 ps with 397 buffers, with
  ``back_slope[3]`` at +26.8 ps behind four of them and 626 ps of setup
  slack, so setup did not bound that endpoint; why the repair stayed there
  was not found. The run was stopped.
- The 30 ps margin came out at both levels (on main, ``0b015d4``): global
  routing repairs hold to the tree stage's 15 ps again.
- 20:19, ``make signoff`` again with that change. r16's placement database is
  identical to r15's (same SHA-1), and its tree stage had ended on the same
  figures (-0.031 ps, 225 hold buffers), so r15's tree and global route
  (same flow but for the hold margin, now equal again) were copied in, and
  the run went on from detailed routing. The top's synthesis, floorplan and
  placement had finished in the first invocation and were kept.

Placement and tree stage
------------------------

=====================================  ==================================
stage                                  r16
=====================================  ==================================
tile, placed, repaired                 +0.0 ps (as r15)
tile, tree stage                       -0.03 ps on 1 endpoint, 225 hold
                                       buffers (stopped at +7.7 ps,
                                       RSZ-0064), 15 gates delayed
tile, global route after repair        -47.8 ps, 63 endpoints, TNS -0.84
                                       ns; hold +15.0 ps, 397 buffers
                                       (r15's database)
top, placed against the placed tile    +21.1 ps, 52,621 cells
=====================================  ==================================

From the same placement, two runs measured the clock wire estimate after the
tree (``tile_tree.rst``): with the tree built on M5 and its wires timed on M3
afterwards, global routing read -16.0 ps on 32 endpoints after its repair,
against r16's -47.8 ps on 63. The flow now does that (``9c743d6``); r16's own
tree does not.

Routed tile
-----------

Detailed routing took 91.9 min on 14 threads (0 violations after the last
iteration, peak 24.1 GB), beside the other runs of the section above. The
Vt stage's first sessions time the filled database as sign-off does; the
final database is timed the same way by the Vt check:

======================================  ===========================  ===========================
tile (flow's timing, sign-off's way)    r13 (previous RTL)           r16 (Booth digits)
======================================  ===========================  ===========================
setup at SS, func, before the Vt stage  -59.5 ps, TNS -1.31 ns       -24.5 ps, TNS -0.28 ns
hold at FF, func / shift                +2.8 / -5.3 ps               +1.9 / +1.9 ps
hold at SS, func / shift                                             +39.6 / +29.3 ps
leakage at SS, before the Vt stage      1,132.7 uW                   969.4 uW
setup at SS after the Vt stage          -59.3 ps, TNS -1.25 ns       -23.9 ps, TNS -0.26 ns
leakage at SS after the Vt stage        974.6 uW                     815.4 uW (-15.9%)
cells by threshold after it             SLVT 12.0%, RVT 67.1%        SLVT 8.9%, RVT 70.5% of
                                        of 70,749                    66,918
======================================  ===========================  ===========================

The Vt stage took 27 min and swapped 6,057 cells. The final database's 32
failing endpoints (a report of the final database with its SPEF at SS, in
func) are the class that global routing showed: the columns' ``code_q`` of
group 2, launched from the left edge's last gate, whose registers the tree
clocks 381.5 ps after the port against the capture registers' 304.3 ps
(-23.9 ps), then two table slots' ``stored[88]`` (-15.3 ps) and the left
edge's ``low_negated0`` (-9.1 ps).

``signoff run`` on the tile (4 cores, from 22:38, beside the top's stages)
gave, in the order its groups finished (the tool's lines; its N/A lines left
out):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  crossings    4 of 4 items passed, 592 s
   PASS  parasitics   3 of 3 items passed, 981 s
   PASS  electrical   13 of 13 items passed, 981 s
   OPEN  slack        29 of 30 items passed, 983 s
         fail setup/func/SS: -0.023903 ns (at least 0), u_left_edge.first[72]$_DFF_P_/QN to
           g_group[2].g_column[3].u_column.code_q[7]$_SDFF_PP0_/D; 32 of 8646 endpoints miss,
           by 0.2625 ns in all
   PASS  corners      11 of 11 items passed, 983 s
   PASS  routing      6 of 6 items passed, 1056 s
   PASS  exceptions   3 of 3 items passed, 1619 s
   PASS  constrained  19 of 19 items passed, 1619 s
   PASS  clocks       10 of 10 items passed, 1619 s
   PASS  sdc          20 of 20 items passed, 1619 s
   PASS  bench        15 of 15 items passed, 2045 s
   PASS  equiv        5 of 5 items passed, 2406 s
   PASS  power        3 of 3 items passed, 2491 s
   PASS  coverage     3 of 3 items passed, 2672 s
   PASS  ir           2 of 2 items passed, 2969 s
   PASS  drc          3 of 3 items passed, 3024 s
   PASS  rtl          5 of 5 items passed, 3208 s
   PASS  gatesim      24 of 24 items passed, 3615 s
   PASS  mutants      2 of 2 items passed, 4080 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN rast_tile (not signed off): 26 passed; open: slack; not applicable:
     frozen, macros, antenna, rebuilt, levels, faults, record

Its figures: setup -23.9 ps at SS in func (TT +112.2 ps, FF +165.3 ps), hold
+7.7 ps at FF in both modes (+39.6 ps and +29.3 ps at SS in func and shift),
port register skew 28.0 ps, clock slew 21.8 ps, static drop 0.43%, power
18.0 mW. The tile's mutant draw passed with the new RTL (survivors 3, 21 and
24 of the draw over all modules). The run took 68 min.

Setup is the tile's only miss, at the figure of the flow's own timing; hold,
clocks, electrical, drop, DRC, LVS and the function checks pass.

Top
---

The top's tree stage read the routed tile's views. Its repair took setup
from -544.9 ps (worst at ``scan_out[64]``)
to +20.1 ps, the setup margin, and inserted 2,930 hold buffers to +15.0 ps;
47 of 59 port registers went to feeds of their own, 33 leaf nets were split,
and the tiles' clock pins came within 11.4 ps of their target (the two
farthest tiles, with no delay buffers, late). The stage took 9.8 min on 10
threads.

Global routing took 20.9 min on 10 threads with no overflow: setup read
-26.5 ps on 207 endpoints before its repair and +20.0 ps after it, and hold
repair inserted 505 buffers to +15.0 ps. Detailed routing started at 23:09
and was still running when this record was written, so the top has no routed
figures in r16.

A second tree stage from the same placement tried moving port registers that
the tree clocks more than 25 ps before the mean to the feeds as well (r12's
binner status flags had been 46 ps early). On r16's views it moved the same
47 registers and built the same groups as the committed script, so it was
stopped and not kept.

Mutants with the Booth digits
-----------------------------

The top's mutant draw over all modules moves with the new RTL, and two of its
mutants are equivalent but their proofs take about as long as the sign-off
command allows: the pdr proof of mutant 18 (``u_binner.place_issued_q``
stuck at 0) took 77 s from start to verdict in the CI rehearsal of main's
draw at ``eb1646a``, against a CPU limit of 92 s (``prlimit --cpu=92`` in its
command line). Two runs of the branch's bench,
coverage and mutants during r16:

=====================================  ============  ====================  ========
run                                    threads       caught of 30          time
=====================================  ============  ====================  ========
``patience = 2`` in the configuration  -j 6          24                    1,247 s
as committed                           -j 2          24                    2,885 s
=====================================  ============  ====================  ========

Both ran beside r16's tile stages (14 threads). The survivors were the same
in both: 3 and 20 (Booth digit faults in the prep stage's interpolation
products) and 24 (a slope table bit), whose errors stay within the
specification's area bound; 16 (the sequencer's ``active`` kept high after a
frame), which changes no output, since no word reaches a tile between its
feeder's end marker and the next frame start; and 15 and 18, whose pdr
proofs ran about 90 s each, the length of their CPU limit, without a
verdict. With ``patience = 2`` the proofs' command lines kept their CPU
limits (20 s and 92 s), so the setting, which the command documents as
multiplying every tool's time-out, does not reach them. Earlier runs of the
draw gave 24 with the flow beside, 25 alone at -j 6 and 26 alone at -j 2.
Main therefore keeps the frozen RTL, and CI's mutants check passes on it (a
rehearsal of CI on main with this record's flow changes, at -j 6, beside
r16's detailed route: 2 of 2 items, 1,397 s; the whole rehearsal passed in
50 min).

Timeline
--------

=============================================  ========  ===========  =======
stage                                          start     time         threads
=============================================  ========  ===========  =======
tile synthesis to placement                    18:01     21.5 min     14
tile early views                               18:23     2 min        2
tile tree                                      18:23     18.5 min     14
top synthesis to placement (placed tile)       18:25     18.5 min     10
tile global route, hold to 30 ps (stopped)     18:41     98 min       14
tile global route (r15's, hold to 15 ps)       (r15)     48.6 min     4
tile detailed route                            20:20     91.9 min     14
tile fill, Vt stage                            21:52     27.5 min     2 to 14
tile final report                              22:20     5.7 min      14
tile Vt check, views                           22:26     12.5 min     2
tile sign-off                                  22:38     68 min       4
top tree                                       22:38     9.8 min      10
top global route                               22:48     20.9 min     10
top detailed route                             23:09     (running)    10
=============================================  ========  ===========  =======

Without the stalled global route, the tile's stages from synthesis to its
views add up to about 3 h 45 min, with r15's global route at its 4-thread
time. The top's tree and global route took half an hour once the views were
written; with r12's 58.5 min of detailed routing and 15 min of fill, Vt stage
and final report, and the top's sign-off after them, one clean build would
end at about 5 h 45 min, inside the 6 hours but with little room, and only
once the stages repeat these times.

Not run
-------

- The top's detailed routing, fill, Vt stage, final report and sign-off,
  and the project's own checks (``make checks``) on r16.
- A routed tile with the clock wires timed on M3 after the tree (the flow
  from this record on).
- One clean ``make signoff``; the run above was started twice and took two
  stages from r15.
- The ECO stage (``ECO_ROUNDS`` is 0 in the build).
