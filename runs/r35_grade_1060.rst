Run r35: the 1.06 GHz grade of release 1.4
==========================================

Run r35 lays out the 1.06 GHz grade (943 ps) again after one RTL repair
(design review F16). Release 1.3's refill framing opened a packet for any
beat offered during a core reset, so at power-up, or in a reset of an idle
core, the DMA's plane 0 for the next sweep was discarded and plane 1 framed
as plane 0. A new register, ``stopped_owes``, now lets an offered beat open
a packet only if the reset stopped a sweep that still had a plane to take.
The run started from a fresh clone of commit a980d7e with an empty
``build/``, beside run r36 (the 1.15 GHz grade of the same commit)::

    make gds OPENROAD_ROUTE='<route lock wrapper> -no_init -no_splash -exit -threads 12'

The later commits up to 71691df add the bench's new run, the
interface's rule and the documents, and change no file under ``rtl/``,
``flow/``, ``constraints/``, ``scripts/`` or ``signoff/``. The clone was
moved to them once the GDS was written, and the hand-off views, the own
checks and sign-off ran there by hand, so that no sign-off ran beside a
detailed route. Four threads for every stage, 12 for the detailed routes
and one for the Vt swap, as ``flow/flow.mk`` pins them. The two runs' four
detailed routes took turns on one lock (a wrapper around the flow's own
command line under ``flock``). A route's time below counts from the moment
it held the lock, taken from the wrapper's log.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow/``. The
right-hand column compares with run r33 (release 1.3, commit f4a730b).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r33
   * - Synthesis
     - 48
     -
     -
     - 48,727 (Yosys's count)
     -
     - 48,818
   * - Floorplan, global placement, placement
     - 75, 459, 132
     - +3.0
     - -14.7
     - 50,653
     - 0.0%
     - +1.8 and -14.5, 51,006 cells; keep-out at x 69.20 to 89.20 um as before
   * - Tree
     - 337
     - -4.8 (``scan_enable`` into a clock gate's test enable)
     - -13.8
     - 57,997
     - 0.2%
     - -3.3 and -6.7. Two port registers moved, ``packet_open`` and ``last_sent`` (each +25.2 ps from the mean); the worst lay +43.4 ps from the mean before the moves, and 223 lay over 15 ps with no better leaf of their gate within 25 um (r33: none moved, worst 23.9 ps, 147 left)
   * - Global route
     - 941
     - +8.1
     - -18.5 after the far sink move
     - 58,331
     - 0.5%
     - -22.7 and -27.4; no overflow. The far sink move took ``u_east_wing.g_bank[1].read_pending`` from a leaf 51.5 um away to one 2.7 um away
   * - Detailed route
     - 3,441 (no wait)
     - +4.8 (extracted)
     - -8.0
     - 58,331
     - 0.5%
     - -2.3 and -28.8; 0 routing violations
   * - ECO
     - 490
     - not timed after its repairs
     - 256 hold buffers for 264 endpoints under the 8 ps margin
     - 283 cells new or resized
     -
     - 626 buffers, 661 cells
   * - ECO route
     - 3,341 (lock to end; 6,188 with the wait for the lock)
     - +11.1 (extracted)
     - +5.9
     - 58,612
     - 0.5%
     - -11.9 and +6.5; 0 routing violations
   * - Vt swap
     - 71
     - +11.1, no cell swapped
     - +5.9
     - 58,612
     - 0.5%
     - 17 cells, +8.0
   * - Final, GDS
     - 254, 13
     - +11.1
     - +5.9
     - 58,612
     - 0.5% (300 cells)
     - +8.0 and +6.5, 0.4%

Sign-off
--------

In the clone at commit 71691df, ``make handoff HANDOFF_RUN=r35`` wrote the
views while run r36's ECO route held the lock (6 minutes), and ``make -k
own-checks`` followed. ``signoff run signoff/window_buffer.toml --record``
started once run r36's ECO route had ended, so that no sign-off ran beside
a detailed route, and ended after 28 minutes::

    SIGNOFF PASS window_buffer: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check but one passed on the final
database: the floorplan check (keep-out centred at 79.200, 99.360 um on
its target), the scan chain trace and shift (15 chains of 660 or 661 flops,
9,908 in all, and one of 173), the four-state simulation of the RTL and
both netlists, the netlist bench (all 12 runs, 128 tile cycles, latencies
5 and 4), ``make handoff-check`` (every view read back, and the committed
pin map matches the database) and ``make check-scan-enable-tree`` (330
buffers and inverters, no hold delay cell). ``make clock_report`` failed,
as the section on port skew below describes.

``signoff run signoff/window_buffer.toml --release -j 8`` on the same
database, in the run's clone, with ``--out
build/signoff_release/window_buffer``, ran from 15:12 to 15:39 beside run
r36's sign-off and release runs and ended ``SIGNOFF PASS window_buffer: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``. Its
record check compared 20 figures with the rows that the run's own
``--record`` had just written into the clone's ``runs/signoff.csv``; those
rows are now committed as the 1.06 GHz grade's rows of release 1.4.

Sign-off's figures against run r33 (release 1.3):

.. list-table::
   :header-rows: 1

   * - Figure
     - r35
     - r33
   * - Setup, func SS / TT / FF
     - +11.1 / +149.0 / +206.8 ps (SS: ``u_west_wing.u_arbiter.g_outcome[0].g_word[3].drain_row[3]`` to ``u_west_wing.g_bank[1].command_address[5]``)
     - +8.0 / +125.6 / +183.3 ps
   * - Setup, shift SS
     - +531.2 ps
     - +557.0 ps
   * - Hold at SS / TT / FF, both modes
     - +16.6 / +13.1 / +5.9 ps (FF: ``east_slot[139]`` into the scan input of ``east_slot[71]``)
     - +23.0 / +13.4 / +6.5 ps
   * - Worst signal slew at SS (limit 320)
     - 261.1 ps
     - 258.9 ps
   * - Port skew (limit 47.15); clock skew
     - 38.3 ps (``u_west_wing.g_bank[0].command_data[38]``, late); 118.5 ps
     - 25.0 ps (``u_east_wing.g_bank[1].command_address[7]``, early); 156.7 ps
   * - Clock pin slew at TT (limit 60)
     - 48.8 ps (``u_east_wing.g_bank[4].command_enable``)
     - 51.3 ps
   * - Cells (synthesized by sign-off's count; placed); registers
     - 48,717; 58,612; 10,081
     - 48,808; 59,389; 10,080
   * - SLVT (limit 28%)
     - 300 cells, 0.5%
     - 262 cells, 0.4%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Mean clock arrival of ``clk`` at SS / FF; ``ring_clk`` at SS / FF
     - 328.7 / 206.3 ps; 78.0 / 48.4 ps
     - 314.1 / 194.2 ps; 76.1 / 47.6 ps
   * - Power; IR drop (estimates, SRAMs at 3.5 mW)
     - 85.5 mW, 64.9 mW of it in the SRAMs; 1.14% (7.9 mV, VSS)
     - 85.5 mW; 1.13%
   * - DRC markers in the rules that stock blocks break too
     - 61,171
     - 61,697

The equivalence of the final netlist with the RTL rests on a proof for
32,157 of 32,160 compare points and on 20,000 random cycles for the other
three (``u_sequencer.u_drain_generator.level_count[0]`` to ``[2]``), as
in release 1.3. The core chains hold 9,908 flops, one more than in release
1.3 (``u_refill_path.stopped_owes``).

Port skew
---------

The project's own ``make clock_report`` fails on this run's final
extraction. It holds the port registers of ``clk`` to 30 ps from the mean
register arrival, and reads::

    FAIL  clk      slow insertion mean  328.7 ps (250.1 to 368.6 over 9908 flops); 1338 port flops, worst  +38.3 ps from the mean at u_west_wing.g_bank[0].command_data[38]$_DFF_P_, bound 30.0 ps
    FAIL  clk      fast insertion mean  206.3 ps (158.4 to 238.1 over 9908 flops); 1338 port flops, worst  +30.1 ps from the mean at u_west_wing.g_bank[0].command_data[38]$_DFF_P_, bound 30.0 ps

The tree stage already had this register's leaf about 43 ps after the mean
on its placement estimate, and ``balance_port_registers`` found no leaf of
the same clock root within 25 um nearer the mean. The same script on the
detailed route's extraction read +37.8 ps, and the procedure, run there by
hand with reaches of 25, 40 and 60 um, moved only ``packet_open`` and
``last_sent`` and left this register where it was. The lateness belongs to
its whole leaf branch, not to a single far sink, so the fix would be to
speed up that branch in the tree stage. It was not attempted in this run.
Sign-off's own port skew limit of 47.15 ps passes (see above).

Pictures
--------

``runs/place.png``, ``place_full.png``, ``clock_tree.png``,
``congestion.png``, ``route.png`` and ``route_full.png`` come from this
run's placement, tree, global route and final databases (``make picture
clock_picture congestion_picture route_picture`` in the run's clone,
reduced by ImageMagick's ``convert``). The global router's map shows no
overflow on any layer (M2 71.8%, M3 68.7% of capacity used). The clock
picture counts 1,661 clock buffers and 284 clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
