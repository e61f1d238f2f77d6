First full pass to GDS
======================

The first full pass took the 10-bank block from placement through the clock
trees, global and detailed routing, fill, the final netlist and the GDS, and
then ran the whole sign-off command once. Its purpose was a first verdict on
every check, however dirty, so the repairs after the tree and at global
route were left out to reach a routed database in time.

What was run
------------

* RTL and bench of commit 8b21798, that is before the refill entry fix of
  c9c11c7. The synthesized netlist was rebuilt from that commit for the
  equivalence check, with the same 45,558 cells.
* Placement and scan stitching from the flow of commit 6b23bda
  (``build/flow``, run r04's settings).
* The clock tree and global route stages of ``flow/cts.tcl`` and
  ``flow/global_route.tcl`` with their ``repair_timing`` steps taken out, then
  ``flow/route.tcl`` (8 threads), ``flow/final.tcl`` and ``flow/gds.py`` as
  committed in ad5343f.
* ``signoff run signoff/window_buffer.toml`` on that database, whole, in both
  modes at SS, TT and FF, in 1,035 s.
* The project's own checks on the same database: ``make netlist-bench``,
  ``four-state``, ``scan-sim`` with the chains traced from the database, and
  ``clock_report``.

Detailed routing started from global routing with no overflow and reached
0 violations after its third optimization pass (2,623 s in all, 26.8 GB)::

    [INFO DRT-0199]   Number of violations = 14212.
    [INFO DRT-0199]   Number of violations = 1736.
    [INFO DRT-0199]   Number of violations = 1066.
    [INFO DRT-0199]   Number of violations = 0.

Verdict
-------

``SIGNOFF FAIL``: 24 checks passed, 5 failed (rtl, slack, clocks,
electrical, record), and frozen, antenna, rebuilt, levels and faults had
nothing to judge. Every failing item is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass (gate-level bench on the synthesized and the final netlist, from three random starts and all ones)
   * - size, structure, crossings, equiv
     - pass (45,548 synthesized cells)
   * - placement, macros, grid, routing, drc, lvs
     - pass (0 DRC markers beyond a stock block's; routing clean; SRAMs black boxes)
   * - power, ir
     - pass: 85.6 mW on the workload, 64.9 mW of it in the SRAMs at 3.5 mW each (an estimate); static drop 1.78% (12.5 mV) at the bumps of ``signoff/window_buffer.power.toml``
   * - corners, parasitics, sdc, constrained, exceptions, goals
     - pass (tile cycles 128, tap latency 5, readability 3)
   * - slack
     - fail: setup -0.198 ns at func SS (827 endpoints), hold -0.215 ns (up to 3,439 endpoints), shift setup -0.239 ns on the ring ports
   * - clocks
     - fail: port skew 0.181 ns against 0.047 ns; clock slew 142.5 ps against 60 ps on five pins
   * - electrical
     - fail: 37 pins over the slew limit at clock leaf buffers; 30 scan ports without a buffer
   * - rtl
     - fail: 207 RTL registers without a partner in the netlist, 2,866 next states differ
   * - record
     - error: no recorded figures yet

Setup and hold, worst paths (sign-off's lines)::

    fail setup/func/SS: -0.19799 ns, u_central_arbiter.g_bank[4].refill_here[0]/QN to
         u_refill_path.g_entry[1].u_entry_gate.u_icg/ENA; 827 of 21167 endpoints miss
    fail hold/func/FF: -0.19021 ns, u_west_wing.g_bank[1].command_address[7]/QN to
         u_west_wing.g_bank[1].command_write/SI; 3439 of 21161 endpoints miss
    fail setup/shift/SS: -0.23883 ns, ring_in_frame to u_ring_node.u_config_registers.base[33]/D

The project's own checks on the final netlist and database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``netlist-bench``
     - pass, all 11 runs: tile cycles 128, tap latency 5, readability 3
   * - ``four-state``
     - pass: no control output unknown after reset
   * - ``trace_scan_chains``, ``scan-sim``
     - pass: 15 chains of 645 or 646 flops on ``clk`` and one of 173 on ``ring_clk``, each shifted through
   * - ``clock_report``
     - fail: ``clk`` insertion 331 ps mean at SS (297 to 512 ps), port registers up to +180.6 ps from the mean; ``ring_clk`` within 4.4 ps
   * - ``check_floorplan``
     - every placement item passes (SRAM places, orientations, pins toward the centre, channels, the 26.4 um gap, the keep-out blockage, no cell or row in it, its M1 to M4 obstructions), then the script stops at its keep-out wiring walk, which calls a method that this OpenROAD's wire object lacks; listed as open

Diagnosis and next steps
------------------------

The setup misses are the clock gates' late enables, as in run r05, made
worse here by leaving out repair. The refill entry gates, worst in this run,
are already fixed in the RTL (c9c11c7). The hold misses are the SRAM inputs
and scan paths across clock branches, left unrepaired. The port skew comes
from five command registers of west bank 1 on a deep gated branch. The clock
slew misses are unrepaired clock nets. The shift-mode ring port budgets took
4.5 ns of a 5 ns clock; they are now 2 ns, like the scan ports. The rtl
misses come from synthesis recoding and merging registers, so the next
synthesis must keep register names. The scan ports need buffers once the
chains are stitched.

The next pass runs the full repair after the tree and at global route, with
chains ordered by clock branch, enough buffer room for the SRAM inputs'
hold, the scan ports buffered, and synthesis that keeps register names.
