groningen-rast interface
========================

The rasterizer takes packets on a 128-bit AXI4-Stream ingress in the fabric
clock and gives one 512-bit row at a time to the mirror formatter in the core
clock. This document states what is seen at the ports of ``rast_top`` and of
``rast_tile``, fully enough to verify from. The arithmetic behind the rows is in
the specification (``doc/spec.rst``).

Top-level ports
---------------

=========================  ====  =========  =================================================
port                       dir   clock      meaning
=========================  ====  =========  =================================================
``clk``                    in               core clock, 1.125 GHz
``rst_n``                  in    async      core reset, active low
``fab_clk``                in               fabric clock, 500 MHz, asynchronous to ``clk``,
                                                may start after ``clk`` and may stop at any time
                                                (the core goes on with what it holds)
``fab_rst_n``              in    async      fabric reset, active low
``s_axis_tdata[127:0]``    in    fab_clk    packet beat
``s_axis_tvalid``          in    fab_clk    beat valid
``s_axis_tlast``           in    fab_clk    last beat of a packet
``s_axis_tready``          out   fab_clk    beat accepted when high with ``s_axis_tvalid``
``row_data[511:0]``        out   clk        mirror bits of one row, bit ``m`` is mirror ``m``
``row_valid``              out   clk        row valid
``row_last``               out   clk        the row is row 1599
``row_ready``              in    clk        formatter takes the row when high with ``row_valid``
``sts_busy``               out   clk        a frame is running
``sts_packet_error``       out   clk        sticky: a packet or record was malformed
``sts_warp_overflow``      out   clk        sticky: a warped vertex left the 32-bit range
``sts_bin_overflow[7:0]``  out   clk        sticky: a word for a full bin was dropped, per tile
``sts_aet_overflow[7:0]``  out   clk        sticky: a word beyond the table depth was dropped, per tile
``scan_en``                in    shift      scan shift enable, seen by the chains one cycle later
``scan_mode``              in    shift      test mode, holds the reset synchronizers inactive
                                                and has no other effect
``scan_in[73:0]``          in    shift      chain inputs: ``[63:0]`` tiles, ``[71:64]`` core, ``[73:72]`` fabric
``scan_out[73:0]``         out   shift      chain outputs, same order, valid only in shift
=========================  ====  =========  =================================================

A transfer happens on a rising edge of its clock when valid and ready are both
high. ``row_valid``, ``row_data`` and ``row_last`` hold while ``row_ready`` is
low.

Packets
-------

Every packet starts with a header beat whose bits ``[127:120]`` give its kind.
Fields not listed are zero and are ignored. Packets take effect strictly in
arrival order.

=====  ================  =====
kind   packet            beats
=====  ================  =====
0x01   trapezoid record  2
0x02   warp              2
0x03   frame             1
0x04   bin clear         1
0x05   status clear      1
=====  ================  =====

=============  ======  =========  ==============================================
packet         beat    bits       field
=============  ======  =========  ==============================================
trapezoid      0       63:32      ``y_top``, signed, substrate units (1/64 um)
trapezoid      0       31:0       ``y_bot``
trapezoid      1       127:96     ``x_tl``, top left x
trapezoid      1       95:64      ``x_tr``, top right x
trapezoid      1       63:32      ``x_bl``, bottom left x
trapezoid      1       31:0       ``x_br``, bottom right x
warp           0       95:64      ``a``, Q8.24
warp           0       63:32      ``b``
warp           0       31:0       ``c``
warp           1       127:96     ``d``
warp           1       95:64      ``e``
warp           1       63:32      ``f``
frame          0       41:32      threshold, 0 to 1023 (1/1024 of a cell)
frame          0       31:0       stage offset, signed, 1/4096 column
=============  ======  =========  ==============================================

- A trapezoid record is warped, clipped and filed into the bins of every tile
  that it can touch (``doc/spec.rst``).
- A warp packet sets the coefficients for the records after it.
- A frame packet starts a frame with its threshold and stage offset. An offset
  beyond plus or minus 8 columns (32768) is clamped to that bound and sets
  ``sts_packet_error``.
- A bin clear empties all eight bins.
- A status clear clears the sticky ``sts_*`` flags, including those of the
  tiles.
- A packet of an unknown kind, or whose ``s_axis_tlast`` does not come on its
  last beat, is discarded up to and including the beat with ``s_axis_tlast``
  and sets ``sts_packet_error``. A beat with ``s_axis_tlast`` always ends a
  packet.

Frames and loads
----------------

A frame replays every bin from its first word and gives rows 0 to 1599 in
order, each exactly once. ``sts_busy`` rises when the frame starts, once every
earlier word is written, and falls when row 1599 has been transferred. Between
two frames it is low for at least one cycle.

The SRAMs have one port, so bins are written only between frames. Where
requests meet, the outcome is:

==========================================  ===========================================
case                                        outcome
==========================================  ===========================================
record arrives during a frame               it waits in the front end, with later
                                            packets behind it, until the frame ends.
                                            Its ``sts_warp_overflow`` may rise before
                                            the frame ends, ``sts_bin_overflow`` only
                                            after it.
frame packet during a frame                 waits until the running frame ends
frame packet while a load is in progress    waits until every earlier word is written
warp packet during a frame or a load        takes effect for the records after it;
                                            records before it keep the old coefficients
bin clear during a frame                    waits until the frame ends
status clear during a frame                 waits until the frame ends, so flags
                                            set during the frame are cleared too.
                                            Flags set by packets that arrive after it
                                            are kept.
malformed packet during a frame             ``sts_packet_error`` may rise before or
                                            after the frame ends (the order is free)
full bin (256 words)                        the word is dropped, ``sts_bin_overflow[t]``
more than 16 entries in one row of a tile   the words beyond 16 that start in that row
                                            are dropped in bin order,
                                            ``sts_aet_overflow[t]``
formatter holds ``row_ready`` low           the join stops, the tiles stop at their next
                                            row start, no row is lost or repeated
==========================================  ===========================================

While the front end waits, ``s_axis_tready`` falls once the ingress FIFO is
full. A pattern change therefore delays the next frame by its load time, which
the host must allow for. Load times are measured by the testbench and given in
the run records.

Resets
------

==========================  =======================================================
event                       effect
==========================  =======================================================
``rst_n`` low               Every core register is reset: bins empty, warp back to
                            its reset value, threshold 512, offset 0, status
                            clear, frame stopped. ``s_axis_tready`` falls as
                            soon as either reset asserts and ``row_valid`` at
                            the first ``clk`` edge after ``rst_n`` falls, and
                            both stay low until the synchronizer releases. The
                            ingress FIFO is flushed on both sides. If the host
                            was in the middle of a packet, the write side keeps
                            accepting and discarding its beats up to
                            ``s_axis_tlast``, without setting a flag, so the
                            first beat after that is taken as a header.
``fab_rst_n`` low           The fabric side is reset, the ingress FIFO is flushed
                            on both sides and the parser discards the partial
                            packet it held. ``s_axis_tready`` is low during the
                            reset. A running frame and the bins are not
                            affected, and a load in progress finishes the records
                            already parsed. Packets still in the ingress FIFO are
                            lost, and every packet already parsed takes effect
                            once.
both                        As ``rst_n``, and the write side starts at a packet
                            boundary.
==========================  =======================================================

``rst_n`` must stay low for at least two ``clk`` cycles, and ``fab_rst_n`` for
at least two ``fab_clk`` cycles.

A port never accepts a transfer while the logic behind it is in reset. The
first packet may be sent in the first cycle after a reset ends: it is accepted
when ``s_axis_tready`` rises, about 2 ``clk`` and 3 ``fab_clk`` cycles
after the later of the two sides leaves reset. The top's back end and the tiles leave reset up
to five core cycles after the core reset synchronizer releases, back end last,
so that no fragment or credit from before the reset reaches a released unit.

Scan
----

In test mode ``scan_mode`` is held high, which keeps both reset synchronizers
inactive, and both clocks run at the shift period. Every chain lies in one
clock domain:

=====================  ======  =========  ===========================================
chain ports            chains  clock      logic
=====================  ======  =========  ===========================================
``[8t+7:8t]``          8       clk        tile ``t``
``[71:64]``            8       clk        the top's core logic
``[73:72]``            2       fab_clk    the top's fabric logic (ingress write side)
=====================  ======  =========  ===========================================

``scan_en`` is registered once in each tile and once in each of the top's two
domains before it reaches the scan flops and the clock gates' test enables.
Every chain therefore sees it exactly one rising edge of its clock late. The
edge that first samples ``scan_en`` high is still a capture edge, and shifting
starts on the second rising edge after ``scan_en`` rises. Likewise the edge
that first samples ``scan_en`` low is still a shift edge, and the one after it
captures. A test pattern is thus applied with ``scan_en`` moved one cycle
earlier than for an unregistered enable, in both directions.

``scan_out`` is valid only in shift, where it is timed against the 10 ns shift
clock. In functional operation each bit follows the last flop of its chain at
the core clock with no timing guarantee, and must not be read.

Tile ports
----------

Every tile port is registered on both sides of the boundary.

=========================  ====  ==================================================
port                       dir   meaning
=========================  ====  ==================================================
``clk``                    in    core clock
``rst_n``                  in    synchronous reset from the top, active low, held low
                                 for at least two cycles
``feed_valid``             in    a bin word or the end of the bin
``feed_end``               in    with ``feed_valid``: end of the bin, no word
``feed_data[127:0]``       in    bin word
``feed_credit``            out   one staging entry freed, a word's or the end marker's
``cfg_frame``              in    one-cycle pulse: frame start, the first feed word
                                 may follow it by one cycle
``cfg_threshold[9:0]``     in    valid with ``cfg_frame``
``cfg_offset[16:0]``       in    signed, 1/4096 column, valid with ``cfg_frame``
``frag_valid``             out   a 64-bit fragment of the next row
``frag_data[63:0]``        out   mirror bits, bit ``c`` is column ``c``
``frag_credit``            in    one fragment entry freed at the join
``sts_aet_overflow``       out   sticky table overflow
``sts_clear``              in    one-cycle pulse: clear the sticky flag
``scan_en``                in    scan shift enable
``scan_in[7:0]``           in    chain inputs
``scan_out[7:0]``          out   chain outputs, valid only in shift
=========================  ====  ==================================================

After reset a tile holds ``FEED_CREDITS`` (8) credits towards the feeder,
which the feeder starts with too, and ``FRAG_CREDITS`` (2) fragment credits.
The feeder sends a word only while it holds a credit and sends one end marker
after the last word of the bin, which also needs a credit. A tile produces
exactly 1600 fragments per frame.
