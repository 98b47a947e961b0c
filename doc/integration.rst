groningen-rast integration notes
================================

``rast_top`` is one hard macro per 512-column stripe. It holds eight hardened
``rast_tile`` instances and eight ``fakeram_256x128`` SRAMs, routes to M7 and
carries its supplies on an M8 and M9 mesh. These notes give what the chip team
needs to place, route, time and power it. The ports' behaviour is in the
interface specification (``doc/interface.rst``), and the views are built by
``make views`` (below).

Figures name the run that made them. r09 is the last full build of both
levels. The top's timing, power and drop figures rest on the tile's timing
views and on the SRAM's typical-only model, so they are estimates.

Outline and pins
----------------

========================  ==============================  ==============================
quantity                  ``rast_top``                    ``rast_tile``
========================  ==============================  ==============================
die                       328.158 x 511.110 um            124.902 x 125.010 um
routing layers            M1 to M7                        M1 to M6
supply pins               M9, VDD and VSS                 M6, VDD and VSS
signal pins               M5, north and south edges       M4, east edge (as drawn)
pin shape                 0.024 x 0.240 um, on M5 tracks  0.240 x 0.024 um, on M4 tracks
========================  ==============================  ==============================

The top's signal pins lie over the spine, between x = 129.084 and 199.116 um
from the die's west edge, each bus in bit order from west to east. Ingress and
the chain inputs enter at the north edge, beside the front end. Rows, status
and the chain outputs leave at the south edge, beside the row join, with
``row_data[255:0]`` west of the handshake and status pins and
``row_data[511:256]`` east of them, so that each tile column's part of the row
lies on its own side.

======  =====  =====================================================================  ==============
edge    pins   order, west to east                                                    mean pitch
======  =====  =====================================================================  ==============
north   211    ``scan_in[0:36]``, ``clk``, ``rst_n``, ``fab_clk``, ``fab_rst_n``,      0.334 um
               ``s_axis_tdata[0:127]``, ``s_axis_tvalid``, ``s_axis_tlast``,
               ``s_axis_tready``, ``scan_en``, ``scan_mode``, ``scan_in[37:73]``
south   608    ``scan_out[0:36]``, ``row_data[0:255]``, ``row_valid``, ``row_last``,   0.115 um
               ``row_ready``, ``sts_busy``, ``sts_packet_error``,
               ``sts_warp_overflow``, ``sts_bin_overflow[0:7]``,
               ``sts_aet_overflow[0:7]``, ``row_data[256:511]``, ``scan_out[37:73]``
======  =====  =====================================================================  ==============

Each tile's 246 pins lie on its east edge between y = 1.068 and 123.948 um,
about 0.50 um apart, from ``cfg_frame`` at the north to ``scan_out[0]`` at the
south. West tiles are placed R0 and east tiles MY, so every tile's pins face
the spine. This matters only inside the top.

Reserved M7 bands
-----------------

A third of the M7 tracks over the whole outline is left to the chip's router
for the other stripes' row buses. The bands run over the full height of the
die (y = 0 to 511.110 um) and lie over the two tile columns, 15 on each side
of the spine. The top routes no signal and no strap in them, and its abstract
holds no M7 shape in them (``make views`` checks this).

====  ===============  ====  =================  ====  =================
band  x (um)           band  x (um)             band  x (um)
====  ===============  ====  =================  ====  =================
1     2.160 - 4.080    11    89.392 - 93.296    21    243.760 - 247.664
2     9.072 - 13.040   12    98.352 - 102.256   22    252.656 - 256.560
3     18.032 - 21.936  13    107.248 - 111.152  23    261.616 - 265.520
4     26.992 - 30.896  14    116.208 - 120.112  24    270.512 - 274.416
5     35.888 - 39.792  15    125.040 - 127.024  25    279.408 - 283.312
6     44.784 - 48.688  16    201.136 - 203.056  26    288.368 - 292.272
7     53.744 - 57.648  17    208.048 - 211.952  27    297.264 - 301.168
8     62.640 - 66.544  18    217.008 - 220.912  28    306.224 - 310.128
9     71.600 - 75.504  19    225.904 - 229.808  29    315.120 - 319.024
10    80.496 - 84.400  20    234.800 - 238.704  30    323.952 - 325.936
====  ===============  ====  =================  ====  =================

The inner bands are 3.904 um wide (3.968 um for band 2) and the four bands
at the tile columns' edges about 1.95 um. ``make check-floorplan-final`` holds
the share at one third (0.333 in r09) and the widest band under 8 um.

Power
-----

The supply pins are the top's M9 straps: 16 for VDD and 16 for VSS, 1.6 um
wide, over the full height, 20 um apart for each net. VSS straps are centred at
x = 7.16 + 20 k um and VDD straps at x = 10.36 + 20 k um (k = 0 to 15). M8
straps of the same width and pitch cross them, and M7 straps between the bands
take the supply down to the tiles' M6 straps and the spine's grid. The chip
connects to M9 only.

The static drop allowed on each rail is 3% of the supply, shared between the
levels because their drops add:

=======  ======  =======================  ===================================
level    share   drop                     run
=======  ======  =======================  ===================================
tile     1.0%    0.46% (2.9 mV)           r09
top      2.0%    1.36% (8.6 mV)           r11 with the grid rebuilt, estimate
=======  ======  =======================  ===================================

The top's figure takes each SRAM at 5 mW, an estimate from its abstract
model, and the tiles at their own sign-off power (19.1 mW each in r11). It is
the drop on VSS of r11's routed top with its grid rebuilt by the current
script; r11 as built read 2.97%, with one rail beside an SRAM cut off from the
straps.
Sign-off feeds the top's grid at its M9 straps, so the two shares cover the
macro from its M9 pins down, and the chip's drop up to those pins is the
chip's own.

Clocks and resets
-----------------

=============  =========  ==================  ======================================  ===
clock port     period     relation            mean insertion to the registers at SS   run
=============  =========  ==================  ======================================  ===
``clk``        888.9 ps   core                522.8 ps (top), 312.6 ps inside a tile   r09
``fab_clk``    2.0 ns     asynchronous        in the timing view's arcs               r09
both, shift    10 ns      scan shift mode
=============  =========  ==================  ======================================  ===

The timing views give the insertion as clock tree path arcs on the clock
pins, which a timer uses when the clock is propagated. They were written with
a source latency of zero and no driving cell on any port, so the chip adds
only its own latency up to each clock pin and its own drivers' delay at the
inputs. The arcs are scalar: each input is characterized at a 16 ps
transition, the edge of the constraints' driving buffer at SS. Setup uncertainty is 27 ps and hold
uncertainty 8 ps in both modes. Inside the top, the tiles' clock pins carry
29 ps more for setup and 14 ps more for hold, the OCV derate that the tiles'
own timing views leave out of their input checks (flat timing of r24).

``rst_n`` and ``fab_rst_n`` are active low. Each asserts asynchronously and is
released through a two-flop synchronizer in its own domain, so the chip may
release them at any time. Each must stay low for at least two cycles of its
own clock. Only their wire delay to the synchronizers is
bounded, to 888.9 ps without clock latency. The back end and the tiles leave
reset up to five core cycles after the core synchronizer releases, and the
first packet is accepted when ``s_axis_tready`` rises, about 2 ``clk`` and
3 ``fab_clk`` cycles after the later of the two releases. ``scan_mode`` holds
both synchronizers inactive in test mode.

Port timing budgets
-------------------

Budgets are the delays outside the macro, counted from the mean clock arrival
at the macro's registers. The minimum delay is 0 for every port.

=====================================================  ===  ===========  ===================  =========================
ports                                                  dir  clock        func (ps)            shift (ps)
=====================================================  ===  ===========  ===================  =========================
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``  in   ``fab_clk``  1000                 2000
``s_axis_tready``                                      out  ``fab_clk``  1000                 2000
``row_ready``                                          in   ``clk``      360                  2000
``row_data``, ``row_valid``, ``row_last``              out  ``clk``      360                  2000
``sts_*``                                              out  ``clk``      360                  2000
``scan_in[71:0]``, ``scan_en``                         in   ``clk``      177.8                2000 (``scan_en`` held 1)
``scan_out[71:0]``                                     out  ``clk``      177.8                2000
``scan_in[73:72]``                                     in   ``fab_clk``  400                  2000
``scan_out[73:72]``                                    out  ``fab_clk``  400                  2000
``rst_n``, ``fab_rst_n``                               in   none         888.9 wire, no hold  888.9 wire, no hold
``scan_mode``                                          in   none         held 0               held 1
=====================================================  ===  ===========  ===================  =========================

In functional sign-off ``scan_en`` is held 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see 10 fF. Inside the
top every tile port gets 40% of the period (355.6 ps) and its outside 60%.

Scan
----

=========================  ======  ==============  ===========  ================
chain ports                chains  flops a chain   clock        logic
=========================  ======  ==============  ===========  ================
``[8t+7:8t]``, t = 0..7    64      1,063 or 1,064  ``clk``      tile ``t``
``[71:64]``                8       942 or 943      ``clk``      the top's core
``[73:72]``                2       525 or 526      ``fab_clk``  the top's fabric
=========================  ======  ==============  ===========  ================

Figures are from r09. Each chain lies in one clock domain and never crosses a
tile boundary. Scan flops have only an inverted output, so every chain inverts
at each flop. ``scan_en`` is registered once in each domain, so shifting
starts on the second rising edge after it rises (``doc/interface.rst``). The
order of the flops on a chain follows placement: chains are stitched by
location after global placement and again leaf by leaf after the clock tree,
and the flow lists each chain's order in its ``scan_chains_cts.rpt`` report.
The reset synchronizers are on no chain.

The SRAM model
--------------

The SRAMs are the platform's ``fakeram_256x128``: an abstract LEF, a
typical-only Liberty and no layout. The top's GDS therefore holds an empty
cell for each, which the chip replaces with the real macro. Timing is signed
off with that one view at every corner, derated by 10% early and late, and its
power is taken as 5 mW. Every timing, power and drop figure that rests on it
is an estimate until the real macro's views are read.

What the abstracts leave out
----------------------------

- The LEF abstracts carry no antenna data. Nets that the chip routes into the
  top's pins must be checked for antennas against the chip's own rules.
- The top's LEF gives its own shapes on each layer, not a covering
  obstruction, so that the reserved bands stay free. The chip's router may use
  free tracks elsewhere on M7 only where the obstructions allow.
- The timing views describe the ports only: setup and hold at inputs, clock to
  output, and none of the paths inside. They carry no power tables.
- The setup and hold arcs at the inputs hold no OCV derate. Timed without
  derates, the top's view agrees with its netlist on the ingress ports within
  1.5 ps, and against the netlist with the 5% derates it is 12 to 16 ps
  optimistic on them (r09 after the Vt trial). The chip must allow for the
  derate of the paths inside the macro at its inputs.
- The timing views hold the functional mode's arcs only. Shift mode (10 ns,
  2 ns budgets) has no view, and its constraints serve to time the netlist.
- The SRAMs' layout, as above.

Views
-----

``make views`` writes these files for each level into ``build/views/LEVEL/``
from the level's final database, after the Vt recovery stage. They are build
outputs and never committed.

==============================  ===================================================
file                            contents
==============================  ===================================================
``LEVEL.gds``                   layout, the final GDS (the top's with the tiles')
``LEVEL.lef``                   abstract
``LEVEL_slow.lib``              timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``           timing view at TT
``LEVEL_fast.lib``              timing view at FF
``LEVEL.v``                     scan-inserted netlist, without fillers, decaps and taps
``LEVEL_supply.v``              the same with supply pins
``LEVEL_slow.spef`` and so on   parasitics for each corner (ASAP7's rules hold one
                                model, so the three are one extraction)
``LEVEL_func.sdc``              functional constraints, as sign-off reads them
``LEVEL_shift.sdc``             shift-mode constraints, as sign-off reads them
==============================  ===================================================

Each timing view is written in a session of its own corner, so that the fast
view does not get the slow corner's clock-to-output. Two checks run with the
target:

- The top's LEF is read back against the reserved bands of its final database
  and fails on any M7 shape inside one. It passes on the views of r09 after
  the Vt trial, and it failed on a copy with one M7 obstruction added in a
  band, and on an abstract written with the top's routing obstructions still
  in the database (42 rectangles in bands).
- The top's slow timing view is timed in a wrapper, and its netlist with its
  SPEF, from five input ports to their registers at SS with propagated clocks
  and no derates. Setup and hold slack must agree within 5 ps.

============================  ===============  =============  ===========
port                          setup netlist    setup view     difference
============================  ===============  =============  ===========
``s_axis_tdata[0]``           1969.62          1968.34        1.28
``s_axis_tvalid``             1760.33          1758.82        1.51
``s_axis_tlast``              1984.60          1979.09        5.51
``row_ready``                 973.69           963.89         9.80
``scan_in[64]``               1215.71          1214.29        1.42
============================  ===============  =============  ===========

Hold differs by the same amounts in the other direction. The view gives each
clock one insertion, and a port whose registers are clocked away from it is
off by their offset: ``row_ready`` by 9.8 ps and ``s_axis_tlast`` by 5.5 ps,
over the 5 ps figure. The check therefore fails on r09's views, and the miss
stands open (figures in ps, r09 after the Vt trial).
