r04: testbench and mutants
==========================

``signoff run signoff/rast_top.toml --only lock,design,bench`` passed all
twelve runs of ``tb/rast_tb.sv`` on the committed RTL:

::

   PASS  bench        16 of 16 items passed, 87 s
   figures: bench_frame_cycles=28800 bench_frame_total_cycles=28845

The workload run has exactly 16 table entries in every tile and row, so
``frame_cycles`` sits exactly at its limit of 28,800. The runs take about 45 s
together in the tool's count, over the 40 s that it aims at, because the RTL
simulates at 3,400 to 5,400 core cycles a second and every frame is at least
about 24,000 cycles long.

The first mutation run caught 22 of 30 mutants over all modules and 18 of 20 in
control logic. Two runs were added: ``thresholds`` pins cells within one code
of their threshold in every column, and ``restart`` resets the core while
words are admitted and reloads. Over the five draws that followed (the tile's
RTL changed between them), 24 to 26 of 30 were caught and 16 or 17 of 20 in
control. The survivors left are:

- small errors on the reciprocal path of one edge (a table bit, a
  normalization bit), which may stay within the specification's half-code
  tolerance, so that no check written from the specification can show them
- the tile's end-of-frame condition stuck, which two back-to-back frames with
  full first rows in every tile still do not show
- one stage of an ingress reset synchronizer left without reset, which only
  delays a flush by a cycle
- a parser decode flag and two clock-gate enable terms

The miss stands in ``signoff/pending``.
