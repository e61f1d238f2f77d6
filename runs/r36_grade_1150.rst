Run r36: the 1.15 GHz grade of release 1.4
==========================================

Run r36 lays out the 1.15 GHz grade (870 ps) from a fresh clone of commit
a980d7e with an empty ``build/``, beside run r35 (the 1.06 GHz grade of
the same commit, whose record describes the repair)::

    make gds GRADE=1150 OPENROAD_ROUTE='<route lock wrapper> -no_init -no_splash -exit -threads 12'

As in run r35, the clone was moved to commit 71691df, whose flow
inputs are the same, once the GDS was written, and the hand-off views, the
own checks and sign-off ran there by hand. Four threads for every stage, 12
for the detailed routes and one for the Vt swap, as ``flow/flow.mk`` pins
them. A route's time below counts from the moment it held the route lock.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in
``build/flow_1150/``. The right-hand column compares with run r34 (release
1.3, commit f4a730b).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r34
   * - Synthesis
     - 45
     -
     -
     - 48,727 (Yosys's count)
     -
     - 48,818
   * - Floorplan, global placement, placement
     - 78, 455, 153
     - +2.4
     - -14.6
     - 51,537
     - 0.2%
     - +2.1 and -14.6, 51,692 cells
   * - Tree
     - 483
     - +1.4
     - +2.7
     - 59,074
     - 0.5%
     - -0.5 and +1.3, 59,434 cells. Two port registers moved, as in r34: ``u_core_reset.reset_n_synced`` (+26.6 ps from the mean) and ``frame_error`` (+19.7 ps); 128 lay over 15 ps with no better leaf of their gate within 25 um (r34: 127)
   * - Global route
     - 1,261
     - +8.3
     - -7.3 after the far sink move
     - 59,346
     - 1.0%
     - +7.9 and -64.8; no overflow. The far sink move took the ``read_pending`` registers of east bank 1 and west bank 3 from leaves 94.2 and 53.2 um away to ones 7.0 and 10.5 um away
   * - Detailed route
     - 3,339 (lock to end; 6,295 with the wait for the lock)
     - +9.0 (extracted)
     - -18.6
     - 59,346
     - 1.0%
     - +8.9 and -66.9; 0 routing violations
   * - ECO
     - 547
     - not timed after its repairs
     - 346 hold buffers for 348 endpoints under the 8 ps margin
     - 378 cells new or resized
     -
     - 383 buffers, 405 cells
   * - ECO route
     - 3,291 (lock to end; 6,083 with the wait for the lock)
     - +1.0 (extracted)
     - +4.5
     - 59,720
     - 1.0%
     - +8.9 and +6.0; 0 routing violations
   * - Vt swap
     - 69
     - +6.4: 17 cells to SLVT (from +1.0)
     - +4.5
     - 59,720
     - 1.0%
     - none swapped
   * - Final, GDS
     - 257, 20
     - +6.4
     - +4.5
     - 59,720
     - 1.0% (593 cells)
     - +8.9 and +6.0, 1.9%

Sign-off
--------

In the clone at commit 71691df, ``make handoff GRADE=1150 HANDOFF_RUN=r36``
wrote the views (6 minutes) once the route lock was free, and then
``signoff run signoff/window_buffer_1150.toml --record`` and ``make -k
own-checks GRADE=1150`` ran side by side, beside run r35's sign-off and
release runs, with no route running. Sign-off ended after 24 minutes::

    SIGNOFF PASS window_buffer_1150: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check but one passed on the final
database: the floorplan check (keep-out centred at 79.200, 99.360 um), the
scan chain trace and shift (the same 16 chains as run r35, 9,908 core
flops), the four-state simulation, the netlist bench at 870 ps (128 tile
cycles, latencies 5 and 4), ``make handoff-check GRADE=1150`` and ``make
check-scan-enable-tree`` (338 buffers and inverters, no hold delay cell).
``make clock_report`` failed at SS::

    FAIL  clk      slow insertion mean  315.4 ps (221.7 to 366.8 over 9908 flops); 1338 port flops, worst  +32.1 ps from the mean at u_core_reset.reset_n_synced$_DFF_P_, bound 30.0 ps
    ok    clk      fast insertion mean  195.4 ps (138.9 to 232.0 over 9908 flops); 1338 port flops, worst  +25.5 ps from the mean at u_core_reset.reset_n_synced$_DFF_P_, bound 30.0 ps

The tree stage moved this register from +26.6 ps to another leaf, as in
run r34, and the same script read +30.6 ps on the detailed route's
extraction, where ``balance_port_registers``, run by hand at reaches of 25
and 40 um, found no leaf that would take it nearer the mean. Sign-off's
port skew limit at 870 ps, 43.5 ps, passes.

``signoff run signoff/window_buffer_1150.toml --release -j 8`` on the same
database, in the run's clone, with ``--out
build/signoff_release/window_buffer_1150``, ran from 15:28 to 15:54,
partly beside run r35's release run, and ended ``SIGNOFF PASS
window_buffer_1150: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``. Its record check compared 20 figures with the 1.15 GHz
grade's rows of the clone's ``runs/signoff.csv``, now committed. Those rows
had been lost once. The clone's ``runs/`` folder was reset with ``git
checkout`` after the pictures were copied out, which also undid the rows
that ``--record`` had written. They were written again from the sign-off's
``report.json`` at six significant digits, which reproduces run r35's
recorded rows exactly. A first release run, started before the loss was
seen, was stopped.

Sign-off's figures against run r34 (release 1.3):

.. list-table::
   :header-rows: 1

   * - Figure
     - r36
     - r34
   * - Setup, func SS / TT / FF
     - +6.4 / +127.0 / +180.2 ps (SS: ``u_east_wing.u_arbiter.refill_on_waited[2]`` to ``u_east_wing.g_bank[4].command_address[1]``, after the Vt swap of 17 cells)
     - +8.9 / +131.6 / +181.1 ps
   * - Setup, shift SS
     - +479.5 ps
     - +477.6 ps
   * - Hold at SS / TT / FF, both modes
     - +16.8 / +13.3 / +6.3 ps (FF: ``u_west_wing.g_bank[0].command_data[33]`` into its SRAM's ``wd_in[33]``, an estimate)
     - +18.8 / +12.5 / +5.0 ps
   * - Worst signal slew at SS (limit 320)
     - 268.1 ps
     - 281.9 ps
   * - Port skew (limit 43.5); clock skew
     - 32.1 ps (``u_core_reset.reset_n_synced``, late); 145.1 ps
     - 25.8 ps (the same register, late)
   * - Clock pin slew at TT (limit 60)
     - 47.2 ps
     - 46.7 ps
   * - Cells (synthesized by sign-off's count; placed); registers
     - 48,717; 59,720; 10,081
     - 48,808; 60,307; 10,080
   * - SLVT (limit 28%)
     - 593 cells, 1.0%
     - 1,169 cells, 1.9%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Mean clock arrival of ``clk`` at SS / FF; ``ring_clk`` at SS / FF
     - 315.4 / 195.4 ps; 78.1 / 48.8 ps
     - 324.0 / 199.4 ps; 76.6 / 48.0 ps
   * - Power; IR drop (estimates, SRAMs at 3.8 mW)
     - 92.5 mW, 70.3 mW of it in the SRAMs; 1.40% (9.8 mV, VDD)
     - 92.6 mW; 1.20%
   * - DRC markers in the rules that stock blocks break too
     - 61,344
     - 61,542

The equivalence proof leaves the same three compare points to 20,000
random cycles as in run r35.

Pictures
--------

``runs/1150/`` holds this run's pictures, made as in run r35 with
``GRADE=1150``. The global router's map shows no overflow on any layer
(M2 71.8%, M3 68.7% of capacity used), and the clock picture counts 1,663
clock buffers and 284 clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
