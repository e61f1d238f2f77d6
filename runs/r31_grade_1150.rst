Run r31: the 1.15 GHz grade from release 1.2's commit (not ended)
=================================================================

Run r31 builds the 1.15 GHz grade (870 ps) from a fresh clone of commit
21b35b7 with an empty ``build/``, beside run r30 (the 1.06 GHz grade of
the same commit)::

    make signoff GRADE=1150 HANDOFF_RUN=r31 SIGNOFF_ARGS=--record

with the detailed routes on the same lock as run r30's (run r30's record).
The run has not signed off: its ECO route was killed for memory, the same
``make`` resumed at that stage and reached the final database, and it was
still writing the hand-off views (the netlist bench), before ``signoff
run``, when this record was committed.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in
``build/flow_1150/``. The right-hand column compares with run r28
(release 1.1, commit feed2ff).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r28
   * - Synthesis
     - 36
     -
     -
     -
     -
     -
   * - Placement
     - 130
     - +1.8
     - -14.6
     - 51,363
     - 0.3%
     - same report and the same database (MD5)
   * - Tree
     - 348
     - +2.8
     - +2.7
     - 59,028
     - 1.1%
     - ``balance_port_registers`` moved no register: 9 port registers lie over 15 ps from the mean, the worst +21.5 ps, with no leaf of their gate within 25 um nearer the mean. Same report as r28's; the log differs in one line, the detailed placement's HPWL after legalisation (577,784.3 um against 577,784.4), as r28's did against r26's
   * - Global route
     - 2,215
     - +2.3 (``scan_enable`` to ``commit_config[29]``)
     - -60.4 after the far sink move
     - 59,506
     - 2.3%
     - r28: +8.2 and -60.5 after 1,016 s; no overflow
   * - Detailed route
     - 3,474 (lock to end; 4,874 with the wait for the lock)
     - +19.1 (extracted)
     - -56.3
     - 59,506
     - 2.3%
     - r28: +6.4 and -58.2; 0 routing violations
   * - ECO
     - 524
     - not timed after its repairs (the ECO's route gives the figure)
     - 354 hold buffers for 352 endpoints; slew misses 1 to 0
     - 393 cells new or resized
     -
     - r28: 396 cells
   * - ECO route
     - first try killed after 25 minutes; the rerun 3,068 (lock to end, no wait)
     - +18.2 (extracted)
     - +6.9
     - 59,896
     - 2.3%
     - r28: +8.6 and +6.9
   * - Vt swap
     - 53
     - +18.2: no cell swapped
     - +6.9
     - 59,896
     - 2.3%
     - r28: no cell swapped
   * - Final, GDS
     - 209
     - +18.2
     - +6.9
     - 59,896
     - 2.3% (1,368 cells)
     - r28: +8.6 and +6.9, 1.6%

The ECO route
-------------

The first ECO route took the lock at 11:45 and stopped at 12:10 in the
detailed router's first optimization pass, with no message in its log.
The kernel's log names the cause: ``Out of memory: Killed process 29238
(openroad.bin) ... anon-rss:28129272kB``. Run r30's ``signoff run`` was
running then (11:56 to 12:25); the route lock does not cover it, and the
two together ran the machine's 47 GB out. ``make`` stopped with status
2 on ``build/flow_1150/5_3_eco.odb``.

At 12:48, after run r30's own checks and its ``--release`` run had ended,
the same ``make signoff GRADE=1150 HANDOFF_RUN=r31
SIGNOFF_ARGS=--record`` was started again in the same clone. Every stage
checks its inputs by content, so it resumed at the ECO route, whose inputs
(the ECO's database and the flow's files) were unchanged.
The rerun took the lock at 12:47 and ended at 13:38 (3,068 s) with 0
routing violations, and the Vt swap, final and GDS stages and the hand-off
views followed.

On that final database (``6_final.odb`` and ``6_final.spef``) the own
``scripts/clock_report.tcl``, run by hand with the grade's settings, reads
the worst port register at +27.0 ps from the mean at SS and +22.0 ps at FF
(``u_refill_path.plane[2]``, against the 30 ps bound; run r28 read 22.4
and 17.7 ps on the same register). At the tree stage that register was
within 15 ps of the mean, since the tree stage lists only
``u_east_wing.g_bank[0].command_data[30]`` (+23.4 ps by the own script's
timing) and ``u_refill_path.head_gate_open`` (+15.4 ps) above 15 ps, so
routing moved it by more than 12 ps against the mean: the tree stage's
15 ps bound leaves less room than this run used.

``signoff run``, the own checks and ``--release`` had not run when this
record was committed.

Since the rerun did not end, the 1.15 GHz grade has no signed database
from commit 21b35b7. Release 1.1's run r28 remains that grade's signed
database (README, release table).
