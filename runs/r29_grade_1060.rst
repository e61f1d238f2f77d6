Run r29: the 1.06 GHz grade of release 1.1
==========================================

Run r29 builds the 1.06 GHz grade (943 ps) from a fresh clone of commit
feed2ff with an empty ``build/``, beside run r28, which builds the
1.15 GHz grade from the same commit::

    make signoff HANDOFF_RUN=r29 SIGNOFF_ARGS=--record

Commit feed2ff is run r27's commit 0a9dca7 with the tree stage's clock slew
repair by groups of nearby sinks (commit c670e06, design review F11); its
own last commit changes records and documents only. Four threads for every
stage, 12 for the detailed routes and one for the Vt swap, as
``flow/flow.mk`` pins them. The two runs' four detailed routes took turns
on one lock, as run r27's record describes: ``OPENROAD_ROUTE`` was given on
the command line as a wrapper that runs the flow's own command line under
``flock``. A route's time below counts from the moment it held the lock,
taken from the wrapper's log and the stage's ``.time`` file; the other
run's stages ran beside it.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow/``. The
right-hand column compares with run r27 (commit 0a9dca7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - Against r27
   * - Synthesis
     - 43
     -
     -
     - 48,570 (Yosys's count)
     -
     - same count
   * - Placement
     - 120
     - +5.0
     - -14.5
     - 50,408
     - 0.0%
     - same report and the same database (MD5)
   * - Tree
     - 246
     - +1.3
     - +3.9
     - 57,917
     - 0.2%
     - four clock slew buffers (6, 1, 12 and 3 sinks) where r27 built two (15 and 7 sinks); same worst setup and hold
   * - Global route
     - 779
     - +6.8
     - -51.6 after the far sink move
     - 58,060
     - 0.4%
     - r27: +8.3 and -53.5; the figures of r27's record for the change on r27's placement
   * - Detailed route
     - 3,196
     - -7.5 (extracted; three ``command_address`` paths from the west arbiter's ``refill_aged``)
     - -46.0
     - 58,060
     - 0.4%
     - r27: +3.5 and -53.2; 0 routing violations
   * - ECO
     - 492
     - not timed after its repairs (the ECO's route gives the figure)
     - 236 hold buffers for 235 endpoints; slew misses 31 to 0
     - 329 cells new or resized
     -
     - r27: 233 buffers for 229 endpoints
   * - ECO route
     - 3,206 (lock to end; 5,940 with the wait for the lock)
     - -0.9 (extracted), ``u_east_wing.u_arbiter`` ``drain_row[2]`` to ``drain_bank_address[34]``
     - +6.5
     - 58,323
     - 0.5%
     - r27: +15.0 and +3.1
   * - Vt swap
     - 63
     - +12.0: 22 cells to SLVT (from -0.9)
     - +6.5
     - 58,323
     - 0.6%
     - r27: no cell swapped
   * - Final, GDS
     - 211, 13
     - +12.0
     - +6.5
     - 58,323
     - 0.6% (327 cells)
     -

Sign-off
--------

``make signoff`` ended with status 2 after 3 h 56 min, since one own check
failed; its ECO route waited 46 minutes for the lock. Its sign-off ended::

    SIGNOFF PASS window_buffer: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with ``signoff/pending`` empty. The clock pin slew that failed run r27
reads 48.7 ps at TT (``u_east_wing.refill_slot_data[82]``), against 60 ps.

Of the project's own checks, ``make clock_report`` failed again: on the
final extraction the port register ``last_sent`` is clocked 31.2 ps after
the mean register arrival at SS (26.2 ps at FF), against the project's own
bound of 30 ps. Sign-off's port skew item reads the same 31.2 ps against
its limit of 47.15 ps and passed. The cause is in the tree, below. Every other own
check passed on the final database: the floorplan check, the scan chain
trace and shift (15 chains of 660 or 661 flops and one of 173), the
four-state simulation, the netlist bench (128 cycles, latencies 5 and 4),
``make handoff-check`` (every view read back; the committed pin map
matches the database) and ``make check-scan-enable-tree`` (334 buffers and
inverters, no delay cell).

``signoff run signoff/window_buffer.toml --release`` on the same database,
in the run's clone, with ``--out build/signoff_release/window_buffer``,
ended ``SIGNOFF PASS window_buffer: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``. Its record check compared 20 figures
with the rows that the run's own ``--record`` had just written into the
clone's ``runs/signoff.csv``; those rows are now committed as release
1.1's.

Sign-off's figures, against run r27 (commit 0a9dca7) and release 1.0 (run
r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r27
     - r17
   * - Setup, func SS / TT / FF
     - +12.0 / +156.3 / +216.6 ps
     - +15.0 / +154.9 / +214.1 ps
     - +2.2 / +132.4 / +184.4 ps
   * - Setup, shift SS
     - +539.2 ps
     - +541.5 ps
     - +553.1 ps
   * - Hold at SS / TT / FF, both modes
     - +21.0 / +11.4 / +6.5 ps
     - +0.05 / +3.1 / +3.6 ps
     - +19.0 / +7.4 / +0.2 ps
   * - Worst signal slew at SS (limit 320)
     - 262.0 ps (``u_core_reset.u_synchronizer.metastable``, scan input)
     - 261.1 ps
     - 311.9 ps
   * - Port skew (limit 47.15); clock skew
     - 31.2 ps; 133.1 ps
     - 30.2 ps; 135.3 ps
     - 25.8 ps; 91.3 ps
   * - Clock pin slew at TT (limit 60)
     - 48.7 ps
     - 85.0 ps, 4 pins over
     - 45.0 ps
   * - Cells (synthesized by sign-off's count; placed)
     - 48,560; 58,323
     - 48,560; 58,317
     - 47,339; 58,649
   * - SLVT
     - 327 cells, 0.6%
     - 496 cells, 0.9%
     - 1,581 cells, 2.7%
   * - Bench: tile cycles, tap latency, write-back readability
     - 128, 5, 4
     - 128, 5, 4
     - 128, 5, 4
   * - Power; IR drop (estimates)
     - 85.5 mW; 1.08%
     - 85.5 mW; 1.07%
     - 85.1 mW; 1.21%

The limiting setup path is the west wing's grant, from the arbiter's
``refill_aged`` into ``drain_bank_address[27]``. The detailed route's
extraction read -7.5 ps on three ``command_address`` paths from the same
register, the ECO's whole route -0.9 ps on an east wing ``drain_row`` path,
and the Vt swap of 22 cells +12.0 ps. The worst hold at FF is
``u_tap_assembly.west_slot[7]`` into the scan input of
``u_west_wing.fresh_data[114]``; the input ``scan_in[14]``, r27's worst
hold at +0.05 ps at SS, is no longer the worst path.

Port register skew
------------------

``last_sent`` (the drain path's last-beat flag, a port register through
``drain_tready``) stands at (90.9, 104.8) um, 1 um east of the monitor
keep-out. Its clock comes from the free-running register tree
(``clk_regs``): the tree stage put ``clkbuf_4_7__f_clk_regs`` (``BUFx24``)
at (69.9, 111.8), the keep-out's north-west corner, driving 23 leaf buffers
from (74.5, 98.6) to (96.4, 190.6), 47.3 fF. The leaf buffer of
``last_sent`` and eight west arbiter registers, ``clkbuf_leaf_55_clk_regs``
(``BUFx8``), stands 21 um east of it; on the final extraction the wire to it
takes 20.7 ps and its input slew is 78.2 ps, so the leaf takes 39.7 ps. The
tree stage's estimate read ``last_sent`` at +22.9 ps from the mean, and the
routed wire added the rest. In run r27 the same register, on the same leaf
buffer, read 30.2 ps.

A fix belongs in the tree stage: split the ``BUFx24``'s 23 leaves, or drive
that leaf from a buffer on its side of the keep-out, and judge the port
registers' spread there against the 30 ps bound. No such change was
made or run; the README lists it under open work.


Pictures
--------

``runs/place.png``, ``place_full.png``, ``clock_tree.png``,
``congestion.png``, ``route.png`` and ``route_full.png`` come from this
run's placement, tree, global route and final databases, drawn by
``flow/picture.tcl``, ``flow/clock_picture.tcl`` and
``flow/congestion_picture.tcl`` with the grade's settings, run by hand
beside the running ``make`` with the output outside ``build/`` so as not
to race its stage checks, and reduced by ImageMagick's ``convert`` as the
Makefile's picture rules do. The global router's map shows no overflow on
any layer (M2 71.7%, M3 69.0% of capacity used). The clock picture counts
1,668 clock buffers and 283 clock gates.

All slack figures rest on the SRAM's typical-only model with a 10% derate,
so SRAM paths in them are estimates.
