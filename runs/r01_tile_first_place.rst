r01: first placement of the tile
================================

The first full-size tile went through the flow to detailed placement with scan
flops swapped in and chains stitched (``make tile``, 8 threads). Synthesis gave
62,203 cells and 8,015 um2, well above the planned 26,000 cells. The outline
came to a square core at 58% starting utilization, and placement ended at 64%.

::

   detailed place report_wns    wns max -257.09
   detailed place report_tns    tns max -841138.69

About a quarter of the period was missing on every stage type at once. Stand-
alone STA on the synthesized netlist showed five stages near -220 ps: the table
read, the crossing-height and end-area products, the column code and the
preparation's interpolation. Two causes were found:

- ABC's area recovery relaxes every path up to the depth of its own worst
  path, and on the way turns prefix adders into carry chains. Shortening the
  deepest logic therefore helps every stage.
- The 16:1 table read and the array multipliers were the deepest logic.

The fix went into the RTL (r02). The tile's ``rst_n`` was also seen entering
unregistered with a 60% input budget and fanning out to every reset flop; it
is still open.
