Integration guide
=================

The window buffer is one hard block, ``window_buffer``, built flat on ASAP7
with ten 256x128 SRAMs. You place one copy beside each stencil engine, with
the compute lanes to the south, the tile DMA to the north, and the
configuration ring, clocks, resets and scan on the west edge. Everything that
can be seen at its ports and registers is given in the window buffer
interface document. This guide covers what you need to place, connect and
time the block.

Figures that come from a run of the flow name that run. The README's status
section names the run that made the current views and says whether it is
signed off, and its targets table gives that run's figures.

Views
-----

Every view comes from one database, by default ``build/flow/6_final.odb``
and its parasitics ``build/flow/6_final.spef``. Write them with the run's
name from the runs table in place of ``NAME``, then read them back::

   make handoff HANDOFF_RUN=NAME
   make handoff-check

``make handoff`` writes the following into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``window_buffer.gds``
     - Layout, streamed with the platform's layer map, with pin shapes and labels and the cells kept as instances. The SRAMs are empty cells, since the kit has no layout for them.
   * - ``window_buffer.lef``
     - Abstract: signal pins on M4 and M5, VDD and VSS pins on the M9 straps, and obstructions over the whole outline on M1 to M9, open over the monitor keep-out on M1 to M4
   * - ``window_buffer.v``
     - Netlist without fill and tap cells
   * - ``window_buffer.spef``
     - Parasitics extracted by the flow with the platform's rules
   * - ``window_buffer_slow.lib``, ``window_buffer_fast.lib``
     - Timing views at SS and FF, each written in a session that holds its own corner alone
   * - ``window_buffer_func_slow.sdc``, ``_func_fast.sdc``, ``_shift_slow.sdc``, ``_shift_fast.sdc``
     - Constraints of each mode at each corner, which need no other file
   * - ``window_buffer_scan_chains.txt``
     - Scan chains: for each, its clock, ``scan_in`` and ``scan_out`` ports, length, and flops in order from ``scan_in``
   * - ``window_buffer_pins.txt``
     - Every signal port with its edge, layer and pin center
   * - ``window_buffer_keepout.txt``
     - The monitor keep-out and the supply straps that cross it
   * - ``window_buffer_bench.txt``
     - Tile cycle count and both fixed latencies, measured by the netlist bench on ``window_buffer.v``
   * - ``manifest.txt``
     - Run name, commit (with a note if the working tree had changes), database, and each file's size and sha256

Note the following about the timing views. With both corners loaded in one
session, ``write_timing_model`` gives the fast view the slow clock-to-output
delays, so each view is written alone. The views are written from the
functional constraints of their corner without ``set_driving_cell`` and
without ``set_load``, because the tool counts the clock port's driving cell
into every arc and counts an output load twice into every clock-to-output
arc. Each clock-to-output table is exact at no external load and follows the
output driver's first arc above it. The tool also sets the timing derates
aside, so the views hold no on-chip variation margin and your top level must
apply its own. The views give the block's clock insertion delay from the
``clk`` and ``ring_clk`` ports as the clock tree path of those pins, so time
the top level with propagated clocks. With an ideal clock, OpenSTA leaves the
insertion delay out of every clock-to-output delay. The tool lists VDD and
VSS as plain input pins without arcs. Every arc of the views ends at the first
register behind an input or starts at the last register before an output, so
none passes an SRAM.

The block's hold margin at the fast corner is small: +5.9 ps in the
1.06 GHz grade (run r35) and +6.3 ps in the 1.15 GHz grade (run r36,
at an SRAM's write data input, so an estimate), on the block's own
extraction. ``signoff help closing`` reports, for another
ASAP7 top level, hold inside a block 4 to 6 ps worse in flat top-level
timing than in the block alone. Flat timing of this block inside a chip
has not been run here, so if the chip times it flat, check the block's
internal hold paths there rather than relying on the views.

``make handoff-check`` reads every view back:

* The abstract is read into a fresh database with the platform's
  technology LEF and placed as a macro. Each pin must lie on its edge (north:
  ``refill_*`` and ``drain_*``, south: ``tap_*`` and ``writeback_*``, west:
  clocks, resets, ring and scan), north and south pins on M5, every netlist
  port must have a pin, and the obstructions must cover M1 to M7 with the
  keep-out open on M1 to M4 only.
* The layout must have ``window_buffer`` as its only top cell, the outline
  of the abstract, and a label and pin shape for every pin of the abstract.
* The chain description must list every scan flop of the netlist once,
  chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``. The bench file must
  name the manifest's run and the views' netlist and stay within every bound,
  and the keep-out report must place the region as below with nothing inside.
* Each timing view is read into OpenSTA under a wrapper with propagated
  clocks. The setup margins of 13 inputs across the interfaces, and the
  clock-to-output delays of 12 outputs, must equal the block's own timing on
  the database at that corner within 1 ps, with no output load. Both sides
  time the same netlist and parasitics with the clock propagated, no derate
  and no uncertainty, and the view stores each value to 0.00001 ps, so a
  larger difference means that the view is not the database's or not its
  corner's. The clock-to-output delays at 4 fF are printed beside the
  block's own as notes and are not judged, since the view scales them by its
  output driver's first arc.
* The netlist, the SPEF and each hand-off SDC are read into OpenSTA with
  the kit's Liberty and nothing else. The SDC must read without a warning,
  every driver must be annotated, and ``check_setup`` must be clean. In
  shift mode the unconstrained endpoints are counted but not judged (see
  Scan).
* The committed pin map below must match the database.

``make handoff-check-selftest`` damages a copy of the views (the cases are in
``tests/cases/``) and shows each of these read-backs failing.

Speed grades
------------

The block comes in two speed grades. Both are the same netlist function,
cycle for cycle, with the same SRAMs, outline, pins, keep-out and layers, so
either drops into the same floorplan. Only the core clock period, the port
budgets that scale with it and the layout differ.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Lane budget
     - DMA and core scan budget
     - Sign-off configuration
     - Build folder and views
   * - 1.06 GHz
     - 943 ps
     - 380 ps
     - 470 ps
     - ``signoff/window_buffer.toml``
     - ``build/flow``, ``build/views``
   * - 1.15 GHz
     - 870 ps
     - 351 ps
     - 434 ps
     - ``signoff/window_buffer_1150.toml``
     - ``build/flow_1150``, ``build/views_1150``

``make`` builds the 1.06 GHz grade. Add ``GRADE=1150`` to any target for
the faster one, for example::

   make signoff GRADE=1150 HANDOFF_RUN=NAME
   make handoff-check GRADE=1150

Each grade's period, budgets, SRAM power estimate and repair margins are set
in ``flow/grades.tcl``. ``make grade-files`` renders each grade's
constraints and make settings from it, and CI fails when the rendered files
differ from the committed ones. Shift mode, ``ring_clk`` and the ring
budgets are the same in both grades. The views of the two grades carry the
same cell and file names, so keep them in separate folders, as the build
does. The layouts of the two grades differ, so the pin map and the
keep-out straps below come from the 1.06 GHz grade's run. The floorplan
places the pins before any timing is read, so they should not move between
grades, and ``make handoff-check GRADE=1150`` compares the committed pin map
with the faster grade's database.

Release 1.4 (commit 71691df, the README's release table) holds both
grades. Run r35 built the 1.06 GHz grade's views and run r36 the 1.15 GHz
grade's, each from its own signed-off database, and ``make
handoff-check`` (with ``GRADE=1150`` for the faster grade) read every view
back and compared the committed pin map with the database. In the
1.15 GHz grade's views the mean clock arrival at the block's registers,
written at the head of each hand-off SDC, is 315.4 ps at the slow corner
and 195.4 ps at the fast one for ``clk`` in functional mode (329.0 and
205.6 ps in shift mode), and 78.1 and 48.8 ps for ``ring_clk`` (release
1.3, run r34: 324.0 and 199.4 ps for ``clk`` in functional mode). The
netlist bench on its views' netlist read 128 tile cycles, a tap latency of
5 cycles and a write-back readability of 4 cycles, as in the 1.06 GHz
grade.

Outline and pins
----------------

The die is 237.60 x 198.72 um, with its origin at the lower left corner, and
the core is 233.28 x 194.40 um inside a 2.16 um margin. All positions here
are in um from the die origin, with the block in R0. Signals use M1 to M7,
and M8 and M9 carry power alone. Each signal port has one pin, on M5 at the
north and south edges and on M4 at the west edge. The table below is
generated by ``scripts/pin_map.tcl`` (``make pin-map``) from the final database
of run r17 (release 1.0); the pins have not moved since placement, and
``make handoff-check`` compared the table with the final databases of runs
r28 to r32 (releases 1.1 and 1.2), r33 and r34 (release 1.3) and r35 and
r36 (release 1.4).
It groups each bus into runs of bits at a nearly even pitch, since pins stand
on routing tracks. ``window_buffer_pins.txt`` gives every port's pin center.

.. include:: pin_map.rst

The south pins run in point order from west to east, each write-back point
beside the tap point that it updates (tap point ``p + 4``), so the lanes can
connect without crossing. Refill pins lie west of the two SRAMs at the north
edge and drain pins east of them.

Monitor keep-out
----------------

A region of 20 x 20 um at x 69.20 to 89.20, y 89.36 to 109.36 is kept for
the chip's process and thermal monitor, centred one third of the block's
width from its west edge, at mid-height. The block has no cells there and no shapes at all on M1
to M4, power included. Its rows are cut around the region, and the abstract
leaves M1 to M4 open over it.

Above M4 the region belongs to the block. The block may route signals over
it on M5 to M7, and its supply straps run over it on M5 to M9. You can supply the
monitor from the M5 straps that cross the region, with V4 vias down to the
monitor's own M4. They run north to south, 0.12 um wide, in pairs 5.4 um
apart.

.. list-table::
   :header-rows: 1

   * - Net
     - M5 strap across the keep-out (x, um)
   * - VSS
     - 73.300 to 73.420, 78.700 to 78.820, 84.100 to 84.220
   * - VDD
     - 73.492 to 73.612, 78.892 to 79.012, 84.292 to 84.412

These straps come from ``flow/pdn.tcl`` on the frozen outline, as the
views of runs r35 and r36 list them.
``window_buffer_keepout.txt`` lists every strap over the region from the
database of the views, with its layer. The abstract gives the monitor's
signals no way out of the region, since M1 to M7 are obstructed all around
it. See the open items.

Power
-----

VDD and VSS enter on the block's M9 straps at bump sites. Each rail's bumps
are 50 um apart, and the VSS grid is offset from the VDD grid by 25 um in x
and y. Each bump is taken as several feed points on the straps under a 16 um
pad. ``scripts/power_sources.py`` places the sites from the die and writes
the feed points into ``signoff/window_buffer.power.toml``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centers in x (um)
     - Bump centers in y (um)
   * - VDD
     - 6.30, 56.30, 106.30, 156.30, 206.30
     - 36.86, 86.86, 136.86, 186.86
   * - VSS
     - 31.30, 81.30, 131.30, 181.30, 231.30
     - 11.86, 61.86, 111.86, 161.86

The specification allows 3% of static drop on each rail. The block's sign-off
measures its own drop from these bump sites down to its cells and holds it to
the whole 3%. The drops of the levels add, so the chip's share (package,
bumps and any chip grid between them and the block) is what the block leaves
of the 3%. The block's measured drop is in the README's targets table, for the
run named there. It takes each SRAM as 3.5 mW at full rate, which is an
estimate, so that figure is an estimate too. The split between the levels
must be agreed at the top level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty the block was closed with (setup, hold)
   * - ``clk``
     - 943 ps (1.06 GHz); 5 ns in shift mode
     - 28 ps, 8 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``; 5 ns in shift mode
     - 300 ps, 8 ps

The two clocks are asynchronous. Every crossing between them passes a
two-flop synchronizer or a four-phase handshake, and each has a bound of one
core period with no hold check. Each clock enters at its west pin and has its
own tree inside the block. The mean clock arrival at the block's registers, at
each corner, is written at the head of each hand-off SDC. Balance the chip's
registers that talk to the block to that figure. On the final database
of run r35 (release 1.4, 1.06 GHz) it is 328.7 ps at the slow corner and
206.3 ps at the fast one for ``clk`` in functional mode (331.7 and 208.8 ps
in shift mode), and 78.0 and 48.4 ps for ``ring_clk``. Release 1.3 (run
r33) read 314.1 and 194.2 ps for ``clk`` in functional mode. The
1.15 GHz grade's figures are in the section on grades.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each reaches only a two-flop synchronizer, so its clock must run while it is
low. A reset pulse shorter than one period of its clock may be missed. The
path from each reset pin to its synchronizer is bounded to 943 ps.

To reset both domains, as at power-up, hold ``rst_n`` and ``ring_rst_n`` low
together, keep ``rst_n`` low until at least three ``ring_clk`` cycles after
``ring_rst_n`` falls, and reset the refill DMA with them. A core reset alone
must rise before ``ring_rst_n`` falls, or fall no sooner than three
``ring_clk`` cycles after ``ring_rst_n`` rises. The interface's Resets and
Refill sections give the reason (a refill packet left open by a core reset).

Drive every input from a cell no stronger than BUFx4_ASAP7_75t_L, and load
every output with at most 4 fF. The block was closed with exactly these.

Port budgets
------------

Each data port meets a register next to its pin, and no path runs from an
input straight to an output. The block leaves the external delays below to
the chip, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, functional mode
     - External delay, shift mode
   * - ``tap_*``, ``writeback_*`` (south)
     - ``clk``
     - 380 ps
     - 380 ps
   * - ``refill_*``, ``drain_*`` (north)
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*`` (west)
     - ``ring_clk``
     - 4.5 ns
     - 2 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` (west)
     - ``clk``
     - 470 ps
     - 2 ns
   * - ``scan_in[15]``, ``scan_out[15]`` (west)
     - ``ring_clk``
     - 4.5 ns
     - 2 ns

The hand-off SDCs give these budgets as figures against the clock ports. An
input delay is the budget plus the mean register arrival at that corner, and
an output delay is the budget less it. The arrival is measured on the
database of the views by ``scripts/handoff_constraints.tcl``, with the block's
own constraints of that mode. ``scan_enable`` is held at 0 in functional mode
and at 1 in shift mode, so it has no budget.

Scan
----

The block holds 16 scan chains, stitched by location after placement. Chains
0 to 14 hold the core registers and are clocked by ``clk``. Chain 15 holds
the ring registers and is clocked by ``ring_clk``. No chain changes clock,
and none ends on the first stage of a synchronizer.

To shift, hold ``scan_enable`` at 1, ``rst_n`` and ``ring_rst_n`` high, and
run both clocks at 5 ns (200 MHz). ``scan_enable`` also opens every clock
gate and holds every SRAM's chip enable low, so the SRAMs are neither read
nor written while you shift. Give each scan input 2 ns of the shift period,
and take each scan output within 2 ns of the clock edge.

Every scan flop is an SDFH, which has only an inverted output, and each flop
takes the inverted state of the one before it. In a chain of length ``N``,
with flops numbered 1 to ``N`` from ``scan_in``:

* to load a value into flop ``k``, shift it in inverted if ``k`` is even;
* the value that flop ``k`` held comes out of ``scan_out`` inverted if
  ``N - k`` is even, so the last flop's value always comes out inverted;
* a pattern passed straight through comes out inverted if ``N`` is odd.

Note that OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1. With the shift-mode constraints it therefore leaves the
registers behind the clock gates, and the ports that they drive, untimed, and
``make handoff-check`` prints their count. The block's sign-off times them in
shift mode.

The chain description in the views gives each chain's length and order. In
runs r35 and r36 (release 1.4), in both grades, chains 0 to 14 hold 660 or
661 flops each (9,908 in all) and chain 15 holds 173, and ``make
scan-sim`` shifted a pattern through every chain of each grade's final
netlist (9,907 flops in release 1.3, 653 in each of chains 0 to 14 in
release 1.0). Outside shift mode ``scan_out`` is undefined.

Throughput and latencies
------------------------

``window_buffer_bench.txt`` gives the tile cycle count of the sustained
workload and both latencies that the architecture fixes, as the netlist bench
(``make netlist-bench``) measured them on the views' netlist, with the run's
name. The bounds are 150 cycles a tile, a tap latency of at most 6 cycles
and a write-back readability of at most 4 cycles. The window buffer interface
document defines each figure at the ports.

SRAM estimates
--------------

The SRAMs are the platform's ``fakeram_256x128``, each 16.72 x 84 um. The kit
gives them a typical-only Liberty (218 ps from clock to data, 50 ps setup),
no layout and a simulation model that ORs each write into the old word. The
block therefore times every SRAM arc with a 10% derate, and the following
figures are estimates:

* every slack on an SRAM path in the block's sign-off;
* power and static IR drop, which take each SRAM as 3.5 mW at full rate.

The layout holds each SRAM as an empty cell, so DRC and LVS see it as a black
box. The chip needs the memory's real views before tape-out, and the block's
SRAM paths and its drop must then be checked again.

Open items
----------

* The monitor's signals have no route out of the keep-out in the abstract.
  The chip and the block must agree on one, for example pins of the block
  that feed through to the west edge, 69.20 um away, or an opening in the
  block's M5 to M7 obstructions.
* The split of the 3% drop budget between the block and the chip is still to
  be agreed.
* The block's own open sign-off items are listed in the README's status
  section, with the run that showed them.
