Run r27: the 1.06 GHz grade of release 1.1
==========================================

Run r27 builds the 1.06 GHz grade (943 ps) from a fresh clone of commit
0a9dca7 with an empty ``build/``, beside run r26, which builds the
1.15 GHz grade from the same commit::

    make signoff HANDOFF_RUN=r27 SIGNOFF_ARGS=--record

Commit 0a9dca7 holds every change since release 1.0 that runs r18 to r24
called for: the request overlaps in registers and the refill skid gate on
the ready register (``doc/plan.rst``), the calibrated signal wire (run r19),
the far clock sinks moved before the detailed route (run r20), the ECO's 20%
slew margin (run r19) and no hold check from ``scan_enable`` in the flow
constraints (design review F10). Four threads for every stage, 12 for the
detailed routes and one for the Vt swap, as ``flow/flow.mk`` pins them. Each
detailed route needs about 29 GB and the machine has 47 GB, so the two runs'
routes took turns on one lock: ``OPENROAD_ROUTE`` was given on the command
line as a wrapper that runs the flow's own command line
(``-threads 12 flow/route.tcl`` or ``flow/eco_route.tcl``) under ``flock``.
A route's time below includes no wait for the lock, but the other run's
stages ran beside it.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow/``. The
right-hand column compares with run r24, which ran the same stages from
commit 3be870a, before the ``scan_enable`` fix.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r24
   * - Synthesis
     - 39
     -
     -
     - 48,570 (Yosys's count)
     -
     - same count
   * - Placement
     - 129
     - +5.0
     - -14.5
     - 50,408
     - 0.0%
     - same report
   * - Tree
     - 263
     - +1.3
     - +3.9
     - 57,921
     - 0.2%
     - same report and the same database (MD5)
   * - Global route
     - 852
     - +8.3
     - -53.5 after the far sink move
     - 58,054
     - 0.9%
     - same report
   * - Detailed route
     - 3,485
     - +3.5 (extracted)
     - -53.2
     - 58,054
     - 0.9%
     - same report; 0 routing violations
   * - ECO
     - 542
     - not timed after its repairs (the ECO's route gives the figure)
     - 233 hold buffers for 229 endpoints
     - 269 cells new or resized
     -
     - the same log as r24's ECO (233 buffers, 17 slew misses to 0)
   * - ECO route
     - 3,359 (lock to end; 6,442 with the wait for the lock)
     - +15.0 (extracted)
     - +3.1
     - 58,317
     - 0.9%
     - not run in r24
   * - Vt swap
     - 72
     - +15.0: no cell swapped, none needed
     - +3.1
     - 58,317
     - 0.9%
     -
   * - Final, GDS
     - 206, 13
     - +15.0
     - +3.1
     - 58,317
     - 0.9% (496 cells)
     - 

Sign-off
--------

``make signoff`` ended with status 2 after 4 h 11 min. Its sign-off ended::

    SIGNOFF FAIL window_buffer (not signed off): 27 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failed check is the clock pin slew at the typical corner, in both
modes::

    fail slew/func/TT: 85.027 ps (at most 60), u_drain_path.west_word[1]$_DFF_P_/CLK; 4 of 10077 pins over

Of the project's own checks, ``make clock_report`` failed: on the final
extraction the port register ``last_sent`` is clocked 30.2 ps after the
mean register arrival at SS, against the project's own bound of 30 ps
(sign-off's port skew limit is 47.15 ps and read 30.2 ps). The floorplan
check, the scan chain trace and shift, the four-state simulation, the
netlist bench (128 cycles, latencies 5 and 4), ``make handoff-check`` and
``make check-scan-enable-tree`` (339 buffers in the enable's tree, no
delay cell) passed.

Sign-off's other figures, against release 1.0 (run r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - r27
     - r17
   * - Setup, func SS / TT / FF
     - +15.0 / +154.9 / +214.1 ps
     - +2.2 / +132.4 / +184.4 ps
   * - Setup, shift SS
     - +541.5 ps
     - +553.1 ps
   * - Hold at SS / TT / FF, both modes
     - +0.05 / +3.1 / +3.6 ps
     - +19.0 / +7.4 / +0.2 ps
   * - Worst signal slew at SS (limit 320)
     - 261.1 ps (a clock gate's test enable in the east wing)
     - 311.9 ps
   * - Port skew; clock skew
     - 30.2 ps; 135.3 ps
     - 25.8 ps; 91.3 ps
   * - Clock pin slew at TT
     - 85.0 ps (4 pins over 60)
     - 45.0 ps
   * - Cells (synthesized by sign-off's count; placed)
     - 48,560; 58,317
     - 47,339; 58,649
   * - SLVT
     - 496 cells, 0.9%
     - 1,581 cells, 2.7%
   * - Power; IR drop (estimates)
     - 85.5 mW; 1.07%
     - 85.1 mW; 1.21%

Setup now closes with 15 ps to spare and no Vt swap, where release 1.0
needed 66 swapped cells for +2.2 ps. Hold at FF reads +3.6 ps, with the clock nets
that the global route stage changed drawn by the detailed route (design
review G2). The worst hold in every corner is the same path, the input
``scan_in[14]`` into the scan input of
``u_west_wing.g_bank[1].command_data[127]``: +0.05 ps at SS, +3.1 ps at TT
and +3.6 ps at FF. The worst signal slew is 261.1 ps against 320 (design
review G5).

Cause of the clock slew miss
----------------------------

The four pins over the limit are ``u_drain_path.west_word[0]``,
``west_word[1]``, ``west_place[0]`` and ``west_place[1]``: drain path
registers that a copy of the west wing's drain gate
(``u_west_wing.u_drain_gate.u_icg_part4``) clocks, although they stand
about 110 um from that gate's other registers. The tree stage's clock slew
repair found 15 slow sinks on one of the copy's branch nets and 7 on the
other, with the drivers at the top of their steps, and
``buffer_slow_clock_sinks`` put one buffer at the centre of each net's slow
sinks: at (94.9, 37.0) for 15 sinks, of which the four drain path
registers lie 107 to 120 um away. The global route stage and the ECO can
only resize clock drivers or move a register to a buffer of its own gate
within 25 um, and there is none, so the ECO reported the four pins at
89.9 ps at SS and left them (``clock slew: clock_slew_buffer_2 BUFx24 at
the top of its steps``). Run r24's tree stage built the same buffers, and
the 1.15 GHz grade's tree (run r26) built none.

Fix
---

``buffer_slow_clock_sinks`` (``flow/clock.tcl``) now groups a net's slow
sinks by place: a sink joins the first group whose first sink lies within
20 um, and each group gets its own buffer at its centre. On r27's placement
the tree stage then built four buffers where it had built two: 6 and 12
sinks near (80, 22) and 1 and 3 sinks at (152, 89), beside the drain path
registers. The change reaches the tree stage of both grades, so both must
be built again. The tree and global route stages of the 1.06 GHz grade were
run again with the change on r27's placement (``make global_route`` in a
clone with r27's synthesis and placement outputs; only the tree and global
route stages ran):

.. list-table::
   :header-rows: 1

   * - Global route stage
     - r27
     - With the grouping
   * - Clock slew buffers built by the tree stage
     - 2 (7 and 15 sinks)
     - 4 (6, 1, 12 and 3 sinks)
   * - Worst clock sink slew after the stage's clock repair, SS, estimate
     - 133.2 ps (``clock_slew_buffer_2``, 15 sinks)
     - 69.9 ps (a refill gate copy's branch net in the east wing, 12 sinks, as in r27)
   * - Setup WNS at SS
     - +8.3 ps
     - +6.8 ps
   * - Hold WNS at FF (the ECO repairs it)
     - -53.5 ps
     - -51.6 ps
   * - Overflow
     - 0
     - 0

The east wing's refill gate net read 69.9 ps at this stage in r27 too, and
sign-off found it under 60 ps at TT. The 1.15 GHz grade's tree stage
built no clock slew buffer in run r26, so, by reading the code, the change
should leave that grade's tree as it was; that has not been run. Neither
grade has been routed or signed off with the change.

The project's own port skew bound failed by 0.2 ps, and no change was made
for it: the tree stage's report read ``last_sent`` at +22.9 ps from the
mean, and the routed clock nets added the rest. The next run shows whether
it holds.


All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
