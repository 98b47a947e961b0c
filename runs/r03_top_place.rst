r03: first placement of the top
===============================

The top was synthesized with the tile as a macro (its abstract and per-corner
Liberty from the placed database of the tile as it stood before r02's last
changes) and placed on the designed floorplan:
two columns of four tiles, the eight SRAMs in the spine facing their tiles
across a 10 um feeder strip, the front end at the north end and the row join at
the south end. The outline follows from the tile's size and the top's own
cells:

::

   outline: 6142 um2 of cells with scan flops, centre strip 20.3 um, core 323.14 x 505.71 um
   detailed place report_wns    wns max -134.92
   detailed place report_tns    tns max -72958.53

The worst paths are ``scan_en`` into every scan flop's SE pin, the tiles'
``scan_en`` pins and the clock gates' test enables, at -135 ps: the flow times
scan enable at full speed, as intended, so that shift paths get hold repair.
The worst functional paths are the binner's word bus to a feeder's compare
(``u_binner.bus_word[116]`` to ``u_feeder_4.placed``, -25 ps) and the ingress
read pointer to the parser (-2 ps). Global placement stopped on divergence at
an overflow of 0.173, just over its congestion target, which global routing
must be watched for. Placement follows the data flow: the ingress sits at 96%
of the height, the parser at 87%, the clipper and splitter at 50 to 59%, and
the row join at 16%.

The floorplan check passed the channels (2.18 um, at most 12), keep-outs, pin
sides, the reserved M7 share (1672 tracks, 0.333 of the outline, widest band
4.16 um) and the M7 via distance over every tile (4.67 um, at most 5). It
failed the chain length: the six core chains of the top's own logic hold 1,243
flops each, over the plan's 1,000, because the top's own logic is 40,400 cells
instead of 17,000. Two more scan ports are needed.

An earlier placement read -421 ps on ``scan_mode`` to ``s_axis_tready``, a
path between the clocks that cannot occur in use. ``scan_mode`` now has case
analysis 0 in the functional constraints.
