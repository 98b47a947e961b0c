Top: clocks of the port registers and the leaf slew
===================================================

r11's top missed two clock limits at sign-off. Port register skew was 76.8 ps
at SS against 44.4 ps (5% of the period), with 37 of 584 registers over, and
clock slew at TT was 70.3 ps against 60 ps on 29 register pins:

::

   port_skew/func/SS/clk  0.0768 ns (at most 0.044445), u_status.sts_aet_overflow[7]$_SDFF_PN0_/CLK at 0.583, mean 0.5062; 37 of 584 port registers over
   slew/func/TT           70.271 ps (at most 60), u_front_end.u_command.cmd_data[85]$_SDFF_PP0_/CLK; 29 of 8602 pins over

Sign-off counts as port registers those that capture a timed path from a
data input, and those that launch into an output with an output delay. It
holds each of them to the mean arrival of all registers on the clock (7,546
on ``clk``). ``flow/scripts/port_registers.tcl`` finds the same set from the
flow's constraints, and the clock report (``make flow-top-clock-report``)
now gives their spread with the clock slew at the registers and the worst
slacks, for the corners loaded (``CORNERS=typical`` for TT). On r11's netlist it counts
578 registers on ``clk``, against sign-off's 584, because the flow's
constraints leave the scan ports free.

Where the late arrivals came from
---------------------------------

All registers over the limit are ungated and sit at the foot of the spine
(``u_row_join`` control and ``u_status.sts_aet_overflow``). On r11's tree
they are 16 cells from the clock port. The path runs from the root buffer at
the north edge through two wire buffers to y = 318 um, four delay buffers,
the register tree's root at (164, 256) um and its level-4 buffer at y = 185
um, then through a repair buffer (``wire15845`` at y = 160 um) to leaf
buffers at y = 37 to 86 um. The leaves thus hang 100 to 150 um below the
H-tree's last branch, and at the tree stage they read up to 89 ps after the
mean at SS. The gated row-join slices beside them arrive within 20 ps,
because their clock gates get their own trees.

The command, binner word and splitter registers over the slew limit hang on
leaf nets of 58 to 131 um (half perimeter with the driver). On the gated
trees the H-tree stops at 15 sinks a region, so a leaf can cover a long narrow
strip, and some leaf buffers sit 80 um from their registers.

What was tried
--------------

All on r11's placement (``3_place.odb``), first in a session that builds the
tree and runs the post-tree hook without repair.

- A buffer at the clock port driving the ungated port registers, for the tree
  builder to take as a child tree. Its latency balancing added 1,224 delay
  buffers instead of 32, about 1,190 of them ahead of that buffer.
- The same net built as a tree of its own, marked with a clock of its own
  while the tree is built. The builder's H-tree over 57 registers spread down
  the spine put them between 444 and 674 ps (mean 567 ps).
- Groups of port registers (at most 16 within a 30 um square) fed from the
  root by inverter chains with delay buffers, as the tiles are. Set to the
  mean at SS, the groups came within 6 ps at SS but 41.7 ps early at FF,
  because delay buffers slow down more from FF to SS than the wire-heavy
  tree. Each group is now set where its late offset at SS and its early
  offset at FF are equal and opposite.
- All 59 ungated port registers on such feeds (run ``port`` below). The
  tree, built without them, left the row join's write pointers 180 ps late
  at SS, and ``u_frame_sequencer.busy``, moved from about 20 ps early to
  about 15 ps late, left its path to the command data gate's enable at -114.3 ps after
  the tree's repair and -22.9 ps after global routing's.
- The flow as committed (run ``win`` below). The port registers stay on the
  tree while it is built. Afterwards those that it clocks more than 25 ps
  after the mean, at SS or at FF, go to the feeds (44 of 59 on r11), and
  their delay buffers are legalized before each measurement, because
  legalizing them later added about 1 ps a buffer.

Leaf nets that span more than 40 um with their driver (34 on r11) are split
at the median of their registers' longer side until the parts fit (61 more
leaf buffers), and each leaf buffer of such a net is placed at the centre of
its registers.

Results
-------

Runs ``ref`` (the flow before the change), ``port`` and ``win`` ran ORFS
``do-4_1_cts do-4_cts do-5_1_grt`` from r11's placement and tile views with
NUM_CORES of 2 or 3. Figures are from ``clock_report.tcl`` with one corner
loaded a session, at the tree stage with placement parasitics and the clock
on M5, at global routing with its parasitics. Port skew is the range of the
port registers' arrivals from the mean, with the count over 44.4 ps.

.. list-table::
   :header-rows: 1

   * - stage, figure
     - ``ref``
     - ``port``
     - ``win``
   * - tree, port skew SS (ps, over)
     - -22.0 to +89.4 (30)
     - -27.5 to +58.7 (7)
     - -26.6 to +33.7 (0)
   * - tree, port skew TT
     - -19.9 to +80.8 (30)
     - -23.2 to +28.5 (0)
     - -23.3 to +32.5 (0)
   * - tree, port skew FF
     - -18.4 to +76.6 (30)
     - -21.0 to +18.7 (0)
     - -23.2 to +33.2 (0)
   * - tree, clock slew TT (ps, pins over 60)
     - 90.6 (27)
     - 30.2 (0)
     - 27.9 (0)
   * - tree, mean / latest register SS
     - 565.2 / +96
     - 570.8 / +182
     - 569.2 / +144
   * - tree, setup SS (ps, TNS)
     - -0.2 (-0.00 ns)
     - -143.5 (-1.32 ns)
     - -17.6 (-0.08 ns)
   * - tree, hold FF (ps)
     - -71.2
     - 0.8
     - 0.9
   * - tree, hold buffers inserted
     - 203 (stopped)
     - 2287
     - 4070
   * - global route, port skew SS (ps, over)
     - -21.7 to +93.1 (34)
     - -31.5 to +50.2 (6)
     - -26.7 to +37.8 (0)
   * - global route, port skew TT
     - -20.8 to +84.7 (31)
     - -26.8 to +29.3 (0)
     - -26.3 to +37.3 (0)
   * - global route, port skew FF
     - -20.2 to +80.4 (31)
     - -24.5 to +21.8 (0)
     - -26.5 to +38.6 (0)
   * - global route, clock slew TT (ps, pins over 60)
     - 79.0 (29)
     - 34.0 (0)
     - 33.7 (0)
   * - global route, mean / latest register SS
     - 580.2 / +100
     - 587.7 / +180
     - 586.5 / +149
   * - global route, setup SS (ps, TNS)
     - 0.3 (0.00 ns)
     - -38.7 (-0.39 ns)
     - -17.7 (-0.05 ns)
   * - global route, hold FF (ps)
     - -60.4
     - 11.5
     - -11.5
   * - global route, hold buffers inserted
     - 19 (stopped)
     - 657
     - 725

Hold buffers are those that the stage's repair inserted (``RSZ-0032``). In
``ref`` hold repair stopped early at both stages (``RSZ-0064``, worst -71.2
ps at ``u_row_join.full1_q[3]`` SI after the tree and -71.4 ps at
``u_row_join.row_last`` D after global routing, both behind the late foot
of the tree). Most of the endpoints under the 15 ps hold margin (3,552 after
the tree, 846 after global routing) were left unrepaired there. With the
change hold repair completes.

In ``win`` the port registers and the clock slew meet their limits at every
corner at both stages, and hold at FF improves from -60.4 to -11.5 ps. Setup
at SS misses by up to 17.7 ps at global routing (``ref``: +0.3 ps) on three
endpoints at the foot of the spine:

::

   u_row_join.g_tile[6].u_slice_gate.u_icg/ENA  1183.3 1201.0  -17.7 (VIOLATED)
   u_row_join.g_tile[5].u_slice_gate.u_icg/ENA  1194.9 1209.6  -14.7 (VIOLATED)
   u_row_join.row_count_q[9]$_SDFFE_PN0P_/D     1343.7 1350.3   -6.6 (VIOLATED)

All three start at ``row_ready``, whose budget counts from the mean arrival.
``row_count_q`` was among the registers clocked up to 89 ps late before,
which gave its paths that much more time. The slice gates' clock arrivals
were not compared between the runs. The latest register in ``win`` is also
144 ps after the mean at SS, against 96 ps in ``ref``. The
leaf splitting put copies of ``clkbuf_leaf_140_clk_regs`` at the foot of the
spine on ``wire15845``, a BUFx16f repair buffer 117 um above them, which then
drove 14 loads, and the leaf's output came 176 ps after that buffer's. The
row join's write pointers and ``u_feeder_3.new_row_q`` hang there, so the
split leaves need a buffer of their own near the parent, or the span check
should leave leaves under a weak parent alone. Global routing's wire length
grew from 700,578 to 706,735 um, with no overflow in either run.

Not run or not checked
----------------------

- Detailed routing and sign-off were not run on these databases, so the
  figures are estimates of the flow's own. r11's tree stage read the port
  skew 12 ps higher than sign-off did on the routed database.
- The port register set follows the flow's constraints (578 registers), not
  sign-off's functional mode (584).
- Only r11's placement was used.
- The clock slew at clock gates is not reported. One gate pin
  (``u_feeder_5.u_capture_gate``) reads 94 ps at TT at the tree stage behind
  a 130 um repair wire, and sign-off does not count gate pins.
