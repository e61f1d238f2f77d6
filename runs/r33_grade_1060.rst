Run r33: the 1.06 GHz grade of release 1.3
==========================================

Run r33 lays out the 1.06 GHz grade (943 ps) again after three repairs that
change the RTL and the floorplan (design review F13 to F15): ``DRAIN_CUT``
counts only a drain packet of which a beat has been taken, the refill
framing discards the rest of a packet cut by a core reset, with a new
synchronizer of the ring's reset into ``clk``, and the monitor keep-out
sits at x 69.20 to 89.20 um. It ran from a fresh clone of commit f4a730b
with an empty ``build/``, beside run r34 (the 1.15 GHz grade of the same
commit)::

    make gds OPENROAD_ROUTE='<route lock wrapper> -no_init -no_splash -exit -threads 12'

The flow's inputs are the same in commit 5d9b9d6, which adds the bench's
new run, the documents and ``make check-floorplan-selftest`` and changes
no file under ``rtl/``, ``flow/``, ``constraints/``, ``scripts/`` or
``signoff/``. The clone was moved to 5d9b9d6 once the GDS was written, and
the hand-off views, the own checks and sign-off ran there by hand, rather
than as one ``make signoff``, so that they could run while run r34 still
held the route lock. Four threads for every stage, 12 for the detailed
routes and one for the Vt swap, as ``flow/flow.mk`` pins them. The two
runs' four detailed routes took turns on one lock (a wrapper around the
flow's own command line under ``flock``). A route's time below counts from
the moment it held the lock, taken from the wrapper's log.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow/``. The
right-hand column compares with run r30 (release 1.2, commit 21b35b7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r30
   * - Synthesis
     - 53
     -
     -
     - 48,818 (Yosys's count)
     -
     - 48,570; the new synchronizer and ``packet_open``, and the logic around them
   * - Floorplan, global placement, placement
     - 87, 595, 159
     - +1.8
     - -14.5
     - 51,006
     - 0.0%
     - +5.0 and -14.5, 50,408 cells; floorplan report ``keep-out 69.200 89.360 89.200 109.360 um``
   * - Tree
     - 356
     - -3.3 (``u_central_arbiter.refill_aged`` into ``beat_data[63]``)
     - -6.7
     - 58,439
     - 0.1%
     - +1.3 and +3.9. No port register moved: the worst lay 23.9 ps from the mean, and 147 lay over 15 ps with no better leaf of their gate within 25 um (r30: ``last_sent`` moved, 40 left)
   * - Global route
     - 1,067
     - -22.7 after the far sink move
     - -27.4 after the far sink move
     - 58,735
     - 0.4%
     - +8.2 and -52.4; no overflow. The far sink move took ``u_east_wing.g_bank[1].read_pending`` from a leaf 92 um away to one 15.5 um away, which left its reset path at -22.7 ps and its scan hold at -27.4 ps
   * - Detailed route
     - 4,124 (no wait)
     - -2.3 (extracted)
     - -28.8
     - 58,735
     - 0.4%
     - -5.7 and -49.3; 0 routing violations
   * - ECO
     - 645
     - not timed after its repairs
     - 626 hold buffers for 628 endpoints under the 8 ps margin
     - 661 cells new or resized
     -
     - r30: 231 buffers, 268 cells
   * - ECO route
     - 3,855 (lock to end; 7,620 with the wait for the lock)
     - -11.9 (extracted)
     - +6.5
     - 59,389
     - 0.4%
     - -2.1 and +6.7; 0 routing violations
   * - Vt swap
     - 72
     - +8.0: 17 cells to SLVT (from -11.9)
     - +6.5
     - 59,389
     - 0.4%
     - 15 cells, +4.9
   * - Final, GDS
     - 254, 19
     - +8.0
     - +6.5
     - 59,389
     - 0.4% (262 cells)
     - +4.9 and +6.7, 0.8%

Sign-off
--------

In the clone at commit 5d9b9d6, ``make handoff HANDOFF_RUN=r33`` wrote the
views while run r34's ECO route held the lock (5 minutes), and ``make -k
own-checks`` followed. ``signoff run signoff/window_buffer.toml --record``
started once run r34's ECO route had ended, so that no sign-off ran beside
a detailed route, and ended after 19 minutes::

    SIGNOFF PASS window_buffer: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check passed on the final
database: the floorplan check (keep-out centred at 79.200, 99.360 um on
its target), ``make clock_report`` (worst port register
``u_east_wing.g_bank[1].command_address[7]``, 25.0 ps before the mean
register arrival at SS, and ``u_refill_path.position[2]`` +19.9 ps at FF,
bound 30), the scan chain trace and shift (15 chains of 660 or 661 flops,
9,907 in all, and one of 173), the four-state simulation of the RTL and
both netlists, the netlist bench (128 tile cycles, latencies 5 and 4),
``make handoff-check`` (every view read back, and the committed pin map
matches the database) and ``make check-scan-enable-tree`` (328 buffers and
inverters, no hold delay cell).

``signoff run signoff/window_buffer.toml --release -j 8`` on the same
database, in the run's clone, with ``--out
build/signoff_release/window_buffer``, ran from 09:10 to 09:30 beside run
r34's sign-off and release runs and ended ``SIGNOFF PASS window_buffer: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its
record check compared 20 figures with the rows that the run's own
``--record`` had just written into the clone's ``runs/signoff.csv``; those
rows are now committed as the 1.06 GHz grade's rows of release 1.3.

Sign-off's figures against run r30 (release 1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - r33
     - r30
   * - Setup, func SS / TT / FF
     - +8.0 / +125.6 / +183.3 ps (SS: ``u_east_wing.u_arbiter.refill_aged`` to ``u_east_wing.g_bank[4].command_address[5]``)
     - +4.9 / +154.7 / +213.7 ps
   * - Setup, shift SS
     - +557.0 ps
     - +539.8 ps
   * - Hold at SS / TT / FF, both modes
     - +23.0 / +13.4 / +6.5 ps (FF: ``u_drain_path.east_half[62]`` into the scan input of ``g_narrow[3].u_east_narrow.guard_stage``)
     - +19.8 / +13.1 / +6.7 ps
   * - Worst signal slew at SS (limit 320)
     - 258.9 ps
     - 260.2 ps
   * - Port skew (limit 47.15); clock skew
     - 25.0 ps (``u_east_wing.g_bank[1].command_address[7]``, early); 156.7 ps
     - 17.4 ps (``drain_tdata[32]``, early); 131.5 ps
   * - Clock pin slew at TT (limit 60)
     - 51.3 ps (``east_drain_place[0]``)
     - 49.0 ps
   * - Cells (synthesized by sign-off's count; placed); registers
     - 48,808; 59,389; 10,080
     - 48,560; 58,326; 10,077
   * - SLVT (limit 28%)
     - 262 cells, 0.4%
     - 491 cells, 0.8%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Mean clock arrival of ``clk`` at SS / FF; ``ring_clk`` at SS / FF
     - 314.1 / 194.2 ps; 76.1 / 47.6 ps
     - 323.2 / 202.0 ps; 78.7 / 49.0 ps
   * - Power; IR drop (estimates, SRAMs at 3.5 mW)
     - 85.5 mW, 64.9 mW of it in the SRAMs; 1.13% (7.9 mV, VSS)
     - 85.5 mW; 1.07%
   * - DRC markers in the rules that stock blocks break too
     - 61,697
     - 61,304

The equivalence of the final netlist with the RTL rests on a proof for
32,154 of 32,157 compare points and on 20,000 random cycles for the other
three (``u_sequencer.u_drain_generator.level_count[0]`` to ``[2]``), as
in release 1.2. The crossings check finds the new synchronizer
(``synchroniser/ring_reset``, 1 crossing, 81 crossings in all). The core
chains hold 9,907 flops, three more than in release 1.2 (``packet_open``
and the two stages of ``u_ring_reset_sync``).

The ECO's whole route turned the east wing's grant path to -11.9 ps, and
the Vt swap of 17 cells brought it to +8.0 ps (r30: 15 cells, from
-2.1 ps). The tree stage could move no port register nearer the mean, and
the worst port register reads 25.0 ps on the final extraction, 5 ps inside
the project's bound.

Pictures
--------

``runs/place.png``, ``place_full.png``, ``clock_tree.png``,
``congestion.png``, ``route.png`` and ``route_full.png`` come from this
run's placement, tree, global route and final databases (``make picture
clock_picture congestion_picture route_picture`` in the run's clone,
reduced by ImageMagick's ``convert``). The global router's map shows no
overflow on any layer (M2 71.7%, M3 68.8% of capacity used). The clock
picture counts 1,662 clock buffers and 284 clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
