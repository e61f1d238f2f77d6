Run r31: the 1.15 GHz grade from release 1.2's commit
=====================================================

Run r31 builds the 1.15 GHz grade (870 ps) from a fresh clone of commit
21b35b7 with an empty ``build/``, beside run r30 (the 1.06 GHz grade of
the same commit)::

    make signoff GRADE=1150 HANDOFF_RUN=r31 SIGNOFF_ARGS=--record

with the detailed routes on the same lock as run r30's (run r30's record).
The same ``make`` command ran three times in the same clone: the first
stopped when the kernel killed its ECO route for memory, the second
resumed at the ECO route and was ended by a machine stop while it wrote the
hand-off views, and the third resumed at the hand-off views and ended with
status 0: ``SIGNOFF PASS`` (28 checks) with every own check passing.
``signoff run --release`` then passed on the same database (29 checks).
Each ``make`` starts a stage only when the content of its inputs differs
from that of the stage's last run, so the second and third started at the
first stage whose output was missing and reran nothing before it.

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

At 12:47, after run r30's own checks and its ``--release`` run had ended,
the same ``make signoff GRADE=1150 HANDOFF_RUN=r31
SIGNOFF_ARGS=--record`` was started again in the same clone. Every stage
checks its inputs by content, so it resumed at the ECO route, whose inputs
(the ECO's database and the flow's files) were unchanged.
The rerun took the lock at 12:47 and ended at 13:38 (3,068 s) with 0
routing violations.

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

The second ``make`` went on to the Vt swap, final and GDS stages and
began the hand-off views; a machine stop at about 13:59 ended it while
``scripts/handoff.sh`` ran the netlist bench, before ``signoff run``.

Sign-off
--------

At 14:01 the same command was started a third time in the same clone. It
began at ``make handoff``, which writes every view again from the final
database (the hand-off script has no content check of its own), and
ended with status 0 at 14:35, after 33.5 minutes. Its sign-off ended::

    SIGNOFF PASS window_buffer_1150: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check passed on the final
database: the floorplan check, ``make clock_report`` (worst port register
``u_refill_path.plane[2]``, +27.0 ps from the mean register arrival at SS
and +22.0 ps at FF, against the project's 30 ps bound; sign-off's port
skew item reads the same 27.0 ps against 43.5 ps), the scan chain trace
and shift (15 chains of 660 or 661 flops and one of 173), the four-state
simulation of the synthesized and the final netlist, the netlist bench
(128 tile cycles, latencies 5 and 4), ``make handoff-check`` (every view
read back; the committed pin map matches the database) and ``make
check-scan-enable-tree`` (no hold delay cell).

``signoff run signoff/window_buffer_1150.toml --release -j 8`` on the same
database, in the run's clone, with ``--out
build/signoff_release/window_buffer_1150``, ran from 14:36 to 15:03 and
ended ``SIGNOFF PASS window_buffer_1150: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its record check compared 20 figures
with the rows that the run's own ``--record`` had written into the clone's
``runs/signoff.csv``. Those 1.15 GHz rows were committed with this
record, and then replaced by run r32's (equal to run r28's), since run
r32, an uninterrupted run of the same commit, is release 1.2's database
of the grade (run r32's record).

Sign-off's figures, against run r28 (release 1.1, commit feed2ff):

.. list-table::
   :header-rows: 1

   * - Figure
     - r31
     - r28
   * - Setup, func SS / TT / FF
     - +18.2 / +123.4 / +172.5 ps
     - +8.6 / +128.1 / +180.5 ps
   * - Setup, shift SS
     - +474.7 ps
     - +474.7 ps
   * - Hold at SS / TT / FF, both modes
     - +20.5 / +12.4 / +6.9 ps
     - +22.5 / +12.9 / +6.9 ps
   * - Worst signal slew at SS (limit 320)
     - 259.9 ps
     - 257.8 ps
   * - Port skew (limit 43.5); clock skew
     - 27.0 ps (``u_refill_path.plane[2]``, late); 150.7 ps
     - 22.4 ps (``u_refill_path.plane[2]``, late); 149.3 ps
   * - Clock pin slew at TT (limit 60)
     - 45.1 ps
     - 45.7 ps
   * - Cells (synthesized by sign-off's count; placed)
     - 48,560; 59,896
     - 48,560; 59,887
   * - SLVT
     - 1,368 cells, 2.3%
     - 938 cells, 1.6%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Mean clock arrival of ``clk`` at SS / FF; ``ring_clk`` at SS / FF
     - 315.6 / 195.2 ps; 79.6 / 49.8 ps
     - 315.1 / 194.8 ps; 79.0 / 49.2 ps
   * - Power; IR drop (estimates)
     - 92.5 mW; 1.34%
     - 92.5 mW; 1.34%
   * - DRC markers in the rules that stock blocks break too
     - 60,832
     - 60,539

The limiting setup path is the central arbiter's ``refill_aged`` into
``beat_data[64]``, at +18.2 ps with no Vt swap (r28: the west wing's
``refill_on_waited[0]`` into ``command_data[58]``, +8.6 ps). The worst hold
at FF is the scan path ``u_drain_path.g_narrow[0].u_west_narrow.fraction[8]``
into ``exponent[0]``. The SLVT share is higher than r28's because the
global route stage's repair, which began at +2.3 ps where r28's began at
+8.2 ps, swapped more cells (1,370 SLVT cells after that stage, against
939).

Pictures
--------

The pictures of this run's placement, tree, global route and final
databases were drawn for ``runs/1150/`` (``place.png``, ``place_full.png``,
``clock_tree.png``, ``congestion.png``, ``route.png`` and
``route_full.png``) and committed with this record, then replaced by run
r32's. They were drawn by
``flow/picture.tcl``, ``flow/clock_picture.tcl`` and
``flow/congestion_picture.tcl`` with the grade's settings, run by hand in
the run's clone with the output outside ``build/``, and reduced by
ImageMagick's ``convert`` as the Makefile's picture rules do. The global
router's map shows no overflow on any layer (M2 71.8%, M3 68.9% of
capacity used). The clock picture counts 1,659 clock buffers and 284
clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
