Run r32: the 1.15 GHz grade of release 1.2, one uninterrupted run
=================================================================

Run r32 builds the 1.15 GHz grade (870 ps) from a fresh clone of commit
21b35b7 with an empty ``build/``::

    make signoff GRADE=1150 HANDOFF_RUN=r32 SIGNOFF_ARGS=--record

It repeats run r31 (the same commit and command), whose ``make`` had to
be resumed twice in its clone (run r31's record), so that the grade has
one ``make`` that ran from synthesis to sign-off without a stop. Four
threads for every stage, 12 for the detailed routes and one for the Vt
swap, as ``flow/flow.mk`` pins them. It ran beside the end of run r31
(its hand-off views, sign-off, own checks and ``--release`` run). Its
detailed route asked for the route lock at 14:35 and waited for it until
15:03, since the lock was held by hand for the length of run r31's
sign-off and release runs, so that no sign-off ran beside a detailed
route (run r31's record tells why).

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in
``build/flow_1150/``. Every stage report equals run r28's (release 1.1,
commit feed2ff, the same grade), which the right-hand column compares
with run r31.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r31
   * - Synthesis
     - 45
     -
     -
     - 48,570 (Yosys's count)
     -
     - same count
   * - Floorplan, global placement, placement
     - 77, 428, 188
     - +1.8
     - -14.6
     - 51,363
     - 0.3%
     - same report and the same placement database (MD5)
   * - Tree
     - 418
     - +2.8
     - +2.7
     - 59,028
     - 1.1%
     - same report; the log differs in one line, the detailed placement's HPWL after ``optimize_mirroring`` (577,784.4 um against 577,784.3). The two tree databases, written out as DEF, differ only in the orientation of four cells: two pairs of neighbours, ``_47297_`` and ``_47304_`` (INVx1) and ``u_drain_path.g_place[1].data[3]`` and ``data[4]``, each pair mirrored the other way round. The tree database equals run r28's by MD5, and run r31's equals run r26's
   * - Global route
     - 844
     - +8.2
     - -60.5 after the far sink move
     - 59,493
     - 1.6%
     - r31: +2.3 and -60.4 after 2,215 s; no overflow in either
   * - Detailed route
     - 3,019 (lock to end; 4,697 with the wait for the lock)
     - +6.4 (extracted)
     - -58.2
     - 59,493
     - 1.6%
     - r31: +19.1 and -56.3; 0 routing violations in both
   * - ECO
     - 411
     - not timed after its repairs (the ECO's route gives the figure)
     - 396 cells new or resized, 777 nets changed
     -
     -
     - r31: 393 cells
   * - ECO route
     - 2,922 (no wait)
     - +8.6 (extracted)
     - +6.9
     - 59,887
     - 1.6%
     - r31: +18.2 and +6.9
   * - Vt swap
     - 60
     - +8.6: no cell swapped, none needed
     - +6.9
     - 59,887
     - 1.6%
     - r31: no cell swapped
   * - Final, GDS
     - 203, 12
     - +8.6
     - +6.9
     - 59,887
     - 1.6% (938 cells)
     - r31: +18.2 and +6.9, 2.3%

Sign-off
--------

``make signoff`` started at 14:01 and ended with status 0 at 17:27, after
3 h 25 min, of which 28 minutes were the detailed route's wait for the
lock. Its sign-off ended::

    SIGNOFF PASS window_buffer_1150: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check passed on the final
database: the floorplan check, ``make clock_report`` (worst port register
``u_refill_path.plane[2]``, +22.4 ps from the mean register arrival at SS
and +17.7 ps at FF, bound 30; sign-off's port skew item reads the same
22.4 ps against 43.5 ps), the scan chain trace and shift (15 chains of 660
or 661 flops and one of 173), the four-state simulation, the netlist
bench (128 tile cycles, latencies 5 and 4), ``make handoff-check
GRADE=1150`` (every view read back; the committed pin map matches the
database) and ``make check-scan-enable-tree`` (339 buffers and inverters,
no hold delay cell).

``signoff run signoff/window_buffer_1150.toml --release -j 8`` on the same
database, in the run's clone, with ``--out
build/signoff_release/window_buffer_1150``, ran from 17:25 to 17:46 (it
began beside the run's own checks, with no route running) and ended
``SIGNOFF PASS window_buffer_1150: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its record check compared 20 figures
with the clone's ``runs/signoff.csv``.

Every sign-off figure equals run r28's, and the 18 figures that
``--record`` wrote into the clone's ``runs/signoff.csv`` equal the rows of
run r28 that commit 21b35b7 holds, so the file did not change. Against
run r31, the other run of the same commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r31
   * - Setup, func SS / TT / FF
     - +8.6 / +128.1 / +180.5 ps (SS: ``u_west_wing.u_arbiter.refill_on_waited[0]`` to ``u_west_wing.g_bank[4].command_data[58]``)
     - +18.2 / +123.4 / +172.5 ps (SS: ``u_central_arbiter.refill_aged`` to ``beat_data[64]``)
   * - Setup, shift SS
     - +474.7 ps
     - +474.7 ps
   * - Hold at SS / TT / FF, both modes
     - +22.5 / +12.9 / +6.9 ps (FF: ``u_refill_path.entry_data[9]`` into the scan input of ``entry_data[16]``)
     - +20.5 / +12.4 / +6.9 ps
   * - Worst signal slew at SS (limit 320)
     - 257.8 ps
     - 259.9 ps
   * - Port skew (limit 43.5); clock skew
     - 22.4 ps (``u_refill_path.plane[2]``, late); 149.3 ps
     - 27.0 ps (the same register, late); 150.7 ps
   * - Clock pin slew at TT (limit 60)
     - 45.7 ps
     - 45.1 ps
   * - Cells (synthesized by sign-off's count; placed)
     - 48,560; 59,887
     - 48,560; 59,896
   * - SLVT (limit 28%)
     - 938 cells, 1.6%
     - 1,368 cells, 2.3%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Mean clock arrival of ``clk`` at SS / FF; ``ring_clk`` at SS / FF
     - 315.1 / 194.8 ps; 79.0 / 49.2 ps
     - 315.6 / 195.2 ps; 79.6 / 49.8 ps
   * - Power; IR drop (estimates, SRAMs at 3.8 mW)
     - 92.5 mW; 1.34%
     - 92.5 mW; 1.34%
   * - DRC markers in the rules that stock blocks break too
     - 60,539
     - 60,832

Two courses from one placement
------------------------------

Runs r26, r28, r31 and r32 all placed the block into the same database
(MD5), and their tree stages all wrote the same report. Runs r26 and r31
then wrote one tree database and runs r28 and r32 another, and each pair
went on alike to sign-off: setup +18.2 ps (r26, r31) or +8.6 ps (r28,
r32). The two tree databases differ in the orientation of four cells only
(the table above), which ``optimize_mirroring``, the tree stage's last
step, sets. A reduced trial read run r31's tree database, turned every
mirrored cell back, and ran ``optimize_mirroring`` four times in four
processes at one thread: all four wrote the same orientations. That trial
does not start from the stage's real input, so it does not show where the
choice between the two courses is made; the cause has not been found. The
flow was not changed, since a change in the tree stage would call for new
runs of both grades.

Pictures
--------

``runs/1150/place.png``, ``place_full.png``, ``clock_tree.png``,
``congestion.png``, ``route.png`` and ``route_full.png`` come from this
run's placement, tree, global route and final databases, drawn by
``flow/picture.tcl``, ``flow/clock_picture.tcl`` and
``flow/congestion_picture.tcl`` with the grade's settings, run by hand in
the run's clone with the output outside ``build/``, and reduced by
ImageMagick's ``convert`` as the Makefile's picture rules do. The global
router's map shows no overflow on any layer (M2 71.8%, M3 69.0% of
capacity used). The clock picture counts 1,659 clock buffers and 284
clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
