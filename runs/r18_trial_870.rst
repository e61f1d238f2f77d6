Run r18: the released RTL at 870 ps, to global route
====================================================

Run r18 builds release 1.0 (commit 159c730, the RTL of run r17) with the
faster grade's constraints as far as global route, to find what limits the
block at 870 ps before anything is changed. The flow constraints were edited
in a clone to 870 ps, lane budgets of 351 ps and DMA budgets of 434 ps, the
values that ``flow/grades.tcl`` now holds for the 1.15 GHz grade::

    make global_route FLOW_PERIOD_PS=870

The wire estimate was still the platform's (32.3 ohm/um), since run r19's
calibration came later. Four threads for every stage.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report. The right-hand column
gives run r17's figure at 943 ps for the same stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Failing endpoints before repair
     - Hold WNS (ps)
     - Cells
     - SLVT
     - r17 at 943 ps
   * - Synthesis
     - 44
     -
     -
     -
     - 47,349
     -
     - 47,349
   * - Placement
     - 585
     - +2.5 (ideal clocks)
     - 2,825 (worst -195.0)
     - -14.7
     - 50,528
     - 2.4%
     - +2.0, 213 s, SLVT 0.5%
   * - Tree
     - 5,666
     - -23.0
     - 2,201 (worst -110.0)
     - +3.2
     - 58,348
     - 3.8%
     - +2.5, 1,632 endpoints from -79.9, 2,277 s
   * - Global route
     - 6,875
     - -41.3 (TNS -6,551.6)
     - 2,129 (worst -73.9)
     - +5.0
     - 58,904
     - 5.3%
     - -3.2, 3,997 s

The tree stage's setup repair worked for 94 minutes and stopped with 167
endpoints failing. It resized 1,470 cells (1,088 of them Vt swaps), and its
hold repair then added 5,087 buffers. The global route stage repaired
2,129 endpoints down to 857 in 1 h 55 min and left the worst at -41.7 ps.
Global route had no overflow.

Limiting classes
----------------

The global route database was timed again in a session of its own, with
propagated clocks and the placement estimate at the calibrated wire of run
r19, and the failing endpoints were grouped by their start and end
registers. Skew is the launch register's clock arrival minus the capture
register's, as a mean over the class.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
     - Skew (ps)
     - Cells on the path
   * - ``u_west_wing.select_waited``
     - ``u_west_wing.g_bank[*].command_address``
     - 16
     - -54.7
     - 84.1
     - 28
   * - ``u_east_wing.u_arbiter.drain_mask``
     - ``u_east_wing.g_bank[*].command_address``
     - 13
     - -37.2
     - 52.0
     - about 30
   * - ``u_east_wing.u_arbiter.g_bank[*].refill_here``
     - ``u_east_wing.g_bank[*].command_address``
     - 3
     - -35.0
     - 73.4
     - about 30
   * - ``refill_tvalid`` (port)
     - ``u_refill_path.u_skid_gate`` copies 2, 4 and 5 (``ENA``)
     - 3
     - -24.9
     - gate 152 ps ahead of the mean register
     - 4
   * - ``u_central_arbiter.select_waited``
     - ``beat_data``
     - 15
     - -5.5
     - 60.5
     - about 30
   * - ``u_east_wing.g_bank[*].command_data``
     - ``scan_out``
     - 1
     - -2.9
     - -28.6
     - 6

The classes are these:

* The arbiter's same-cycle grants, from the request masks through about 28
  cells to the bank command registers and ``beat_data``. On the worst path
  the data leave the mask register 382 ps after the clock edge and need
  761 ps to reach the address register. The last five cells, two of them
  buffers, take 193 ps of that, 89 ps on the last wire to the register.
  This is a cause in the RTL. The request overlaps in
  registers (doc/plan.rst, section "Request overlaps in registers") take
  the reductions out of the grant cycle.
* Clock skew on the same paths. Every launching arbiter register is
  clocked 52 to 84 ps after the command register that captures, because
  the command registers sit below clock gate copies, which the tree builder
  balances only roughly against the arbiter's ungated registers. This cost
  is as large as the logic's, and it is a tree cause.
* Clock gate lead on input ports. The refill skid gate's enable comes from
  ``refill_tvalid`` through four cells, but the gate copy sees the clock
  152 ps before the registers' mean, which the DMA budget counts from.
* SRAM paths did not reach the worst 200 endpoints. Their figures rest on
  the SRAM's typical-only model with a 10% derate and are estimates.

What was not run
----------------

The run stopped after global route, as planned, so the routed slack, the
ECO and sign-off at 870 ps were not seen on the released RTL. The class
table used the calibrated estimate on the global route database, not the
global route parasitics that the stage repaired on, so its slacks differ
from the stage report's (-54.7 against -41.3 ps at the worst endpoint).
