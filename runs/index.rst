Runs
====

One row per run that decided something. Setup slack is at the SS corner with
5% derate and 27 ps uncertainty; hold, routing overflow and DRC are blank until
a run reaches those stages. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `r01 <r01_tile_first_place.rst>`__
     - tile
     - first tile
     - detailed placement
     - -257.1
     - -841.1
     -
     -
     -
     - 62,203 (synthesis)
     - 8,015 um2 of cells, 64%
   * - `r02 <r02_tile_timing.rst>`__
     - tile
     - table as a shifting queue, Booth products, split entry stage
     - detailed placement
     - -126.8
     - -373.0
     -
     -
     -
     - 61,700 (synthesis)
     - core 121.6 x 121.8 um, 61% after placement
   * - `r03 <r03_top_place.rst>`__
     - top
     - first top, tile abstract of r02's predecessor
     - detailed placement
     - -134.9 (functional -25)
     - -73.0
     -
     -
     -
     - 40,401 own (synthesis)
     - die 327.5 x 510.0 um
   * - `r04 <r04_bench_mutants.rst>`__
     - top
     - as committed with r02
     - testbench and mutants
     -
     -
     -
     -
     -
     -
     -
