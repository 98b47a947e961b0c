r08: both levels to GDS and through sign-off
============================================

The frozen RTL (eb3af77) was run from a clean build with the flow of commit
af78812: the top's constraints give ``scan_en`` a budget in each clock, and the
tile's global router derates each layer on its own. Synthesis, outlines,
placement and the tile's tree came out exactly as in r07, since nothing ahead
of global routing changed for the tile. The tile ran on 12 threads, the top on
4 and then 13.

Tile routing
------------

On the placed tile the router kept its wiring low: 47% of the M2 tracks and
41% of M3 at the platform's flat 25% derating, against 6% and 4% of M5 and M6.
r07's tile (17% flat) took about 38 minutes for its first iteration of
detailed routing and about an hour for its second. Global routes of the placed tile with four settings (12 to 35 s each):

=========================================  =========  =========  ==========
derating M2 / M3 / M4 / M5 / M6            M2 demand  M5 demand  overflow
=========================================  =========  =========  ==========
0.25 flat (platform)                       175,885    23,491     none
0.45 / 0.30 / 0.15 / 0.15 / 0.15           141,647    31,531     none
0.55 / 0.45 / 0.20 / 0.10 / 0.10           119,335    61,127     none
0.65 / 0.50 / 0.30 / 0.10 / 0.10 (kept)    99,493     66,271     none
=========================================  =========  =========  ==========

With the last setting the tile after its tree still routed with no overflow
(36% of the reduced track supply), and detailed routing went much faster:

==========================  ===========================  ========================
                            r07 (17% flat)               r08 (per layer)
==========================  ===========================  ========================
violations by iteration     26,963, 4,271, (cut)         18,569, 2,381, 1,580, 48, 2, 2, 0
first iteration             about 38 min                 16.5 min
whole detailed route        not finished                 1 h 12 min, 24.7 GB peak
antenna violations                                       none
==========================  ===========================  ========================

Setup after global routing and repair improved too, from -73.5 ps (TNS
-20.9 ns) to -65.4 ps (TNS -8.9 ns, 551 endpoints), worst on the table slots'
clock gate enables; repair added 249 hold buffers.

Top
---

Placed with the tile's placed views, the top gave -143.1 ps (TNS -0.49 ns),
worst on the binner's word bus into the farthest feeder's compare, as in r07.
Once the tile's tree views were written, make built the top again from
synthesis against them, since its libraries had changed. After the tree and
repair, -27.2 ps remained on three row-join clock gate enables with 5,100 hold
buffers (r07: 6,078); after global routing (no overflow, 19% of the M2 to M7
tracks) -39.7 ps on five endpoints (TNS -0.08 ns) and 365 more hold buffers.
``scan_en`` into ``scan_en_fab_q``, r07's worst at -49.6 ps, is now timed in
``fab_clk`` and no longer shows.

Detailed routing of the top was first started on 4 threads beside the tile's.
The two together exhausted the machine's memory, and the kernel stopped the
top's at 80% of its first iteration after 54 minutes (20.3 GB)::

   Out of memory: Killed process 8383 (openroad.bin) ... anon-rss:19960092kB ... oom_score_adj:800

Started again alone on 13 threads from the same global route, it took
52 minutes at 26.7 GB (13,418, 1,644, 985, 23, 6, 5, 5, 0 violations), with
no antenna violations. The top's tree and routing used the tile's views from
its tree database; the final report, GDS and sign-off use the views of the
routed tile, each corner written in a session of its own.

Clock trees
-----------

::

   tile clk: 8511 registers, insertion min 273.7 P1 275.6 mean 309.9 P99 352.5 max 358.8 ps, skew P1-P99 76.9 ps
   top  clk: 7463 registers, insertion min 576.3 P1 578.1 mean 618.7 P99 659.3 max 731.7 ps, skew P1-P99 81.3 ps
   top  fab_clk: 1056 registers, insertion 218.8 to 252.3 ps, skew P1-P99 32.0 ps
   u_tile_0 .. u_tile_7: pins 288.7 to 300.8 ps, flops 617.5 to 629.5 ps

Tile sign-off
-------------

The first ``signoff run`` of the tile found that its configuration lacked the
SRAM that the top's bench instantiates around the tile, so the bench,
coverage, mutants, gate-level, power and drop checks could not build, and that
bits 10:0 of ``feed_data`` (zero in both bin word formats) were unlisted unread
inputs. Both were fixed in the configuration (commit 5431b44). Its routing
check was stopped by the kernel for memory while the top's detailed routing
ran. The run's other findings:

::

   FAIL  slack  setup/func/SS: -0.05381 ns, u_staging.g_slice[3].pointer_copy[1] to u_table.g_slot[1].u_gate.u_icg/ENA; 275 of 25702 endpoints miss, by 3.951 ns in all
                output_setup/func/SS: -0.006775 ns, g_group[7].g_column[5].u_column.code_q[9] to scan_out[4]
                hold/func/FF and hold/shift/FF: -0.000176 ns, cfg_offset[3] to offset[3]
   FAIL  electrical  slew/func/SS: 152 pins over; worst u_table.g_slot[14].stored[10]/SE 0.4038 ns (at most 0.32)
   FAIL  clocks  port_skew/func/SS/clk: 0.050733 ns (at most 0.044445), frag_valid at 0.3633, mean 0.3126; 36 of 231 port registers over
   PASS  lvs, drc (36 of 169 windows), equiv, rtl, crossings, grid, placement, parasitics, corners, sdc, constrained, exceptions

The slew misses are the scan enable's leaf nets in the table, whose routed
wire is longer than placement estimated. The port registers' skew follows from
the tree's 77 ps spread, against the specification's 5% of the period.

The tile's bench then ran all twelve runs, like the top's, since coverage had
counted only the workload run (86.1% of branches). The second full run
(``--record``) passed 21 groups, among them bench, coverage, gatesim, equiv,
rtl, crossings, lvs, drc, power (19.2 mW) and IR drop (0.46%, 2.9 mV); its
routing check was again stopped for memory and passed alone. It failed on
slack, electrical and clocks as above, and on the tile's own mutant draw,
which catches 24 of 30 (85% needed) and 15 of 20 in control. The top's draw,
which covers the tiles' RTL too, still catches 26 of 30 and 18 of 20.

Top sign-off
------------

The first full run of the top (``--record``) found:

::

   FAIL  grid        2226 supply pins are on no net of their kind: clkbuf_leaf_135_clk_regs/VDD ...
   ERROR ir          the current of clkbuf_leaf_135_clk_regs ... and 1110 more cannot be counted
   FAIL  crossings   4540 crossings with no [[crossing]] entry
   FAIL  equiv       8509 of 8519 registers' next states differ from the synthesised netlist
   FAIL  exceptions  2 of 18 exceptions match no path in any mode (the scan_en false paths)
   FAIL  macros      lef/rast_tile: 12 differences from the LEF that the layout was made with
   FAIL  slack       setup/func/SS -7.6 ps, binner bus into u_feeder_4.placed; output -13.8 ps into row_data[6];
                     hold/func/FF -30.3 ps, u_tile_5/frag_data[32] to the row join, 294 endpoints
   FAIL  electrical  slew/func/SS: 91 pins over; worst place8765/A 0.4101 ns (at most 0.32)
   FAIL  clocks      port_skew/func/SS/clk: 0.10587 ns (at most 0.044445); slew/func/TT 150.98 ps (at most 60)
   FAIL  rtl         277 of 8555 registers' next states differ from the RTL
   PASS  bench, coverage, mutants, gatesim, routing, lvs, power, parasitics, corners, size, structure, sdc, constrained

Causes and fixes:

- The top's clock buffers and tile feeds are dont-touch, and global_connect
  skips dont-touch instances, so they were never tied to the supply nets. The
  flow now lifts the flag while it connects (``top_post_cts.tcl``), so a
  rebuild needs no further step. For r08, the same commands were run by hand
  on a copy of ``6_final.odb`` (1,113 instances connected, no change to its
  wiring or GDS), and the groups below were judged on that copy.
- The top had no ``[[crossing]]`` entries. The ingress FIFO's Gray pointers,
  its words and the resets now have theirs.
- Every scan flop's and clock gate's SE pin hangs on a registered scan enable,
  which equivalence left free. Holding those pins low, as the registered
  enables are in functional mode, proves all registers.
- The fab_clk budget of ``scan_en`` and its false paths are now the flow's
  only, since sign-off holds ``scan_en`` in both modes.
- The hold misses at FF and the LEF differences both come from building the
  top against the tile's tree-stage views: that tile's clock latency is above
  the routed tile's, so the top's tree clocks the row join late against the
  tiles' outputs. The next top is to be built from the routed tile's views.

The groups that these fixes touch were run again on the mended database
(``--only grid,ir,power,crossings,equiv,rtl,exceptions``): grid, crossings,
equiv, exceptions and power pass (228.8 mW at TT on the workload, 218.6 mW of it in the macros: the tiles at their own run's 19.2 mW each and the SRAMs' Liberty figures, so an estimate), and IR drop passes at 1.26% (7.9 mV) of the 2.0% allowed. rtl still
fails, on the feeder's start-row register that the RTL gained after r08's
layout, and on the warp's 256 coordinate registers, where synthesis left
``sum_target[3:6]`` and one multiplier row bit with no RTL partner; that part
is not yet examined. The levels check fails because the tile's run does not
pass.

Own checks
----------

On the final databases (``make checks`` with r08's work folder):

- scan shift, tile: 8 chains of 1,063 and 1,064 flops pass (routed netlist)
- scan shift, top: all 74 chains pass with two seeds on the routed netlists of both levels (64 tile chains of 1,063 and 1,064 flops, eight core chains, two fabric chains)
- Vt mix: tile SLVT 13.4%, RVT 44.1%; top SLVT 3.3%, RVT 42.9% (by area); pass
- final floorplan: all passed (reserved M7 0.333, widest band 3.90 um, no
  signal wire or via in the bands on 51,363 routed nets)
- flat timing, func at SS: setup -130.9 ps (TNS -30.1 ns), worst from
  ``scan_in[16]`` into a tile's table, and hold -21.5 ps on the tile outputs
  into the row join
- flat timing, func at FF: setup met (+81.7 ps), hold -41.6 ps (TNS -8.3 ns),
  worst from the tiles' mirror registers into the row join; inside the tiles
  hold keeps 6 ps or more
- four-state reset and both latencies pass on the RTL of d651387

A flat session took about 20 to 35 minutes at 620,000 leaf cells. The first
func-at-FF session was stopped by the kernel for memory while the sign-off
runs went on and was run again alone. The shift sessions and the tile-alone
sessions were not run in this pass, so ``make check-flat-timing`` has not
completed on r08.

Not done
--------

- The top was not rebuilt from the routed tile's views, which its hold misses
  at FF and the LEF differences call for.
- No ECO was run on either routed database for timing, slew or skew.
- The top's rtl mismatch on the warp's coordinate registers is not examined.
- Sign-off DRC ran on sampled windows (36 of 169 in the tile, 344 of 1,716 in
  the top), as the command does by default.
