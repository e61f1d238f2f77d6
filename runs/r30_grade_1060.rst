Run r30: the 1.06 GHz grade of release 1.2
==========================================

Run r30 builds the 1.06 GHz grade (943 ps) from a fresh clone of commit
21b35b7 with an empty ``build/``, beside run r31, which builds the
1.15 GHz grade from the same commit::

    make signoff HANDOFF_RUN=r30 SIGNOFF_ARGS=--record

Commit 21b35b7 is release 1.1 (feed2ff, with the documents of d26c440)
and one change in the tree stage: ``balance_port_registers``
(``flow/clock.tcl``, called from ``flow/cts.tcl``; design review F12).
Once the tree is timed, a port register of ``clk`` that lies more than
15 ps from the mean register arrival at SS moves to a leaf net of the same
gate, or of the free-running tree, within 25 um, whose registers see the
clock near the mean. Run r29's own ``make clock_report`` had read the port
register ``last_sent`` 31.2 ps after the mean, over the project's 30 ps
bound. Before the commit, ``make cts`` ran on a copy of r29's placement:
it moved ``last_sent`` (+22.3 ps) and nothing else, and the worst port
register then read -20.2 ps at the tree stage.

Four threads for every stage, 12 for the detailed routes and one for the
Vt swap, as ``flow/flow.mk`` pins them. The two runs' four detailed routes
took turns on one lock, as in runs r28 and r29 (``OPENROAD_ROUTE`` given
on the command line as a wrapper that runs the flow's own command line
under ``flock``). A route's time below counts from the moment it held the
lock, taken from the wrapper's log and the stage's ``.time`` file.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow/``. The
right-hand column compares with run r29 (commit feed2ff).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r29
   * - Synthesis
     - 37
     -
     -
     - 48,570 (Yosys's count)
     -
     - same count
   * - Placement
     - 104
     - +5.0
     - -14.5
     - 50,408
     - 0.0%
     - same report and the same database (MD5)
   * - Tree
     - 231
     - +1.3
     - +3.9
     - 57,918
     - 0.2%
     - ``last_sent`` moved from ``clknet_leaf_55_clk_regs`` (+22.3 ps) to ``clknet_leaf_159_clk_regs``; 40 other port registers lie over 15 ps from the mean with no better leaf of their gate within 25 um (the drain path's output registers, about 20 ps early); one hold cell more, same worst setup and hold
   * - Global route
     - 692
     - +8.2
     - -52.4 after the far sink move
     - 58,064
     - 0.8%
     - r29: +6.8 and -51.6; no overflow
   * - Detailed route
     - 3,100
     - -5.7 (extracted)
     - -49.3
     - 58,064
     - 0.8%
     - r29: -7.5 and -46.0; 0 routing violations. On this extraction ``make clock_report``'s script reads the worst port register at -18.1 ps at SS (``drain_tdata[32]``), where r29's final database read +31.2 ps
   * - ECO
     - 495
     - not timed after its repairs (the ECO's route gives the figure)
     - 231 hold buffers for 228 endpoints; slew misses 27 to 0
     - 268 cells new or resized
     -
     - r29: 236 buffers for 235 endpoints
   * - ECO route
     - 3,648 (lock to end; 6,626 with the wait for the lock)
     - -2.1 (extracted)
     - +6.7
     - 58,326
     - 0.8%
     - r29: -0.9 and +6.5
   * - Vt swap
     - 81
     - +4.9: 15 cells to SLVT (from -2.1)
     - +6.7
     - 58,326
     - 0.8%
     - r29: 22 cells, +12.0
   * - Final, GDS
     - 251, 17
     - +4.9
     - +6.7
     - 58,326
     - 0.8% (491 cells)
     -

Sign-off
--------

``make signoff`` ended with status 0 after 4 h 3 min; its ECO route waited
50 minutes for the lock. Its sign-off ended::

    SIGNOFF PASS window_buffer: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with ``signoff/pending`` empty. Of the project's own checks, ``make
clock_report`` now passes: on the final extraction the worst port register
is ``drain_tdata[32]``, 17.4 ps before the mean register arrival at SS
(11.6 ps at FF), against the project's bound of 30 ps; sign-off's port
skew item reads the same 17.4 ps against 47.15 ps. Every other own
check passed on the final database: the floorplan check, the scan chain
trace and shift (15 chains of 660 or 661 flops and one of 173), the
four-state simulation of the synthesized and the final netlist, the
netlist bench (latencies 5 and 4), ``make handoff-check`` (every view read
back; the committed pin map matches the database) and ``make
check-scan-enable-tree`` (no hold delay cell).

``signoff run signoff/window_buffer.toml --release`` on the same database,
in the run's clone, with ``--out build/signoff_release/window_buffer``,
ended ``SIGNOFF PASS window_buffer: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its record check compared 20 figures
with the rows that the run's own ``--record`` had just written into the
clone's ``runs/signoff.csv``; those rows are now committed as the
1.06 GHz grade's rows of release 1.2.

Sign-off's figures, against runs r29 (release 1.1) and r17 (release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - r30
     - r29
     - r17
   * - Setup, func SS / TT / FF
     - +4.9 / +154.7 / +213.7 ps
     - +12.0 / +156.3 / +216.6 ps
     - +2.2 / +132.4 / +184.4 ps
   * - Setup, shift SS
     - +539.8 ps
     - +539.2 ps
     - +553.1 ps
   * - Hold at SS / TT / FF, both modes
     - +19.8 / +13.1 / +6.7 ps
     - +21.0 / +11.4 / +6.5 ps
     - +19.0 / +7.4 / +0.2 ps
   * - Worst signal slew at SS (limit 320)
     - 260.2 ps
     - 262.0 ps
     - 311.9 ps
   * - Port skew (limit 47.15); clock skew
     - 17.4 ps (``drain_tdata[32]``, early); 131.5 ps
     - 31.2 ps (``last_sent``, late); 133.1 ps
     - 25.8 ps; 91.3 ps
   * - Clock pin slew at TT (limit 60)
     - 49.0 ps
     - 48.7 ps
     - 45.0 ps
   * - Cells (synthesized by sign-off's count; placed)
     - 48,560; 58,326
     - 48,560; 58,323
     - 47,339; 58,649
   * - SLVT
     - 491 cells, 0.8%
     - 327 cells, 0.6%
     - 1,581 cells, 2.7%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
     - 128, 5, 4
   * - Mean clock arrival of ``clk`` at SS / FF; ``ring_clk`` at SS / FF
     - 323.2 / 202.0 ps; 78.7 / 49.0 ps
     - 322.9 / 201.7 ps; 78.9 / 49.1 ps
     -
   * - Power; IR drop (estimates)
     - 85.5 mW; 1.07%
     - 85.5 mW; 1.08%
     - 85.1 mW; 1.21%

The limiting setup path is the east wing's grant, from the arbiter's
``drain_row[0]`` into ``drain_bank_address[34]``, at +4.9 ps after the Vt
swap of 15 cells (r29: +12.0 ps on the west wing's ``refill_aged`` after
22 cells). The ECO's whole route read -2.1 ps, where r29's read -0.9 ps.
The worst hold at FF is the scan path ``beat_data[57]`` into
``beat_data[59]``. Run r30's tree differs from r29's by the one moved
register and the one hold cell; every later difference comes from the
repairs and routes taking another course from there.

Pictures
--------

``runs/place.png``, ``place_full.png``, ``clock_tree.png``,
``congestion.png``, ``route.png`` and ``route_full.png`` come from this
run's placement, tree, global route and final databases, drawn by
``flow/picture.tcl``, ``flow/clock_picture.tcl`` and
``flow/congestion_picture.tcl`` with the grade's settings, run by hand
beside the running ``make`` with the output outside ``build/``, and
reduced by ImageMagick's ``convert`` as the Makefile's picture rules do.
The global router's map shows no overflow on any layer (M2 71.7%, M3
69.0% of capacity used). The clock picture counts 1,668 clock buffers and
283 clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
