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
     - stopped without a database; the log's last lines and the time file were lost (the logs are
       block-buffered), so the cause is not known. The stage errs when the incremental route leaves
       violations, which is one possible cause
   * - ECO route, whole design from the guides
     - running at the end of the session (started 13:42)
     - not reached
     - not reached
     -
     - 6,766 violations at 90% of the first pass after 24 minutes, as in the route stage

The Vt swap, final, GDS and sign-off stages have not run on r15, so no
whole sign-off has been made since run r13. The ECO route's whole-design
fallback is where the next session starts (``5_3_eco_grt.odb`` in the run's
build folder; ``make gds`` reruns only the ECO route and what follows).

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

Not run. The pending rows stand from run r13.

Picture
-------

``runs/route_full.png``: ``flow/picture.tcl`` with ``FLOW_PICTURE_ROUTING=1``
on r15's detailed route database (``5_2_route.odb``, before the ECO), 2,000
pixels across, reduced to 64 colours. The README's small picture is still
run r13's.
