Run r25: grant capture skew and clock gate lead at 870 ps
=========================================================

The bank-port arbiter's state (masks, ages, pending bits) is never clock
gated, so its registers hang on the register tree. The registers that capture
its grant are behind clock gates: each bank's ``command_data`` and
``command_address``, each wing's ``refill_slot_data`` and the refill path's
``beat_data``. The tree stage splits the gates into copies of 32 registers,
and the tree builder puts two buffer levels below every copy. Run r25 asks
how far these capture registers are clocked ahead of the arbiter on the
1.15 GHz grade's placement, what that costs before the tree stage's repair,
and which change to the tree recovers it.

The skew step and the two clock slew repair fixes that this run made
(commits 0507556, e2000d8 and 9b131b6) were taken out of the flow again in
commit dab406c, so that runs r23 and r24 and the release keep one flow.
They are the tree changes for a later run.

Every figure below comes from the ``3_place.odb`` of run r23's first
start (the 1.15 GHz grade at commit 869cb6b, SHA-256 beginning fe2e372e),
copied into this run's build folder. r23 was later started again on newer
RTL, so its later stages do not belong to this placement. The tree was built
as ``flow/cts.tcl`` builds it, up to but not including its setup and hold
repair: the gate split, the tree, the SRAM clock pins, the register moves to
leaf nets, the clock slew repair to 62 ps, and the constraints read again on
the built tree. Timing uses the placement estimate with the flow's
calibrated wire, propagated clocks and the flow constraints. Setup is at the
slow corner and hold at the fast one. Port skew is the register arrival
against the mean of all core registers, the way ``scripts/clock_report.tcl``
takes it (bound 30 ps). Gate lead is the mean arrival of a gate's registers
minus the gate's own arrival (``report_gate_arrivals``). The sessions were
scratch scripts in the build folder, not committed, each with 4 threads.
SRAM slack rests on the typical-only model with its 10% derate, so it is an
estimate.

The released tree
-----------------

The released tree's figures equal those of the tree stage of r23's first start before its
repair (``Found 1608 endpoints with setup violations``, the same slew passes
and gate arrivals).

.. code-block:: text

   probe: setup SS WNS -169.2 ps TNS -37879.6 ps failing 1608
   probe:   setup failing   319 u_west_wing.g_bank[].command_data[]
   probe:   setup failing   304 beat_data[]
   probe:   setup failing   249 u_east_wing.g_bank[].command_data[]
   probe:   setup failing   137 u_east_wing.refill_slot_data[]
   probe:   setup failing   131 u_west_wing.refill_slot_data[]
   gate arrivals: 284 gates, registers after their gate by 87.0 to 109.9 ps, mean 93.5

Of the 1,608 failing endpoints, 1,202 are the four grant capture groups.
Their worst paths all start at arbiter state registers
(``u_east_wing.u_arbiter.refill_pending[0]``, ``u_west_wing.u_arbiter.refill_aged``,
``u_central_arbiter.refill_aged``), and the launch clock (late) arrives well
after the capture clock (early):

.. list-table::
   :header-rows: 1

   * - Capture group
     - Worst slack (ps)
     - Launch minus capture over the worst paths (ps)
   * - ``command_data``, 20 paths
     - -58.0
     - +49.7 to +77.5, mean +69.1
   * - ``command_address``, 10 paths
     - -65.6
     - +60.8 to +80.4, mean +76.5
   * - ``beat_data``, 8 paths
     - -59.6
     - +69.1 to +69.3
   * - ``refill_slot_data``, 8 paths
     - -53.9
     - +65.9 to +72.3

The launch is taken late and the capture early, so about 34 ps of each
difference is the 5% derate on a 340 ps insertion delay, of which the
common path credit returns a part in the slack. The rest is the gated
registers sitting early: the worst ``command_data`` registers capture at
288.5 ps (early) while the launching arbiter register sits at 359.2 ps
(late).

The worst 20 paths overall are different. They run from the input ports
``refill_tvalid`` and ``drain_tready`` to the enables of the skid and spare
gate copies, whose clock arrives at 206 to 245 ps while the port budget
counts from the mean register arrival of 340 ps. This is the gate lead
itself, and it sets WNS (-169.2 ps at ``u_refill_path.u_skid_gate.u_icg_part1/ENA``).
After r23's repair it is the only endpoint left failing (-12.9 ps).

Variants
--------

Each variant was built on the same placement and measured the same way. The
slew column gives the worst clock pin of a gate, a register and an SRAM at
the slow corner, with the count over 62 ps. "Skew" rows add buffers after
the tree, copying the leaf driver (a ``BUFx24``), between a leaf net and the
named registers on it. The first two skew rows were measured without reading
the constraints again after the step, so their port paths still count from
the old mean. The last row is the flow's own order. The split of 32 as
leaves ran with the slew repair fixed as described below.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gates, clock buffers, their area (um2)
     - Setup WNS (ps), TNS (ns), failing
     - Hold WNS (ps), failing
     - Clock slew gate / register / SRAM (ps)
     - Port skew at SS (ps)
     - Gate lead mean (ps)
   * - Released
     - 284, 1,656, 716.5
     - -169.2, -37.9, 1,608
     - -90.3, 2,217
     - 42.8 / 61.8 / 50.2
     - -27.5, met
     - 93.5
   * - ``-balance_levels``
     - identical to the released tree
     -
     -
     -
     -
     -
   * - Gate leaves, clusters of 16 within 15 um (``FLOW_GATE_LEAVES=1``)
     - 809, 1,055, 423.4
     - -213.7, -163.7, 2,592
     - -46.7, 2,009
     - 102.3 (36 over) / 62.3 (28) / 47.7
     - +26.4, met (+27.6 at FF)
     - 40.4
   * - Gate leaves on the released split of 32
     - 283, 548, 245.3
     - -156.9, -19.1, 630
     - -88.1, 2,275
     - 100.0 (26 over) / 193.5 (168) / 47.9
     - +91.8, missed
     - 49.7
   * - Skew, one stage, ``command_data`` and ``command_address``
     - 284, 1,837, 795.5
     - -169.2, -28.9, 1,167
     - -76.0, 2,221
     - 42.8 / 61.3 / 49.8
     - +28.1, met
     - 98.0
   * - Skew, two stages, the same registers
     - 284, 2,018, 874.5
     - -169.4, -27.0, 1,012
     - -62.0, 2,265
     - 42.8 / 61.2 / 49.8
     - +48.9, missed
     - 102.4
   * - Skew, one stage, all four groups (``FLOW_GRANT_SKEW=1``)
     - 284, 1,902, 824.1
     - -174.1, -19.2, 917
     - -76.0, 2,232
     - 42.8 / 61.3 / 49.8
     - -29.2, met
     - 99.9

``-balance_levels`` changed nothing: this OpenROAD prints ``[WARNING
CTS-0132] -balance_levels is obsolete.`` and built the same tree, with the
same figures to the last digit.

The gate leaves that the tree stage already offers cut the lead to 40 ps
and bring the grant paths' launch minus capture down to +27 to +31 ps, but
setup before repair is four times worse in TNS. Its worst grant path,
``u_west_wing.fresh_valid`` to ``command_data[83]``, fails by 150.4 ps with
launch and capture 27 ps apart, so the loss is in the data path, as run r21
found. The path was not traced further. Hanging the released copies of 32
as leaves instead keeps the enable loads and left the fewest failing
endpoints of any variant, but an ``ICGx8DC`` cannot drive 32 registers across its group
within 62 ps. The slew repair then stacked 25 buffers below the gates, left
168 register clock pins over 62 ps, and put ``u_refill_path.skid_completes``
92 ps after the mean. Neither gate leaf variant is usable as it stands, so
the gate-leaf slew fix at the shared branch nets was not tried: the figures
show that the copy count, not the slew, decides setup there.

Two bugs in the slew repair came to light with the copies of 32 as leaves.
``buffer_slow_clock_sinks`` stopped the session on a gate driver
(``invalid command name "NULL"``), because it asked a gate for a ``Y`` pin.
And the pass after a buffer was added read the buffer's net without
parasitics, as an ideal edge, so the repair reported 61.8 ps and stopped
where a fresh estimate read 111.1 ps. Both are fixed in ``flow/clock.tcl``.
The released tree adds no buffer in its slew repair on this placement, so it
is not affected.

Useful skew on the grant capture registers
------------------------------------------

One buffer stage on the leaf nets of all four capture groups (1,968
registers on 246 leaf nets) moves them about 24 ps later. The grant paths
gain that much, the failing endpoints fall from 1,608 to 917 and TNS from
-37.9 to -19.2 ns, and clock slew is unchanged. Hold at the SRAM write data
improves, since the command registers now launch later, and hold into the
delayed registers gets a little worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Released
     - One stage, four groups
   * - Worst ``command_data`` / ``command_address`` path (ps)
     - -58.0 / -65.6
     - -36.3 / -43.5
   * - Worst ``beat_data`` / ``refill_slot_data`` path (ps)
     - -59.6 / -53.9
     - -37.1 / -31.5
   * - ``command_data`` launch minus capture, worst 20 (ps)
     - +49.7 to +77.5, mean +69.1
     - +26.8 to +54.8, mean +45.2
   * - Setup into the delayed registers, failing (TNS)
     - 1,202 (-25.1 ns)
     - 511 (-5.8 ns)
   * - Hold into the delayed registers, failing (worst)
     - 26 (-19.0 ps)
     - 47 (-34.5 ps)
   * - SRAM ``wd_in`` setup / hold (ps), estimate
     - +595.6 / -90.3
     - +569.0 / -76.0
   * - SRAM ``addr_in`` setup / hold (ps), estimate
     - +599.6 / -85.8
     - +573.7 / -71.3
   * - Hold at FF over the block, TNS (ns)
     - -102.9
     - -81.2

The two-stage version recovers more setup, but its extra 6.6 ps of mean
shift and 48 ps on ``command_data[112]`` (a scan chain head, so a port
register) miss the port skew bound. One stage also shifts the mean by
4.8 ps, which brings the earliest port register,
``u_refill_path.g_widen[15].u_widen.sign``, from -27.5 ps (as
``command_data[33]``) to -29.2 ps. That is within the bound but 0.8 ps from
it, on a placement estimate.

The step is in ``flow/cts.tcl`` behind ``FLOW_GRANT_SKEW`` (the number of
stages, 0 by default, which builds the released tree), recorded in the tree
stage's inputs. Its first version ran before the constraints were read
again, so that the port budgets count from the new mean, and it matched
``*.command_address*``, which also caught the ring node's own
``command_address`` registers and put one of them 17.8 ps from the ring
clock's mean. The patterns now name ``g_bank`` and the stage prints the
count each pattern matches (1,280, 80, 304 and 304 registers). It stops
with an error when a pattern matches no register, which a session with a
pattern of no register's name confirmed.
``scripts/clock_report.tcl`` on the first version's tree, before the repair:

.. code-block:: text

   ok    clk      slow insertion mean  344.4 ps (315.2 to 387.9 over 9904 flops); 1337 port flops, worst  -29.2 ps from the mean at u_refill_path.g_widen[15].u_widen.sign$_DFF_P_, bound 30.0 ps
   ok    clk      fast insertion mean  212.2 ps (193.4 to 246.4 over 9904 flops); 1337 port flops, worst  -18.9 ps from the mean at u_refill_path.g_widen[15].u_widen.sign$_DFF_P_, bound 30.0 ps
   ok    ring_clk slow insertion mean   85.2 ps (83.6 to 86.8 over 173 flops); 161 port flops, worst   +1.6 ps from the mean at u_ring_node.byte_index[2]$_SDFFE_PN0P_, bound 30.0 ps

After the tree stage's repair
-----------------------------

The whole ``flow/cts.tcl`` then ran on the same placement, once with the
default (its report equals r23's ``cts.txt`` line for line) and once with
``FLOW_GRANT_SKEW=1`` (the first version of the step), each in 6 to 7
minutes. The step removed the one
setup failure that the repair left and saved 718 hold buffers, mostly at
the SRAM write data. Hold after the stage's legalization reads worse: its
repair reported +5.0 ps, and the final estimate reads -21.1 ps on
``u_west_wing.g_bank[0].command_address[7]`` (from
``drain_bank_address[7]``), a delayed register, where the released tree
reads -10.5 ps on the same bank's ``command_address[2]``.

.. list-table::
   :header-rows: 1

   * - Figure, end of the tree stage
     - Released (r23)
     - ``FLOW_GRANT_SKEW=1``
   * - Setup before repair: WNS (ps), TNS (ns), failing
     - -169.2, -37.9, 1,608
     - -174.1, -19.2, 917
   * - Setup after repair: WNS, TNS (ps)
     - -12.9, -12.9 (``refill_tvalid`` to ``u_skid_gate.u_icg_part1/ENA``)
     - +1.4, 0.0 (``refill_aged`` to ``command_data[59]``)
   * - Setup repair: resized, inserted, removed
     - 414, 18, 12
     - 458, 11, 6
   * - Hold: endpoints that the repair found, buffers it inserted
     - 2,520, 4,921
     - 2,584, 4,203
   * - Hold after the stage: WNS (ps), TNS (ps)
     - -10.5, -97.8
     - -21.1, -437.4
   * - Cells, area (um2), SLVT
     - 58,987, 8,784.6, 429
     - 58,513, 8,817.9, 498

``scripts/clock_report.tcl`` fails on the stage's database with the step,
although it passed on the tree before the repair:

.. code-block:: text

   FAIL  clk      slow insertion mean  343.5 ps (313.0 to 408.4 over 9904 flops); 1337 port flops, worst  +39.5 ps from the mean at u_west_wing.g_bank[0].command_data[112]$_DFF_P_, bound 30.0 ps
   FAIL  clk      fast insertion mean  212.3 ps (192.1 to 259.2 over 9904 flops); 1337 port flops, worst  +32.5 ps from the mean at u_west_wing.g_bank[0].command_data[112]$_DFF_P_, bound 30.0 ps

That register heads a scan chain, so it is a port register. The
legalization after the hold repair moves it away from its clock buffer, and
the released stage's database already puts it +20.4 ps from the mean at
FF (worst at SS -27.1 ps, at ``command_data[33]``). The step had added its
24 ps on top.

The step now runs after the constraints are read on the built tree, leaves
alone the port registers whose clock arrives at or after the mean
(``late_port_registers``: 770 of them, among them 6 ``command_data`` and 1
``command_address`` register of the grant groups), and reads the
constraints once more. Its first session stopped with ``port registers: no
propagated clock arrival found``, because the path iterators do not start
the arrival search, so the procedure now runs it first. The whole stage
with this version gave the same setup and hold as above (+1.4 ps, -21.1 ps,
4,204 hold buffers), and the late end of the port skew is mended, but the
early end now misses by 0.5 ps:

.. code-block:: text

   FAIL  clk      slow insertion mean  343.5 ps (313.0 to 408.4 over 9904 flops); 1337 port flops, worst  -30.5 ps from the mean at u_refill_path.g_widen[15].u_widen.sign$_DFF_P_, bound 30.0 ps
   ok    clk      fast insertion mean  212.3 ps (192.1 to 259.2 over 9904 flops); 1337 port flops, worst  -20.1 ps from the mean at u_refill_path.g_widen[15].u_widen.sign$_DFF_P_, bound 30.0 ps

The delayed registers move the mean 4.7 ps later, and the earliest port
register falls behind it. ``FLOW_GRANT_SKEW`` therefore stays off. A step
that also delays the earliest port registers, or one that moves the mean
less, was not written.

After global route
------------------

``flow/global_route.tcl`` then ran on the first version's tree database (870 s,
2.5 GB). Its repair started from 573 failing endpoints (WNS -38.8 ps at
``u_west_wing.g_bank[2].command_address[3]``) and ended clean:

.. code-block:: text

   setup at the slow corner: WNS 7.6 ps, TNS 0.0 ps
   hold at the fast corner: WNS 3.5 ps, TNS 0.0 ps
   global route overflow 0 (M2 to M7 signals, M4 to M7 clocks)
   cells 58873, area 8861.3 um2, utilization 50.9% (cells, taps and SRAMs over the core)
   SLVT 677 of 58873 cells, 1.1%

Its far sink move (``eco clock: 1 registers moved to a nearer buffer of
their clock root``) brought the port skew back to -29.2 ps at SS on the
placement estimate. No released global route ran on this placement, so
there is no released figure to set beside these.

Not run
-------

* The detailed route and every later stage with ``FLOW_GRANT_SKEW=1``. No
  figure here comes from routed or extracted parasitics, and port skew after
  the route, where r17 read 4 ps more than after the tree, is not known.
* Global route on the second version's tree database, whose setup and
  hold at the end of the tree stage equal the first version's.
* ``signoff`` on any database, the typical corner, and the 1.06 GHz grade.
* A slew fix for gate leaves at the branch nets that several gates share,
  for the reason given above.
* Useful skew that holds the early port registers to the mean, and any
  skew for the skid and spare gates, whose lead sets WNS at the port
  enables.
* The cause of the hold that the tree stage's legalization brings back
  after its repair (-10.5 ps released, -21.1 ps with the step) was not
  traced.
