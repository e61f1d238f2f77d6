Run r20: fresh parasitics on the clock nets of moved registers
==============================================================

The tree stage's slew repair leaves a few registers far from their clock
buffer, and ``move_far_clock_sinks 40 25`` (``flow/eco_clock.tcl``) moves
each register that lies more than 40 um from its buffer to a buffer of the
same clock gate within 25 um. Up to run r17 the ECO made this move on the
routed design. The moved clock nets then kept their extraction from before
the move until the ECO's route, so the ECO's hold and setup repairs timed
them wrongly. In r17 the scan path
``u_drain_path.g_narrow[3].u_west_narrow.sign`` to ``exponent[6]/SI`` read
+11.4 ps of hold at FF in the ECO, above its 8 ps margin, so it was not
repaired, and +0.2 ps at sign-off.

Run r20 shows the cause on r17's routed database, moves the far registers
in the global route stage instead, and keeps the ECO's move as a guard that
times what it still moves on a placement estimate. Every session below ran
OpenROAD with 4 threads on copies of r17's databases, in scratch scripts
that are not committed. No detailed route was run.

Cause
-----

``flow/eco.tcl`` of commit 042c020, with reports of the path added before
and after the move and after the repairs, ran on a copy of r17's
``5_2_route.odb`` in 591 s (3.7 GB). Its figures equal those of r17's ECO
log.

.. list-table::
   :header-rows: 1

   * - State in the ECO
     - Launch clock at CLK (ps)
     - Capture clock at CLK (ps)
     - Launch net load (fF)
     - Hold slack (ps)
   * - Before the move (route's extraction)
     - 179.3 (pin slew 51.1 ps)
     - 209.8, same net as the launch
     - 34.0
     - +16.5
   * - After the move
     - 179.3 (pin slew 51.1 ps)
     - 211.6 on ``clock_slew_buffer_2``, no wire to the pin
     - 30.9 (28.1 of it wire)
     - +15.0
   * - After the repairs
     - 176.3
     - 211.6
     - 30.9
     - +11.4, not repaired
   * - r17's final database (its own extraction)
     - 170.6 (pin slew 22.3 ps)
     - 213.6
     - 23.8
     - +0.2

After the move the launch net ``clknet_1_0__leaf_u_west_wing.u_drain_gate.u_icg_part4_gclk``
lost the capture register's pin but kept its 28.1 fF of extracted wire,
which still ran to the place of that pin. The capture register's new net
had no wire to it. Both errors raised the path's hold slack.

Fix
---

The global route stage (``flow/global_route.tcl``) now moves the far
registers after its repairs and before the clock driver repair, between
``global_route -start_incremental`` and ``-end_incremental``, and
estimates its parasitics from the global route again. The detailed route
and its extraction then include the moved nets, and the ECO times them on
that extraction. No cell is moved by this step, only clock pins are
connected to another net.

The ECO keeps ``move_far_clock_sinks 40 25``. On a route made since the
change it should find nothing. On an older route it moves the registers and
gives each clock net that lost or gained one a placement estimate
(``est::estimate_parasitic_net``) in place of its stale extraction. Three
points had to be settled:

* The estimator stops the session with signal 11 in
  ``est::EstimateParasitics::computeAverageCutResistance`` unless a repair
  has run in the session (seen with the estimate after ``read_spef`` alone,
  and after ``pin_access`` and ``global_route -start_incremental``). After
  ``repair_design`` it runs, so the ECO's signal slew repair now comes
  before the move. That repair changes no clock net, and its figures are
  unchanged (17 slew misses to 0, 25 buffers in 15 nets).
* The per-net estimate leaves the parasitics source unset, so the repairs
  still keep the extraction of every net that they resize, as before.
  ``estimate_parasitics -placement`` or ``-global_routing`` would replace
  the whole design's extraction.
* A net without parasitics would be timed with pin loads alone (EST-0027).
  The moved nets never reach that state, since each gets its estimate
  before any timing is read.

The moves in run r17, the same on its global route and its routed
database:

.. list-table::
   :header-rows: 1

   * - Register
     - From (distance)
     - To (distance)
   * - ``u_drain_path.g_narrow[0].u_west_narrow.sign``
     - ``clknet_1_0__leaf_u_west_wing.u_drain_gate.u_icg_part4_gclk`` (49.6 um)
     - ``clock_slew_buffer_2_net`` (14.1 um)
   * - ``u_drain_path.g_narrow[2].u_west_narrow.exponent[1]``
     - the same (55.8 um)
     - ``clock_slew_buffer_2_net`` (20.3 um)
   * - ``u_drain_path.g_narrow[2].u_west_narrow.exponent[3]``
     - the same (45.5 um)
     - ``clock_slew_buffer_2_net`` (10.6 um)
   * - ``u_drain_path.g_narrow[2].u_west_narrow.exponent[4]``
     - the same (44.2 um)
     - ``clock_slew_buffer_2_net`` (8.7 um)
   * - ``u_drain_path.g_narrow[3].u_west_narrow.exponent[6]``
     - the same (42.8 um)
     - ``clock_slew_buffer_2_net`` (7.3 um)
   * - ``u_drain_path.g_narrow[3].u_west_narrow.exponent[7]``
     - the same (43.7 um)
     - ``clock_slew_buffer_2_net`` (8.1 um)
   * - ``u_drain_path.g_narrow[3].u_west_narrow.fraction[14]``
     - the same (46.4 um)
     - ``clock_slew_buffer_2_net`` (10.8 um)
   * - ``u_drain_path.g_narrow[3].u_west_narrow.truncated_stage[14]``
     - ``clknet_2_2__leaf_u_drain_path.u_west_convert_gate.u_icg_part3_gclk`` (56.6 um)
     - ``clknet_2_1__leaf_u_drain_path.u_west_convert_gate.u_icg_part3_gclk`` (10.8 um)
   * - ``u_drain_path.west_word[1]``
     - ``clock_slew_buffer_2_net`` (125.2 um)
     - ``clock_slew_buffer_1_net`` (10.5 um)

Seven registers between 40.6 and 60.6 um from their buffer have no other
buffer of their gate within 25 um and stay where they are
(``east_drain_place[0]``, ``[1]``, ``east_drain_word[0]``, ``[1]``,
``u_east_wing.refill_slot_data[35]``, ``[55]``,
``u_west_wing.waited_data[100]``).

Results
-------

The ECO of commit ce97617, with the same reports added, ran on a copy of
r17's ``5_2_route.odb`` in 714 s (3.7 GB). Its view of the path after the
move agrees with r17's final extraction within 0.8 ps at each point:

.. list-table::
   :header-rows: 1

   * - Point on the path
     - ECO, r17 (stale)
     - ECO, r20 (estimate)
     - r17 final extraction
   * - Launch clock at CLK (ps)
     - 179.3
     - 170.2
     - 170.6
   * - Launch clock pin slew (ps)
     - 51.1
     - 18.2
     - 22.3
   * - Data at SI (ps)
     - 216.5
     - 204.0
     - 204.8
   * - Capture clock at CLK (ps)
     - 211.6
     - 213.8
     - 213.6
   * - Launch net load (fF)
     - 30.9
     - 26.5
     - 23.8
   * - ``clock_slew_buffer_2_net`` load (fF)
     - 30.2
     - 19.8
     - 19.6
   * - Hold slack after the move (ps)
     - +15.0
     - -0.2
     - +0.2 (after the ECO and its route)

The ECO then repairs the path (a HB4xp67 hold buffer on SI, +33.2 ps in its
view). Its figures against r17's:

.. list-table::
   :header-rows: 1

   * - Figure (ECO log)
     - r17
     - r20 on r17's route
   * - Before the ECO: setup WNS / TNS at SS, hold WNS / TNS at FF (ps)
     - -2.0 / -2.7, -3.3 / -5.7
     - the same
   * - Registers moved, clock nets changed
     - 9, 5 (timed on the stale extraction)
     - 9, 5 (timed on an estimate)
   * - Signal slew misses
     - 17 to 0
     - 17 to 0
   * - Worst clock sink slew at SS after the move
     - 60.3 ps
     - 57.0 ps
   * - Setup repair, last line (5 ps margin)
     - +5.5 ps, 15 cells resized
     - +5.5 ps, 15 cells resized
   * - Hold repair, last line (8 ps margin)
     - +8.0 ps, 402 buffers
     - +8.0 ps, 403 buffers
   * - Cells new or resized, nets changed
     - 443, 907
     - 444, 909

The new step of the global route stage ran alone on a copy of r17's
``5_1_grt.odb``, after ``pin_access`` and a fresh ``global_route`` to
rebuild the router's state. ``check_placement`` passed before and after the
move. Of 64,445 instances none changed place, status or master, and the
same nine registers moved. On the global route estimate the path went from
+16.0 ps to -13.6 ps, the design's worst hold slack, and setup stayed at
-25.3 ps (this session's own global route; the stage's report read -4.0 ps).

The stage's whole tail, from the new step to ``write_db``, also ran on a
copy of r17's ``5_1_grt_repaired.odb`` (the stage's database just before
that step), again after a fresh ``global_route``, in 378 s (2.9 GB). The
clock driver repair now sees the moved nets:

.. list-table::
   :header-rows: 1

   * - Global route stage, end
     - r17
     - r20 tail on r17's repaired database
   * - Clock driver repair
     - ``clock_slew_buffer_2`` BUFx12 to BUFx16f in two passes; 145.7 ps left at its 15 sinks, 80.8 ps at the 8 sinks of ``clkbuf_1_0__f_u_west_wing.u_drain_gate.u_icg_part4_gclk`` (BUFx24, the top of its steps)
     - three leaf buffers one step up (64.0 ps at most before); worst sink slew 60.2 ps
   * - Stage report: setup WNS at SS, hold WNS at FF (ps)
     - -4.0, +4.2
     - -17.8, -4.2 (this path), on the session's own global route
   * - ``check_placement`` after legalization
     - passes
     - passes

Neither session repairs the path's hold, since the stage's hold repair runs
before the move. The ECO repairs hold on the extraction of the detailed
route, where the moved nets are drawn.

The placement estimate was compared with extraction on every clock net of
r17's route (in a session of its own, after ``repair_design``). Over the
1,595 nets with more than 0.5 fF of extracted wire, the estimated wire
capacitance is a median 1.06 times the extracted one, and 0.91 to 1.37
times it from the 10th to the 90th percentile, so an estimated clock net
tends to read a little slow.

Not run
-------

* No detailed route could run here (about 30 GB), so the main claim of the
  change is not shown: that the detailed route of the new global route
  stage draws the moved nets, that its extraction times the path near r17's
  +0.2 ps before the ECO, and that the ECO's guard then moves nothing. The
  ECO's route and sign-off were not run either, for either speed grade.
* The global route stage's repairs (about an hour) were not rerun. Its new
  step ran on r17's repaired databases, so the stage's report and
  ``5_1_grt.odb`` of a whole run may differ.
* The placement estimate of a moved net was compared with extraction after
  a route only on the two nets of this path. The launch net's load reads
  26.5 fF against 23.8 fF after the route.
* ``est::estimate_parasitic_net`` is marked in OpenROAD's source as a
  debugging command, so a change of tool version can change or drop it.
