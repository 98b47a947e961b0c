Multiplier rows in the rtl check
================================

r09's top sign-off left the ``rtl`` check open on four registers of the
front end's multiplier. Its item and notes read:

::

   registers  fail  4 of 8638 registers' next states differ from the RTL:
                    u_front_end.u_arith.u_multiplier.carry_2[14], carry_2[15], sum_2[13], sum_2[14]
   note: 2 registers of the RTL have no partner: u_front_end.u_arith.u_multiplier.rows_1_q[0][14], rows_1_q[0][13]
   note: 2 registers of the final netlist have no partner: u_front_end.u_arith.u_multiplier.rows_1_q[141], rows_1_q[142]

``points.txt`` lists these eight names and nothing else. We read r09's
netlists and the RTL to find which side is wrong. No file of the design
changes.

Netlist
-------

Synthesis flattens ``rows_1_q`` (three rows of 64 bits) into one vector with
row 0 in the top bits, so ``rows_1_q[141]`` is row 0, bit 13 (128 + 13). The
same order shows in the nets of the other rows: bits 21 to 63 of
``rows_1_q`` take their D from ``rows_4[21]`` to ``rows_4[63]``, which is
row 3 of ``rows_4`` and so row 2 of ``rows_5``. The two registers are written like their neighbours, which the
check does pair. From ``6_final.v``:

::

   SDFHx1_ASAP7_75t_L \u_front_end.u_arith.u_multiplier.rows_1_q[140]$_DFF_P_  (.CLK(clknet_leaf_43_clk_regs),
       .QN(_05428_),
       .D(\u_front_end.u_arith.u_multiplier.rows_5[140] ),
   SDFHx1_ASAP7_75t_L \u_front_end.u_arith.u_multiplier.rows_1_q[141]$_DFF_P_  (.CLK(clknet_leaf_43_clk_regs),
       .QN(_05427_),
       .D(\u_front_end.u_arith.u_multiplier.rows_5[141] ),
   SDFHx1_ASAP7_75t_L \u_front_end.u_arith.u_multiplier.rows_1_q[142]$_DFF_P_  (.CLK(clknet_leaf_32_clk_regs),
       .QN(_05426_),
       .D(\u_front_end.u_arith.u_multiplier.rows_5[142] ),

In ``1_2_yosys.v`` they are ``DFFHQNx1`` cells with the same D and QN nets,
and the last stage reads them as it reads bits 12 and 15:

::

   XOR2x2_ASAP7_75t_R _66450_ (.A(_05427_), .B(_06543_), .Y(\u_front_end.u_arith.u_multiplier.sum_6[13] ));
   NOR2x1_ASAP7_75t_R _66430_ (.A(_05427_), .B(_06543_), .Y(\u_front_end.u_arith.u_multiplier.carry_6[14] ));

Synthesis keeps 163 of the 192 row bits. The 29 that it drops stayed at zero
in the RTL over 3,000 random operand pairs: ``rows_1_q[1]`` bits 0, 2, 4, 6
and 63, and ``rows_1_q[2]`` bits 0 to 20, 22, 24 and 26. No two of the 192
bits had the same next state over those operands, so no register was merged
with another.

Proof
-----

We cut the D cones of the row registers from ``1_2_yosys.v`` with Yosys
(``select ... %ci*`` up to the registers) and proved with ``sat -seq 2``
against ``rast_multiplier.sv`` (read with ``read_slang``) that the D inputs of
``rows_1_q[141]`` and ``[142]`` equal the RTL's next state of
``rows_1_q[0][13]`` and ``[0][14]`` for every operand pair (22 s). The same
proof with bits 13 and 14 crossed fails with a counterexample. On the cut of
``6_final.v`` that ``make check-multiplier`` builds, ``sat -seq 4`` proved
``rows_1_q[0][13:14]``, ``sum_2[13:14]`` and ``carry_2[14:15]`` equal to the
RTL three cycles after any operands (108 s).

The netlist is right, and the check fails to pair two registers whose next
states equal those of the RTL. That is a fault of the command, so the row in
``signoff/pending`` starts with ``tool:``. These scripts were one-off and are
not kept.

Stand-in
--------

``make check-multiplier`` cuts the multiplier's data path from the top's final
netlist at its registers (``checks/sim/multiplier_cut.tcl``): the operand
registers ``a_0`` and ``b_0``, the row register ``rows_1_q`` and the sum and
carry registers ``sum_2`` and ``carry_2``, with the logic between them. The
cut takes the port clock and a low scan enable. Verilator runs it beside the
RTL multiplier on random operands (full width, sign-extended words,
magnitudes, small values and the ends of the range), and from the fourth
cycle every bit of the five registers is compared with the RTL each cycle
(386 bits). A bit that synthesis dropped reads as zero. Two seeds run 200,000
cycles each. The valid and tag pipeline and the product register are not in
the cut, since the ``rtl`` check proves them.

=======================================================  =========================================
netlist (r09)                                            ``make check-multiplier``
=======================================================  =========================================
``6_final.v``                                            PASS, 2 seeds, 77,198,842 bits each
``1_2_yosys.v``                                          PASS, 2 seeds, 77,198,842 bits each
``6_final.v``, driver of ``rows_5[141]`` XNOR2 to XOR2   FAIL, 452,119 bits (``rows_1_q[0]`` bit 13, ``sum_2`` bit 13)
``6_final.v``, driver of ``sum_6[13]`` XOR2 to OR2       FAIL, 75,401 bits (``sum_2`` bit 13)
=======================================================  =========================================

The whole target takes about 45 s, most of it the Verilator build.

Not run
-------

The sign-off command was not run again, as nothing of the design changed.
The stand-in has not yet run inside ``make signoff``.
