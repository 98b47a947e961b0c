Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it. Each fault below was shown with a failing
case. The fix is in the specification (``doc/spec.rst``) and the interface
specification (``doc/interface.rst``), and each row names the testbench run
(``+test=NAME`` of ``tb/rast_tb.sv``) or flow run that covers it.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix
     - covered by
   * - A pad from column 64.0 to 70.0 is filed only in bin 1. With an offset of
       +0.6 column, mirror 63 should read 0.6 but tile 0 never holds the pad.
     - high
     - The offset is bounded to plus or minus 8 columns. Each tile's band is
       widened by 9 columns on each side, and every copy is clipped to that
       band.
     - ``offsets``
   * - A top edge from (0, 10.2) to (64, 11.32) rounded to whole rows changes
       its slope, and a line from y = 9.5 to 10.5 vanishes.
     - high
     - Pieces are cut at the exact vertex y. Partial rows go into partial
       words with 12-bit row fractions.
     - ``thin``
   * - A piece from row -10 to row 10 is never admitted and blocks its tile;
       a piece ending at row 1700 outlives the frame.
     - high
     - Every record is clipped to rows 0 to 1600 before it is split, and the
       table is cleared at frame start.
     - ``rowclip``
   * - Sixteen 45 degree traces hold table entries of tile 3 for all 400 rows
       although only four touch it, so a pad starting at row 150 overflows.
     - high
     - Each copy is clipped to the band polygon, so it holds an entry only in
       the rows where it overlaps the band.
     - ``diagonal``
   * - After a core-only reset in mid-packet the fresh parser takes the tail
       of a record as a header.
     - high
     - A packet-boundary bit on the write side, cleared only by
       ``fab_rst_n``, makes the write side discard the rest of the packet up
       to ``s_axis_tlast``.
     - ``resets``
   * - Counted from the last table read, the row latency comes to 10 against
       the limit of 9.
     - high
     - The count starts at the read of the row's last entry, the threshold
       compare goes straight into the tile's output register, and the FIFO
       entry at the join is the top-side register. After the tile's timing
       rework this is 9 cycles, with no spare.
     - ``make -C tests/top smoke`` measures it at every row; the tile's unit
       bench holds its part to 7
   * - An insertion at the head of a 240-word bin takes 480 cycles, and a
       descending load takes about ten frame gaps.
     - medium
     - Bins are written between frames only, appends are single writes, and
       the host loads in ascending start row. The load time is measured and
       stated, and a pattern change can delay the next frame.
     - ``loadorder``
   * - A third of M7 reserved as one 40 um band per tile column leaves 40 um of
       the tile's M6 straps with no M7 via, about 1.5% of drop counted nowhere.
     - medium
     - The reserved third is laid out as bands of at most 8 um between the
       top's M7 straps, and the tile's IR run takes its sources where those
       straps land.
     - floorplan check script; tile IR run (not yet run)
   * - Fragment FIFOs as deep as the credit loop take 7,168 flops, 81% of the
       top's planned cells.
     - medium
     - Two entries per tile. Two credits allow a row every 15 cycles or so,
       under the 18-cycle worst-case row.
     - ``workload`` (``FIGURE frame_cycles``), ``stall``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - A rectangle tilted by 0.002 has a top edge of 500 columns per row,
       beyond the slope field, and a mirror that should read 0.579 reads
       0.199.
     - high
     - Every copy is clipped to its band before it is split, so an edge that
       spans a whole row moves at most 82 columns per row. A piece within one
       row is a partial word with four x values and no slope.
     - ``thin``
   * - Clipping an edge from row -131072 to +131072 by stepping its rounded
       slope puts x at row 0 half a column off.
     - high
     - Clipping points and each word's starting x are computed from the
       vertices with a single rounding. Only stepping inside a run uses the
       rounded slope.
     - ``rowclip``
   * - A moving scan reloads the bins each frame, and the load does not fit
       between frames.
     - high
     - Open. Bins are written between frames only. Loading during replay is
       not built. The measured load time is stated so that the host can plan
       for it.
     - ``loadorder`` (load time only)
   * - Six-bit row fractions make a rectangle ending at row 10 + 2064/4096
       read 512 instead of 516.
     - high
     - Partial rows are separate words with 12-bit fractions, and runs cover
       whole rows only.
     - ``thin``
   * - Reserved M7 bands drawn as obstructions in the delivered LEF would
       block the chip's own router over the macro.
     - medium
     - The obstructions are used only while the block is routed. The
       delivered abstract leaves the reserved bands free of M7 obstructions
       and obstructs only the M7 that the block uses.
     - abstract check at hand-off (not yet built)

Changes after the RTL freeze
----------------------------

The first two changes below had an independent review against the
specification's pipeline, with the proofs and benches named. Each of the front
end's three has a testbench run that fails on the previous RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 8 40 22

   * - failing case
     - severity
     - fix or reason
     - covered by
   * - The left edge's stage-1 crossing-height product (``low_mantissa1``
       into ``low_height2``) holds 775 ps of logic against the 888.9 ps
       period, and missed setup by 54.6 ps at sign-off in run r12.
     - high
     - The Booth digits of both crossing-height multiplicands are formed in
       the stage ahead and registered in place of the mantissa (24 bits per
       operand instead of 15), under the same clock gate, so the recoding
       leaves the product path and no cycle is added. The column product,
       the next worst path once these were moved, gets the high column's
       digits the same way (15 bits beside the column register).
     - Yosys proof of the new multiplier with its digits against the
       previous one (16 x 15, 15 x 15, and 23 x 9 for the column product),
       and of the edge's outputs and next state with the crossing heights'
       digits in place of the mantissa; the other multiplier instances proved
       unchanged; tile unit bench, seeds 1 and 2, equal to the previous RTL's
       output bit for bit; ``make check-xstate``
   * - The write request reaches the clock gate enables of the table slots.
       In run r18 the enable of slot 8's gate
       (``u_table.g_slot[8].u_gate.u_icg/ENA``) missed setup at SS by 18.9 ps
       at sign-off. The path runs from
       ``u_staging.g_slice[3].pointer_copy[0]`` through the sequencer's
       start-row compare (533 ps of logic) to a gate that the tree clocks
       184 ps before the launching register. Slot gate enables were 11 of the
       32 failing endpoints.
     - high
     - A slot's gate opens on a read or when the count equals the slot's
       index, so its enable comes from registers and the write request reaches
       only the count. Without a write the tail slot takes ``write_entry``
       anyway. That slot lies beyond the count and is never read, because the
       sequencer reads only while the table holds an entry and every consumer
       of the head entry is enabled by the read. Note that the tail slot's
       clock now runs in every cycle without a read while the table is not
       full.
     - ``make check-table-gate`` (k-induction at 16 x 156 bits against the
       previous table, with the head and every slot below the count equal,
       and a proof that the sequencer never reads an empty table or fills it
       past 16); tile unit bench, seeds 1 to 6. The change has not yet been
       through a routed run.
   * - A fabric reset that comes while the warp takes a parsed record, or
       while a record waits behind a running frame, files that record twice:
       the parser's read-side reset branch left its record register full.
     - high
     - The record register is freed when the warp takes the record during the
       reset, as it is outside it. No other handshake of that branch keeps a
       stale request.
     - testbench ``flush`` (four reset delays after the record's last beat,
       and two records waiting behind a frame)
   * - A vertex whose sum rounds up to -2^31 from a floor of -2^31 - 1 is
       dropped with ``sts_warp_overflow``, on X and on Y.
     - medium
     - The warp judges the range on the rounded value.
     - testbench ``warprange`` (ties and a quarter below -2^31 kept, -2^31 - 1
       refused)
   * - A status clear sent during a frame clears ``sts_packet_error`` and
       ``sts_warp_overflow`` when the parser hands it on, ahead of the frame's
       end, while the bin and table flags clear after it.
     - medium
     - The parser clears its flags when the binner executes the clear, keeps
       those raised after the clear was handed on, and holds back a second
       clear until the first has been executed.
     - testbench ``clearorder`` (every flag sampled each cycle from the clear
       to row 1599, then all clear, and flags of later packets kept)
