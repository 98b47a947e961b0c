Scan modes: the functional mode's scan enables and test ports
=============================================================

r09's flat timing failed at SS in func on paths that the silicon never
exercises in functional operation: the top's 20% budget for ``scan_in``,
timed against the tiles' scan chains (-55.4 ps, ``scan_in[28]`` into
``u_tile_3``'s staging payload SI pin). The functional constraints held
``scan_en`` at 0, but that case analysis stops at the registers that drive the
SE pins (``scan_en_q`` in each tile, ``scan_en_core_q`` and ``scan_en_fab_q``
at the top), so every SE pin was free and both chains and scan ports were
timed at the core clock. The same cause gave the top's 63 SE endpoints among
its 111 setup misses, the output misses on ``scan_out`` at both levels (tile
-6.8 ps on ``scan_out[4]``, top -16.7 ps from ``u_tile_4/scan_out[3]`` to
``scan_out[35]``), and the top's hold miss on ``scan_in[65]`` in func.

We re-judged r09's databases (the tile's is r08's) with the new constraints,
without rebuilding anything.

Changes
-------

- In functional sign-off each scan enable register's output (QN, held at 1)
  is set by case analysis, and the top's constraints do the same to the
  tiles' registers when flat timing links the tile netlists. ``make
  check-scan-enable`` proves on the RTL, by k-induction over the ten
  registers' input cone, that each takes ``scan_en`` on every edge of its
  clock. A copy with ``scan_en_q <= scan_en & rst_n`` fails it in the base
  case at step 1.
- With SE constant, OpenSTA still timed every SI pin, because the scan flop's
  Liberty has one SI check without a ``when`` beside the two conditional
  ones. ``set_disable_timing -from CLK -to SI`` on the scan flops does what
  the conditions would.
- ``scan_out`` is false in func at both levels, and at the top so is every
  path through a tile's ``scan_in``, since the tile's views check it in every
  mode. The interface now says that ``scan_out`` is valid only in shift. The
  scan shift source stops if it reads ``scan_out`` with ``scan_en`` low (a
  copy that drops ``scan_en`` in cycle 50 stopped there), and the four-state
  reset run and the back end's bench no longer read it.
- All of this is sign-off only. The flow keeps scan enable free and both scan
  budgets, so that shift paths keep their hold repair.

The constraints were seen to remove the paths, at SS with r09's SPEF, before
and after (``report_checks``):

=====================================================  ============  ==========
path                                                   before        after
=====================================================  ============  ==========
tile, ``scan_in[4]`` to a staging flop's SI            +99.2 ps      no path
tile, through that flop's SE pin                       +375.2 ps     no path
tile, to ``scan_out[4]``                               -6.8 ps       no path
top, through the parser's ``coef_d[23]`` SE pin        -23.9 ps      no path
top, through ``u_tile_3/scan_in[4]`` (tile view)       +80.3 ps      no path
top, to ``scan_out[35]``                               -15.9 ps      no path
tile, SE arcs held constant by the case analysis       0             94,040
=====================================================  ============  ==========

Sign-off
--------

``signoff run signoff/NAME.toml --only timing -j 2``, each from a clean export
of its commit (118c74f before, bc2cb05 after) with links to r09's results. The
top's before is r09's own run: its report records the same hashes for both
SDC files and the same version of the command (1.6d), and the tile's run
before repeated r09's tile figures exactly.

======================================  ==================================  ==================================
tile, r08's database                    before                              after
======================================  ==================================  ==================================
setup, func SS                          -53.8 ps, 275 of 25,702 endpoints   -53.8 ps, 275 of 8,596 endpoints
output setup, func SS                   -6.8 ps (``scan_out[4]``)           +76.1 ps (``sts_aet_overflow``)
hold, func SS                           +18.3 ps (``scan_in[6]`` to SI)     +24.8 ps
hold, func and shift FF                 -0.2 ps (``cfg_offset[3]``)         -0.2 ps (``cfg_offset[3]``)
timed endpoints                         51,554                              34,440
exceptions, excepted endpoints          2, 0                                5, 8
sdc, constrained, exceptions            pass                                pass
======================================  ==================================  ==================================

======================================  ==================================  ==================================
top, r09's database                     before (r09)                        after
======================================  ==================================  ==================================
setup, func SS                          -30.6 ps, 111 of 28,286 endpoints   -30.6 ps, 48 of 10,969 endpoints
setup TNS, func SS                      -1.06 ns                            -0.57 ns
output setup, func SS                   -16.7 ps (``scan_out[35]``)         +69.2 ps (``sts_packet_error``)
hold, func FF                           -0.7 ps (``scan_in[65]``), -0.2     -0.2 ps (``u_sram_1`` ``addr_in[0]``)
hold, shift FF                          -0.7 ps, -0.2 ps                    -0.7 ps, -0.2 ps
timed endpoints                         57,801                              40,410
exceptions, excepted endpoints          16, 1,360                           20, 1,498
sdc, constrained, exceptions            pass                                pass
======================================  ==================================  ==================================

r09's second hold miss at FF was never a scan input: it is ``u_sram_1``'s
``addr_in[0]`` from its feeder (-0.175 ps, on the SRAM's typical-only model,
so an estimate), which remains in both modes. ``scan_in[65]`` into the
parser's SI pin (-0.683 ps) remains in shift, where it belongs.

Flat timing
-----------

``make check-flat-timing PHYS_THREADS=2`` from the export of bc2cb05, on r09's
netlists and extracted SPEF. Before is r09's run of the same script and
constraints.

==========  =============================  =============================
func        before (r09)                   after
==========  =============================  =============================
SS setup    -55.4 ps, TNS -30.57 ns        -47.9 ps, TNS -29.94 ns
SS cross    -55.4 ps (``scan_in[28]``)     +32.9 ps (``frag_valid``)
SS hold     +7.2 ps (``scan_in[6]``)       +24.9 ps
FF setup    +171.1 ps                      +185.2 ps
FF hold     -3.6 ps, TNS -8.4 ps           -2.1 ps, TNS -4.8 ps
==========  =============================  =============================

Shift is unchanged (SS +199.5 and +7.2 ps, FF +545.7 and -3.6 ps). What is
left agrees with sign-off: the worst setup is the tile's own table slot gate
enable (-47.9 ps flat, -53.8 ps alone), and the shift miss at FF is the same
``scan_in[65]`` path that the top's sign-off finds, 2.9 ps lower because the
flat mean arrival, which sets the port budget's reference, takes in the tiles'
flops. The func miss at FF is hold behind tile 6's inputs: ``feed_end``
-2.1 ps, ``rst_n`` -1.4 ps and ``cfg_offset[8]`` -1.1 ps, which the top's
sign-off reads through the tile's views at +13.2, +14.6 and +13.5 ps.

Hold margins at the ports
-------------------------

The flat check now pairs every register behind a tile input with the same
register in the tile alone (1,208 in func, 1,272 with the SI pins in shift).
At FF flat timing read up to 18.6 ps below the tile alone (tile 7's
``feed_data_q[107]``, +20.2 against +38.8 ps), and 6.1 to 8.4 ps below at the
three registers that miss. At SS it read no lower than the tile alone. Hold
between a tile's own registers read 0.1 to 0.8 ps higher flat than alone
(func FF 7.7 against 6.9 ps), not lower.

Both flows already repair hold with a 15 ps margin, and sign-off still found
the tile's inputs at -0.2 to +7 ps and the top's scan input at -0.7 ps. Each
flow now sets its inputs' minimum delay to minus ``RAST_INPUT_HOLD_MARGIN``:
20 ps in the tile, to cover the 18.6 ps, and 5 ps at the top, for its 2.9 ps.
Sign-off keeps the budget of 0. The top cannot take the tile inputs' share,
because its sign-off reads hold at tile 6's inputs about 15 ps above flat
timing. Neither margin has been through a build yet.

Other checks
------------

- ``make check-scan-enable``: proof passes (about 70 s), and fails on the copy
  with the gated register.
- ``make check-scan-tile``: 8 of 8 chains, both seeds, with the new
  assertion. ``make check-scan-top`` did not run: Verilator was killed
  (signal 9) after 20 minutes of building the top with its tiles, while the
  machine's memory was taken by other work, and it was not tried again.
- In the flat netlist the top's constraints find all eight tiles' scan enable
  registers, and a tile flop's SE pin reads constant 0.
- ``make check-xstate`` and ``make -C tests/top bench``: pass.
- ``signoff run --early`` passes sdc, constrained and exceptions on the
  tile's global placement (r08) and on the top's synthesized netlist with the
  tile's views (r09). CI's black-box form of the top's was not run.
- The flat summary fails as unparsed when a session log lacks its input hold
  lines.

Not run here: the signoff bench, gatesim and mutants (the bench's files are
unchanged), and the flows with the new margins. The first tile sign-off run
before was discarded, because its constraint audit read the SDC after it had
been edited.
