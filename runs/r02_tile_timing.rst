r02: tile timing rework
=======================

Each change was judged on the synthesized netlist first and then placed with
the project's flow (8 threads), in runs of its own folder:

=======  ================================================  ==========  ==========  ==========
run      RTL                                               floorplan   placed WNS  placed TNS
=======  ================================================  ==========  ==========  ==========
flow0    first tile                                        -95 ps      -247.6 ps   -440 ns
flow2    table as a shifting queue, Booth products         -87 ps      -204.6 ps   -570 ns
flow3    entry stage split in two                          -22 ps      -187.1 ps   -614 ns
flow6    operand muxes out of the products, offset at      +1.7 ps     -126.8 ps   -373 ns
         preparation, staging pointer copies
=======  ================================================  ==========  ==========  ==========

The table now shifts towards a fixed head register, so its read needs no
multiplexer, and even slots store their entry inverted, which saves about
1,250 inverters behind the flops. The entry stage is split into read and
setup, which uses the one cycle of spare latency: ``frag_valid`` now comes 7
cycles after the read of a row's last entry, and ``row_valid`` 9. The end-area
products are radix-4 Booth with carry-save outputs. The frame time stayed at
28,800 cycles and the error study measured 0.480 x 2^-11 against the bound of
2^-11.

The placed worst paths of flow6 (with ``scan_en`` held low the TNS is -97.6 ns):

::

   g_group[3].g_column[7].u_column.code_q[6]/D        -126.81   broadcast of the edge areas to 64 columns, 3-input add
   u_staging.g_entry[5].payload[47]/SE                -122.89   scan_en at speed with a 533 ps input budget
   rst_n to the synchronous resets                      -88     rst_n not registered on entry
   preparation quotient                                 -85
   crossing-height product                              -60

Left for the next round: registered copies of the edge areas per column
group, pre-decoded edge states, a registered ``rst_n`` and ``scan_en`` in the
tile, and a carry-save quotient. Placement adds 100 to 150 ps on the
high-fanout nets, and the flow does not yet repair timing after placement.
