ECO stage on r11's routed databases
===================================

The ECO stage (``flow/scripts/eco.tcl``, run by ``eco_rounds.sh``) was tried
on copies of r11's routed tile and top (``5_3_fillcell.odb``), with the top
reading r11's tile views. Every session ran on 4 threads, and the machine
allowed the trial 12 GB. The stage timed both levels, repaired them, and
legalized and globally routed the repair. Neither level's repair was routed
in detail: at both levels the detailed router passed that limit early in its
first pass and was stopped, so fill, Vt recovery, the final report and
sign-off did not run on a repaired database.

Timing against sign-off
-----------------------

Before any repair the stage's timing is sign-off's (``doc/eco.rst`` has the
table). Setup at SS is the same to 0.01 ps at both levels:

::

   eco: round 1 before, func SS setup: WNS -45.55 ps, TNS -4.388 ns, 240 endpoints under 0   (tile)
   eco: round 1 before, func SS setup: WNS -31.88 ps, TNS -0.055 ns, 4 endpoints under 0     (top)

The tile's input hold at FF reads 0.7 ps better than sign-off's, since the
stage loads both corners and so counts the input budgets from one register
where sign-off takes one at each corner. The threshold of 1 ps covers it.

Three stops on the way
----------------------

1. With the database's global routes, ``repair_timing`` stopped on its first
   move in the tile:

   ::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_092540_/Y' and net '_041684_' at grid (37905, 8265): found route to 1 pins, expected 2

   A full global route ahead of the repair changed nothing (it routed no net,
   since every net has wires). The repair now estimates the nets that it
   changes from placement, and the others keep their extraction.
2. With ``global_route -start_incremental`` around the repair, the global
   router stopped 510 moves in (GRT-0703, no segment connects to the pin
   position). A full ``global_route`` after the wires are removed routes the
   nets without wires and keeps the others. On a copy of the tile with three
   buffers inserted by hand it routed exactly the six nets that had lost
   their wires and wrote their guides.
3. The detailed router on the repaired tile ran its pin access over every
   instance (13 minutes) and then started its first pass over the whole die.
   At 10% it stood at 10.5 GB and then climbed by about 1 GB every 20 seconds
   with no violation found. It was stopped at 15 GB, after 5 minutes of the
   pass. The top, with 91 nets to route again, went the same way: track
   assignment over every net, then 6.0 GB at 10% of the first pass after
   47 s, and 11.3 GB about a minute later, where it was stopped. The first
   route of r11's tile went the same way on 10 threads (7.7 GB at 10% of its
   first pass, 22.8 GB at its peak). However few nets change, a round of the
   stage costs a detailed route of the whole level.

Repair
------

The figures after the repair rest on the placement estimate of the changed
nets and are estimates until the repair is routed and extracted.

=============================  =====================  =====================
figure                         tile, before / after   top, before / after
=============================  =====================  =====================
func, setup at SS              -45.55 / -35.75 ps     -31.88 / +10.06 ps
func, setup TNS at SS          -4.388 / -1.164 ns     -0.055 / 0 ns
func, endpoints under 0, SS    240 / 87               4 / 0
func, hold at FF               -0.03 / +5.19 ps       +0.22 / +5.25 ps
func, hold at SS               27.87 / 34.80 ps       35.31 / 39.06 ps
func, setup at FF              162.87 / 162.87 ps     198.34 / 198.34 ps
cells added                    101 (91 setup, 10 hold 13 (1 setup, 12 hold
                               buffers, 1 clone),     buffers)
                               4 buffers removed
cells resized, net of the run  482 (459 to SLVT, 23   22 (20 threshold, 2
                               to another size)       larger)
pins swapped                   183 instances          none
nets routed again              1,744                  91
session before routing        9 min, 3.5 GB          3 min, 3.6 GB
=============================  =====================  =====================

At the tile, setup stops at ``g_group[1].g_column[5].u_column.code_q[7]``,
whose path from ``left_inside`` runs through the column's add-saturate loop.
The repair spent about 1,400 moves without gaining on it. The feeder paths
from ``feed_data_q[127]``, -45.5 ps before, no longer lead. The tile's run
left 459 cells at SLVT that were LVT (220) or RVT (239), 0.6% of the tile's
cells, which Vt recovery cannot take back where the slack is needed. The tile's shift mode
needed nothing beyond the functional repair (round 0: hold -0.03 ps at FF on
the same input).

The tile's repair counted a threshold swap as a change of place, so it
removed the wires of every net on the 459 swapped cells. The stage now keeps
such cells and their wires, which leaves the buffers, larger cells, the clone
and the swapped pins to be routed again. That version has not been run yet.

What was not run
----------------

- The detailed route of either repair, and so the margins' check against a
  routed extraction, the DRT-1231 retry, the antenna pass and the second
  round.
- Fill, Vt recovery, the final report and ``signoff run --only
  timing,electrical,clocks`` on a repaired database. No sign-off figure after
  the stage exists.
- The stage from ``make flow-tile-final``. The sessions ran from the stage's
  own make target and, for the tile's functional repair, by hand with the
  same settings.
