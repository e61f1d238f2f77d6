Runs
====

Each row is one run of the flow at full size. Setup figures are at the slow
corner, hold at the fast one. They rest on the SRAM's typical-only Liberty
(derated by 10%), so every SRAM path in them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Banks
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r03_place_8_banks
     - 43ec24d
     - 8
     - detailed placement
     - +4.9
     - 0
     - not run
     - 0
     - not run
     - 6,186
   * - r04_place_10_banks
     - 6b23bda
     - 10
     - detailed placement
     - +2.5
     - 0
     - -13.8 (before the tree)
     - 0
     - not run
     - 6,928
