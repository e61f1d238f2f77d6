Run r26: the 1.15 GHz grade of release 1.1
==========================================

Run r26 builds the 1.15 GHz grade (870 ps) from a fresh clone of commit
0a9dca7 with an empty ``build/``, beside run r27, which builds the
1.06 GHz grade from the same commit::

    make signoff GRADE=1150 HANDOFF_RUN=r26 SIGNOFF_ARGS=--record

It is the grade's second attempt. The first, run r23 (commit 3be870a),
stopped at its Vt swap stage after the ECO's hold repair had put a delay
cell on the ``scan_enable`` tree. Commit 0a9dca7 adds the fix, no hold
check from ``scan_enable`` in the flow constraints (design review F10), and
the own check ``make check-scan-enable-tree``; every other stage input is
r23's. Four threads for every stage, 12 for the detailed routes and one for
the Vt swap, as ``flow/flow.mk`` pins them. The two runs' detailed routes
took turns on one lock, as run r27's record describes, so a route's time
below includes no wait, but the other run's stages ran beside it.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow_1150/``.
The right-hand column compares with run r23.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r23
   * - Synthesis
     - 39
     -
     -
     - 48,570 (Yosys's count)
     -
     - same count
   * - Placement
     - 158
     - +1.8
     - -14.6
     - 51,363
     - 0.3%
     - same report
   * - Tree
     - 450
     - +2.8
     - +2.7
     - 59,028
     - 1.1%
     - same report and the same database (MD5)
   * - Global route
     - 2,663
     - +2.3 (its five worst endpoints are ``scan_enable`` into scan enables, which sign-off holds constant)
     - -60.4 after the far sink move
     - 59,506
     - 2.3%
     - same report
   * - Detailed route
     - 3,626 (lock to end; 5,033 with the wait for the lock)
     - +19.1 (extracted)
     - -56.3
     - 59,506
     - 2.3%
     - same report; 0 routing violations
   * - ECO
     - 485
     - not timed after its repairs (the ECO's route gives the figure)
     - 354 hold buffers for 352 endpoints; 1 slew miss to 0
     - 393 cells new or resized
     -
     - r23: 355 buffers for 365 endpoints, one of them in the ``scan_enable`` tree; the same as r23's check of the fix
   * - ECO route
     - 3,618 (lock to end; 6,490 with the wait)
     - +18.2 (extracted), ``u_central_arbiter.refill_aged`` to ``beat_data[64]``
     - +6.9
     - 59,896
     - 2.3%
     - r23: -122.2 (``scan_enable`` to the gate test enables); the same as r23's check of the fix
   * - Vt swap
     - 63
     - +18.2: no cell swapped, none needed
     - +6.9
     - 59,896
     - 2.3% (1,368 cells)
     - r23: stopped

   * - Final, GDS
     - 229, 15
     - +18.2
     - +6.9
     - 59,896
     - 2.3% (1,368 cells)
     - r23: not run

Sign-off
--------

The sign-off of ``make signoff`` ended::

    SIGNOFF PASS window_buffer_1150: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check passed on its final database: the floorplan check, ``make clock_report`` (port register ``u_refill_path.plane[2]`` 27.0 ps from the mean at SS, bound 30), the scan chain trace and shift, the four-state simulation, the netlist bench (128 cycles, latencies 5 and 4), ``make handoff-check`` and ``make check-scan-enable-tree`` (340 buffers, no delay cell). ``make signoff`` ended with status 0 after 5 h 6 min, of which the two runs' lock waits took about 1 h 12 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (870 ps)
     - r27 (943 ps, same commit)
   * - Setup, func SS / TT / FF
     - +18.2 / +123.4 / +172.5 ps (SS: ``u_central_arbiter.refill_aged`` to ``beat_data[64]``)
     - +15.0 / +154.9 / +214.1 ps
   * - Setup, shift SS
     - +474.7 ps
     - +541.5 ps
   * - Hold at SS / TT / FF, both modes
     - +20.5 / +12.4 / +6.9 ps (FF: a scan path in the west drain narrower)
     - +0.05 / +3.1 / +3.6 ps
   * - Port skew (limit 5% of the period); clock skew
     - 27.0 ps (limit 43.5); 150.7 ps
     - 30.2 ps (limit 47.15); 135.3 ps
   * - Clock pin slew at TT (limit 60)
     - 45.1 ps
     - 85.0 ps, 4 pins over
   * - Worst signal slew at SS (limit 320)
     - 259.9 ps
     - 261.1 ps
   * - Cells (synthesized by sign-off's count; placed)
     - 48,560; 59,896
     - 48,560; 58,317
   * - SLVT (limit 28%)
     - 1,368 cells, 2.3%
     - 496 cells, 0.9%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Power; IR drop (estimates, SRAMs at 3.8 and 3.5 mW)
     - 92.5 mW; 1.34%
     - 85.5 mW; 1.07%
   * - Die area
     - 47,215.9 um2
     - 47,215.9 um2

So the 1.15 GHz grade meets every target at 870 ps on its second attempt,
with 18.2 ps of setup and no Vt swap. Its tree stage built no clock slew
buffer, so the fault that failed run r27 (design review F11) did not arise
in it. It is not release 1.1: the 1.06 GHz grade from the same commit failed
sign-off, and the tree stage's fix for that (commit c670e06) changes an
input of this grade's tree stage too, so both grades are to be built again
from one commit.

``signoff run signoff/window_buffer_1150.toml --release`` on the same
database, in the run's clone, with ``--out`` a folder of its own, ended
``SIGNOFF PASS window_buffer_1150: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its record check compared 20 figures
with the rows that the run's own ``--record`` had just written into the
clone's ``runs/signoff.csv``. Those rows are not committed, since this run
is not the release, so ``runs/signoff.csv`` still holds release 1.0's rows.

The routed layout pictures ``runs/1150/route.png`` and
``runs/1150/route_full.png`` were drawn from this run's final database by
``flow/picture.tcl`` (the command of ``make runs/1150/route.png
runs/1150/route_full.png GRADE=1150``, run by hand beside the running
``make``, so as not to race its stage checks). The clock tree and
congestion pictures in ``runs/1150/`` were drawn from run r23's tree and
global route databases: r26's tree database equals r23's by MD5, and its
global route report equals r23's line for line.


All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
