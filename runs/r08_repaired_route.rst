Repaired pass to GDS
====================

Run r07 was taken on through detailed routing (8 threads), fill, the final
netlist and the GDS with the flow of commit ddfa786 and the current RTL
(c9c11c7). Detailed routing started from global routing with no overflow and
setup within 1 ps, and ended with 0 violations. Sign-off was run on the final
database in subsets (each with its own output folder), not whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (no repair)
     - r08 (repaired)
   * - Setup WNS / TNS at SS, extracted (ps)
     - -198.0 / -21,726
     - -8.4 / -22.3 (10 endpoints)
   * - Hold WNS / TNS at FF, extracted (ps)
     - -190.2 / -185,170
     - -5.0 / -45.1 (32 endpoints)
   * - Clock slew at TT (sign-off)
     - 142.5 ps
     - 99.9 ps on 8 pins
   * - Port skew (sign-off)
     - 181 ps against 47 ps
     - pass
   * - Scan ports without a buffer
     - 30
     - 2
   * - Cells, utilization, SLVT
     - 50,841, 48.2%, 0.3%
     - 65,356, 50.6%, 1.5%
   * - Detailed route
     - 0 violations, 44 min
     - 0 violations, 50 min, 28 GB

Sign-off subsets on the final database: placement, macros, grid, routing,
drc and lvs pass; lock, constrained, exceptions and sdc pass in the early run;
slack, clocks and electrical fail with the figures above. Not run on this
database: the bench on the netlist, gatesim, equiv, rtl, crossings, power,
ir and a whole sign-off run.

Sign-off's own lines::

    fail setup/func/SS: -0.008411 ns, u_east_wing.u_arbiter.g_bank[8].refill_here[1]/QN to
         u_east_wing.g_bank[4].command_address[6]/D; 10 of 21167 endpoints miss
    fail hold/func/FF: -0.004994 ns, u_east_wing.g_bank[2].command_address[7]/QN to
         u_east_wing.g_bank[2].u_sram.u_ram/addr_in[7]; 32 of 21161 endpoints miss
    fail slew/func/TT: 99.927 ps (at most 60), u_east_wing.g_bank[1].read_pending/CLK; 8 of 9860 pins over

The remaining setup and hold misses call for a scripted ECO round on the
routed database. About 14,500 hold buffers came from skew between gated and
ungated branches and from the SRAM inputs' hold; registering the late clock
gate enables in the RTL would remove the cause. A change that buffers both
ends of each chain was written but has not been through the whole flow, so
it is not part of the committed flow.
