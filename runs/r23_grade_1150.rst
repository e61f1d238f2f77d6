Run r23: the 1.15 GHz grade from a clean checkout
=================================================

Run r23 builds the 1.15 GHz grade (870 ps) from a fresh clone of commit
3be870a with an empty ``build/``, beside run r24, which builds the
1.06 GHz grade from the same commit::

    make signoff GRADE=1150 HANDOFF_RUN=r23

It is the first attempt at the grade with every change that runs r18 to r21
called for: the request overlaps in registers and the skid gate on the ready
register (``doc/plan.rst``), the calibrated signal wire (run r19), the far
clock sinks moved before the detailed route (run r20) and the ECO's 20% slew
margin (run r19). Four threads for every stage, 12 for the detailed routes
and one for the Vt swap. The detailed routes of the two runs took turns on
one lock (``OPENROAD_ROUTE`` given on the command line with ``flock``), and
this run's routes went first, so its stage times include no wait, but the
other run's stages ran beside them.

A first start at commit 869cb6b, without the skid gate change, reached the
tree stage with every endpoint repaired but the refill skid gate's enable
(-169.2 ps before repair, -13.3 ps after it) and was stopped in its global
route stage. That gate's enable now starts at a register.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow_1150/``.
The right-hand column gives run r18's figure, the released RTL and flow at
870 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - r18
   * - Synthesis
     - 47
     -
     -
     - 48,570 (Yosys's count)
     -
     - 47,349
   * - Placement
     - 159
     - +1.8 (1,843 endpoints from -94.4 before repair)
     - -14.6
     - 51,363
     - 0.3%
     - +2.5 (2,825 from -195.0), 585 s
   * - Tree
     - 478
     - +2.8 (1,720 endpoints from -153.5 before repair)
     - +2.7
     - 59,028
     - 1.1%
     - -23.0 (2,201 from -110.0), 5,666 s
   * - Global route
     - 2,768
     - +2.3 (958 endpoints from -26.6 before repair)
     - -60.4 after the far sink move
     - 59,506
     - 2.3%
     - -41.3 (2,129 from -73.9), 6,875 s
   * - Detailed route
     - 4,778
     - +19.1 (extracted)
     - -56.3
     - 59,506
     - 2.3%
     - not run
   * - ECO
     - 495
     - -122.2 after the ECO's whole route (TNS -1,566.1)
     - +7.2 (355 hold buffers, 365 endpoints)
     - 59,897
     - 2.3%
     - not run
   * - Vt swap
     - 66
     - stopped: -19.4 ps left after round 1 with no LVT cell on the path
     -
     -
     -
     - not run

The run ended there: ``make`` stopped at the Vt swap, so no final
database, GDS, hand-off views or sign-off exist for it.

Up to the detailed route the grade closed with room. The tree stage
repaired all 1,720 failing endpoints, global route ended at +2.3 ps on its
pessimistic estimate with no overflow, and the detailed route's extraction
read +19.1 ps at SS, on the grant paths into ``beat_data`` from the central
arbiter's ``refill_aged``. Every hold miss at the detailed route (-56.3 ps)
lay on the two scan paths whose capture registers the global route stage
had moved to a nearer clock buffer after its own hold repair, and the ECO
repaired them.

Cause
-----

After the ECO's whole route the worst paths were ``scan_enable`` into the
test enables of the west wing's clock gates::

    Fanout  Cap   Slew  Delay   Time   Description
                          0.0  332.4 ^ input external delay
         3  21.3  37.4   25.5  360.0 ^ input271/Y (BUFx8_ASAP7_75t_SL)
         2  13.8 268.0  198.4  558.4 ^ hold18630/Y (HB4xp67_ASAP7_75t_L)
         ...  four buffer levels ...
                238.1   28.6 1108.1 ^ u_west_wing.u_fresh_gate.u_icg_part2/SE
                                   -122.2   slack (VIOLATED)

The ECO's hold repair had put a hold delay cell near the root of the enable's
buffer tree, where it drives a whole sub-tree: 198 ps, with 268 ps of slew.
The flow's constraints time ``scan_enable`` as an input at the mean clock
arrival, with a hold check at every flop's scan enable, but sign-off holds
it constant in both modes (0 in func, 1 in shift), so that hold check is
never signed, and the delay cell cost the setup of every test enable below
it. Without the cell the path has about +76 ps. The Vt swap stage then found
no LVT cell left on the path after one round (-19.4 ps) and stopped, as it
is written to.

Fix
---

The flow constraints now carry ``set_false_path -hold -from [get_ports
scan_enable]`` (commit 6c3166d), with its reason in the constraints. The
shift paths through the scan inputs of gated registers, for which the
enable is left free in the flow, keep their hold checks. The change reaches
every stage of both grades, so both grades must be built again from it.

The ECO was run again on a copy of r23's detailed route database with the
new constraints (``flow/eco.tcl`` in a session of its own, four threads, the
grade's settings). It inserted 354 hold buffers for 352 endpoints (355 for
365 before), and none of them lies in the enable's tree:
``make check-scan-enable-tree`` (``scripts/check_scan_enable_tree.tcl``,
which walks the enable's buffers from the port) passes on that database with
340 buffers in the tree, and fails on r23's own ECO database, naming
``hold18630``. It also fails on a missing database. The check now runs with the
project's own checks in ``make signoff``.

The ECO's whole route (``flow/eco_route.tcl``, 12 threads, 3,406 s) and the
Vt swap (``flow/vt_swap.tcl``, one thread) then ran on that ECO database,
in the same way. The flow's own extraction of the result read as below.

.. list-table::
   :header-rows: 1

   * - After the ECO's route, flow extraction
     - r23 (commit 3be870a)
     - ECO again with 6c3166d's constraints
   * - Setup WNS at SS
     - -122.2 ps (``scan_enable`` to the gate test enables)
     - +18.2 ps (``u_central_arbiter.refill_aged`` to ``beat_data[64]``)
   * - Hold WNS at FF
     - +7.2 ps
     - +6.9 ps
   * - Routing violations
     - 0
     - 0
   * - Vt swap
     - stopped, no LVT cell left on the path
     - 0 cells swapped, none needed
   * - SLVT
     - 2.3%
     - 1,368 of 59,896 cells, 2.3%

This is a check of the fix on one run's routed database, not a run from a
clean checkout. The final stage, GDS, hand-off views, sign-off and the own
checks were not run on it, so the grade is not signed off.

What was not run
----------------

No final database, GDS, hand-off views, sign-off or own checks exist for
this run or for the check of its fix. The clock tree and congestion pictures in ``runs/1150/`` were drawn
from r23's tree and global route databases by ``flow/clock_picture.tcl`` and
``flow/congestion_picture.tcl`` in sessions of their own (the pictures that
``make runs/1150/clock_tree.png runs/1150/congestion.png GRADE=1150``
draws). The routed layout picture waits for a final database. All slack
figures rest on the SRAM's typical-only model with a 10% derate, so SRAM
paths in them are estimates.
