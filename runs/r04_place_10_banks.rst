Placement with 10 banks
=======================

After the bank count was set to 10, the floorplan was redrawn and the block
placed again (commit 6b23bda, ``make place``, 4 threads). Banks 8 and 9 stand
side by side at the north edge between the wings, each with its pins toward
its own wing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 banks (r03)
     - 10 banks (r04)
   * - Core (um)
     - 212.544 x 177.120
     - 233.280 x 194.400
   * - Cell area with scan flops at floorplan (um2)
     - 6,035
     - 6,711
   * - Utilization at floorplan
     - 46.3%
     - 46.2%
   * - Cells after placement
     - 41,258
     - 47,303
   * - Setup WNS, slow corner (ps)
     - +4.9
     - +2.5
   * - Setup TNS (ps)
     - 0
     - 0
   * - Hold WNS, fast corner (ps)
     - not reported
     - -13.8 (TNS -4,372)
   * - Global route overflow
     - 0
     - 0 (usage 18.2%, M3 35.1%)
   * - SLVT share
     - 0.02%
     - 0.04%

Clocks are ideal at this stage. Scan flops, clock gates, 5% derates (10% on
the SRAM) and 28 ps of uncertainty are in every figure, and SRAM paths are
estimates from its typical-only Liberty.

The worst setup paths start in the central arbiter's drain mask and the
wings' refill selections and end at the arbiter state and the command
registers::

       2.5  u_central_arbiter.drain_mask[25]/QN  u_central_arbiter.g_bank[9].refill_here[2]/D
       3.8  u_east_wing.u_arbiter.g_bank[1].refill_here[1]/QN  u_east_wing.g_bank[3].command_address[3]/D
       3.9  u_central_arbiter.select_waited[5]/QN  drain_word_mask[29]/D

The hold misses are the SRAM inputs, fed straight from their command
registers (``wd_in``, ``addr_in``), as the sign-off notes on closing warn for
fakeram: about 50 ps of hold at every corner. They are left to the clock tree
stage, where the SRAM clock pins join the register tree and hold is repaired
at the fast corner.

Run times: synthesis 31 s, floorplan 62 s, global placement with scan
stitching 253 s, repair and detailed placement 122 s.
