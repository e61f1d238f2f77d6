First placement with 8 banks
============================

The first full-size placement ran with 8 banks (RTL of commit 958194d, flow
of commit 43ec24d, ``make place``, 4 threads), before the bank count was set
to 10. It served to bring the floorplan scripts and the timing of the RTL to
a first verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 212.544 x 177.120 um (die 216.864 x 181.440 um)
   * - Utilization
     - 46.3% at floorplan, 46.7% after placement
   * - Cells after placement
     - 41,258, 6,186 um2
   * - Setup after global placement
     - WNS -15.5 ps, TNS -210 ps
   * - Setup after repair and detailed placement
     - WNS +4.9 ps, TNS 0
   * - SLVT share
     - 10 cells, 0.02%
   * - Global route overflow
     - 0 (usage 16.9%)
   * - Run time
     - synthesis 196 s, floorplan 50 s, global placement 238 s, placement 100 s

The figures are at the slow corner with ideal clocks, scan flops, clock
gates, 5% derates (10% on the SRAM) and 28 ps of uncertainty. The SRAM's
Liberty is typical only, so the SRAM arcs in these figures are estimates.

The ten worst paths, all within 7 ps of the period, start at the arbiters'
``select_waited`` registers::

       4.9  u_central_arbiter.select_waited[6]/QN  u_sequencer.u_drain_generator.row[2]/D
       5.1  u_central_arbiter.select_waited[6]/QN  u_sequencer.rows_to_drain[5]/D
       5.6  u_west_wing.select_waited[4]/QN        u_west_wing.g_bank[3].command_data[28]/D

The placer left the 15 um channels between the SRAM columns nearly empty, so
the outer banks' registers are not beside their pins as the plan intends.
Hold was not repaired; the SRAM write data inputs already missed hold by
about 16 ps, which belongs to the clock tree stage. The project's floorplan
check passed, and failed as it should on a scratch copy with a rotated SRAM
and a pin moved to the wrong edge.
