Lane count at the first synthesis
=================================

The specification sets the lane count to the value within 3 to 6 whose
synthesized cell count comes nearest 35,000. Each row is one ORFS synthesis
(sky130hd, hierarchical, ``ABC_AREA = 1``, no adder map) of the RTL named in
its first column. Counts are cells of the synthesized netlist, macros
included.

.. list-table::
   :header-rows: 1

   * - RTL
     - lanes
     - synthesis
     - cells
     - lane
     - solver
     - hyp_gen
     - logic area (um2)
   * - determinant in the lanes
     - 3
     - stock ABC script and adder map
     - 59,191
     - 10,400
     - 5,592
     - 5,968
     - 641,150
   * - determinant in the lanes
     - 3
     - ``-noabc``
     - 129,820
     - 24,093
     - 13,548
     - 14,150
     - 757,590
   * - determinant and exact chi-square in the solver (5d66b0b)
     - 3
     - ``-noabc``
     - 120,872
     - 10,131
     - 46,524
     - 14,179
     - 696,130
   * - the same (5d66b0b)
     - 3
     - ABC
     - 95,577
     - 7,707
     - 34,780
     - 11,532
     - 605,100
   * - the same (5d66b0b)
     - 4
     - ABC
     - 107,363
     - 7,707
     - 34,407
     - 14,897
     - 677,090

Three lanes give the count nearest 35,000, so ``NUM_LANES`` stays at 3.

The first synthesis showed the lanes' determinant stage as most of each lane
(``fit_lane`` at 24,093 cells against a plan of about 4,500), so the
determinant and numerators moved into the shared solver. The model then
showed that a chi-square formed from the rounded z0 and tan(lambda) decided
the turn by rounding, and the solver gained the exact numerator C, about
10,000 cells. Even at three lanes the count is about 2.7 times the planned
35,000, and the solver alone is a third of it. ``-noabc`` put 120,872 cells
in the netlist, above the 105,000 that the size check allows (1.5 times the
limits' 70,000), so synthesis now runs ABC. Reducing the solver is open.
