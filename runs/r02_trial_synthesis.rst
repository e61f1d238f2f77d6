Trial synthesis and the bank count
==================================

The RTL was synthesized at the slow corner (ASAP7 SS LVT, 943 ps) with the
project's flow (``make synth``), once with the top's default of 8 banks and
once with ``BANKS=10``, to set the bank count from the cell count. Both runs
used the RTL of commit 958194d and the flow of commit 43ec24d. The counts are
Yosys's ``stat`` figures and include the SRAM macros.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Cells
     - Flops
     - Clock gates
     - Standard cell area (um2)
     - SRAM area (um2)
     - Run time
   * - 8
     - 40,261
     - 9,124
     - 61
     - 5,141
     - 11,236
     - 31 s
   * - 10
     - 45,558
     - 9,860
     - 67
     - 5,706
     - 14,046
     - 30 s

The specification plans about 48,000 cells. Ten banks come within 2,442 of
that figure and eight within 7,739, so ``BANKS`` was set to 10 in the top and
in the flow. Neither count was padded, and no function was cut.

The bench passes at 10 banks (commit 43ec24d, 11 runs, 128 cycles per tile),
and the reference model gives 128 cycles at the reset round trip and at most
131 over the range, so the requirement of 150 stands. The floorplan was
redrawn for 10 banks, with banks 8 and 9 at the north edge between the wings.

With scan flops (SDFH in place of DFFHQN) the 8-bank design needed
6,035 um2 of cells, above the 5,900 um2 that the plan gives as the least for
the 8 um gap between the lower and upper SRAMs.
