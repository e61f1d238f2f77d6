Run r15: the flow end to end on run r14's tree
==============================================

Run r15 takes run r14's design from its tree stage to GDS and sign-off. It
ran in a clone of commit 298bc1b with ``build/`` holding a copy of r14's
stage outputs; ``make`` reran a stage only where the hash of its inputs
changed, which was the global route stage first (``flow/global_route.tcl``
changed in c58f197 and 298bc1b). From the ECO on, the clone was at commit
34e106c (``flow/eco.tcl``, ``flow/eco_clock.tcl``, ``flow/eco_route.tcl``);
the route stage's inputs are the same at both commits. Four threads for
every stage, 12 for the detailed routes.

Is the copied tree what a clean checkout builds?
-------------------------------------------------

A second clone of commit 298bc1b with an empty ``build/`` ran ``make cts``
beside r15 (build folder ``r15c``). Its ``1_synth.v``, ``2_floorplan.odb``,
``3_1_place_gp.odb``, ``3_place.odb`` and ``4_cts.odb`` have the same
SHA-256 as run r14's, and its tree stage report is the same file. The
global route stage of r15 also repeated r14's repair line for line
(1,079 cells resized, -3.0 ps against the 8 ps margin at its end). So the
database below is the one that ``make signoff`` builds from an empty
``build/`` at these commits; the stages before global route were not run
a third time.

Stage figures
-------------

Setup at the slow corner, hold at the fast corner, from each stage's report
in ``build/flow/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Notes
   * - Tree (r14, and r15c again)
     - 4,523 (r14, loaded machine); 2,759 (r15c)
     - +2.5
     - -2.4
     - 57,637
     - 5,019 hold buffers
   * - Global route
     - 5,310
     - -4.0
     - +4.2
     - 58,222
     - no overflow; setup repair from 1,662 failing endpoints (-66.9 ps against an 8 ps margin) to
       -3.0 against the margin; 80 hold buffers; the clock driver repair resized 7 drivers and left one
       net at 145.7 ps (below)
   * - Detailed route
     - 5,531 (29.7 GB)
     - -2.0
     - -3.3
     - 58,222
     - 0 violations; extracted (OpenRCX)
   * - ECO
     - 1,143
     - 5.5 in the setup repair's last line (its 5 ps margin included)
     - 4.0 in the hold repair's last line (its 4 ps margin included)
     - 58,242 (46 new or resized)
     - 9 registers moved to a nearer clock buffer; worst clock sink slew 60.3 ps on the routed extraction
       (the moved nets keep their extracted wires until the ECO route); 15 cells resized for setup,
       20 hold buffers; 123 nets changed
   * - ECO route, changed nets
     - about 1,980 (13:09 to 13:42)
     - not reached
     - not reached
     -
     - stopped without a database; the log's last lines and the time file were lost (the logs were
       block-buffered then), so the cause is not known. The stage errs when the incremental route leaves
       violations, which is one possible cause. A second try in the next session, on 3 threads and
       within 14 GB, ran track assignment with the same wire counts as the whole route (255,485 vertical
       and 186,530 horizontal) and its first pass reached 10% after 11.5 minutes at 13.4 GB; it was
       stopped there, so the cause is still not known
   * - ECO route, whole design from the guides (second session, by hand with ``FLOW_ECO_WHOLE=1``)
     - 6,060 (30.5 GB)
     - -13.5
     - -1.0
     - 58,253
     - 0 violations after 5 passes (16,764 after the first); worst clock sink slew 59.7 ps at the slow
       corner. The limiting setup path is the grant path of the east wing (``refill_here`` to
       ``command_data``), 18.5 ps worse than the ECO's estimate after the reroute
   * - Vt swap
     - 156 (one thread)
     - +5.0
     - -1.0
     - 58,253
     - 21 LVT cells to SLVT on two paths
   * - Final
     - 391
     - +5.0
     - -1.0
     - 58,253
     - ``u_drain_path.g_narrow[3].u_west_narrow.sign`` to ``exponent[6]`` (scan input), -1.0 ps at the
       fast corner

The whole ECO route was started by hand in the second session with the
stage's own command line, so that ``make`` found its database newer than
the stage's inputs and went on from the Vt swap. Since then the ECO route
stage routes the whole design by default (``FLOW_ECO_WHOLE`` in
``flow/flow.mk``), and every stage writes its log through standard
output, which the logger flushes line by line.

A register 125 um from its clock buffer
---------------------------------------

The global route stage's clock driver repair left
``clock_slew_buffer_2`` (under a copy of the west wing's drain gate) at
145.7 ps of sink slew at the slow corner on the global route estimate, as a
BUFx16f. That buffer was built by the tree stage's slew repair at the
centre of the slow sinks of one driver: 14 registers near (70, 35) um and
``u_drain_path.west_word[1]`` at (135, 110) um, 125 um away and 10 um from
``clock_slew_buffer_1`` of the same gate. Seven more registers of that
gate hung 43 to 56 um from a first-level BUFx24. On r15's global route
database 98% of the 10,261 clock sinks lie within 20 um of their driver and
all but 18 within 40 um.

The ECO now moves a register that lies more than 40 um from its clock
driver to the nearest buffer below the same gate or root, when one lies
within 25 um (``flow/eco_clock.tcl``, design review F7). A trial on r15's
global route database moved 9 registers, and the clock repair then read
60.3 ps worst on the global route estimate. The cause, a split gate whose
registers lie in two places, is in the tree stage: ``split_clock_gates``
cuts each gate's registers into groups of equal size by bisection along
the wider side, and this copy's group spanned two clusters of the drain
path's registers. That stage was not changed, since a change there
reruns the tree and global route (about three hours here).

Sign-off
--------

``make signoff HANDOFF_RUN=r15 SIGNOFF_ARGS=--record`` in the run's clone at
commit 73b2e5c (whose stage inputs are those above, so only the Vt swap,
final, GDS, hand-off views, sign-off and the project's checks ran). The
sign-off run took 3,894 s, most of it in the timing audit of each mode at
SS (about 60 minutes a mode on one thread, beside the next run's ECO and
route). Its summary lines::

    FAIL  rtl          7 of 8 items passed, 668 s
            fail pending/run: nothing fails under the pending row window_buffer:rtl:run: remove the row
    OPEN  electrical   7 of 13 items passed, 1124 s
            fail slew/func/SS: 24 pins over; worst u_west_wing.u_slot_gate.u_icg_part5/SE 0.3668 ns (at most 0.32), ...
    FAIL  slack        34 of 36 items passed, 1129 s
            fail hold/func/FF: -0.001049 ns (at least 0), u_drain_path.g_narrow[3].u_west_narrow.sign$_DFF_P_/QN to u_drain_path.g_narrow[3].u_west_narrow.exponent[6]$_DFF_P_/SI; 1 of 21593 endpoints miss, by 0.001049 ns in all
            fail hold/shift/FF: -0.001049 ns (at least 0), (the same path); 1 of 21583 endpoints miss
    FAIL  clocks       16 of 17 items passed, 3553 s
            fail pending/port_skew/*: nothing fails under the pending row window_buffer:clocks:port_skew/*: remove the row
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL window_buffer (not signed off): 24 passed; failed: rtl, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

What it shows:

* The three items of run r13 are closed at their causes. The RTL
  comparison passes (3 of 31,821 compare points rest on 20,000 random
  cycles: the drain generator's ``level_count[0..2]``). Port skew reads
  25.8 ps at SS (``u_refill_path.plane[4]``, limit 47.15 ps), 21.7 ps at TT
  and 19.1 ps at FF. The 208 constant ``beat_data`` pins are gone. Their
  pending rows now fail for want of anything to cover, and are removed.
* Setup is met in both modes at every corner: +5.0 ps at SS (func), +131.2
  at TT, +182.8 at FF; shift +552 ps. Clock pin slew at TT is 46.7 ps
  (limit 60).
* Hold misses by 1.05 ps at FF on one scan path (+6.6 ps at TT, +17.8 at
  SS). The flow's own extraction read the same -1.0 ps on the same path.
  The ECO had repaired hold to a 4 ps margin on the routed database, and
  the whole route after it moved this path by about 5 ps. On the final
  database 95 hold endpoints lie under 6 ps at FF, 280 under 8 and 514
  under 10 (an OpenSTA query on the flow's extraction).
* Slew misses at 24 pins at SS (6 at TT and FF), worst 366.8 ps against
  320 ps, on one scan enable net of 48 pins: its BUFx5
  (``place12484``) lies 44 to 70 um from the far clock gates of the west
  wing's slot gate copies. The global route stage's ``repair_design``
  judged that net on the global route estimate; nothing repaired slew on
  the extracted parasitics after it.
* The die area goal passes (47,215.9 um2, at most 47,216), and so do DRC
  (0 beyond 61,432 stock markers in 14 rules), LVS, routing and IR drop
  (1.21%, 8.5 mV, an estimate). Power on the workload is 85.1 mW, 64.9 mW
  of it in the SRAMs (an estimate).
* ``runs/signoff.csv`` holds this run's figures (``--record``).

The hand-off views were written from the final database (manifest: run
r15, commit 73b2e5c, tree clean). The netlist bench on their netlist reads
128 tile cycles (bound 150), tap latency 5 (6) and write-back readability
4 (4).

The project's own checks (``make -k own-checks``, in the same ``make
signoff``) all passed on the final database: every item of
``scripts/check_floorplan.tcl`` (15 chains of 653 flops and the ring chain
of 173), ``make clock_report`` (worst port register 25.8 ps from the mean at
SS and 19.1 at FF on the final extraction, bound 30 ps), the scan chains
traced and shifted through on the final netlist, the four-state run, the
netlist bench (128, 5 and 4 cycles) and ``make handoff-check`` (every view
read back, the pin map in ``doc/pin_map.rst`` equal to the database's).

Fixes for the next run, each on its cause and both in the ECO stage (run
r16): hold repair to an 8 ps margin (commit b908604), and
``repair_design`` on the extracted parasitics to 10% inside the slew and
capacitance limits (commit d1353da).

Picture
-------

``runs/route_full.png``: ``make route_picture`` (``flow/picture.tcl`` with
``FLOW_PICTURE_ROUTING=1``) on r15's final database, 2,000 pixels across,
reduced to 64 colours; ``runs/route.png`` is the same picture at 480 pixels
for the README.
