Tile mutants: two gaps in the testbench
=======================================

The tile's own mutant draw is judged through the top's testbench, and every
mutant of ``rast_tile`` is placed in all eight tile instances. After r08 it
caught 24 of 30 mutants over all modules, two short of the bar. We ran the
tile's groups alone before and after the changes below, with the RTL and the
draw unchanged:

::

   signoff run signoff/rast_tile.toml --only lock,design,bench,mutants -j 4

   before:  OPEN  mutants      1 of 2 items passed, 616 s
                  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   after:   PASS  mutants      2 of 2 items passed, 599 s
                  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                  control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)

Two survivors showed behaviour that no run looked at:

- Survivor 5 left the tile's sticky ``sts_aet_overflow`` without its reset. No
  run had a tile flag set when a core reset came. The ``resets`` run now loads
  17 pads into row 60 of tile 0 for the frame that the reset in mid-frame cuts
  at row 100, and its flag check after that reset expects every flag clear.
- Survivor 1 dropped the term ``b[4] & carry[4]`` from the accumulator of
  column 28. Rows 2 to 9 of ``thresholds`` had been chosen for stuck sum inputs
  of an adder that counts from zero. The generator now also models the
  accumulator as the tile folds the compare into the add, with every input and
  carry term of each bit stuck, and rows 10 to 17 hold eight more stacks (27
  strips across the stripe). Each fault that one of 600 candidate stacks shows
  now flips some row, in every order of the strips.

The other survivors cannot be told apart at the top's ports by a check that
the specification calls for:

- Survivors 3, 14 and 22 add at most 2^-13 of a cell to an area: 3 moves the
  right edge's interpolated reciprocal by 4 units of 2^-17, 14 drops 2^-19 of
  a cell from the column product of odd end columns, and 22 adds one unit of
  2^-13 to the left edge's step term ``B(4)``. The error study of r02 measured
  the tile's own error at 0.48 x 2^-11 at most, so every area stays inside the
  specification's bound of 2^-11 and inside the model's code range.
- Survivor 26 raises the left edge's group term ``A(3)`` by 2^-11 when bit 8
  of 3 rs is set, so a left ramp cell in columns 24 to 31 reads 2^-11 low. A
  code can leave the model's range only where the tile's own area there is
  already 2^-13 or more below the exact one. We placed 44 one-row bars
  (slopes of 1.5 to 7.5 columns a row) so that a left ramp cell in columns 25
  to 31 reads exactly the threshold plus half a code, and simulated the tile
  alone on them. In the 40 cells that met this, its raw area was exact in 32
  and one unit of 2^-13 high in 8, never low, and with the mutant the top's
  bench passed on them.
- Survivors 92 and 111 hold ``later_seen`` at zero (92 through its reset
  multiplexer). After taking a word for the row after next, the tile then
  waits for another later word or the end marker before it starts the next
  row, so a row can start a few cycles late when the staging FIFO runs dry.
  The rows are the same. The specification times rows at the ports only for a
  full table, and a full table has no room to take such a word early.
- Survivors 94 and 105 leave ``empty_token`` and the preparation's ``valid1``
  without reset. In the first cycle of a reset they load their next value,
  and in the second they load zero from registers that do reset, while every
  stage that reads them is still in reset. A tile's reset from the top lasts
  at least two cycles (the synchronizer releases on its second edge), so
  nothing reaches a port.
- Survivor 98 never takes the end marker. It stays at the head of the
  staging FIFO, where it still lets rows start, and is discarded once row 1599
  has been read, ahead of that row's fragment. Only the return of its feed
  credit moves, and the specification leaves that free.

====================  ==========  ==========
draw                  before      after
====================  ==========  ==========
tile, all             24 of 30    26 of 30
tile, control         15 of 20    15 of 20
top, all              26 of 30    26 of 30
top, control          18 of 20    18 of 20
====================  ==========  ==========

The top's counts are from r08 before and from
``signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants -j 4``
after, which also passed the bench (16 of 16) and coverage.

The twelve runs grew from 513,111 to 529,271 core cycles (3%). The tool's
count of their time was 46.7 s before, and 39.0 s and 40.0 s in two runs
after at the tile, 40.2 s at the top. Most of that difference is the other
load on the machine (a layout run), which changed the time of a single run by
up to 75%. ``thresholds`` takes 30% of the time, and about 84% of its 161,710
cycles are the load of its 520 records, at about 230 cycles a record through
the front end's shared arithmetic. ``workload`` takes 20%, mostly its
full-table frame of 28,800 cycles.

``make model``, ``make check-latency`` and ``make check-xstate`` passed. Not
run: gate-level simulation and the other sign-off groups, which these changes
do not touch.
