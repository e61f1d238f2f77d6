Vt swap on the routed database, to a whole sign-off run with --record
=====================================================================

Run r13 took run r12's database after the ECO's detailed route
(``5_3_eco.odb``, copied with every earlier stage's output into a fresh
build folder of a clone at commit 239e5a0) and ran ``make handoff``: only
the new Vt swap stage's inputs differed, so the make ran that stage, fill
and the final stage, the GDS and the hand-off views. A whole ``signoff run
--record`` with the pending list of this commit and the project's own
checks followed.

Vt swap
-------

The ECO's route had left one endpoint 0.7 ps short at the slow corner on
the flow's extraction, which sign-off confirmed in run r12. The stage
(``flow/vt_swap.tcl``) swaps the LVT cells on the worst path to their SLVT
twins, which have the same size and pin shapes, so no cell moves and no
wire changes::

    vt swap: before, setup WNS -0.7 ps, hold WNS 0.4 ps
    vt swap: round 1, 16 cells on the path to u_west_wing.g_bank[2].command_data[89]$_DFF_P_/D (-0.7 ps)
    vt swap: 16 cells to SLVT, setup WNS -0.7 to 4.0 ps, hold WNS 0.4 to 0.4 ps

With four threads the stage crashed in three of four tries, once with a
segmentation fault in ``sta::Path::vertex`` and twice with an assertion in
the timing graph's edge table. ``replace_cell`` with a lib cell named by
``get_lib_cells`` stopped with STA-0116, since each name matches a cell at
both corners. The stage runs on one thread and swaps with odb's
``swapMaster``; two runs gave the same 16 swaps. A copy with the margin
raised to 200 ps swapped 244 cells over 20 rounds and then stopped as it
should::

    Error: vt_bad.tcl, 121 vt swap: setup stays under the 200.0 ps margin

Sign-off
--------

``signoff run signoff/window_buffer.toml --record`` on the final database,
with the configuration, bench and pending list of commit 9b03c8a:
``SIGNOFF OPEN``, 25 checks passed; rtl, clocks and electrical are open
with their rows in ``signoff/pending``, and record is not applicable while
recording. It wrote ``runs/signoff.csv``. Slack now passes::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       port_skew/func/SS/clk: 0.060567 ns (at most 0.04715), u_writeback_input.data[204]$_DFF_P_/CLK [open]
    FAIL  electrical   slew in both modes at SS, TT and FF: 208 pins over, worst beat_data[224]$_DFF_P_/D [open]
    ERROR rtl          nothing behind [[retimed]] changed in the random cycles [open]
    SIGNOFF OPEN window_buffer (not signed off): 25 passed; open: rtl, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (before the swap)
     - r13
   * - Setup slack, func, SS / TT / FF (ns)
     - -0.0007 / +0.151 / +0.211
     - +0.0040 / +0.151 / +0.211
   * - Setup slack, shift, SS / TT / FF (ns)
     - +0.536 / +0.637 / +0.692
     - +0.536 / +0.637 / +0.692
   * - Hold slack, both modes, SS / TT / FF (ns)
     - +0.0131 / +0.0081 / +0.0015
     - +0.0131 / +0.0081 / +0.0015
   * - SLVT cells
     - 1,262
     - 1,278

Worst paths from sign-off's own reports, per mode and corner::

    func  SS setup +0.0040 ns  u_east_wing.select_waited[9] -> u_east_wing.g_bank[0].command_data[24]
    func  TT setup +0.1513 ns  refill_tvalid -> u_refill_path.u_skid_gate.u_icg
    func  FF setup +0.2113 ns  refill_tvalid -> u_refill_path.u_skid_gate.u_icg
    func  SS hold  +0.0131 ns  beat_row[1] -> u_west_wing.refill_slot[1]
    func  TT hold  +0.0081 ns  u_east_wing.select_waited[8] -> u_east_wing.u_arbiter.g_bank[8].refill_here[2]
    func  FF hold  +0.0015 ns  u_west_wing.g_bank[1].command_data[1] -> u_west_wing.g_bank[1].u_sram.u_ram (wd_in)
    shift SS setup +0.5357 ns  rst_n -> u_core_reset.u_synchronizer.metastable (bounded crossing, 0.943 ns)
    shift TT setup +0.6370 ns  rst_n -> u_core_reset.u_synchronizer.metastable
    shift FF setup +0.6923 ns  rst_n -> u_core_reset.u_synchronizer.metastable
    shift hold     as in func at each corner

Other figures: 0 DRC errors beyond the stock markers (61,928 in 15 rules;
the deck ran on 96 of 480 windows), LVS, routing, grid, macros, placement,
crossings, equivalence, structure, gatesim, bench, coverage (100% lines and
branches) and mutants (100% of 30 and of 20) pass; clock slew 50.3 ps at
worst; static IR drop 1.53% (10.7 mV); power 83.2 mW on the workload, 64.9
mW of it in the SRAMs at 3.5 mW each (an estimate). Every SRAM path rests on
the typical-only Liberty, so its slack is an estimate.

The project's own checks
------------------------

On the final database. ``make own-checks`` stopped after its first failing
check, so the rest were run one by one. The target now runs them all: at
commit 5b61543 on this database it ran every check below and ended with
``own-checks: at least one check failed``, for the clock report alone.

* ``scripts/check_floorplan.tcl``: every item passes.
* ``make clock_report``: fails at its own 30 ps bound, as sign-off's port
  skew fails at 47.15 ps. ``u_writeback_input.data[204]`` is 59.5 ps ahead
  of the mean of 359.3 ps after the tree and 60.6 ps ahead of 331.1 ps on
  the final parasitics at SS (36.4 ps at FF). ``ring_clk`` is within 7.8 ps.
* ``scripts/trace_scan_chains.tcl`` and ``make scan-sim``: 15 chains of 680
  or 681 flops on ``clk`` and one of 173 on ``ring_clk`` (10,383 scan
  flops), each shifted through the final netlist in Icarus with every scan
  output bit and every flop matched and none unknown.
* ``make four-state``: no control output unknown after reset, on the RTL,
  the synthesized and the final netlist.
* ``make netlist-bench``: all 11 bench runs pass on the final netlist,
  and the workload gives tile cycles 128, tap latency 5 and readability 4.
