Repaired clock tree and global route
====================================

The same RTL as the current one (commit c9c11c7, with the refill entry fix)
was taken through the whole flow with every repair in place: the repairs
after the clock tree and at global route, the scan chains ordered so that
flops behind one clock gate follow each other, and hold repair given room
for 40% more buffers. This is the flow as committed with this record
(``make global_route``, 4 threads). The run stopped at global route when the
session ended, so there is no routed database of it yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (no repair, old RTL, extracted)
     - r07 clock tree
     - r07 global route
   * - Setup WNS at SS (ps)
     - -198.0
     - -6.4
     - -0.6
   * - Setup TNS at SS (ps)
     - -21,726
     - -57.5
     - -1.5
   * - Hold WNS at FF (ps)
     - -190.2
     - -4.3
     - +4.5
   * - Hold TNS at FF (ps)
     - -185,170
     - -51.2
     - 0
   * - Cells
     - 50,841
     - 65,092
     - 65,356
   * - Utilization
     - 48.2%
     - 50.5%
     - 50.6%
   * - SLVT share
     - 0.3%
     - not reported
     - 1.5%
   * - Global route overflow
     - 0
     -
     - 0 (usage 20.1%)

The r07 figures are on global-route parasitics, which the extracted ones of
a routed block can move by some tens of picoseconds. The SRAM arcs rest on
its typical-only Liberty and are estimates.

The worst remaining setup paths are the grant path into the command
registers and the refill head gate's enable::

      -0.6  u_west_wing.select_waited[1]/QN  u_west_wing.g_bank[1].command_data[73]/D
      -0.4  u_central_arbiter.select_waited[4]/QN  u_refill_path.u_head_gate.u_icg/ENA
       0.3  u_east_wing.u_arbiter.drain_mask[33]/QN  u_east_wing.u_drain_request_gate.u_icg/ENA

The hold repair added about 15,000 buffers, most of them on the SRAM inputs
and the scan paths, which is why the cell count rose from 48,000 to 65,356.
That is within the size check's 96,000, but it is area and power that a
later pass should win back: the SRAM inputs' hold could be met with a few
delay cells each instead of buffer chains, and the clock tree could put the
SRAM clock pins later.

Run times: synthesis 33 s, floorplan 73 s, global placement 366 s, placement
179 s, clock tree with repair 2,306 s, global route with repair 2,016 s.

Not run: detailed routing, extraction and sign-off of this pass.
