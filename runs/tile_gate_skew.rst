Tile: useful skew at the clock gates
====================================

The tile's clock tree hangs 86 clock gates at depths of three to seven
buffers, and each gate drives a subtree of its own. The registers behind one
gate lie within a few ps of each other, but the gates' registers spread over
80 ps, and the failing paths at sign-off run between gate groups. Balancing
every gate to the registers' mean (2b24aac, reverted in 4abf982) halved the
skew but lost setup and added hold buffers, because it moved launching and
capturing gates alike. This record places skew only where a gate's own paths
have room for it.

Gate groups on the routed tile
------------------------------

We read r11's routed tile (``6_final.odb`` with sign-off's SS and FF
parasitics and libraries, functional mode) and sorted every register by the
clock gate ahead of it. The 240 failing setup endpoints at SS fall into the
classes below. Arrivals are the late clock arrival at the gate's CLK pin and
the mean of its registers at SS, with the early arrival of the registers in
parentheses. "in" and "out" are the worst setup slack of the paths that enter
and leave the capture gate's registers from other groups, "hold in" is the
worst FF hold slack into them from other groups. Slacks above 80 ps are not
collected.

.. list-table::
   :header-rows: 1

   * - launch gate, capture gate
     - registers
     - ends
     - worst (ps)
     - launch CLK, registers
     - capture CLK, registers
     - capture in / out, hold in
   * - ``u_feed_gate``, the 8 payload gates
     - ``feed_data_q`` to ``payload``
     - 82
     - -45.5
     - 224, 359 (307)
     - 227 to 230, 353 to 362 (299 to 307)
     - -45.5 / >80, 13 to 20
   * - ``u_feed_gate``, ``u_prep.u_gate1``
     - ``feed_data_q`` to ``right_width1``
     - 22
     - -44.3
     - 224, 359 (307)
     - 230, 340 (289)
     - -44.3 / 27.4, 13.9
   * - ``g_group[1]`` state, code
     - ``left_inside`` to ``code_q``
     - 40
     - -43.3
     - 283, 397 (339)
     - 247, 360 (306)
     - -43.3 / >80, 27.3
   * - ``u_table.g_slot[0]``, ``u_right_edge.u_gate0``
     - ``stored`` to ``high_column0``
     - 10
     - -36.9
     - 179, 324 (273)
     - 199, 330 (278)
     - -36.9 / 66.5, 21.5
   * - ``u_right_edge.u_gate3``, ``u_gate4``
     - ``low_area_carry3`` to ``first``
     - 22
     - -32.8
     - 226, 351 (298)
     - 215, 376 (321)
     - -32.8 / -20.0, 14.2
   * - ``u_right_edge.u_gate1``, ``u_gate2``
     - ``mantissa1`` to ``high_height2``
     - 5
     - -29.6
     - 225, 348 (295)
     - 226, 367 (310)
     - -29.6 / -8.5, 7.1
   * - ``u_prep.u_gate_table``, ``u_gate3``
     - ``left_slope_reg`` to ``left_reciprocal3``
     - 9
     - -24.1
     - 230, 343 (292)
     - 230, 342 (291)
     - -24.1 / 22.3, 15.0
   * - ``u_left_edge.u_gate3``, ``u_gate4``
     - area carry to ``second``
     - 14
     - -15.7
     - 227, 352 (299)
     - 188, 347 (296)
     - -15.7 / -6.0, 17.2
   * - ``g_group[7]`` state, code
     - ``left_inside`` to ``code_q``
     - 20
     - -11.5
     - 278, 388 (332)
     - 278, 388 (332)
     - -11.5 / >80, 25.6
   * - smaller classes
     - 
     - 16
     - -9.7
     - 
     - 
     - 

The gates fall into three kinds:

- Late launch, early capture, room behind the capture. ``g_group[1]``'s state
  registers are clocked 37 ps after its code registers, the feed registers
  up to 19 ps after the payload and prep registers. The capture groups' own
  outgoing paths have 27 to more than 80 ps of setup slack.
- Capture already late, no room behind it. ``u_right_edge.u_gate4`` is 25 ps
  after ``u_gate3``, yet its registers launch into the code registers at
  -20 ps. The right edge's gates 1 to 4 form a chain in which every stage
  fails, so skew only moves the miss from one stage to the next.
- Hold sets the limit. At the routed stage, after hold repair, the FF hold
  slack into most capture groups is 13 to 27 ps against the flow's 15 ps
  margin, so little skew is free there. Before hold repair, right after the
  tree, the hold slack at each endpoint decides how much of a delay it keeps.

The rule
--------

``flow/scripts/gate_skew.tcl`` runs in ``post_cts.tcl`` after the scan
reorder and before timing repair. It collects, for every endpoint, the worst
setup slack (up to 500 paths per source group) and the worst functional hold
slack (up to 2,000) from each other gate group, within 80 ps, and then plans
a delay for each gate whose registers capture failing paths:

- A gate's delay moves all its registers and its own ENA check later by the
  same amount. Paths inside a group, ungated registers and ports do not move.
- Each endpoint gains only as much of the delay as its hold slack above the
  margin allows (15 ps, the flow's HOLD_SLACK_MARGIN), because hold repair
  puts the rest back at that endpoint.
- The delay, in 20 ps steps up to 60 ps, is the one that gives the best lesser
  of the worst incoming slack (with those gains) and the worst outgoing slack.
- A delay that brings more endpoints under the hold margin than it helps
  failing ones is not taken.
- Scan shift pins (SI, SE) are left out of both sides, and the gates are
  visited in turn until no delay changes.

The delays become chains of ``BUFx4f_ASAP7_75t_L`` ahead of the gate's CLK
pin. One buffer moves a gate's registers by 16 to 25 ps, so the count per gate
follows the measured shift. The constraints are read again afterwards, since
the port budgets count from the mean arrival.

Runs at the tree stage
----------------------

Each run started from the placed tile of the s4 build
(``3_place.odb``, the placement that r10 used), with ``do-4_1_cts do-4_cts``,
2 threads and the committed DONT_USE_CELLS. The run without the step
reproduced r10's tree stage to the iteration (setup repair at iteration 1,500
stood at -67.3 ps, TNS -39.8 ns in both) and ended with the same figures.
The second column is the rule without the hold count.

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - without the step
     - rule without the hold count
     - rule as committed
   * - gates delayed, buffers
     - 0
     - 42, 94
     - 15, 26
   * - setup endpoints before repair
     - 1,406
     - 1,335
     - 1,336
   * - setup, SS
     - -64.6 ps
     - -61.4 ps
     - -53.9 ps
   * - setup TNS
     - -13.3 ns
     - -0.83 ns
     - -1.25 ns
   * - endpoints still failing
     - 831
     - 57
     - 135
   * - hold buffers
     - 2,041
     - 930, hold not met (-23.9 ps, RSZ-0064)
     - 2,441
   * - registers, P1 to P99
     - 73.6 ps
     - 
     - 109.5 ps
   * - run time of the stage
     - 33.6 min
     - 
     - 33.3 min

The register spread is ``clock_report.tcl`` on ``4_cts.odb``; r10's 55 ps was
with the clock wires estimated on M5, which the tile no longer does. Without
the hold count the rule gave each of the 16 table slots 60 ps for a single
enable path (``u_staging`` pointer into the slot gate's ENA, -196 ps before
repair), which put up to 156 data endpoints per slot under the hold margin,
and hold repair then stopped short of the margin.

The worst classes after the tree, from a new timing session on each
``4_cts.odb`` (which reads the baseline's worst single endpoint at -81.3 ps,
against -64.6 ps at the end of its repair):

.. list-table::
   :header-rows: 1

   * - class (launch gate to capture gate)
     - without the step
     - with the step
   * - ``u_right_edge.u_gate3`` to ``u_gate4``
     - 207 ends, -65.9 ps
     - 8 ends, -40.2 ps
   * - ``u_table.g_slot[0]`` to ``u_right_edge.u_gate0``
     - 12 ends, -56.0 ps
     - 8 ends, -46.4 ps
   * - ``u_right_edge.u_gate1`` to ``u_gate2``
     - 11 ends, -53.7 ps
     - 9 ends, -53.4 ps
   * - ``g_group[1]`` state to code
     - 34 ends, -49.2 ps
     - 5 ends, -2.0 ps
   * - ``g_group[6]`` state to code
     - 61 ends, -30.2 ps
     - none
   * - ``u_left_edge.u_gate3`` to ``u_gate4``
     - 121 ends, -28.2 ps
     - 18 ends, -25.1 ps
   * - ``u_feed_gate`` to payload and prep
     - 47 ends, -22.6 ps
     - 3 ends, -2.0 ps
   * - all failing endpoints
     - 910, TNS -14.2 ns
     - 185, TNS -1.4 ns

The code gates took 20 to 60 ps, the step gate, ``u_prep.u_gate1`` and
``u_right_edge.u_gate4`` 20 ps each, two accumulate gates 20 ps and two table
slots 60 ps. The worst path is now the right edge's mantissa into
``high_height2``, between two gates that both fail on their other side, so the
step leaves it.

Global routing
--------------

Global routing (``do-5_1_grt``, 3 threads) went on from each tree stage. The
run without the step is r10's, from the same tree stage:

.. list-table::
   :header-rows: 1

   * - global routing
     - without the step (r10)
     - with the step
   * - setup endpoints before repair
     - 1,502 (-99.1 ps, TNS -39.9 ns)
     - 1,205 (-67.9 ps, TNS -22.4 ns)
   * - setup after repair, SS
     - -63.6 ps
     - -47.5 ps
   * - setup TNS
     - -8.9 ns
     - -2.28 ns
   * - endpoints still failing
     - 640
     - 213
   * - hold buffers
     - 339
     - 353
   * - overflow
     - not in its log
     - 0
   * - run time of the stage
     - 48.2 min (6 threads)
     - 41.4 min (3 threads)

The worst endpoint after global routing is ``u_prep.left_reciprocal3[15]``,
from ``left_slope_reg`` behind ``u_prep.u_gate_table``. A delay of its capture
gate ``u_prep.u_gate3`` did not pass the rule's hold terms, so the step leaves
that class.

Not run
-------

Nothing here went through detailed routing or sign-off, and the step was
judged on one placement only. The FF hold slack of
the delayed groups at sign-off, the port skew check, and the clock slew on the
new gate nets are unchecked. The step adds about 10 minutes of timing queries
to the tree stage.
