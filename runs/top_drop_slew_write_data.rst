Top: static drop on VSS, the last slew pins and the SRAM write data
===================================================================

r11's top missed three sign-off bars: the static drop on VSS (2.97% against
the top's share of 2.0%), slew on two pins at SS, and setup into
``u_sram_3``'s write data (-31.9 ps, an estimate on the SRAM's typical-only
model). We read r11's databases and sign-off reports, found the cause of each,
and judged the fixes on copies of r11's databases. Two fixes are in the flow
(the grid and the slew limit); the third, a placement step for the write
data, was tried and left out. Nothing here was routed again.

Static drop on VSS
------------------

Sign-off fed both nets at their 16 M9 pin shapes, as in r09, and read:

.. code-block:: text

   drop/VDD  1.1894 % (at most 2), 7.49 mV at u_tile_4 (263.547, 445.185)
   drop/VSS  2.9743 % (at most 2), 18.7 mV at clkbuf_leaf_84_clk_regs (180.252, 402.3)

Every node over 8.6 mV lies on one VSS rail, y = 402.300 um, between x = 173
and 190 um, just south of ``u_sram_4``. The current file shows no V2 via on
that rail from x = 169.86 to 196.86 um (27 um), and again from 132.06 to
159.06 um under ``u_sram_0``, so the rail is fed along 18 nm of M1 and M2
from its ends. The spine's VSS straps on M5 (x = 175.2, 180.6, 186.0 and
191.4 um) end at y = 402.280 um, 11 nm short of the rail's lower edge:

- The SRAM grid's halo of 2.0 um ends at 404.352 - 2.0 = 402.352 um, and
  pdngen ends the core grid's straps one M5 spacing (72 nm) outside it.
- The rows' halo (``MACRO_ROWS_HALO_Y``) is also 2.0 um, so the last row
  below the SRAM ends at 402.300 um and its upper rail lies in that 72 nm.

A scan of every M2 rail for stretches without a via found four such rails,
each crossing both SRAM columns, and none elsewhere:

=============  =====  ===============================  ================================
rail y (um)    net    SRAM edge                        strap end
=============  =====  ===============================  ================================
402.300        VSS    south of ``u_sram_0``, ``_4``    402.280, below the rail
275.130        VDD    south of ``u_sram_1``, ``_5``    275.08, below the rail
235.980        VSS    north of ``u_sram_2``, ``_6``    236.497, above the rail
108.810        VDD    north of ``u_sram_3``, ``_7``    above the rail
=============  =====  ===============================  ================================

The SRAM pitch (127.2 um) is not a whole number of rows (0.27 um), so each
pair of SRAM edges meets the row grid at another offset, and which net's rail
is cut off depends on that offset. At the south edge of ``u_sram_4`` the VDD
rail one row lower (402.030 um) is still crossed, because the VDD straps reach
402.053 um.

The grids of r09 and r11 are the same: the scan gives the same four rails on
both floorplan databases, and the grid rebuilt by the committed script on a
copy of r11's routed database equals r11's shape for shape (96,785 shapes).
What changed is the placement. In r09 the rail under ``u_sram_4`` carried a
register (``u_front_end.u_warp.base_x[0]``, 1.5 mV). In r11 it carries three
BUFx24 clock buffers of the register tree (``clkbuf_4_10_0_clk_regs``,
``clkbuf_4_11_0_clk_regs``, ``clkbuf_leaf_84_clk_regs``, 84 uW together at
SS), and the other three rails carry 2.8 to 3.6 mV.

Fix (``flow/scripts/top_pdn.tcl``): the SRAM grid's halo stays 2.0 um east and
west, where it keeps the straps off the SRAM's pins, and is one row (0.27 um)
less than the rows' halo north and south. The straps then reach 1.80 um from
the SRAM, and the last row's outer rail lies at least 2.0 um away. Rebuilt on
a copy of r11's routed database (the old signal wires stay, so only the grid
changes), the scan finds no rail with a stretch over 8 um. pdngen warns
PDN-0110 eight times, where a lengthened VDD strap under ``u_sram_0`` and
``u_sram_4`` ends partly on an M6 strap and gets no via there.

The floorplan check (``check_floorplan.tcl``) now holds every point of the
spine's M2 rails within one strap pitch (5.4 um) of a via up to M3. It fails
on r11's placed database (13.50 um on both nets, rails at y = 275.130 and
402.300 um) and passes on the rebuilt grid (3.95 um on VDD, 3.76 um on VSS).

Sign-off's ``power`` and ``ir`` checks on that copy (``--only power,ir``, the
tile counted with its own r11 run, 228.81 mW as in r11):

======  ==========================  ===========================  ========
rail    r11                         r11, grid rebuilt            limit
======  ==========================  ===========================  ========
VDD     1.19% (7.49 mV, u_tile_4)   1.19% (7.49 mV, u_tile_4)    2.0%
VSS     2.97% (18.7 mV, spine)      1.36% (8.56 mV, wire15846)   2.0%
======  ==========================  ===========================  ========

The old hot spot now reads 4.0 mV. The new worst VSS node is a short rail
segment east of ``u_sram_6`` (x = 193.1 to 200.0 um, y = 166.32 um), fed by one
via stack, under a wire repeater and a clock leaf buffer. It read the same
8.56 mV in r11. Both figures are estimates, since the SRAMs are counted at
5 mW each from their abstract model.

Slew at SS
----------

.. code-block:: text

   slew/func/SS  2 pins over; worst _44804_/Y 0.384 ns (at most 0.32), _43419_/B 0.3333 ns

``_44804_`` is the INVx1 after the scan flop
``u_frame_sequencer.cfg_threshold[42]`` (the scan flop has only QN). It drives
``cfg_threshold[42]`` to ``u_tile_4/cfg_threshold[2]``, 91 um north, with
23.0 fF of extracted wire. ``_43419_`` is a bus-word NAND2 of ``u_sram_3``'s
write-data multiplexer (below). Its B input hangs at the far end of a 123 um
branch of ``bus_word[25]`` from a BUFx3.

Both were within the repair target at the last repair, at global routing. On
r11's global-route database, with its estimate, ``_44804_/Y`` read 0.269 ns
and ``_43419_/B`` 0.215 ns. The flow repairs to 80% of the limit
(``SLEW_MARGIN = 20``, 0.256 ns), but ``repair_design -slew_margin 20`` found
only 5 violations there and left ``_44804_`` alone. With
``set_max_transition 320`` stated in the session the same command found 36
and buffered ``cfg_threshold[42]`` (0.269 to 0.075 ns). The resizer applies
the margin to a limit that the constraints state, not to the pins' limits in
Liberty.

Across all nets, the extracted wire capacitance is the global-route estimate
within a median of 0.96 (10th to 90th percentile 0.69 to 1.20), and the driver
slews of nets over 150 ps estimated came out 0.98 times the estimate in the
median and at most 1.44 times. So the estimate is not biased, and a margin
that works covers the spread except for the tails.

Fix (``flow/constraints/rast_top_func.sdc``): the flow, not sign-off, states
the 0.32 ns limit, so that ``SLEW_MARGIN`` takes effect at every repair.
``_43419_/B`` stays under the target at global route (0.205 ns in the run
below), so it may still come out over the limit once extracted. Its long
branch comes from the placement of the write-data multiplexer (next section).

Write data into the SRAMs
-------------------------

.. code-block:: text

   setup/func/SS  -0.031884 ns, u_binner.bus_word[6]$_DFF_P_/QN to u_sram_3.u_ram/wd_in[6];
                  4 of 28286 endpoints miss, by 0.05536 ns in all

The feeder writes ``source_fetched_q ? feed_data_q : bus_word``, which
synthesis maps to a NAND2x1 on the bus word and an OA21x2 into ``wd_in``.
The path, at SS from sign-off's report:

======================================  ===========  ================================
stage                                   delay (ps)   note
======================================  ===========  ================================
clock to ``bus_word[6]``                541.3        behind the binner's word gate
register and hold buffer                96.2
four buffers of the bus word's tree     309.2        from the binner down the east side
NAND2x1 ``_43479_``                     248.2        at x = 193.5 um, 12.9 fF
OA21x2 and hold buffer                  123.5        at x = 134.5 um, beside the pin
clock to ``u_sram_3``                   458.3        early clock, less 27 uncertainty
======================================  ===========  ================================

The NAND2x1 stands in the east feeder strip, and its output crosses
``u_sram_7`` and ``u_sram_3`` on M6 (57 um) to the OA21 at the west pins. At
the global route the path read +14.3 ps. Routed, it lost 36.5 ps of data path,
33 of them in that NAND2x1's wire, and 8 ps of clock skew.

Global placement put such NANDs over the next SRAM column: ``_43479_`` stood
at x = 190.5 um inside ``u_sram_7`` and was legalized east of it, ``_43419_``
at 177.1 um and was legalized west of it. In r11 1,456 cells were placed over
an SRAM or its halo. The gate sits between the bus word's net and its OA21,
whose wire lengths trade one for one, so nothing holds it at the pin. The
east SRAMs' multiplexers happen to sit 2.5 to 3.0 um from their pins on
average, the west ones 16.9 to 33.4 um, with 52 to 91 of 128 over 20 um.

The SRAM clock is not the lever. The read side from ``u_sram_3`` has 537.6 ps
of setup slack, but the SRAM inputs' hold at FF is at +0.3 ps, so a later
SRAM clock needs more hold buffers on every input.

A move of those gates was tried and is not in the flow. Before the resizer,
every gate whose output goes only to one SRAM input, and every gate whose
output goes only to such a gate, was moved one micron into the row beside its
pin (2,165 gates), so that the long wire becomes the bus word's, which the
resizer buffers. We ran the resize and detailed-placement stages from r11's
global placement, with and without the move, in one session at SS with
placement parasitics and ideal clocks (the flow's own scripts, r11's
constraints):

==========  ===================  ===================  ==================  ==================
SRAM        NAND distance (um)   over 20 um           worst ``wd_in``     worst ``wd_in``
            without / with       without / with       without (ps)        with (ps)
==========  ===================  ===================  ==================  ==================
0           17.1 / 3.2           51 / 0               242.4               256.0
1           16.9 / 3.3           62 / 0               328.2               310.3
2           33.4 / 3.5           91 / 0               171.7               209.1
3           30.3 / 3.2           77 / 0               106.7               132.1
4           2.5 / 2.6            0 / 0                281.7               287.4
5           2.7 / 2.9            0 / 0                327.2               326.4
6           3.0 / 3.0            0 / 0                208.2               206.1
7           3.0 / 2.6            0 / 0                186.6               130.2
==========  ===================  ===================  ==================  ==================

``u_sram_3``'s path then has a BUFx16f crossing to the west and a NAND2x1
with 0.6 fF (arrival 683.1 to 631.6 ps). ``u_sram_7`` lost 56 ps, because its
branch shares the bus word's tree that global placement built for the old
positions, which now also runs west. Taking those trees out and letting the
resizer build them again gave 2,402 buffers and a design slack of 3.6 ps, so
that was dropped too. Through the tree and global routing (next section) the
move took the worst ``wd_in`` slack to +72.0 ps, but in that run hold repair
could not fix ``row_ready`` into ``u_row_join.row_last`` (-62.4 ps at FF,
RSZ-0064). The run with the flow as it was before these changes stopped on
the same endpoint (-71.4 ps), and the run with the slew limit alone fixed it,
so the miss follows the tree at the row join (the port register skew of
r11) rather than the move. The move is left out until a routed run shows its
gain once extracted.

Flow from r11's global placement to global routing
--------------------------------------------------

We ran the flow's own stages (resize, detailed placement, tree, global
routing, 2 threads) from copies of r11's global placement, with r11's tile
views, in three variants. The floorplan's SDC of the first two was given the
slew limit, as the floorplan stage now writes it. The table reads each
result in one session at SS (setup, slew) or FF (hold) with global-route
parasitics, as r11's own global-route database reads in the same session:

==================================  ============  ============  ============  ==============
at global routing                   r11           main          slew limit    limit and move
==================================  ============  ============  ============  ==============
worst setup, SS (ps)                -6.67         +0.34         +0.06         -0.36
worst ``wd_in`` (ps), ``u_sram_3``  -6.7          +30.8         +14.5         +72.0
pins over 0.256 ns / 0.32 ns        43 / 14       34 / 10       0 / 0         0 / 0
``_44804_/Y``, ``_43419_/B`` (ns)   0.269, 0.215  0.269, 0.205  0.079, 0.205  0.078, 0.058
worst hold, FF (ps)                 +15.0         -71.4 (1)     +10.1         -59.4
hold buffers at global routing      66            19 (stopped)  471           6 (stopped)
==================================  ============  ============  ============  ==============

"main" is the same run with the flow as it was before these changes (no
slew limit in the flow, no move), which separates them from the flow's other
changes since r11 (the 5 ps input hold margin among them). (1) is the flow's
own figure at the end of its hold repair (RSZ-0064); the others in that row
are read in the FF session. The ``wd_in`` slack moves by about 20 ps between
runs whose trees differ, so only the move's gain stands out.

Not run
-------

- No database was routed or signed off with the fixes. The drop figures come
  from sign-off's ``power`` and ``ir`` on r11's routed database with the grid
  rebuilt; the slew and setup figures are estimates at global routing, which
  r11 read 46 ps optimistic on the ``wd_in`` path.
- The new via stacks at the SRAM edges have not been through DRC.
- The flow runs above start from r11's global placement, whose own
  timing-driven repair ran without the slew limit. A clean build runs it with
  the limit.
