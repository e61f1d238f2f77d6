First clock trees
=================

The placed 10-bank block was taken through the clock tree stage
(``flow/cts.tcl``) three times. The SRAM clock pins were taken off the net
before the tree was built and hung on the leaf of the nearest register of
their own bank afterwards, and the SDC was read again with
``clock_tree_built`` set, so that the port budgets count from the mean
register arrival. All figures are at the slow corner for setup and the fast
corner for hold, on placement estimates, and every SRAM path in them is an
estimate from the typical-only Liberty.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Repair after the tree
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - A (``build/flow_dev4``)
     - commit 6b23bda
     - none
     - -183.0 / -7,376
     - -213.3 / -181,840
   * - B (``build/flow``)
     - commit 6b23bda
     - setup with ``-repair_tns 10``, then hold
     - about -28 after 40 minutes of setup repair; hold repair stopped with RSZ-0060
     - -46.4 / -31,067 after 11,425 hold buffers
   * - C (``build/pass1``)
     - the refill entry fix below
     - setup, 300 iterations; no hold repair
     - -17.4 / -215
     - -91.4 / -102,381

Run C took 997 s for the tree and its repair.

Cause
-----

The tree builder put the clock gates near the top of the tree. In run C a
gate's clock pin saw the clock at 221 ps and its registers at 423 ps::

    422.87 source latency u_west_wing.g_bank[1].read_pending/CLK ^
   -220.70 target latency u_west_wing.g_bank[1].u_read_gate.u_icg/CLK ^
    230.17 setup skew

so a gate's enable has about 200 ps less than a register's data input. Every
enable that is decided late in the cycle fails by that much. In run A the
three worst endpoints were the refill entries' gates, whose enable waited on
the wings' head pop through the refill queue's skid decision::

    -183.0  u_central_arbiter.g_bank[4].refill_here[0]/QN  u_refill_path.g_entry[1].u_entry_gate.u_icg/ENA

The entry now loads whenever the skid holds a beat (commit after 6b23bda,
``Keep the head pop out of the refill entries' clock gate enables``), which
is safe because an unqueued beat only ever goes to an empty queue. In run C
those endpoints no longer appear among the worst. What remains is the same
kind of path into other gates: the refill head gate, and the wings' refill
and drain request gates, whose enables follow the arbiter's grants.

Hold is dominated by two groups. The SRAM data and address inputs need about
50 ps of hold at every corner and are fed straight from their command
registers, so they miss by up to 91 ps at the fast corner. The scan inputs
of registers on different branches of the tree miss by up to 46 ps, because
the chains were stitched by location before the tree existed. In run B,
hold repair ran out of buffers (RSZ-0060) with 11,425 added.

Next
----

* Take the remaining late enables out of the gates, either by deciding them a
  cycle earlier from registered requests or by gating on a registered "some
  request targets this group" and choosing the data with the grant.
* Restitch the chains after the tree in the order of their clock leaves, so
  that consecutive scan flops share a leaf, and give hold repair room
  (``-max_buffer_percent``) for about five delay buffers on each SRAM input.

Not run here: routing of runs B and C, extraction and sign-off timing.
