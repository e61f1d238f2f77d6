Rebuild with the constant registers removed, the gate enables registered and the gates split
===========================================================================================

Run r14 rebuilt the block from an empty ``build/`` in a fresh clone with
``make signoff`` at commit 31fa341, with 4 threads for every stage and 12
for the detailed routes. It carries two RTL changes after the freeze, a
new tree stage and a new ECO, each aimed at an item that runs r12 and r13
left open:

* the refill buffer, the head register and the wings' refill slot
  registers hold 19 bits a point, and the tile columns and the lag start
  hold only the bits that vary (commit 604a7a1, for the TIELO slew and
  the rtl check);
* the four clock gates whose enables waited for same-cycle grants open
  from registers set a cycle earlier, and the registers behind them load
  on the exact load (commit 6598fbf);
* each clock gate with more than 32 registers gets a copy beside every
  group of about 32 of them before the tree is built, and a register left
  on a net that also drives clock buffers moves to the nearest leaf below
  it (commit e02d0bf, for the gates' early clock and the port skew);
* the ECO resizes clock drivers only, drops only the changed nets' wires,
  and falls back to a whole route if that route fails (commit e02d0bf);
* the model follows the RTL's cycles and the bench compares 199 sweeps
  with it (31fa341, ``runs/model_rtl_timing.rst``).

Synthesis
---------

``make synth``: 47,349 cells and 9,968 flops, against 48,926 and 10,383 at
the freeze. ``make check-constant-flops`` finds no flop with a constant or
undriven D input (208 on the freeze netlist).

Tree trial
----------

Before the run, the tree stage up to its repairs was tried on one
placement of the new RTL (the same synthesis as r14), with four variants.
The figures are after the tree and clock slew repair, before any timing
repair, on placement parasitics. "Gate lead" is the mean clock arrival of
a gate's registers minus the gate's own.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gates
     - Gate lead (ps)
     - Setup WNS / TNS (ps)
     - Failing hold endpoints
   * - Whole gates, registers moved to leaves
     - 67
     - 84 to 145, mean 116
     - -97.0 / -62,227
     - 2,297
   * - Gates split at 32 registers, registers moved to leaves
     - 283
     - 84 to 152, mean 94
     - -79.9 / -61,162
     - 2,190
   * - Split at 32, with ``-balance_levels``
     - 283
     - the same to the last digit
     - the same
     - the same
   * - Split at 16
     - 543
     - 85 to 165, mean 90
     - -111.8 / -60,693
     - 2,345

The second variant went into the flow. On its database sign-off's
structure, equiv and rtl checks passed (``signoff run --only
equiv,structure,rtl``; the rtl check rests on random cycles for three of
31,821 compare points), and ``scripts/clock_report.tcl`` read the worst
port register 20.9 ps from the mean at SS, within 30 ps. The tree builder
puts two buffer levels below every gate copy (``Path depth 2 - 2`` in its
log for a 34-sink net), so the gate lead stays near 84 ps at its least. A
trial that removed those buffers after the tree ended without a log line
and was not pursued.

Figures by stage
----------------

From each stage's report, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - Synthesis
     - 77
     - 
     - 
     - 47,349 (9,968 flops)
     - 
     - 
   * - Floorplan, global placement, placement
     - 163, 995, 428
     - +2.0 / 0
     - -14.7 (before the tree)
     - 49,949
     - 47.4%
     - 0.5%
   * - Clock trees, repaired
     - 4,523
     - +2.5 / 0
     - -2.4 / -6.2 (four scan inputs)
     - 57,637
     - 50.3%
     - 1.3%

The tree stage's setup repair started from -79.9 ps at
``u_east_wing.g_bank[3].command_address[3]`` and added 5,019 hold buffers,
against 5,266 in run r12. The head gate's enable, where r12's repair
started at -118.8 ps, had +475 ps after the tree of the trial. The gates
now lead their registers by 84 to 152 ps (94 ps on average):

.. code-block:: text

    clock gates: 216 copies added
    gate arrivals: 283 gates, registers after their gate by 83.8 to 152.0 ps, mean 93.7
    [INFO RSZ-0032] Inserted 5019 hold buffers.
    setup at the slow corner: WNS 2.5 ps, TNS 0.0 ps
    hold at the fast corner: WNS -2.4 ps, TNS -6.2 ps

The machine ran other jobs beside this run, so its stage times are longer
than r12's (global placement 995 s against 307 s).

After the tree, ``scripts/clock_report.tcl`` on ``4_cts.odb`` (placement
parasitics) reads the worst port register within the project's 30 ps
bound, where r12's tree had left ``u_writeback_input.data[204]`` 59.5 ps
early:

.. code-block:: text

    ok    clk      slow insertion mean  340.7 ps (319.1 to 407.1 over 9795 flops); 1337 port flops,
          worst  -21.6 ps from the mean at u_refill_path.g_widen[12].u_widen.fraction[2]$_DFF_P_, bound 30.0 ps
    ok    clk      fast insertion mean  210.6 ps (195.7 to 258.7 over 9795 flops); 1337 port flops,
          worst  +15.4 ps from the mean at u_east_wing.g_bank[0].command_data[107]$_DFF_P_, bound 30.0 ps

The registers that the stage moved to leaf nets were two of the tree
builder's dummy loads (``clkload6`` and ``clkload7``). No register was
left on an upper level in this tree.

Global route
------------

The global route had no overflow (19.9% of the M2 to M7 resources used).
On its parasitics, setup fell from +2.5 ps to -61.8 ps before repair (a
global route of ``4_cts.odb`` in a session of its own, with the stage's
layer settings), and the stage's repair started from -66.9 ps with its
8 ps margin at 1,662 endpoints. In the separate session, 303 of the failing
endpoints were the wings' refill slot registers, 304 ``beat_data`` and 469
the bank command registers. The worst path runs from the wing's arbiter state through
the refill grant and a buffer tree of three levels with 74 loads at its
end (about 210 ps) into the hold multiplexer of ``refill_slot_data``, and
its capture clock arrives 75 ps before the launch clock::

    383.4  clock network delay (propagated)   u_west_wing.u_arbiter.g_bank[0].refill_here[1]$_SDFFE_PN0P_/CLK
    ...
    1172.6 v place7849/Y (BUFx24_ASAP7_75t_SL)   fanout 74
    1260.4 ^ u_west_wing.refill_slot_data[51]$_DFFE_PP_/D
    308.1  clock network delay (propagated)   u_west_wing.refill_slot_data[51]$_DFFE_PP_/CLK
    -61.8  slack (VIOLATED)

Registering the gate enables moved the same-cycle grant from four gate
enables to about 300 hold-multiplexer selects in each wing, and on this path
the register behind a split gate is clocked 75 ps before the arbiter
register that launches the grant. Over the whole tree it is not so. On
``4_cts.odb`` with placement parasitics (late arrival at SS), the 8,400
registers behind gates arrive at 365.5 ps on average (343.5 to 436.6 ps)
and the other 1,568 at 339.3 ps, a figure that the 173 ring clock registers
near 90 ps pull down. On the trial's tree with whole gates, before any
repair, the two groups stood at 422.8 and 383.0 ps.

The setup repair took about 1,800 iterations and two hours. It left
-8.7 ps against its 8 ps margin at 131 endpoints (so about -0.7 ps of real
slack at the worst, ``u_west_wing.g_bank[1].command_address[6]``), and the
hold repair that followed had reached +4.8 ps at the SRAM write data and
scan inputs when its log stops.

How the run ended
-----------------

The global route stage stopped after 8,505 s with a segmentation fault,
in the legalization that follows the stage's last clock slew repair::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::setOrigin(int, int)
     6# dpl::Opendp::updateDbInstLocations()
     7# dpl::Opendp::detailedPlacement(...)
    make: *** [flow/flow.mk:102: build/flow/5_1_grt.odb] Error 139

The stage wrote no database. That clock slew repair builds a clock buffer
with odb where no driver is strong enough, and the buffer's net is one that
the global router has never routed. After r14's tree two gate copies
needed such buffers (``clock_slew_buffer_1`` and ``_2`` on
``u_west_wing.u_drain_gate.u_icg_part4``), so the same is likely at the
global route stage. The log's last lines were lost with the crash, so the
cause is likely but not shown. The flow now only resizes clock drivers at
the global route stage, as the ECO does (a later commit, not yet run).
The tree stage keeps its buffers, since it builds them before any global
route exists.

The session's time ran out before the stage could be run again, so r14
reached the tree stage's database (``4_cts.odb``) and no further. Nothing
after the tree was judged by sign-off: no detailed route, ECO, Vt swap,
final stage, GDS, hand-off views or sign-off run.

What was not run
----------------

The congestion picture (``runs/congestion.png``, ``flow/congestion_picture.tcl``)
comes from a global route of ``4_cts.odb`` in a session of its own, with
the stage's layer settings and without its repairs, since the stage wrote
no database. It shows no overflow on any layer. The densest routing lies in
the strip east of the west wing's inner column and at the centre of the
south edge, where the tap assembly stands. The routed
picture was not made. The project's own checks ran only where this record
says (the clock report after the tree).
