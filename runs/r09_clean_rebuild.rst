Rebuild from a clean checkout, with an ECO stage, to a whole sign-off run
=========================================================================

Run r09 rebuilt the block from an empty ``build/`` in a fresh clone with
``make signoff`` at commit 605f7bc, through synthesis, floorplan, placement,
the clock trees, global and detailed routing, a new ECO stage, fill, the GDS,
the hand-off views and one whole ``signoff run`` in both modes at all three
corners. The RTL is that of c9c11c7.

How the run went
----------------

The flow changes that it carried, each with its cause in run r08:

* ``flow/clock.tcl``: clock drivers stepped up, and a buffer put at the
  centre of slow sinks that no driver step can serve, wherever a clock pin
  passed 80 ps at the slow corner (r08: 8 pins over the 60 ps typical
  limit); the kit's HB delay cells freed for hold repair alone (r08 added
  about 14,500 hold buffers); 10 ps more hold margin at the SRAM inputs
  (r08: -5.0 ps on 32 of them).
* ``flow/global_route.tcl``: setup repaired with an 8 ps margin (r08 lost
  7.8 ps in detailed routing).
* ``flow/scan.tcl``: a buffer beside each ``scan_in`` and ``scan_out`` pin
  (r08: two scan outputs met a flop).
* ``flow/eco.tcl``: a new stage on the routed database, on extracted
  parasitics.

Three fixes went in while the run was under way; each commit was pulled into
the clone before the stage that it changes, and none touched a stage that
had run:

* 10c1f10: the SRAM hold margin had been set on no pin (the escaped names,
  passed as one list, matched nothing, with a warning only).
* 7f53659: the clock repair's ``insert_buffer`` crashed on a single load
  (Signal 8 in ``dpl::Opendp::pointOffMacro``) in a trial of the ECO stage on
  this run's global route, and a later repair stopped with EST-0104. The
  buffer is now built with odb and the clock repair runs after the timing
  repairs. That commit changed ``flow/global_route.tcl`` after the stage had
  run, so the global route of this run is that of commit 75fe692.
* 3a18426: the ECO's own detailed route of the 516 changed nets ended in a
  segmentation fault 12 minutes in (32.9 GB, nothing logged after the guide
  set-up). The ECO now drops every signal wire after its incremental global
  route, and ``flow/eco_route.tcl`` routes the whole design from the guides
  in a session of its own, as the route stage does.

The make was resumed after the last fix with ``-o`` on the tree, global
route and route databases, so that those stages, whose scripts had changed
since they ran, were not run again. A later ``make -k own-checks`` from the
same target began the tree again before it was stopped; the databases were
untouched, but the tree stage's log is lost, and its figures below come from
its stage report. The project's own checks were then run one by one on the
final database.

Stage times (4 threads, 8 for the routes): synthesis 36 s, floorplan 64 s,
global placement 326 s, placement 148 s, clock trees and repair 1,553 s,
global route and repair 2,120 s, detailed route 2,623 s (27.7 GB), ECO
409 s, ECO detailed route 2,755 s (27.8 GB).

Figures by stage
----------------

From each stage's report (``flow/report.tcl``), setup at the slow corner and
hold at the fast one, on placement, global-route or OpenRCX parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - Placement
     - +1.8 / 0
     - -14.7 (before the tree)
     - 48,037
     - 46.8%
     - 0.3%
   * - Clock trees, repaired
     - -6.5 / -39.2
     - -2.5 / -30.9
     - 55,621
     - 49.3%
     - 1.1%
   * - Global route, repaired (no overflow)
     - +8.0 / 0
     - +4.7 / 0
     - 55,850
     - 49.4%
     - 1.8%
   * - Detailed route (0 violations), extracted
     - -3.4 / -5.9
     - -10.9 / -23.4 (``scan_in[1]``)
     - 55,850
     - 49.4%
     - 1.8%
   * - ECO and its detailed route (0 violations), extracted
     - +6.0 / 0
     - +3.6 / 0
     - 56,071
     - 49.4%
     - 1.9%

The ECO resized 25 cells for setup (23 of them to SLVT), swapped the pins of
one, and added 153 hold buffers, mostly for the scan inputs, which the new
port buffers had moved away from their first flops. The tree stage added
5,041 hold buffers and global routing 177, against about 14,500 in all in
r08; the final netlist holds 5,439 HB4xp67 delay cells. The tree's repair
started from -134.7 ps at the refill head clock gate's enable, the late
clock-gate enables that the plan names as the next RTL change.

Sign-off
--------

``signoff run signoff/window_buffer.toml`` on the final database:
``SIGNOFF FAIL``, 24 checks passed; slack and electrical failed only because
their pending rows (from r08) no longer matched a failure; rtl, clocks and
record were open. Sign-off's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack at SS / TT / FF (ns)
     - +0.0060 / +0.156 / +0.215
     - +0.537 / +0.640 / +0.696
   * - Hold slack at SS / TT / FF (ns)
     - +0.0099 / +0.0080 / +0.0036
     - +0.0099 / +0.0080 / +0.0036

Other figures of the run: 0 DRC errors (60,587 markers in the 14 rules that
stock blocks break too; the deck ran on 96 of 480 windows), LVS and routing
pass, static IR drop 1.09% (7.6 mV) at the bumps of the plan, power
86.5 mW on the workload with 64.9 mW in the SRAMs at 3.5 mW each (an
estimate), port skew 30.0 ps at SS against 47.2 ps, clock slew 68.5 ps at
TT on 5 of 9,860 pins against 60 ps, gatesim, equiv, crossings, structure,
bench, coverage (100% lines and branches) and mutants (100%) pass. The tile
count is 128, the tap latency 5 and the readability 3 cycles.

The rtl check found 2,862 of 10,823 registers' next states different, all
through 205 RTL registers without a partner: Yosys's fsm pass recoded the
drain head, the east drain word stage, the refill age and the refill grant
registers, and its register merging kept one of each set of equal refill and
beat data bits. A trial with those 205 registers under ``[[retimed]]``
(``--only rtl``) stopped with an error: nothing behind them changed in the
check's random cycles, since the sequencer stays idle without a ring commit.
The list was taken out again. Synthesis has to keep those registers.

With the stale rows taken out of ``signoff/pending``, a second whole run on
the same database with ``--record`` ended ``SIGNOFF OPEN``: 26 checks
passed, rtl and clocks open, and record not applicable while recording. It
wrote ``runs/signoff.csv``.

Worst paths, sign-off's own reports
-----------------------------------

::

    func SS setup, clk:  u_west_wing.select_waited[6]/QN to
                         u_west_wing.g_bank[4].command_address[4]/D        +0.0060 ns
    func FF hold, clk:   u_refill_path.entry_data[1340]/QN to beat_data[316]/D   +0.0036 ns
    func SS hold, clk:   scan_in[0] to u_west_wing.g_bank[0].read_register[0]/SI  +0.0099 ns
    shift SS setup:      rst_n to u_core_reset.u_synchronizer.metastable/D
                         (bounded crossing, 0.943 ns)                     +0.537 ns
    shift FF hold, clk:  u_refill_path.entry_data[1340]/QN to beat_data[316]/D   +0.0036 ns

The project's own checks on the final database
----------------------------------------------

Run one by one on the final database, since ``make own-checks`` depends on
the tree stage whose script had changed:

* ``scripts/check_floorplan.tcl``: every item passes (utilization, SRAM
  places, orientations and pins, the channels and the mid gap, the keep-out
  with its blockage, obstructions and no wiring inside, pin sides, the south
  order, routing layers, the scan flops and their 16 chains).
* ``make clock_report``: fails at its own bound of 30 ps. After the tree
  (placement parasitics) the worst port register at SS is -39.6 ps from the
  mean of 357.2 ps; on the final parasitics it is -30.0 ps from 326.9 ps
  (``u_west_wing.g_bank[1].command_data[93]``), by 0.02 ps over. At FF it is
  -21.5 ps, and ``ring_clk`` is within 2.4 ps. Sign-off's port skew, with its
  bound of 5% of the period (47.2 ps), passes.
* ``scripts/trace_scan_chains.tcl`` and ``make scan-sim``: 15 chains of 645
  or 646 flops on ``clk`` and one of 173 on ``ring_clk``, each shifted
  through the final netlist in Icarus with every scan output bit and every
  flop matched and none unknown.
* ``make four-state``: on the RTL, the synthesized and the final netlist, no
  control output (``tap_valid``, ``refill_tready``, ``drain_tvalid``,
  ``drain_tlast``, ``ring_out_frame``) unknown after reset.
* ``make netlist-bench``: the workload on the final netlist gives tile cycles
  128, tap latency 5 and readability 3.
