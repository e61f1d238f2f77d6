Run r34: the 1.15 GHz grade of release 1.3
==========================================

Run r34 lays out the 1.15 GHz grade (870 ps) from a fresh clone of commit
f4a730b with an empty ``build/``, beside run r33 (the 1.06 GHz grade of
the same commit, whose record describes the three repairs)::

    make gds GRADE=1150 OPENROAD_ROUTE='<route lock wrapper> -no_init -no_splash -exit -threads 12'

As in run r33, the clone was moved to commit 5d9b9d6, whose flow inputs are
the same, once the GDS was written, and the hand-off views, the own checks
and sign-off ran there by hand. Four threads for every stage, 12 for the
detailed routes and one for the Vt swap, as ``flow/flow.mk`` pins them. A
route's time below counts from the moment it held the route lock.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in
``build/flow_1150/``. The right-hand column compares with run r32 (release
1.2, commit 21b35b7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r32
   * - Synthesis
     - 54
     -
     -
     - 48,818 (Yosys's count)
     -
     - 48,570
   * - Floorplan, global placement, placement
     - 86, 506, 203
     - +2.1
     - -14.6
     - 51,692
     - 0.3%
     - +1.8 and -14.6, 51,363 cells
   * - Tree
     - 590
     - -0.5 (``u_east_wing.select_waited[3]`` into a bank address gate's enable)
     - +1.3
     - 59,434
     - 1.3%
     - +2.8 and +2.7, 59,028 cells. Two port registers moved: ``u_core_reset.reset_n_synced`` (+26.3 ps from the mean) and ``frame_error`` (+15.0 ps); 127 lay over 15 ps with no better leaf of their gate within 25 um (r32: none moved)
   * - Global route
     - 1,452
     - +7.9
     - -64.8 after the far sink move
     - 59,903
     - 2.0%
     - +8.2 and -60.5; no overflow in either
   * - Detailed route
     - 4,411 (lock to end; 7,962 with the wait for the lock)
     - +8.9 (extracted)
     - -66.9
     - 59,903
     - 2.0%
     - +6.4 and -58.2; 0 routing violations
   * - ECO
     - 584
     - not timed after its repairs
     - 383 hold buffers for 383 endpoints under the 8 ps margin
     - 405 cells new or resized
     -
     - r32: 396 cells
   * - ECO route
     - 3,027 (lock to end; 6,297 with the wait for the lock)
     - +8.9 (extracted)
     - +6.0
     - 60,307
     - 1.9%
     - +8.6 and +6.9; 0 routing violations
   * - Vt swap
     - 54
     - +8.9: no cell swapped, none needed
     - +6.0
     - 60,307
     - 1.9%
     - none swapped
   * - Final, GDS
     - 199, 12
     - +8.9
     - +6.0
     - 60,307
     - 1.9% (1,169 cells)
     - +8.6 and +6.9, 1.6%

Sign-off
--------

In the clone at commit 5d9b9d6, ``make handoff GRADE=1150 HANDOFF_RUN=r34``
wrote the views (5 minutes), and then ``signoff run
signoff/window_buffer_1150.toml --record`` and ``make -k own-checks
GRADE=1150`` ran side by side, beside run r33's sign-off and release runs,
with no route running. Sign-off ended after 22 minutes::

    SIGNOFF PASS window_buffer_1150: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check passed on the final
database: the floorplan check (keep-out centred at 79.200, 99.360 um),
``make clock_report`` (worst port register ``u_core_reset.reset_n_synced``,
+25.8 ps from the mean register arrival at SS and +21.5 ps at FF, bound
30), the scan chain trace and shift (the same chain lengths as run r33),
the four-state simulation, the netlist bench (128 tile cycles, latencies 5
and 4), ``make handoff-check GRADE=1150`` (every view read back, and the
committed pin map matches the database) and ``make
check-scan-enable-tree`` (331 buffers and inverters, no hold delay cell).

``signoff run signoff/window_buffer_1150.toml --release -j 8`` on the same
database, in the run's clone, with ``--out
build/signoff_release/window_buffer_1150``, ran from 09:24 to 09:44 beside
run r33's release run and ended ``SIGNOFF PASS window_buffer_1150: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its
record check compared 20 figures with the rows that the run's own
``--record`` had just written; those rows are now committed as the
1.15 GHz grade's rows of release 1.3.

Sign-off's figures against run r32 (release 1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - r34
     - r32
   * - Setup, func SS / TT / FF
     - +8.9 / +131.6 / +181.1 ps (SS: ``u_east_wing.u_arbiter.refill_aged`` to ``u_east_wing.g_bank[4].command_address[3]``)
     - +8.6 / +128.1 / +180.5 ps
   * - Setup, shift SS
     - +477.6 ps
     - +474.7 ps
   * - Hold at SS / TT / FF, both modes
     - +18.8 / +12.5 / +5.0 ps (FF: the input ``refill_tdata[245]`` into ``u_refill_path.g_widen[15].u_widen.fraction[5]``)
     - +22.5 / +12.9 / +6.9 ps
   * - Worst signal slew at SS (limit 320)
     - 281.9 ps (``_51437_/A1``)
     - 257.8 ps
   * - Port skew (limit 43.5); clock skew
     - 25.8 ps (``u_core_reset.reset_n_synced``, late); 167.1 ps
     - 22.4 ps (``u_refill_path.plane[2]``, late); 149.3 ps
   * - Clock pin slew at TT (limit 60)
     - 46.7 ps
     - 45.7 ps
   * - Cells (synthesized by sign-off's count; placed); registers
     - 48,808; 60,307; 10,080
     - 48,560; 59,887; 10,077
   * - SLVT (limit 28%)
     - 1,169 cells, 1.9%
     - 938 cells, 1.6%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Mean clock arrival of ``clk`` at SS / FF; ``ring_clk`` at SS / FF
     - 324.0 / 199.4 ps; 76.6 / 48.0 ps
     - 315.1 / 194.8 ps; 79.0 / 49.2 ps
   * - Power; IR drop (estimates, SRAMs at 3.8 mW)
     - 92.6 mW, 70.3 mW of it in the SRAMs; 1.20% (8.4 mV)
     - 92.5 mW; 1.34%
   * - DRC markers in the rules that stock blocks break too
     - 61,542
     - 60,539

The tree stage moved the core reset synchronizer's output register
(+26.3 ps from the mean) to another leaf, but it reads +25.8 ps on the
final extraction, so the move gained little; it is the worst port
register, 4.2 ps inside the project's bound. The worst hold at FF is now an
input path from a refill data pin, +5.0 ps, 1.9 ps less than in release 1.2, which the integration guide's hold note
takes up.

Pictures
--------

``runs/1150/place.png``, ``place_full.png``, ``clock_tree.png``,
``congestion.png``, ``route.png`` and ``route_full.png`` come from this
run's placement, tree, global route and final databases (``make picture
clock_picture congestion_picture route_picture GRADE=1150`` in the run's
clone, reduced by ImageMagick's ``convert``). The global router's map shows
no overflow on any layer (M2 71.8%, M3 69.0% of capacity used). The clock
picture counts 1,658 clock buffers and 284 clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
