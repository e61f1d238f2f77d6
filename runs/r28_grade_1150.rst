Run r28: the 1.15 GHz grade of release 1.1
==========================================

Run r28 builds the 1.15 GHz grade (870 ps) from a fresh clone of commit
feed2ff with an empty ``build/``, beside run r29, which builds the
1.06 GHz grade from the same commit::

    make signoff GRADE=1150 HANDOFF_RUN=r28 SIGNOFF_ARGS=--record

It is the grade's third run from synthesis. Run r26 (commit 0a9dca7)
signed off; commit c670e06 then changed the tree stage's clock slew repair
for the 1.06 GHz grade (design review F11), which changes an input of this
grade's tree stage too. Four threads for every stage, 12 for the detailed
routes and one for the Vt swap, as ``flow/flow.mk`` pins them. The two
runs' detailed routes took turns on one lock, as run r29's record
describes.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow_1150/``.
The right-hand column compares with run r26.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r26
   * - Synthesis
     - 42
     -
     -
     - 48,570 (Yosys's count)
     -
     - same count
   * - Placement
     - 149
     - +1.8
     - -14.6
     - 51,363
     - 0.3%
     - same report and the same database (MD5)
   * - Tree
     - 428
     - +2.8
     - +2.7
     - 59,028
     - 1.1%
     - same report and log but for one line: the tree's detailed placement read 577,784.4 um of wire, r26's 577,784.3; no clock slew buffer built, as in r26; the databases differ in 10 bytes
   * - Global route
     - 1,016
     - +8.2
     - -60.5 after the far sink move
     - 59,493
     - 1.6%
     - r26: +2.3 and -60.4 after 2,663 s; the repair took another course from the tree's slightly different placement
   * - Detailed route
     - 3,227
     - +6.4 (extracted)
     - -58.2
     - 59,493
     - 1.6%
     - r26: +19.1 and -56.3; 0 routing violations
   * - ECO
     - 550
     - not timed after its repairs (the ECO's route gives the figure)
     - 360 hold buffers for 362 endpoints; slew misses 56 to 0
     - 396 cells new or resized
     -
     - r26: 354 buffers for 352 endpoints
   * - ECO route
     - 3,837 (lock to end; 6,493 with the wait for the lock)
     - +8.6 (extracted), ``u_west_wing.u_arbiter.refill_on_waited[0]`` to ``command_data[58]``
     - +6.9
     - 59,887
     - 1.6%
     - r26: +18.2 and +6.9
   * - Vt swap
     - 52
     - +8.6: no cell swapped, none needed
     - +6.9
     - 59,887
     - 1.6% (938 cells)
     - r26: no cell swapped
   * - Final, GDS
     - 172, 11
     - +8.6
     - +6.9
     - 59,887
     - 1.6% (938 cells)
     -

Sign-off
--------

The sign-off of ``make signoff`` ended::

    SIGNOFF PASS window_buffer_1150: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

with ``signoff/pending`` empty. Every own check passed on its final
database: the floorplan check, ``make clock_report`` (port register
``u_refill_path.plane[2]`` 22.4 ps from the mean at SS and 17.7 ps at FF,
bound 30), the scan chain trace and shift (15 chains of 660 or 661 flops
and one of 173), the four-state simulation, the netlist bench (128 cycles,
latencies 5 and 4), ``make handoff-check GRADE=1150`` (every view read
back; the committed pin map matches the database) and ``make
check-scan-enable-tree`` (339 buffers and inverters, no delay cell).
``make signoff`` ended with status 0 after 4 h 49 min, of which the two
runs' lock waits took about 1 h 30 min (the detailed route waited 45
minutes, the ECO route 44).

``signoff run signoff/window_buffer_1150.toml --release`` on the same
database, in the run's clone, with ``--out
build/signoff_release/window_buffer_1150``, ended ``SIGNOFF PASS window_buffer_1150: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its record check compared 20 figures
with the rows that the run's own ``--record`` had just written into the
clone's ``runs/signoff.csv``; those rows are now committed as release
1.1's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (870 ps)
     - r26 (870 ps, commit 0a9dca7)
   * - Setup, func SS / TT / FF
     - +8.6 / +128.1 / +180.5 ps (SS: ``u_west_wing.u_arbiter.refill_on_waited[0]`` to ``command_data[58]``)
     - +18.2 / +123.4 / +172.5 ps (SS: ``u_central_arbiter.refill_aged`` to ``beat_data[64]``)
   * - Setup, shift SS
     - +474.7 ps
     - +474.7 ps
   * - Hold at SS / TT / FF, both modes
     - +22.5 / +12.9 / +6.9 ps (FF: ``u_refill_path.entry_data[9]`` into a scan input)
     - +20.5 / +12.4 / +6.9 ps
   * - Port skew (limit 43.5); clock skew
     - 22.4 ps; 149.3 ps
     - 27.0 ps; 150.7 ps
   * - Clock pin slew at TT (limit 60)
     - 45.7 ps
     - 45.1 ps
   * - Worst signal slew at SS (limit 320)
     - 257.8 ps
     - 259.9 ps
   * - Cells (synthesized by sign-off's count; placed)
     - 48,560; 59,887
     - 48,560; 59,896
   * - SLVT (limit 28%)
     - 938 cells, 1.6%
     - 1,368 cells, 2.3%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
   * - Power; IR drop (estimates, SRAMs at 3.8 mW)
     - 92.5 mW; 1.34%
     - 92.5 mW; 1.34%
   * - Die area
     - 47,215.9 um2
     - 47,215.9 um2

So the 1.15 GHz grade meets every target at 870 ps from the same commit
as the 1.06 GHz grade (run r29), with 8.6 ps of setup and no Vt swap. The
setup margin is 9.6 ps smaller than run r26's: the limiting path moved
from the central arbiter's ``refill_aged`` to the west wing's grant
(``refill_on_waited[0]`` into the bank command registers), the class that
limited release 1.0 at 943 ps. The detailed route read the same path at
+6.4 ps, the ECO's whole route +8.6 ps.

Pictures
--------

``runs/1150/place.png``, ``place_full.png``, ``clock_tree.png``,
``congestion.png``, ``route.png`` and ``route_full.png`` come from this
run's placement, tree, global route and final databases, drawn by
``flow/picture.tcl``, ``flow/clock_picture.tcl`` and
``flow/congestion_picture.tcl`` with the grade's settings, run by hand
beside the running ``make`` with the output outside ``build/`` so as not
to race its stage checks, and reduced by ImageMagick's ``convert`` as the
Makefile's picture rules do. The global router's map shows no overflow on
any layer (M2 71.8%, M3 69.0% of capacity used). The clock picture counts
1,659 clock buffers and 284 clock gates.


All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
