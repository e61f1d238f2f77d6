Run r17: one ``make signoff`` from a clean checkout
===================================================

Run r17 is the whole flow, sign-off and the project's own checks from one
command in a fresh clone of commit a0d565f, with ``build/`` a link to an
empty folder::

    make signoff HANDOFF_RUN=r17 SIGNOFF_ARGS=--record

Four threads for every stage, 12 for the detailed routes and one for the Vt
swap, as ``flow/flow.mk`` pins them. The machine was new to the project (15
cores, 47 GB), so no earlier stage output existed. The stage inputs of
a0d565f are those of run r16's stages: no commit after d1353da changed a
file that a stage hashes.

Stage figures
-------------

Setup at the slow corner, hold at the fast corner, from each stage's report
in ``build/flow/``. The right-hand column compares each stage report's
figures with those of runs r15 and r16, whose stages had the same inputs;
the databases themselves were not compared, since r15's and r16's are gone
with their machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Against r15 and r16
   * - Synthesis
     - 47
     -
     -
     - 47,349 (Yosys's count)
     - chip area 19,955.3 um2, as before
   * - Floorplan
     - 78
     -
     -
     -
     -
   * - Global placement
     - 518
     -
     -
     -
     -
   * - Placement
     - 213
     - +2.0
     - -14.7
     - 49,949
     -
   * - Tree
     - 2,277
     - +2.5
     - -2.4
     - 57,637
     - same figures as r15c
   * - Global route
     - 3,997
     - -4.0
     - +4.2
     - 58,222
     - same figures as r15
   * - Detailed route
     - 2,977 (29.1 GB)
     - -2.0
     - -3.3
     - 58,222
     - same figures as r15
   * - ECO
     - 570
     - -27.4 (after its route, from its report)
     - +0.2
     - 58,649 (443 new or resized)
     - same figures as r16: 17 slew misses to 0, 402 hold buffers, 907 nets changed
   * - ECO route, whole design from the guides
     - 2,802 (29.9 GB)
     - -27.4
     - +0.2
     - 58,649
     - same figures as r16: 0 violations after 5 passes; worst clock sink slew 57.1 ps at SS
   * - Vt swap
     - 127 (one thread)
     - +2.2
     - +0.2
     - 58,649
     - same figures as r16: 66 LVT cells to SLVT; SLVT 1,581 cells (2.7%)
   * - Final, GDS
     - 229, 14
     - +2.2
     - +0.2
     - 58,649
     - same figures as r16; cell area 8,715.4 um2, 50.6% of the core
   * - Hand-off views
     - 296
     -
     -
     -
     - manifest: run r17, commit a0d565f, tree clean; mean register arrivals 311.0 / 190.2 ps (clk, func, SS / FF), 325.3 / 200.7 ps (shift), ring_clk 80.0 / 49.8 ps, as in r16; netlist bench on the views' netlist: 128 tile cycles (bound 150), tap latency 5 (6), write-back readability 4 (4)

The stage times are 1.2 to 2.6 times shorter than those of r15 and r16,
which ran on another machine of the same kind, often beside other runs. The
whole command took 4 h 36 min here.

Sign-off
--------

The ``signoff`` target ran ``signoff run signoff/window_buffer.toml --record``
(1,809 s to its last check) and then the project's own checks. Its summary
lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  bench        15 of 15 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 90 s
    PASS  crossings    7 of 7 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 136 s
    PASS  placement    4 of 4 items passed, 204 s
    PASS  gatesim      22 of 22 items passed, 270 s
    PASS  lvs          7 of 7 items passed, 279 s
    PASS  rtl          7 of 7 items passed, 315 s
    PASS  power        4 of 4 items passed, 375 s
    PASS  parasitics   3 of 3 items passed, 410 s
    PASS  electrical   13 of 13 items passed, 410 s
    PASS  corners      11 of 11 items passed, 410 s
    PASS  slack        36 of 36 items passed, 411 s
    PASS  grid         7 of 7 items passed, 436 s
    PASS  macros       7 of 7 items passed, 512 s
    PASS  drc          3 of 3 items passed, 543 s
    PASS  ir           2 of 2 items passed, 619 s
    PASS  exceptions   3 of 3 items passed, 1564 s
    PASS  clocks       16 of 16 items passed, 1564 s
    PASS  constrained  19 of 19 items passed, 1564 s
    PASS  sdc          21 of 21 items passed, 1565 s
    PASS  routing      5 of 5 items passed, 1809 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS window_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same content as run r16's
(the clone's tree stayed clean). Its figures: setup +2.2 ps (func, SS;
``u_west_wing.u_arbiter.drain_mask[9]`` to
``u_west_wing.g_bank[0].command_data[115]``), +132.4 at TT and +184.4 at FF,
shift +553 ps; hold +19.0 / +7.4 / +0.2 ps at SS / TT / FF in both modes,
the worst on the scan path ``u_drain_path.g_narrow[3].u_west_narrow.sign``
to ``exponent[6]``; port skew 25.8 ps at SS (limit 47.15), 0 of 1,338 port
registers over; clock pin slew 45.0 ps at TT (limit 60); no signal pin over
the slew limit, worst 311.9 ps at SS (limit 320); IR drop 1.11% on VDD and
1.21% on VSS (8.5 mV) and power 85.1 mW (both estimates); the DRC check
passes on the kit's deck of 258 rules, whose marker list holds 61,543 lines,
as in r16; die area 47,215.9 um2 (237.60 x 198.72 um) against the 47,216
goal. Every SRAM path rests on the typical-only Liberty with a 10% derate, so slack there is an
estimate.

Then ``make -k own-checks`` passed every check on the final database: the
floorplan and scan checks (``scripts/check_floorplan.tcl``: 15 chains of 653
flops and the ring chain of 173, no scan flop left off a chain), ``make
clock_report`` (worst port register 25.8 ps from the mean at SS and 18.9 ps
at FF on the final extraction, bound 30 ps; 21.6 and 15.4 ps after the
tree), the scan chains traced on the final database and shifted through on
the final netlist (every chain's ``scan_out`` and flops matched, none
unknown), the four-state runs, the netlist bench on the views' netlist
(128 tile cycles, tap latency 5, write-back readability 4) and ``make
handoff-check`` (PASS). ``make`` ended with status 0 at 03:15, 4 h 36 min
after it started. Afterwards ``make handoff-check-selftest`` on r17's views,
from a second clone of a0d565f, damaged the abstract, layout, fast timing
view, functional constraints and chain description in turn, and each
read-back failed on its damaged view (PASS, 127 s).

The thin hold path
------------------

A probe after the run read hold on the scan path
``u_drain_path.g_narrow[3].u_west_narrow.sign`` to ``exponent[6]/SI`` at the
fast corner, with OpenSTA's full clock paths. It ran a copy of
``flow/eco.tcl`` up to its hold repair on r17's routed database, with reports
added before and after ``move_far_clock_sinks`` and after the repairs, and
wrote into a scratch folder (the copy is not committed); and it read the
final database with its SPEF.

.. list-table::
   :header-rows: 1

   * - State
     - Launch clock at CLK (ps)
     - Data at SI (ps)
     - Capture clock at CLK (ps)
     - Hold slack (ps)
   * - ECO, before the move (routed extraction)
     - 179.3 (pin slew 51.1 ps)
     - 216.5
     - 209.8, same net as the launch
     - +16.5
   * - ECO, after the move
     - 179.3
     - 216.5
     - 211.6, now on ``clock_slew_buffer_2``, no wire to the pin
     - +15.0
   * - ECO, after its repairs
     - 176.3 (pin slew 41.7 ps)
     - 212.9
     - 211.6
     - +11.4, above the 8 ps margin, so not repaired
   * - Final database
     - 170.6 (pin slew 22.3 ps)
     - 204.8
     - 213.6
     - +0.2

The capture register was the far sink that the ECO moved. Until the ECO's
route, the launch net ``clkbuf_1_0__f_u_west_wing.u_drain_gate.u_icg_part4_gclk``
kept the moved register's wire (34.0 fF, against 23.8 fF after the route),
so the ECO saw the launch clock late, and the new capture net had no wire to
its new pin. Both errors lifted this path's hold slack in the ECO's view.
The fix is for a later run: time the moved clock nets on fresh parasitics
before the repairs, or move far sinks before the detailed route.

Release run
-----------

``signoff run signoff/window_buffer.toml --release --out
build/signoff/release`` ran on the same build folder from a second fresh
clone of a0d565f (the tree clean), beside the ``signoff`` target's run, in
1,765 s. It compared the figures with ``runs/signoff.csv``. Its summary
lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  design       14 of 14 items passed, 35 s
    PASS  bench        15 of 15 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  crossings    7 of 7 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 156 s
    PASS  gatesim      22 of 22 items passed, 299 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  rtl          7 of 7 items passed, 319 s
    PASS  placement    4 of 4 items passed, 402 s
    PASS  power        4 of 4 items passed, 444 s
    PASS  grid         7 of 7 items passed, 459 s
    PASS  parasitics   3 of 3 items passed, 461 s
    PASS  electrical   13 of 13 items passed, 461 s
    PASS  corners      11 of 11 items passed, 462 s
    PASS  slack        36 of 36 items passed, 463 s
    PASS  macros       7 of 7 items passed, 535 s
    PASS  drc          3 of 3 items passed, 546 s
    PASS  ir           2 of 2 items passed, 698 s
    PASS  exceptions   3 of 3 items passed, 1572 s
    PASS  clocks       16 of 16 items passed, 1572 s
    PASS  constrained  19 of 19 items passed, 1573 s
    PASS  sdc          21 of 21 items passed, 1574 s
    PASS  routing      5 of 5 items passed, 1756 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS window_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is commit a0d565f. A tag ``v1.0`` was made on it in one working copy and did not reach the repository, so the README's release table names the release by its commit.
