Run r19: the signal wire estimate against the routed extraction
================================================================

Placement and the tree stage time the block on the flow's wire estimate, which
until this run was the platform's average signal wire (32.3 ohm/um,
0.173 fF/um) and M5 for clock nets. In run r17 the tree stage read +2.5 ps of
setup on that estimate, and the global route stage then repaired 1,662
endpoints for 67 minutes. Ideas for the faster grade are to be judged at
placement, so this run measures the estimate against the extraction of r17's
detailed route, net by net, and sets the signal wire from it.

Nothing was built. Every figure comes from ``make calibrate-wire-rc``
(``scripts/calibrate_wire_rc.tcl``) on r17's databases, read-only, with the
flow's libraries, constraints and ``apply_design_settings``, four threads.
The script writes the estimate as SPEF, reads it and the extracted SPEF, and
compares for each net the total wire capacitance, the total resistance and the
Elmore delay from the driver to the slowest load (load pin capacitance
included). Nets are classed by half-perimeter length, and by the layer that
carries most of the routed wire (``report_wire_length -detailed_route``).
Note that the constraints are read again after each set of parasitics, since
the port budgets count from the mean clock arrival on those wires. Read before
the parasitics, as the route stage does, r17's tree database gives -13.1 ps
on the placement estimate instead of +1.8.

Comparison by class
-------------------

Placement estimate of r17's detailed route database (``5_2_route.odb``)
over its extraction (``5_2_route.spef``), all 59,249 nets matched. Each cell
gives the median of the per-net ratio, with the 10th percentile in
parentheses. Sum is the ratio of the class's total capacitance.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Median length (um)
     - Capacitance
     - Sum
     - Resistance
     - Wire delay
   * - Clock
     - 1,920
     - 6.9
     - 1.10 (0.91)
     - 1.10
     - 0.65 (0.54)
     - 0.82 (0.44)
   * - Signal under 10 um
     - 46,503
     - 1.2
     - 1.06 (0.79)
     - 1.03
     - 0.58 (0.47)
     - 0.58 (0.44)
   * - Signal 10 to 50 um
     - 7,756
     - 22.6
     - 0.97 (0.84)
     - 1.00
     - 0.80 (0.57)
     - 0.73 (0.50)
   * - Signal over 50 um
     - 3,070
     - 89.8
     - 1.06 (0.87)
     - 1.05
     - 1.23 (0.89)
     - 1.08 (0.74)
   * - Signal, mostly M2
     - 21,865
     - 1.2
     - 1.01 (0.77)
     - 0.98
     - 0.59 (0.46)
     - 0.58 (0.44)
   * - Signal, mostly M3
     - 27,783
     - 1.6
     - 1.05 (0.83)
     - 1.03
     - 0.59 (0.47)
     - 0.58 (0.45)
   * - Signal, mostly M4
     - 4,947
     - 4.7
     - 1.05 (0.82)
     - 1.00
     - 0.97 (0.57)
     - 0.95 (0.55)
   * - Signal, mostly M5
     - 1,839
     - 50.9
     - 1.21 (0.86)
     - 1.04
     - 1.29 (0.90)
     - 1.16 (0.87)
   * - Signal, mostly M6
     - 868
     - 50.2
     - 1.19 (0.88)
     - 1.12
     - 1.87 (1.58)
     - 1.94 (1.31)
   * - Signal, mostly M7
     - 27
     - 99.8
     - 1.04 (0.86)
     - 1.00
     - 2.07 (1.58)
     - 1.53 (1.36)

The capacitance is right to within 6% in the median of every signal class.
The resistance is not. Short nets are dominated by their vias, which the
estimate lacks. Nets of 10 to 50 um read 20% low in resistance and 27% low in
wire delay. Nets over 50 um read high on average, because many of them run on
M5 to M7, but one in ten is at least 26% low in delay, and those are mostly
routed on M3 (347 of the 477 long nets under 0.8). Extracted per um of the
estimate's length, nets of 10 to 50 um have 43.2 ohm and 0.179 fF, nets over
50 um 26.7 ohm and 0.164 fF. The median extracted Elmore delay is 3.2 ps for
10 to 50 um nets and 23.3 ps for nets over 50 um.

The global route estimate of r17's global route database (``5_1_grt.odb``)
against the same extraction, all 59,249 nets matched (the detailed route adds
no cell):

.. list-table::
   :header-rows: 1

   * - Class
     - Capacitance
     - Sum
     - Resistance
     - Wire delay
   * - Clock
     - 1.45 (1.10)
     - 1.32
     - 1.32 (1.17)
     - 1.29 (0.87)
   * - Signal under 10 um
     - 1.63 (1.04)
     - 1.41
     - 1.44 (1.09)
     - 1.23 (0.80)
   * - Signal 10 to 50 um
     - 1.03 (0.89)
     - 1.08
     - 1.11 (0.99)
     - 0.93 (0.75)
   * - Signal over 50 um
     - 1.06 (0.87)
     - 1.06
     - 1.09 (1.03)
     - 0.97 (0.71)

The global route estimate loads short nets and clock nets 32 to 41% more than
the extraction does, so it is pessimistic where the placement estimate is not.
Part of the global route stage's repair therefore answers misses that the
routed design would not have.

Calibration
-----------

``apply_design_settings`` now sets the signal wire to 43.2 ohm/um and keeps
0.173 fF/um::

    set_wire_rc -signal -resistance 4.32e-02 -capacitance 1.73323e-01

The resistance is the extracted median per um for nets of 10 to 50 um, so the
median wire delay of that class moves from 0.73 to 0.97 of the extraction
(``make calibrate-wire-rc`` at this commit). For nets over 50 um the 10th
percentile moves from 0.74 to 0.99, so nine long nets in ten are no longer
read fast. Nets over 50 um are then read 44% slow in the median, and those
mostly on M6 2.6 times slow. The capacitance stays, since no class is off by
more than 6% in the median, and a single value cannot follow the 0.179 and
0.164 fF/um of the two long classes.

The clock setting stays. Its capacitance reads 10% high, and clock nets over
20 um have 37.8 ohm and 0.158 fF per um extracted. A trial with those values
(``CALIBRATE_CLOCK_RC``, stock signal wire) brought the limiting path on the
routed database from +44.0 to +31.2 ps against -2.0 extracted, but read the
refill skid gate's enables at -12.1 ps where the extraction gives +37.3, and
the tree database fell to -15.7 ps with 118 failing endpoints. The gain is
too mixed to adopt without a full run.

Timing
------

Setup at the slow corner, func constraints.

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - Detailed route (``5_2_route.odb``)
     - (a) placement estimate, stock
     - +8.6
     - 0
     - 0
   * - Detailed route
     - (b) placement estimate, calibrated
     - -8.4
     - -50.4
     - 10
   * - Detailed route
     - (c) extracted (``5_2_route.spef``)
     - -2.0
     - -2.7
     - 2
   * - Tree (``4_cts.odb``)
     - (a) placement estimate, stock
     - +1.8
     - 0
     - 0
   * - Tree
     - (b) placement estimate, calibrated
     - -27.6
     - -1,369.7
     - 180
   * - Tree
     - global route estimate after a fresh ``global_route`` (not committed)
     - -77.5
     - -31,861
     - 1,287
   * - Global route (``5_1_grt.odb``, after its repair)
     - global route estimate
     - -3.2
     - -3.2
     - 1

The ten worst endpoints of the extraction on the detailed route database, with
their slack under each estimate (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - (a) stock
     - (b) calibrated
     - (c) extracted
   * - ``u_east_wing.g_bank[4].command_address[0]``
     - +44.0
     - +27.4
     - -2.0
   * - ``u_east_wing.g_bank[4].command_address[4]``
     - +45.5
     - +29.7
     - -0.7
   * - ``u_east_wing.g_bank[1].command_data[105]``
     - +72.3
     - +53.8
     - +1.9
   * - ``u_east_wing.g_bank[1].command_data[106]``
     - +70.7
     - +52.5
     - +4.5
   * - ``u_east_wing.g_bank[1].command_data[101]``
     - +74.8
     - +56.5
     - +4.9
   * - ``u_east_wing.g_bank[4].command_address[2]``
     - +44.4
     - +28.3
     - +5.1
   * - ``u_west_wing.g_bank[0].command_data[115]``
     - +67.2
     - +49.9
     - +7.5
   * - ``u_east_wing.g_bank[1].command_data[104]``
     - +73.4
     - +54.9
     - +7.6
   * - ``u_east_wing.g_bank[1].command_data[103]``
     - +73.9
     - +55.3
     - +8.7
   * - ``u_east_wing.g_bank[1].command_data[102]``
     - +75.8
     - +57.5
     - +8.7

The worst ten of the calibrated estimate on the same database are the refill
skid gate's five enables (-8.4 to -4.8 ps; +37.3 to +40.9 extracted) and five
``command_address`` registers of banks 1 in both wings (-3.8 to -1.4 ps;
+11.3 to +53.6 extracted). Of the extraction's worst 100 endpoints, 12 are
among the worst 100 of either estimate, and the estimate reads them 49.5 ps
optimistic on average with the stock wire and 35.3 ps with the calibrated
one.

The path to ``u_east_wing.g_bank[4].command_address[0]`` shows where the rest
of the error lies. Its last net, from ``place7581`` (BUFx6f) to the register,
is a long grant wire: 19.6 fF, 95 ps of slew and 29.6 ps of wire delay on the
stock estimate, against 22.9 fF, 166 ps and 54.2 ps extracted, which also
raises the register's setup time from 39.0 to 46.1 ps. The clock accounts
for most of the remainder: the extraction clocks the capture register
31.7 ps earlier and the launch register 13.5 ps earlier than the estimate,
which costs 18 ps of skew. The clock port's own net (122 um, routed on M6)
reads 21.0 fF on the estimate against 14.4 fF extracted.

On the tree database the calibrated estimate ranks the grant path to
``u_east_wing.g_bank[1].command_address`` first (-27.6 ps), as the global
route estimate of the same database does (-28.8 ps), and the ``beat_data``
registers next. The global route estimate puts ``beat_data[72]`` and
``[73]`` worst (-77.5 ps), where the calibrated estimate reads -8.0 and the
stock one +11.8.

.. list-table::
   :header-rows: 1

   * - Endpoint (tree database)
     - (a) stock
     - (b) calibrated
     - Global route estimate
   * - ``u_east_wing.g_bank[1].command_address[2]``
     - +2.5
     - -27.6
     - -28.8
   * - ``u_east_wing.g_bank[1].command_address[1]``
     - +3.6
     - -26.0
     - -27.2
   * - ``u_east_wing.g_bank[1].command_address[7]``
     - +4.5
     - -25.3
     - -26.2
   * - ``u_east_wing.g_bank[1].command_address[0]``
     - +5.2
     - -24.6
     - -26.6
   * - ``u_east_wing.g_bank[1].command_address[3]``
     - +6.0
     - -18.9
     - -51.5
   * - ``beat_data[229]``
     - +2.7
     - -16.8
     - -54.1
   * - ``beat_data[153]``
     - +2.8
     - -16.7
     - -54.3
   * - ``beat_data[230]``
     - +3.0
     - -16.5
     - -53.4
   * - ``beat_data[152]``
     - +3.1
     - -16.4
     - -53.4
   * - ``beat_data[160]``
     - +3.4
     - -16.0
     - -53.6

Worst signal slew at sign-off
-----------------------------

On r17's final database with its extraction, the worst signal slew at the slow
corner is 311.9 ps (limit 320) at ``_53376_/A2`` (OA21x2), on the net
``u_east_wing.fresh_data[50]``. Its driver ``_51077_`` is an INVx1 at
(117, 92) um, and it has six loads at the east wing's banks, 50 um east and
52 um north of it: five OA21x2 ``A2`` pins and
``u_east_wing.waited_data[50]``. Its half-perimeter is 102 um, and on the
detailed route it was 107.0 um long, mostly on M3 (55.6 um) and M4 (41.8 um),
with 44 vias.

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - Wire capacitance (fF)
     - Slew at ``_53376_/A2`` (ps)
   * - Detailed route, extracted (what the ECO repaired on)
     - 16.34
     - 277.4
   * - ECO route, extracted (``5_3_eco.spef``)
     - 18.95
     - 311.9
   * - Final, extracted (``6_final.spef``)
     - 18.95
     - 311.9

The ECO repairs slew to 10% inside the limit, 288 ps, on the detailed route's
extraction. This net read 277.4 ps there, so it was left alone. The ECO's
whole route then rerouted it with 16% more wire capacitance, and its slew rose
12.4%. A margin must cover at least that rise (11%). A margin of 20%
(256 ps) would have caught this net with room for a reroute of this size, so
that is the proposal for the ECO. It was not run, and the spread of slew
changes over all nets between the two routes was not measured.

What was not run
----------------

No stage was rerun with the calibrated estimate, so its effect on the tree
stage's repair, on the global route stage's run time and on the routed slack
is not known. The comparison rests on one design and one extraction (r17),
with OpenRCX and the platform's rules. The global route estimate of the tree
database came from a separate session that ran ``global_route`` on a copy in
memory (not committed), and the slew figures from a separate session on the
ECO and final databases. The clock trial was a single run on each of two
databases. All slack figures rest on the SRAM's typical-only Liberty with a
10% derate, so SRAM paths in them are estimates.
