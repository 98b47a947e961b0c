groningen-rast specification
============================

groningen-rast turns polygon data into the binary frames of one 512-column
stripe of a 2560 x 1600 micromirror array. The imaging controller holds five
copies, one per stripe. A frame lasts 31.25 us (32 kHz). The core clock runs at
1.125 GHz (888.9 ps), so a frame has 35,156 core cycles, and the rasterizer
spends at most (``AET_DEPTH`` + 2) x 1600 of them, 28,800 at the chosen depth
of 16.

The block is a hard macro on ASAP7 with two levels:

==============  =========  ======================================================
level           instances  contents
==============  =========  ======================================================
``rast_tile``   8          64 mirror columns: input register, staging FIFO,
                           admission, active-edge table, edge stepper, coverage
                           array, threshold, fragment output
``rast_top``    1          ingress FIFO, parser, warp, clipper and splitter,
                           binner, eight SRAMs with their feeders, frame
                           sequencer, row join, status, the eight tile macros
==============  =========  ======================================================

The ports, packets and the behaviour seen at them are in the interface
specification (``doc/interface.rst``). This document gives the arithmetic, the
pipeline, the sizes and the physical plan.

Parameters
----------

=================  =======  ===================================================
name               value    meaning
=================  =======  ===================================================
``AET_DEPTH``      16       active-edge table entries per tile (accepted 12-18)
``OFFSET_MAX``     8        largest stage offset, in mirror columns
``BAND_MARGIN``    9        ``OFFSET_MAX`` + 1, columns added to each side of a
                            tile's band
``BIN_WORDS``      256      words per bin (one ``fakeram_256x128``)
``FEED_CREDITS``   8        staging FIFO entries in each tile
``FRAG_CREDITS``   2        fragment FIFO entries per tile at the row join
``ROWS``           1600     rows per frame
=================  =======  ===================================================

Number formats
--------------

All coordinates after the warp are two's-complement integers in units of
1/4096 of a mirror column (x) or row (y), that is 12 fractional bits. Row ``r``
covers ``4096 r <= y < 4096 (r + 1)``. Stripe column ``m`` covers
``4096 m <= x < 4096 (m + 1)`` before the stage offset is applied.

``round_he(n, d)`` is the integer nearest to ``n / d``, with ties going to the
even integer. For ``d < 0`` it equals ``round_he(-n, -d)``. Every rounding in
the front end uses it.

Warp
----

A trapezoid record holds ``y_top``, ``y_bot``, ``x_tl``, ``x_tr``, ``x_bl`` and
``x_br`` in substrate units (1/64 um). A record with ``y_top > y_bot``,
``x_tl > x_tr`` or ``x_bl > x_br`` is dropped and sets ``sts_packet_error``.
Its vertices, in this order, are

``V0 = (x_tl, y_top)``, ``V1 = (x_tr, y_top)``, ``V2 = (x_br, y_bot)``,
``V3 = (x_bl, y_bot)``.

The warp coefficients ``a``, ``b``, ``c``, ``d``, ``e`` and ``f`` are Q8.24.
Each vertex maps to

::

   X = round_he(a x + b y + c, 4096)
   Y = round_he(d x + e y + f, 4096)

with ``a`` to ``f`` taken as their 32-bit codes. The sums are exact and have
24 fractional bits in columns (rows), so dropping 12 of them leaves units of
1/4096. The coefficients therefore give columns per substrate unit (about
0.002 for a 7.56 um mirror pitch), and ``c`` and ``f`` reach plus or minus 128
columns. If ``X`` or ``Y`` of any vertex falls outside the signed 32-bit range,
the record is dropped and sets ``sts_warp_overflow``. A malformed record is
not warped and never sets ``sts_warp_overflow``. After reset the coefficients
are ``a = e = 1.0`` and the rest zero, which maps one substrate unit to one
column. One pipelined 32 x 32 multiplier serves the twelve products of a
record.

Clipping
--------

The warped quadrilateral is convex (an affine map keeps the convexity of the
substrate trapezoid). It is clipped in two steps, each a Sutherland-Hodgman
pass over the vertex list against one half-plane at a time.

For a half-plane and an input list ``v[0..n-1]``, the output list is built by
visiting ``i = 0 .. n-1`` with ``S = v[(i + n - 1) mod n]`` and ``E = v[i]``:

- ``E`` inside and ``S`` inside: output ``E``
- ``E`` inside and ``S`` outside: output ``I(S, E)``, then ``E``
- ``E`` outside and ``S`` inside: output ``I(S, E)``
- both outside: nothing

A point on the boundary is inside. The intersection is always computed from
``S``. On a horizontal boundary ``y = Y0`` it is
``(S.x + round_he((Y0 - S.y)(E.x - S.x), E.y - S.y), Y0)``, and on a vertical
boundary ``x = X0`` it is ``(X0, S.y + round_he((X0 - S.x)(E.y - S.y), E.x - S.x))``.

1. Rows, once per record: ``y >= 0``, then ``y <= 6553600`` (row 1600).
2. Band, once for each tile ``t`` from 0 to 7: ``x >= WL``, then ``x <= WR``,
   with ``WL = 4096 (64 t - 9)`` and ``WR = 4096 (64 t + 73)``.

The band of tile ``t`` is its 64 columns widened by ``BAND_MARGIN`` on each
side, so that every column that a stage offset of up to ``OFFSET_MAX`` can move
into the tile sees all the geometry that covers it. Clipping to the band also
clips each copy to the rows where it overlaps the band, so a copy holds a table
entry only in rows where it can touch the tile.

After the band pass, consecutive equal vertices (the last and the first
included) are merged. Fewer than three vertices leave nothing for that tile.
The remaining vertices are moved to band-local coordinates,
``x_local = x - 4096 x 64 t``, which lie in ``[-36864, 299008]``.

Rounding the clipping points can leave a copy very slightly non-convex, but
each coordinate still rises and falls only once around it. The row-clipped list
therefore has at most 6 vertices, a band copy at most 8, and every piece
exactly two covering edges. This was argued and checked on random records, not
proved.

Because a clipped copy lies inside a band 82 columns wide, no edge that spans a
whole row moves more than 82 columns per row. The bin word's slope field holds
this with room to spare, so no edge is ever too steep for its word.

Splitting into pieces
---------------------

Let ``y_0 < y_1 < ... < y_m`` be the distinct vertex ``y`` values of the
clipped copy. Each interval ``[y_k, y_k+1]`` is one piece. Its covering edges
are the polygon edges ``v[i] -> v[(i+1) mod n]`` whose ``y`` range includes the
whole interval. Each covering edge is taken from its upper end ``P`` (smaller
``y``) to its lower end ``Q``, and evaluated as

::

   x(y) = P.x                                              if y = P.y
        = Q.x                                              if y = Q.y
        = P.x + round_he((y - P.y)(Q.x - P.x), Q.y - P.y)  otherwise
   slope = round_he((Q.x - P.x) 65536, Q.y - P.y)           16 fractional bits

For each covering edge the sum ``x(y_k) + x(y_k+1)`` is formed. The left edge
is the first covering edge in vertex order with the least sum, and the right
edge the first with the greatest sum. A convex copy has exactly two covering
edges. Equal sums give the same edge for both, and the piece, whose area is
zero, is dropped, as is a piece whose left and right edges have equal ``x`` at
both ends.

Bin words of a piece
--------------------

A piece ``[ya, yb]`` becomes up to three words. With ``ra = floor(ya / 4096)``
and ``rb = ceil(yb / 4096)``:

- If ``rb - ra = 1``, the piece lies in one row: one partial word for row
  ``ra`` with ``fa = ya - 4096 ra``, ``fb = yb - 4096 ra`` and the four ``x``
  values at ``ya`` and ``yb``.
- Otherwise, with ``R0 = ceil(ya / 4096)`` and ``R1 = floor(yb / 4096)``:

  - if ``ya`` is not a row boundary, a partial word for row ``ra`` from ``fa``
    to ``fb = 4096``, with ``x`` at ``ya`` and at ``4096 R0``
  - if ``R1 > R0``, a run word starting at row ``R0`` for ``R1 - R0`` rows,
    with both edges' ``x`` at ``4096 R0`` and their slopes
  - if ``yb`` is not a row boundary, a partial word for row ``R1`` from
    ``fa = 0`` to ``fb = yb - 4096 R1``, with ``x`` at ``4096 R1`` and at ``yb``

Every ``x`` is computed from the copy's vertices with one rounding. A run's
``x`` at later rows comes from stepping by the rounded slope, so the edge of a
run drifts from the true edge by at most ``k x 2^-17`` columns after ``k``
rows, and the partial word below it starts again from the exact value.

The words of a copy are emitted piece by piece from the top, and within a piece
in the order above, so they are already in start-row order.

Bin word
--------

========  ============  =====================================================
bits      run word      partial word
========  ============  =====================================================
127       0             1
126:116   start row     row
115:105   row count     (115:104) ``fa``, 12 bits, 0 to 4095
104:85    ``xl`` (20)   (103:91) ``fb``, 13 bits, 1 to 4096
84:65     ``xr`` (20)   (90:71) ``xl`` at ``fa`` (20)
64:41     ``sl`` (24)   (70:51) ``xr`` at ``fa`` (20)
40:17     ``sr`` (24)   (50:31) ``xl`` at ``fb`` (20)
16:0      zero          (30:11) ``xr`` at ``fb`` (20), 10:0 zero
========  ============  =====================================================

``x`` fields are signed band-local coordinates with 12 fractional bits
(range -128 to +128 columns, of which -9 to +73 are used). Slopes are signed
with 16 fractional bits (range -128 to +128 columns per row, of which at most
82 are used). Row counts are 1 to 1600.

Binner
------

Each bin is kept in start-row order in its SRAM. A new word is inserted after
every word whose start row is less than or equal to its own, so words of equal
start row stay in arrival order. The insertion runs from the end of the bin:
each word with a greater start row is read and written one address higher (two
cycles a word), and the new word is written into the gap. A word at or after
the bin's last start row is a single write. A word for a full bin (256 words)
is dropped and sets ``sts_bin_overflow[t]``.

The feeder of the bin decides where the new word lands. Each move compares the
start row of the word fetched three cycles earlier with that of the new word.
At the first word that is not greater, the new word is written into the gap
above it instead, and the moves that the binner has already issued are
suppressed. The feeder keeps its own copy of the new word's start row, loaded
at the first fetch, so that the bus wire from the binner and the compare fall
in different cycles. The binner holds the new word on the bus until the
insertion ends.

Counted from one command's acceptance to the next, an append takes 2 cycles
and an insertion that moves ``m`` words takes ``2 m + 6`` cycles (``2 m + 5``
when the new word goes to the head of the bin). A descending load of 256 words
into one bin takes 66,587 cycles, 320 appends take 638.

The SRAM has one port, so the binner writes only between frames. The eight bins
share one insertion unit, and words are inserted in the order in which the
splitter produces them: record by record, tile 0 to 7, piece by piece.

Tile
----

Frame start
~~~~~~~~~~~

At frame start the top sends the frame's threshold and stage offset, and every
tile latches them, clears its table and row counter, and starts taking its
bin's words from the feeder against credits. The stage offset is subtracted
from every ``x`` as a word enters the tile's preparation pipeline, which relies
on the first word arriving after ``cfg_frame`` (the top sends it three cycles
later). Column ``c`` of the tile covers
``c <= x_tile < c + 1`` in tile coordinates, that is mirror ``64 t + c`` covers
stripe columns ``64 t + c + offset`` to ``64 t + c + 1 + offset``.

Rows
~~~~

The tile makes rows 0 to 1599 in order. In row ``r`` it processes, one per
cycle, the table entries left from earlier rows and the words whose start row
is ``r``. The order within a row is free, because a saturating sum of
non-negative codes does not depend on it; the words dropped are always the
last of the row in bin order beyond ``AET_DEPTH``. The tile starts a row only when it
holds a fragment credit and has seen the first word of a later row or the end
of the bin, so no stall enters the row pipeline. A row with ``n`` entries
takes ``n + 2`` cycles.

If ``AET_DEPTH`` entries have already been processed in row ``r``, each further
word starting in row ``r`` is dropped and sets ``sts_aet_overflow``. A run word
with more rows left is written back to the table with its edges stepped by one
row. A partial word and a run's last row leave no entry.

At admission the tile derives each edge's reciprocal slope, ``h / |x1 - x0|``,
once, so no division is done per row.

Cell area
~~~~~~~~~

For one entry in one row, each edge runs straight from ``x0`` at the top of
the entry's part of the row to ``x1`` at its bottom, over a height ``h``
(``h = 1`` for a run, ``(fb - fa) / 4096`` for a partial word). For a run at
``k`` rows after its start, ``x0 = xl + k sl`` and ``x1 = x0 + sl`` (exact in
16 fractional bits), less the offset. The exact area in column ``c`` is

::

   F_E(c) = integral over the height of clamp(x_E(y) - c, 0, 1) dy
   A(c)   = F_R(c) - F_L(c)

The tile computes ``A(c)`` with an absolute error below 2^-11 of a cell,
truncates it to a 10-bit code and clamps the code to 0 .. 1023, so the code is
``floor(1024 A(c) + d)`` for some ``|d| <= 1/2``. The code is added to the
column's 10-bit accumulator, which saturates at 1023. At row end each
accumulator is compared with the threshold, giving mirror bit
``acc >= threshold``, and cleared. The tile folds the compare into the add: its
accumulator starts at ``1023 - threshold`` and the mirror bit is set when it
saturates, which gives the same bit.

Area error
~~~~~~~~~~

Against the true warped shape, the area of one piece in one cell is off by at
most:

- truncation to 10 bits: less than 1/1024
- the tile's arithmetic: 1/2048
- vertex rounding to 12 fractional bits and clipping points rounded along the
  band edge: about 2^-13 of a cell
- slope rounding on a run: ``k x 2^-17`` after ``k`` rows, 0.012 of a cell
  after 1600 rows of a long edge

A cell covered by ``p`` pieces in a row can therefore read up to ``p`` codes
low from truncation alone. The reference model computes, for each cell, the
lowest and highest code that these rules allow and so the range of the
accumulator. A mirror bit whose threshold lies inside that range is not
checked by the testbench.

Row join
--------

Each tile sends its 64-bit fragment to a two-entry FIFO at the top, whose entry
is the top-side register of the fragment wires. When all eight FIFOs hold a
fragment, the join pops one from each, sends one credit back to each tile and
loads the 512-bit output register. Tile ``t`` gives ``row_data[64 t + 63 :
64 t]``, and bit ``c`` of the fragment is mirror ``64 t + c``. ``row_last``
marks row 1599. A stalled formatter stops the join, the credits run out, and
the tiles wait at their next row start.

The credit loop (pop, credit register, tile, row, fragment, FIFO write) is
about 14 cycles plus the row's own length, so two credits allow a row every 15
cycles or so, under the 18-cycle worst-case row.

Latency
-------

Two internal latencies are bounded:

- Bin read to tile input register, at most 5 cycles. Counted from the cycle in
  which the feeder presents the read to the SRAM. Plan: SRAM read, feeder
  output register, tile input register, 3 cycles.
- Last entry of a row to ``row_valid``, at most 9 cycles. Counted from the
  cycle in which the row's last entry is read from the head of the table.
  Entry read 1, edge setup 1, crossing heights 1, end areas 1, ramps and masks
  1, column code 1, saturating add with the threshold compare into the tile
  output register 1, FIFO entry at the join 1, output register 1: 9, with no
  spare. A spine pipeline register between the tiles and the join would need
  one of the tile's stages back.

Frame time
----------

A frame with a full table in every row takes (16 + 2) x 1600 = 28,800 cycles
of row processing, measured as 1600 times the mean interval between row
transfers. Counted from the acceptance of the frame packet's last beat to the
last row's transfer, the frame must end within 35,156 cycles (31.25 us).

Clocks and resets
-----------------

============  ===========================  =====================================
clock         period                       domain
============  ===========================  =====================================
``clk``       888.9 ps (1.125 GHz)         everything but the ingress write side
``fab_clk``   2.0 ns (500 MHz), async      ingress write side
============  ===========================  =====================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Timing is signed off at
SS 0.63 V 100 C with 5% OCV, hold also at FF. The scan shift mode runs both
clock ports at 10 ns.

``rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain. All other
registers reset synchronously from the synchronizer outputs, because ASAP7's
scan flops have no asynchronous reset. The tiles get a synchronous reset from
the core reset synchronizer, pipelined to each tile and registered once more
on entry to the tile, since it reaches thousands of flops.

Each tile builds its own clock tree. After the tree is built, the scan chains
are stitched again leaf by leaf, so that neighbours on a chain share a clock
leaf and their shift paths need little hold repair. A clock gate whose
registers capture failing paths from other gates' registers is then delayed
by buffers ahead of its clock pin, in 20 ps steps up to 60 ps, as far as the
setup slack of the paths that leave its registers and the hold slack at each
of its endpoints allow. At the top, the tree is
built for the registers and clock gates alone, with the clock gates clustered
at most eight within 50 um, and the macros are taken off it. Each tile is then
fed from its own root buffer at the clock port through a chain of inverters
down the spine, with delay buffers sized so that the tile's flops (its pin
plus the middle of its view's clock tree paths at SS) meet the mean arrival at
the top's registers. Each SRAM gets a buffer beside its clock pin, fed from the
tree net whose arrival best matches the feeder flops around it. The tool's own
balancing of macros against registers left the top's registers 480 ps apart
at SS.

The core clock has 59 ungated registers on port paths, mostly the row join's
control and the status flags at the foot of the spine, where the tree's
longest branches reach them late. Those that the tree clocks more than 25 ps
after the registers' mean are taken off it. They are grouped by place, at most
16 within a 30 um square, and each group is fed from the root like a tile. Its delay buffers set it where its late offset from the
registers' mean at SS and its early offset at FF are equal and opposite, since
buffers slow down more at SS than the wire-heavy tree. No leaf net of the tree
may span more than 40 um (half perimeter, driver included), to keep the clock
slew at TT under its 60 ps limit. A wider one is split until its parts fit,
and their buffers are placed at the centre of their registers.

Timing budget
-------------

Of the 888.9 ps period, 27 ps is uncertainty and 5% OCV derate costs about
45 ps, which leaves about 790 ps for clock-to-output, logic and setup at SS.
Every path across a level boundary is register to register with only buffering
at the pins, so each tile port gets 40% of the period inside the tile and 60%
outside. The known critical paths are the column add-saturate loop, the feeder
bus from the SRAM to the tile input register, the fan-out of threshold and
stage offset to 512 columns, and the table read with the edge setup.

Hold at a port is budgeted at 0 from the mean clock arrival at both levels,
and sign-off holds that budget. The flows hold every input a margin above it
(``RAST_INPUT_HOLD_MARGIN``), because each level alone sees its neighbour's
registers only through that budget:

- Tile inputs, 20 ps. In flat timing at FF (the scan modes run on r09's
  database), hold at the registers behind a tile input read up to 18.6 ps
  below the tile alone (tile 7's ``feed_data``), because the top's registers
  that launch into a tile are clocked earlier than the tile's mean arrival.
  The registers that miss in flat timing, behind tile 6's ``feed_end``,
  ``rst_n`` and ``cfg_offset[8]``, read 6.1 to 8.4 ps below.
- Top inputs, 5 ps. A flat mean arrival also takes in the tiles' flops, and
  at FF it lies 2.9 ps before the top's own, so the top's inputs read 2.9 ps
  lower against it (``scan_in[65]``, -3.6 ps against -0.7 ps). The flat check
  now counts the top's port budgets from the top's own registers, as its
  sign-off and its timing view do, and the margin is kept.

The tile inputs' margin is held in the tile and not at the top, because the
top's sign-off reads the tile through its views, which put hold at tile 6's
inputs about 15 ps above flat timing.

Test
----

Full scan with clock gating. Clock gates and synchronizers sit behind
wrappers. Chains are per clock domain, at most about 1,000 flops each, and
never cross a tile boundary. Each tile has eight chains, brought out through
the top's ``scan_in[63:0]`` and ``scan_out[63:0]``. The top's own core logic
has eight chains (``[71:64]``, about 930 flops each) and its fabric logic two
(``[73:72]``). The reset synchronizers are not on chains, and ``scan_mode``
holds their outputs inactive. ASAP7's scan flop has only an inverted output,
so chains invert.

The shift time sets the chain length. All chains shift together at 100 MHz,
so a load or unload takes 10 ns for each flop of the longest chain, and chains
of about 1,000 flops load in about 10 us. A tile has 8,511 flops and eight
scan ports, so its chains hold 1,063 or 1,064 flops and take 10.64 us, 6% over
that bar, while the top's own chains hold about 940 (9.4 us). Spread over all
74 chain ports, the block's 76,700 flops would give 1,037 a chain. A tile
meets 1,000 only with a ninth chain (946 flops), which needs a ninth pair of
scan ports on every tile and eight more pairs at the top, so the tile's chain
length stays a listed miss.

``scan_en`` would not reach every SE pin and clock gate within one core period,
so it is registered without reset once in each tile (``scan_en_q``) and once in
each of the top's domains (``scan_en_core_q`` on ``clk``, ``scan_en_fab_q`` on
``fab_clk``). These registers are kept off the chains and drive the SE pins
and the test enables of their own domain. Every chain thus has one cycle of
enable latency, and shifting starts on the second rising edge after
``scan_en`` rises.

In functional operation ``scan_en`` is held low, so each scan enable register
holds 0 from its first clock edge on, and every SE pin and clock gate test
enable stays low. The functional timing mode states this. It holds the
registers' outputs constant, leaves out the scan flops' SI checks and every
path through a tile's ``scan_in``, and does not time ``scan_out``, which is
valid only in shift. ``make check-scan-enable`` proves on the RTL that each of
the ten registers takes ``scan_en`` on every edge of its clock, with no reset
or enable. The shift mode times the chains and the scan ports at 10 ns.

Size
----

The first synthesis set the outlines. The counts are well above the first
estimate, and the causes are known rather than padding, so the plan was
corrected to the synthesized sizes. The bar for each level is the sign-off size
check, which allows 1.5 times its base of twice the first estimate.

======================  ========  =========  ========  ======================================
level                   first     corrected  bar       where the cells go
                        estimate  plan
======================  ========  =========  ========  ======================================
``rast_tile``           26,000    61,000     78,000    64 columns of about 426 cells (27,300),
                                                       two edge units of 9,800, table 8,200,
                                                       preparation 6,700, staging 4,200
``rast_top``, own       17,000    41,000     51,000    front end about 21,000 (shared 33 x 33
                                                       multiplier 6,600, clipper 5,900,
                                                       splitter 5,800), row join 2,800,
                                                       feeders 4,700, binner 1,100
all cells, synthesized  225,000   529,000              eight tiles and the top's own logic
======================  ========  =========  ========  ======================================

``AET_DEPTH`` stays at 16. The table is not what makes the tile large: depth
12 gives 59,200 cells and depth 18 gives 62,100, so no depth in the accepted
range brings the tile near 26,000. The exact-area column, with a 14-bit
subtraction of two edge areas, a clamp and a saturating 10-bit add, costs
about 400 cells after mapping on its own.

Floorplan
---------

Data enters at the north edge and leaves at the south edge, so the spine runs
north to south with a column of four tiles on each side of it. West tiles are
placed R0 and east tiles MY, so that every tile's pins face the spine. Each
tile faces its SRAM across a 10 um feeder strip. West SRAMs are R0 and east
SRAMs MY, so that their pins on one edge face the feeder strip. The centre
strip between the two SRAM columns holds the front end at its north end and
the row join at its south end.

====================================  ==========================================
quantity                              value
====================================  ==========================================
tile core                             121.6 x 121.8 um, 58% starting utilization
tile pitch                            tile height plus a 2.2 um plain channel
top core                              323.1 x 505.7 um, with a 20.3 um centre strip
top die                               327.5 x 510.0 um
SRAM                                  16.72 x 84.0 um, four per column
reserved M7                           one third of the tracks, in bands of at most
                                      4.2 um over the tile columns
====================================  ==========================================

The tiles route M1 to M6 with supply pins on M6. The top routes M1 to M7, with
M5 and M6 straps in the spine, M7 straps between the reserved bands so that no
point of a tile's M6 grid is more than 5 um from an M7 via, and an M8 and M9
mesh with the supply pins on M9. North and south of each SRAM the SRAM
grid's halo is one row less than the rows' halo, so that the spine's M5 straps
cross both rails of the last row beside the SRAM. The reserved M7 bands are routing
obstructions while the block itself is routed. The abstract delivered to the
chip must leave those bands free of M7 obstructions, so that the chip's router
can use them for the other stripes' row buses.
