r11: r10's closure steps routed and signed off at both levels
=============================================================

r11 takes the flow of r10 (scan enable trees with capped leaves, setup repair
after detailed placement) through routing at both levels, and measures every
class of miss on one pair of databases before fixes are chosen. It was built
in a clone of ``118c74f``, with ``1367fb8`` (the frozen outlines and the
stage stamps) and ``83507bb`` (the top's slew margin and fanout limit, and
the multiplier check) pulled in before the top's synthesis. It is a
measurement run, not a clean ``make signoff``: the stages were started by
hand so that the top could overlap the tile, as listed below.

How it was built
----------------

- The tile's stages up to global routing are those of r10's experiment
  (r08's synthesis and global placement, then the committed steps of r10,
  4 threads), reused because none of their inputs changed in content. The
  tile was routed (10 threads), filled, reported and streamed, and its three
  timing views were written one corner a session.
- The top was synthesized, floorplanned and placed against r09's tile views
  while the tile was routed. The tile's pins and outline are unchanged since
  r07, and the new views differ from r09's only in the obstruction rectangles
  (top edge 123.989 against 124.061 um) and in timing. The top's tree, routing
  and final stages read the r11 tile's views.
- The top's first detailed route was stopped by the kernel's out-of-memory
  killer after 25 minutes (20.4 GB, beside two experiments and the tile's
  sign-off). It was started again with the other processes marked to go first
  and routed from 13,231 violations to none in 69 minutes (10 threads, peak
  25.8 GB).
- The tile's sign-off ran in full beside the top's build. The top's sign-off
  left out ``drc``, ``mutants``, ``bench`` and ``coverage``: the top's RTL and
  bench are those of r09, whose runs of those groups passed, and ``drc`` ran
  in a run of its own beside it. The project's checks ran beside both.

Timeline
--------

=================================  ==============  ========  =======
stage                              start           time      threads
=================================  ==============  ========  =======
tile synthesis to placement        (r10)           18 min    3 to 4
tile tree (r10)                    (r10)           24 min    4
tile global route (r10)            (r10)           48 min    4
tile detailed route                21:30           80 min    10
tile fill, final report, views     22:50           9 min     10
top synthesis to placement         22:06           16 min    4
top tree                           22:59           6 min     10
top global route                   23:05           12 min    10
top detailed route (second)        23:49           69 min    10
top fill, final report, GDS        00:58           5 min     10
tile sign-off                      22:59           80 min    4
top sign-off, without drc          01:03           28 min    6
top drc                            01:03           115 min   4
project checks                     01:03           44 min    2 to 4
flat timing, scan modes' SDC       01:35           45 min    3
=================================  ==============  ========  =======

From a clean checkout the same stages come to about 3 hours for the tile,
1 hour 32 minutes for the top after the tile's views (its first 16 minutes
overlap the tile), and the top's sign-off after that. Repair dominates the
tile's tree and global route stages (22 and 38 minutes of
``repair_timing``), because its setup is still negative there.

Tile
----

The tile routed clean (0 violations) and its sign-off ran in full (80 min, 4
cores):

.. code-block:: text

   SIGNOFF FAIL rast_tile (not signed off): 24 passed; failed: electrical;
   open: slack, clocks
   fail pending/*: nothing fails under the pending row rast_tile:electrical: remove the row
   fail setup/func/SS: -0.045549 ns (at least 0), feed_data_q[127]$_DFF_P_/QN to
     u_staging.g_entry[6].payload[23]$_DFF_P_/D; 240 of 25702 endpoints miss, by 4.388 ns in all
   fail hold/func/FF: -0.000708 ns (at least 0), cfg_offset[5] to offset[5]$_SDFFE_PN0P_/D
   fail port_skew/func/SS/clk: 0.045253 ns (at most 0.044445),
     g_group[5].g_column[0].u_column.mirror$_SDFFE_PN0P_/CLK at 0.3697, mean 0.3245; 8 of 233 port registers over

The electrical group itself passes: the capped scan enable leaves removed
r08's 152 slew misses, so only the stale pending row failed it.

======================================  =========================  =========================
tile, sign-off                          r09 (r08's database)       r11
======================================  =========================  =========================
setup at SS, func                       -53.8 ps, 275, -3.95 ns    -45.5 ps, 240, -4.39 ns
hold at FF                              -0.2 ps                    -0.7 ps (2 endpoints)
slew over 0.32 ns                       152 pins, 0.404 ns         none
port register skew (limit 44.4 ps)      50.7 ps, 36 of 231         45.3 ps, 8 of 233
clock skew (the command's figure)                                  82.8 ps
cells placed (with fill, taps)                                     71,675
routed wire, vias                                                  348,811 um, 715,207
power at SS, IR drop                                               19.1 mW, 0.50%
mutants                                 24 of 30                   26 of 30, 15 of 20
======================================  =========================  =========================

The setup misses fall into a few classes (count, worst):

- the feed input register's ``partial`` bit (``feed_data_q[127]``), which
  selects between the two vertex layouts of the prep stage, into the staging
  payload (82, -45.5 ps) and ``u_prep.right_width1`` (19, -44.3 ps);
- the columns' edge states into ``code_q`` (60, -43.3 ps). The path has 812 ps
  of logic, and it is launched on the state gate's branch at 399 ps and
  captured on the code gate's at 306 ps, so 93 ps of skew between two gated
  branches works against it;
- the table into the right edge's entry stage (3, -36.9 ps) and the edge
  unit's end areas into ``first`` (8, -32.8 ps);
- smaller ones in the prep stage's reciprocal and the edge's first stage.

Restructuring the end-area stage (one carry-save level and one add in place of
two subtractions) was tried on a branch: it was proved equivalent and passed
the benches, but Yosys had already built the same structure, placement moved
from -17.5 to -17.0 ps, and the tile grew by 32 um2. Logic-neutral changes
move that path by about 40 ps through ABC's mapping, which maps the flattened
tile for delay only up to its critical path. The change was not taken.

Two synthesis settings were judged at placement on branches, with the frozen
outline:

- ``ABC_CLOCK_PERIOD_IN_PS`` at 710 ps changes nothing: the flow's ABC script
  for speed has no field that takes the period, and the netlist came out equal
  to the reference.
- Hierarchical synthesis with the two edge units kept as modules (then
  flattened before the netlist is written, so that register names keep their
  flat form): placed -17.5 to -14.9 ps, TNS -0.47 to -0.11 ns, the end-area
  paths to -2.0 ps, and the starting utilization 57.9 to 58.8%. Keeping the 64
  columns as well reached -3.1 ps but 66.1%, outside the outline. Neither is
  in the flow yet: the gain is small against the gated branches' skew, and it
  rests on redefining the netlist writer ahead of the stock script.

Top
---

Placed against r09's tile views, the top ended detailed placement at +21.6 ps
(r10: +8.7 ps from r09's global placement), with the scan enable trees of r10
(295, 41, 8 and 2 buffers) and the new slew margin and fanout limit (120
buffers in 37 nets). The tree stage read the r11 tile's views and found 3,549
hold misses before repair (worst -114.4 ps on a row join scan input), which
repair left at 26.6 ps inside its 15 ps margin; global routing ended with
setup at +0.1 ps and hold repaired, and no overflow. The top routed clean.

The top's sign-off without ``drc``, ``mutants``, ``bench`` and ``coverage``
(28 minutes, 6 cores):

.. code-block:: text

   SIGNOFF FAIL rast_top (not signed off): 18 passed; failed: macros, ir, goals;
   open: slack, clocks, electrical, levels
   fail setup/func/SS: -0.031884 ns (at least 0), u_binner.bus_word[6]$_DFF_P_/QN to
     u_sram_3.u_ram/wd_in[6]; 4 of 28286 endpoints miss, by 0.05536 ns in all
   fail slew/func/SS: 2 pins over; worst _44804_/Y 0.384 ns (at most 0.32), _43419_/B 0.3333 ns
   fail port_skew/func/SS/clk: 0.0768 ns (at most 0.044445),
     u_status.sts_aet_overflow[7]$_SDFF_PN0_/CLK at 0.583, mean 0.5062; 37 of 584 port registers over
   fail slew/func/TT: 70.271 ps (at most 60), u_front_end.u_command.cmd_data[85]$_SDFF_PP0_/CLK; 29 of 8602 pins over
   fail drop/VSS: 2.9743 % (at most 2), 18.7 mV at clkbuf_leaf_84_clk_regs (180.252, 402.3)
   fail lef/rast_tile: 12 differences from the LEF that the layout was made with:
     the obstructions on LVTN, ...

``goals`` failed only because the bench did not run, so the frame figures
were missing. ``macros`` failed on the overlap above: the layout holds r09's
tile abstract, whose obstruction rectangles end 72 nm lower. ``rtl`` now pairs
every register (8,593 of 8,593), including the two multiplier row bits that
r09's run left unpaired.

======================================  =========================  =========================
top, sign-off                           r09                        r11
======================================  =========================  =========================
setup at SS, func                       -30.6 ps, 111, -1.06 ns    -31.9 ps, 4, -0.06 ns
worst setup class                       clipper read pointer       binner bus into an SRAM
output setup                            -16.7 ps (scan_out[35])    met
hold at FF                              -0.7 ps                    +0.2 ps, met
slew over 0.32 ns at SS                 74 pins, 0.466 ns          2 pins, 0.384 ns
port register skew (limit 44.4 ps)      63.8 ps, 91 of 582         76.8 ps, 37 of 584
clock slew at TT (limit 60 ps)          99.6 ps, 19 pins           70.3 ps, 29 pins
static drop (limit 2.0%)                1.19%                      2.97% on VSS
rtl check                               4 registers differ         all pass
power at SS (estimate)                  229.1 mW                   228.8 mW
======================================  =========================  =========================

The slew misses behind ``scan_mode`` and the 123-load buffer are gone: the
flow now repairs with ``scan_mode`` free and splits nets of more than 32 loads.
The two left are a tile input driven by an INVx1 over a long wire and one
NAND2 input. The clipper's paths met; the four misses left are the binner's
write data into one SRAM, whose timing rests on the SRAM's typical-only model
with a 10% derate, so it is an estimate. The status flags at the foot of the
spine are still clocked late, and further from the mean than in r09.

Judged again with the scan modes' constraints (``aee0e9d``), which hold every
scan enable register at 0 in func and leave ``scan_out`` and the tiles' scan
inputs out of functional timing, both levels give the same setup and hold
figures as above: the misses are not on scan paths.

Top clock, tried and not taken
------------------------------

A step after the top's tree moved the clock cell of each group of port
registers (a leaf buffer or the clock gate above it) to another net of the
tree nearby, so that its registers come to the mean arrival. Tried on r10's
placement of the top (``s5`` experiments, not committed):

- All cells tried side by side, each on the net with the nearest predicted
  arrival: groups moved onto nets that other groups' cells were moving too,
  and the worst group ended 230 ps from the mean.
- One cell at a time with delay buffers to make up the difference: each group
  came within 6 ps of the mean when it was moved (before, 146.9 ps at worst,
  registers P1 to P99 531 to 636 ps), but later moves loaded the same
  macro-tree leaves and moved the mean by 22 ps, and the worst group ended
  131 ps away after two passes, at 12 to 18 minutes a pass.

The port registers sit at the far end of the tree, partly on the macro tree's
delay-buffer chains. A branch of their own, fed from the root and balanced as
the tile feeds are, is the next attempt.

What was not run
----------------

- The top's ``drc`` ran in a run of its own and passed (344 of the die's
  1,716 windows, 115 minutes on 4 cores beside the other runs). The top's
  ``mutants``, ``bench`` and ``coverage`` were not run on r11; its RTL and
  bench are r09's.
- The top's sign-off was judged against the tile's r11 run, which is open, so
  ``levels`` stays open.

Project checks
--------------

On the r11 databases: scan shift through every chain (tile 8 of 8, top 74 of
74 with the tiles linked, longest 1,064 flops), the four-state reset run, both
latencies (3 cycles to the tile input register, 9 from a row's last entry to
``row_valid`` at every row), the multiplier's data path against the RTL
(200,000 cycles, two seeds), the Vt mix (tile SLVT 16.1% and RVT 59.2% of
71,675 cells, top's own 4.6% and 66.8% of 51,492) and the final floorplan
(57.9% at the start, channels 2.19 um, M7 bands clean) pass. Flat timing ran
with the scan modes' constraints (``aee0e9d``), reading the SPEF that the
checks extracted:

.. code-block:: text

   slack: flat func slow setup WNS -45.5 TNS -35137.2 ps
   slack: flat func fast hold WNS -14.6 TNS -179.7 ps
   slack: flat shift slow setup WNS 194.2 TNS 0.0 ps
   slack: flat shift fast hold WNS -14.6 TNS -179.7 ps
   crossing: func fast hold -14.6 ps from u_frame_sequencer.cfg_threshold[65]$_DFF_P_/QN
     to u_tile_6/start_value[5]$_SDFFE_PN1P_/D

Setup is the tiles' own (eight times the tile's TNS). The hold misses are the
top's configuration registers into tile 6's inputs, which the top's sign-off
reads at +0.2 ps through the tile's views: those views are about 15 ps
optimistic there, which is why the tile's flow now holds its inputs 20 ps
above the hold budget. The first flat sessions, with r11's own (older)
constraints, were stopped in favour of these.
