Rebuild with register-keeping synthesis and the clock repair first
==================================================================

Run r12 rebuilt the block from an empty ``build/`` in a fresh clone with
``make signoff`` at commit 8a2c9d2, on a new machine. It carried the two
changes that run r09's open items called for:

* synthesis keeps every register as the RTL has it (Yosys's FSM recoding
  and register merging off), so that sign-off's rtl check can pair the
  final netlist's registers with the RTL's (commit b0a3f0e);
* the ECO repairs the clock drivers first, at 62 ps at the slow corner,
  then setup and hold, and every stage's clock repair uses the same 62 ps
  limit (commit b0a3f0e; run r11 tried the order on r09's route).

The RTL is that of c9c11c7, and the outline is the frozen one.

How the run went
----------------

The ECO stage stopped in its setup repair, after 366 s::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _80192_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_west_wing.select_waited\[4\]$_SDFF_PP0_/QN' and net '_02501_' at grid (94335, 102885):
      found route to 1 pins, expected 3

Rebuffering builds its trees from the incremental global route, which had
reached only one of the net's three pins. The routed design met setup at
+3.6 ps, so the fix (commit 15005dd) repairs setup in the ECO by sizing and
Vt swaps alone. The clone was brought to 15005dd and ``make signoff`` was
started again. Only the ECO's inputs had changed, so the make resumed at
the ECO stage and ran every later stage. Commits between 8a2c9d2 and
15005dd changed the bench, CI, the make file's default ``FLOW_HOME`` and
documents, and no earlier stage's inputs.

Stage times (4 threads, 8 for the routes): synthesis 38 s, floorplan 60 s,
global placement 307 s, placement 148 s, clock trees and repair 2,571 s,
global route and repair 3,528 s, detailed route 2,860 s (28.3 GB), ECO
473 s, ECO detailed route 2,767 s (28.5 GB), final stage 219 s, GDS 11 s,
sign-off run about 27 minutes.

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
   * - Synthesis
     - 
     - 
     - 48,926 (10,383 flops)
     - 47.1% after floorplan
     - 
   * - Placement
     - +3.6 / 0
     - -14.8 (before the tree)
     - 52,019
     - 48.0%
     - 0.2%
   * - Clock trees, repaired
     - +0.2 / 0
     - +0.5 / 0
     - 60,007
     - 50.6%
     - 1.2%
   * - Global route, repaired (no overflow)
     - +6.1 / 0
     - +2.5 / 0
     - 60,742
     - 50.8%
     - 2.1%
   * - Detailed route (0 violations), extracted
     - +3.6 / 0
     - -17.7 / -46.1 (``scan_in[0]``)
     - 60,742
     - 50.8%
     - 2.1%
   * - ECO and its detailed route (0 violations), extracted
     - -0.7 / -0.7
     - +0.4 / 0
     - 60,908
     - 50.8%
     - 2.1%

The tree stage's setup repair started from -118.8 ps at the refill head
clock gate's enable (``u_refill_path.u_head_gate.u_icg/ENA``), the late
gate enable that the plan names as the RTL change not yet made. It added
5,266 hold buffers, against 5,041 in r09, and global routing 632. The
register-keeping synthesis added 3,754 cells and 523 flops at synthesis
(45,172 and 9,860 before) and 4,837 cells at the end of the flow (56,071
in r09).

In the ECO, the clock repair found the worst clock sink at 60.8 ps at the
slow corner and changed nothing. Setup went from +3.6 to +5.6 ps (6 cells
resized, one pin swap) and hold from -17.7 to +4.0 ps with the ECO's
margins, the worst at the scan input and the SRAM write data pins::

    eco: before the ECO: setup WNS 3.6 ps TNS 0.0 ps, hold WNS -17.7 ps TNS -46.1 ps
    clock slew: worst sink slew 60.8 ps at u_west_wing.g_bank\[0\].command_enable$_SDFF_PN0_/CLK
    eco: 172 cells new or resized, 0 removed, 351 nets changed

The whole detailed route of the repaired design then lost setup again at
one endpoint, on the fan-out of ``u_west_wing.u_arbiter.g_bank[7].refill_here[1]``::

    setup at the slow corner: WNS -0.7 ps, TNS -0.7 ps
    hold at the fast corner: WNS 0.4 ps, TNS 0.0 ps
    -0.7  u_west_wing.u_arbiter.g_bank[7].refill_here[1]$_SDFFE_PN0P_/QN  u_west_wing.g_bank[2].command_data[89]$_DFF_P_/D

Sign-off
--------

``signoff run signoff/window_buffer.toml`` on the final database (the
configuration and bench of 15005dd): ``SIGNOFF FAIL``, 24 checks passed;
rtl, slack, clocks, electrical and record failed::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.000724 ns (at least 0), u_west_wing.u_arbiter.g_bank[7].refill_here[1]$_SDFFE_PN0P_/QN
          to u_west_wing.g_bank[2].command_data[89]$_DFF_P_/D; 1 of 22005 endpoints miss
    FAIL  clocks       15 of 17 items passed
          fail port_skew/func/SS/clk: 0.060567 ns (at most 0.04715), u_writeback_input.data[204]$_DFF_P_/CLK at 0.2705, mean 0.3311
          fail pending/slew/*: nothing fails under the pending row window_buffer:clocks:slew/*: remove the row
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 208 pins over; worst beat_data[224]$_DFF_P_/D 0.6095 ns (at most 0.32)
    ERROR rtl          0 of 1 items passed
          error run: nothing behind [[retimed]] changed in the random cycles (u_sequencer.u_tap_generator.column[1],
          u_sequencer.u_tap_generator.level_column[1], u_sequencer.u_writeback_generator.column[0] and 3 more)
    FAIL  record       12 of 20 items passed (figures against run r09's runs/signoff.csv)

Diagnosis of each:

* Setup: 0.7 ps at one endpoint, as the flow's own extraction read it.
  Run r13 adds a stage that swaps LVT cells on the worst path to SLVT,
  which changes no wire.
* Port skew: ``u_writeback_input.data[204]`` hangs on
  ``clknet_2_3_0_u_writeback_input.input_clk``, an upper level of the
  write-back input gate's branch, beside 11 clock buffers, so it is clocked
  60.6 ps ahead of the mean. The project's ``make clock_report`` reads the
  same register 59.5 ps early after the tree and 60.6 ps early at the end.
* Signal slew: the 208 failing pins are the D inputs of ``beat_data``
  flops, all on one ``TIELO`` cell. They hold the 13 low mantissa bits of
  each of 16 widened binary16 values, which are always zero. Synthesis now
  keeps these registers with a constant input, where it used to remove
  them, and the flow does not split a tie cell's fan-out.
* RTL comparison: a trial ``--only rtl`` on a floorplan database of the
  same synthesis had passed. On the final netlist the check's random cycles
  changed nothing behind the two constant tile column bits listed under
  ``[[retimed]]``, as r09 had found for its 205 registers, so that entry
  does not serve. Synthesis has to keep the two bits as registers.
* Clock slew now passes at every clock pin (worst 50.3 ps at TT, against
  60 ps), so its pending row was stale. The register-keeping synthesis
  also closed r09's 205 unpaired registers: the check no longer reports
  any.

Other figures of the run: hold +13.1 / +8.1 / +1.5 ps at SS / TT / FF in
both modes, setup +151 / +211 ps at TT / FF (func) and +536 ps and more in
shift mode; 0 DRC errors beyond the stock markers (61,928 in 15 rules);
LVS, routing, grid, macros, placement, crossings, equivalence, structure,
gatesim, bench, coverage (100% lines and branches) and mutants (100%)
pass; static IR drop 1.53% (10.7 mV); power 83.2 mW on the workload, 64.9
mW of it in the SRAMs (an estimate). The bench's write-back readability
reads 4 cycles, since its new sweeps include a write-back that waits.

``make signoff`` was stopped after the sign-off run, before the project's
own checks, since run r13 replaced the final database.
