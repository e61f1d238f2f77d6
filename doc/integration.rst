Integration notes
=================

The window buffer is handed to chip integration as one hard block, built flat
on ASAP7. You instantiate it once for each stencil engine, with its compute
lanes to the south, the tile DMA to the north and the configuration ring,
clocks, resets and scan on the west edge. Its ports and registers are
specified in the window buffer interface document.

Views
-----

``make handoff`` writes every view from the one final database into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``window_buffer.gds``
     - Layout, streamed with the platform's layer map, cells kept as instances
   * - ``window_buffer.lef``
     - Abstract, with the occupied layers bloated
   * - ``window_buffer.v``
     - Final netlist, without fill and tap cells
   * - ``window_buffer.spef``
     - Parasitics extracted with the platform's rules
   * - ``window_buffer_slow.lib``, ``window_buffer_fast.lib``
     - Timing views at SS and FF, each written in a session with its corner alone
   * - ``window_buffer_func.sdc``, ``window_buffer_shift.sdc``
     - Constraints of the two modes
   * - ``window_buffer_scan_chains.txt``
     - Scan chains: for each, its ports, length and flop order

The timing views are written from constraints without port drivers, since
``write_timing_model`` would count a driver into every arc. Every SRAM arc
rests on the macro's typical-only Liberty with a 10% derate, so the views'
SRAM paths are estimates.

Clocks and resets
-----------------

``clk`` (943 ps) and ``ring_clk`` (10 ns) are asynchronous. Both must run
while their reset pin is low, because each reset acts through a two-flop
synchronizer and the logic behind it resets synchronously. Drive every input
from a buffer no stronger than BUFx4 and load every output with at most
4 fF, as the block was closed with those.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay the block allows
   * - ``tap_*``, ``writeback_*`` (south)
     - ``clk``
     - 380 ps
   * - ``refill_*``, ``drain_*`` (north)
     - ``clk``
     - 470 ps
   * - ``ring_in_*``, ``ring_out_*`` (west)
     - ``ring_clk``
     - 4.5 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470 ps, 2 ns in shift mode
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4.5 ns, 2 ns in shift mode

The budgets count from the mean clock arrival at the block's registers.

Scan
----

Sixteen chains are stitched by location after placement. Chains 0 to 14 hold
the core registers and chain 15 the ring registers, so no chain changes
clock. Every scan flop is an SDFH, which has only an inverted output, so
each stage inverts: a chain of odd length delivers its input inverted.
``scan_enable`` also holds every SRAM's chip enable low. In shift mode both
clocks run at 5 ns.

Power
-----

VDD and VSS are fed on M9 at bumps 50 um apart on each rail, with the two
rails offset by 25 um. The grid runs from M1 rails through M5, M6 and M7
straps to M8 and M9, which carry power alone. Signals use M1 to M7 only. The
static drop is checked with each SRAM taken as 3.5 mW at full rate, which is
an estimate, and the block's share of the chip's drop budget has to be agreed
at the top level, since the drops of the levels add.

Keep-out
--------

A 20 x 20 um region one third of the width from the west edge at mid-height
is left free of cells and of M1 to M4 shapes for the chip's process and
thermal monitor. Its place in core coordinates is given in the plan.
