r03: first placement of the top
===============================

The top was synthesized with the tile as a macro (its abstract and per-corner
Liberty from the tile's placed database) and placed on the designed floorplan:
two columns of four tiles, the eight SRAMs in the spine facing their tiles
across a 10 um feeder strip, the front end at the north end and the row join at
the south end. The outline follows from the tile's size and the top's own
cells:

::

   outline: 6142 um2 of cells with scan flops, centre strip 20.3 um, core 323.14 x 505.71 um
   detailed place report_wns    wns max -56.23
   detailed place report_tns    tns max -21824.22

The floorplan check passed the channels (2.18 um, at most 12), keep-outs, pin
sides, the reserved M7 share (1672 tracks, 0.333 of the outline, widest band
4.16 um) and the M7 via distance over every tile (4.67 um, at most 5). It
failed the chain length: the six core chains of the top's own logic hold 1,243
flops each, over the plan's 1,000, because the top's own logic is 40,400 cells
instead of 17,000. Two more scan ports are needed.

An earlier placement of the top, with an earlier tile abstract and an earlier
version of the constraints, had read -421 ps. Which change made the
difference was not isolated.
