Run r16: the ECO with a hold margin and a slew repair on extracted parasitics
=============================================================================

Run r16 takes run r15's routed database (``5_2_route.odb``, with every
earlier stage output copied from r15's build folder) through the ECO stage
of commit d1353da and on to sign-off, to treat the two misses of r15's
sign-off at their causes:

* hold at FF (-1.05 ps on one scan path): the ECO's hold repair now runs to
  an 8 ps margin, where it ran to 4 ps (commit b908604, design review F9);
* signal slew (24 pins over 320 ps on one scan enable net): the ECO now runs
  ``repair_design`` on the extracted parasitics, to 10% inside the slew and
  capacitance limits (commit d1353da, design review F8).

The clone's ``make signoff HANDOFF_RUN=r16 SIGNOFF_ARGS=--record`` found the
inputs of every stage through the detailed route unchanged (their SHA-256
against the copied ``.inputs`` files) and reran the ECO and what follows.
Four threads for every stage, 12 for the detailed routes.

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
   * - ECO
     - 1,506
     - 5.5 in the setup repair's last line (its 5 ps margin included)
     - 8.0 in the hold repair's last line (its 8 ps margin included)
     - 58,649 after its route (443 new or resized)
     - 17 slew misses to 0 on the extracted parasitics (25 buffers in 15 nets, 1 cell resized); 15 cells
       resized for setup; 412 hold endpoints under the margin, 402 hold buffers; worst clock sink slew
       57.0 ps; 907 nets changed
   * - ECO route, whole design from the guides
     - 6,216 (30.6 GB)
     - -27.4
     - +0.2
     - 58,649
     - 0 violations after 5 passes (16,743 after the first); worst clock sink slew 57.1 ps at SS. The
       worst setup path is now the input ``refill_tlast`` to ``u_refill_path.ready``, then the east
       wing's grant path at -23.4 ps
   * - Vt swap
     - 190 (one thread)
     - +2.2
     - +0.2
     - 58,649
     - 66 LVT cells to SLVT in 11 rounds on 4 paths
   * - Final
     - 389
     - +2.2
     - +0.2
     - 58,649
     - the same scan path as in r15 holds the worst hold slack:
       ``u_drain_path.g_narrow[3].u_west_narrow.sign`` to ``exponent[6]``; the next is +7.3 ps

The 8 ps hold margin lifted every hold path but one above 7 ps after the
route. The one left, at +0.2 ps, is the path that missed in r15. Its
capture register hangs on ``clock_slew_buffer_2``, the buffer from which the
ECO moved a register 125 um away (design review F7), and the ECO times that
clock net on its extracted wire from before the move. Whether that stale
wire is why the ECO saw this path with more slack than the route left has
not been checked: the ECO's own slack on this path was not printed.

Sign-off
--------

Two whole sign-off runs read the final database, side by side. The first,
from the clone at commit d1353da, still held run r13's three pending rows
and ended ``SIGNOFF FAIL``: 25 checks pass, and rtl, clocks and electrical
fail only because nothing fails under those rows any more. The second ran
at commit 6508c29, whose pending list is empty, with ``--record``
(``runs/signoff.csv``; 3,322 s to the last timing check). Its summary
lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  bench        15 of 15 items passed, 117 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  crossings    7 of 7 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 247 s
    PASS  gatesim      22 of 22 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 712 s
    PASS  placement    4 of 4 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 788 s
    PASS  grid         7 of 7 items passed, 972 s
    PASS  power        4 of 4 items passed, 1014 s
    PASS  macros       7 of 7 items passed, 1041 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  parasitics   3 of 3 items passed, 1278 s
    PASS  electrical   13 of 13 items passed, 1279 s
    PASS  slack        36 of 36 items passed, 1281 s
    PASS  corners      11 of 11 items passed, 1281 s
    PASS  ir           2 of 2 items passed, 1463 s
    PASS  exceptions   3 of 3 items passed, 3315 s
    PASS  clocks       16 of 16 items passed, 3316 s
    PASS  constrained  19 of 19 items passed, 3316 s
    PASS  sdc          21 of 21 items passed, 3322 s
    PASS  routing      5 of 5 items passed, 3901 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS window_buffer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +2.2 ps (func, SS), +132.4 at TT and +184.4 at FF, shift
+553 ps; hold +19.0 / +7.4 / +0.2 ps at SS / TT / FF in both modes; port
skew 25.8 ps at SS (limit 47.15); clock pin slew 45.0 ps at TT (limit 60);
no signal pin over the slew limit; IR drop 1.21% (8.5 mV) and power
85.1 mW, 64.9 mW of it in the SRAMs (both estimates); DRC 0 beyond 61,543
stock markers in 14 rules; die area 47,215.9 um2 against the 47,216 goal.
Every SRAM path rests on the typical-only Liberty with a 10% derate, so
slack there is an estimate.

Hand-off views and the project's checks
---------------------------------------

``make handoff HANDOFF_RUN=r16`` and then ``make -k own-checks`` ran by hand
beside the sign-off run, with the commands of the ``signoff`` target, so that
the two would end sooner (the sign-off run spends about an hour in its
timing audit at SS). The manifest names run r16, commit d1353da and a clean
tree. Every own check passed on the final database:
``scripts/check_floorplan.tcl`` (15 chains of 653 flops and the ring chain
of 173), ``make clock_report`` (worst port register 25.8 ps from the mean at
SS and 18.9 ps at FF on the final extraction, bound 30 ps), the scan chains
traced and shifted through on the final netlist, the four-state run, the
netlist bench on the views' netlist (128 tile cycles against 150, tap
latency 5 against 6, write-back readability 4 against 4) and ``make
handoff-check``.

Picture
-------

``runs/route_full.png`` (2,000 pixels) and ``runs/route.png`` (480 pixels):
``make route_picture`` on r16's final database.
