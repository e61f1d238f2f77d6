Window buffer plan
==================

The window buffer feeds one stencil engine's compute lanes. It keeps skewed
plane fragments and their halos for up to four time steps in a bank array of
single-port SRAMs. Each core cycle it can send one 16-point FP32 tap bundle to
the lanes in the south and take one 8-point write-back from them, while it
exchanges binary16 planes with the tile DMA in the north. The block is one
flat level, ``window_buffer``, built on ASAP7 and closed at 943 ps
(1.06 GHz) at SS, 0.63 V and 100 C. What is seen at the ports and registers is
specified in the window buffer interface document. This plan gives the
structure behind it.

Bank schedule
-------------

Bank mapping
~~~~~~~~~~~~

A word of level ``s``, row ``r`` and x word ``w`` lies in column
``c = w mod 2B`` of a ring of ``2B`` columns, where ``B`` is ``BANKS``. Its
place is

* bank ``(c + skew(r, s)) mod B``, with ``skew(r, s) = (STRIDE * r + OFFSET * s) mod B``,
* SRAM row ``BASEs + 2r + h``, where ``h`` is 1 for ``c >= B`` and 0 otherwise.

Columns ``c`` and ``c + B`` of one row share a bank and differ in ``h``, so
the mapping is one to one. The ring holds ``B / 2`` fragments (``F``), four
with 8 banks and five with 10. Four consecutive columns lie in four
consecutive banks, two in each wing, and two consecutive columns lie in one
bank of each wing, because ``B`` is even and even banks form the west wing.
The address generator keeps ``c``, the skew and the row address as counters
that wrap, with no divider.

Arbitration
~~~~~~~~~~~

Every request that the arbiter sees is held in a register. In each cycle it
grants, in this order:

#. the write-back that waited in the previous cycle, on both its banks;
#. refill and drain words whose beat has waited 8 cycles or more, older beat
   first and refill first on equal ages, each on its own bank if that bank
   is free;
#. the tap bundle, on all four of its banks or on none;
#. the write-back on its first try, on both banks or on none; if it is
   refused it waits and comes first in the next cycle;
#. the other refill and drain words, in the same order as in step 2.

At most one drain word is granted in each wing in one cycle, since each wing
has one drain select. The waited write-back and a new one can both be granted
in one cycle, on four different banks, so each bank selects its write data
from the waited write-back, the new write-back or a refill word. A beat's age counts the cycles since it reached the
head of its stream, and stops at 8. Both heads move on once all four of
their words are granted.

Issue rules
~~~~~~~~~~~

The sequencer holds the next tap bundle of the sweep (tile ``n``, level
``k``, row ``r``, half ``b``, in the order of the interface document) in its
request register, and requests it only when:

* for ``k = 1``, refill plane ``n`` is complete, that is its last word has
  been granted;
* for ``k >= 2``, the write-back of the bundle ``2 * ROWS`` places earlier in
  the sweep has been granted;
* for ``k = STEPS``, every word of drain plane ``n - F`` has been granted,
  because bundle ``(n, STEPS)`` write-backs reuse that plane's columns.

The sequencer sees a grant in the cycle in which it is made and loads its
request register at the end of that cycle, so the earliest grant of a
dependent bundle is in the next cycle. A word granted to a write-back in
cycle ``t`` is written at the end of ``t + 1``, and a bundle granted in
``t + 1`` reads it at the end of ``t + 2``, after the write. Words of levels below ``STEPS`` need no such rule: the ``F - 1``
tiles between two uses of a column read them long before.

Refill plane ``m`` is taken only once tile ``m - 2`` has issued a bundle,
since plane ``m`` reuses the columns of plane ``m - F``, whose last reader
is the first level of tile ``m - F + 1``. The count of started tiles is a
register, and ``refill_tready`` is registered from it, so ``refill_tready``
can be high for plane ``m`` from the second cycle after the grant of tile
``m - 2``'s first bundle.

The drain head takes row ``r`` of plane ``n`` once both write-backs of that
row at level ``STEPS`` have been granted and the drain FIFO has a free place
for the whole beat.

A sweep ends once its last drain beat has left the port. The core then takes
a pending commit.

Stride table
~~~~~~~~~~~~

The skews are chosen so that in the steady state a tap bundle and the
write-back that meets it in the arbiter fall on disjoint banks. That
write-back is that of the bundle granted ``ROUND_TRIP + 7`` cycles earlier.
The reference model (``make model``) runs every ``STRIDE`` and ``OFFSET`` for
each round trip, keeps the pair with the fewest cycles per tile, and on a tie
the one with the fewest waited write-backs. The table below gives its choice
for a 16-tile sweep with ``ROWS`` 16 and ``STEPS`` 4. The reset values of the
registers are the pairs for a round trip of 12. The model's record in runs/
gives every pair's count and the waits.

.. list-table::
   :header-rows: 1

   * - ``ROUND_TRIP``
     - 8 banks: ``STRIDE``, ``OFFSET``
     - Cycles
     - 10 banks: ``STRIDE``, ``OFFSET``
     - Cycles
   * - 4
     - 4, 2
     - 128
     - 4, 5
     - 128
   * - 5
     - 2, 0
     - 128
     - 4, 8
     - 131
   * - 6
     - 4, 5
     - 128
     - 6, 4
     - 128
   * - 7
     - 4, 0
     - 128
     - 4, 1
     - 128
   * - 8
     - 4, 2
     - 128
     - 3, 7
     - 128
   * - 9
     - 4, 3
     - 131
     - 2, 1
     - 128
   * - 10
     - 4, 5
     - 128
     - 2, 2
     - 128
   * - 11
     - 4, 0
     - 128
     - 2, 2
     - 128
   * - 12
     - 4, 2
     - 128
     - 2, 5
     - 128
   * - 13
     - 6, 0
     - 128
     - 2, 3
     - 128
   * - 14
     - 2, 2
     - 128
     - 4, 5
     - 128
   * - 15
     - 4, 0
     - 128
     - 1, 7
     - 128
   * - 16
     - 4, 2
     - 128
     - 1, 7
     - 128
   * - 17
     - 5, 7
     - 129
     - 1, 7
     - 128
   * - 18
     - 4, 5
     - 128
     - 1, 7
     - 128
   * - 19
     - 4, 2
     - 128
     - 1, 0
     - 128
   * - 20
     - 4, 2
     - 128
     - 2, 2
     - 128
   * - 21
     - 2, 0
     - 128
     - 2, 2
     - 128
   * - 22
     - 4, 5
     - 128
     - 2, 5
     - 128
   * - 23
     - 4, 0
     - 128
     - 2, 3
     - 128
   * - 24
     - 4, 2
     - 128
     - 4, 5
     - 128


Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Tap bundle
     - Write-back
     - Drain word
   * - W
     -
     - data at the pins, south input register
     -
   * - W+1
     -
     - transport register in each wing
     -
   * - G (W+2, or W+3 after a wait)
     - request and grant, command registers load
     - words steered to their banks, command registers load
     - request and grant, command register loads
   * - G+1
     - SRAM read
     - SRAM write
     - SRAM read
   * - G+2
     - read data register beside the SRAM
     -
     - read data register
   * - G+3
     - wing slot select, wing register
     -
     - wing drain select and register
   * - G+4
     - lane-order interleave, tap register
     -
     - narrowing, first stage
   * - G+5
     - tap bundle at the pins
     -
     - narrowing, second stage
   * - G+6
     -
     -
     - into the reserved FIFO place
   * - G+7
     -
     -
     - beat complete, moves into the output stage
   * - G+8
     -
     -
     - beat at the drain pins

Refill beats are taken into a skid register at the north edge, widened in one
cycle and written to a four-beat refill buffer. The head beat of the buffer is
copied into each wing, where its words wait for their banks. The wings take
the next head beat in the cycle in which the last word of the previous one is
granted.

``refill_tready`` is a register. It is set for cycle ``t + 1`` when the beats
in the skid register and the refill buffer at the start of cycle ``t``, plus
a beat taken in cycle ``t``, number fewer than four. A beat that is copied
into the wings in cycle ``t`` still counts in that cycle, so its place is
offered again in cycle ``t + 2``.

The framing counts the beats of each packet against ``ROWS``. Its state at
the pins is kept in ``packet_open``, which a core reset alone leaves as it
is. It is set while a packet has a beat taken and its last beat still to
come, or when a beat is offered during a core reset that stopped a sweep
with a plane still to take. ``stopped_owes`` holds the latter condition
through the reset. The first reset cycle reads it from the sequencer's
``sweep_preparing`` and ``sweep_running`` and from the framing's plane count
against ``TILES``, and the ring's reset seen in the core clears it. A sweep
that starts with ``packet_open`` set discards beats up to the next
``refill_tlast`` before it frames plane 0, since the DMA must finish that
packet.

A drain beat is complete once its last word is in its FIFO place (G+6 in the
table, for the beat's last grant). From the next cycle on it moves into the
two-beat output stage in the first cycle in which the stage held at most one
beat at the start of the cycle. A beat that leaves the port in a cycle frees
its place in the stage for the cycle after. Beats leave the stage in order,
each in a cycle with ``drain_tready`` high, G+8 at the earliest.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``window_buffer``
     - Top level. Holds the south input and transport registers of the write-backs and ties ``scan_out`` low until the flow stitches the chains.
   * - ``tile_sequencer``
     - Takes a commit into its snapshot, walks the sweep, applies the issue rules, pairs write-backs with bundles in order, checks their slots against ``ROUND_TRIP`` and keeps the status bits.
   * - ``address_generator``
     - One copy each for bundles, write-backs, refill and drain. Steps through its stream with wrapping counters and gives the first bank and the SRAM row of every bank.
   * - ``bank_arbiter``
     - Three copies, one in each wing and one beside the sequencer, fed with the same registered requests. An assertion checks that they agree.
   * - ``bank_wing``
     - Half the banks (even banks west, odd east), each with its command register and read data register, the write select, the two slot selects for bundles and the drain select.
   * - ``tap_assembly``
     - Interleaves the four slots into lane order by the parity of the first bank, into the tap register at the south edge.
   * - ``refill_path``
     - Skid register, widening, four-beat buffer, plane framing and the refill ready.
   * - ``drain_path``
     - Beat places reserved in order, two narrowing stages, the two-beat output stage.
   * - ``ring_node``, ``config_registers``
     - Ring frames, the registers, the commit transfer register and the ring copy of the status.
   * - ``core_handshake``
     - Core side of both handshakes, with the hold-off after a core reset.
   * - ``sram_bank``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - Wrappers. Every macro and kit cell is instantiated only inside one of them.

Sizing
------

The bank count moves the size most. The first synthesis (``make synth``,
943 ps, slow corner) gave 40,261 cells with 8 banks and 45,558 with 10, both
counts including the SRAMs. Ten banks come nearer the planned 48,000 cells,
so ``BANKS`` is 10. The reference model restates the tile bound for 10 banks:
128 cycles at the reset round trip and at most 131 over the allowed range,
against 150. The floorplan below is drawn for 10 banks.

Synthesis later keeps every register as the RTL has it, with Yosys's FSM
recoding and register merging off, so that sign-off can pair each register of
the final netlist with the RTL. This gives 48,926 cells and 10,383 flops with
10 banks (commit b0a3f0e), against 45,172 and 9,860 before. The outline was
kept, since the RTL was already frozen.

Clocks, resets and crossings
----------------------------

The core clock ``clk`` enters on the west edge and is buffered to a root near
the centre of the block, from which the tree reaches every register. The SRAM
clock pins are taken off the tree while it is built and are then hung on the
register tree, so that each SRAM is clocked with its own registers. The ring
clock ``ring_clk`` has a small tree of its own at the west edge, beside the
ring node.

Every datapath register group with an enable has its own ``clock_gate``,
whose test enable is ``scan_enable``: the bank command and read data
registers, the wing and tap registers, the write-back registers, the refill
buffer and the drain places and output stage. Control state is never gated.
No gate's enable waits for a grant of its own cycle. Where a load depends on
such a grant, the gate opens from a register that is set a cycle earlier
whenever the load can happen, and the registers behind it load only on the
exact load.
``scan_enable`` also holds every SRAM's chip enable low.

Before the tree is built, each clock gate with more than 32 registers is
given a copy beside every group of about 32 of its registers, found by
halving the group along its wider side until it is small enough. Each copy
takes the gate's enable and test enable and stands at the centre of its
group, so that no gate drives a branch that crosses the block. The 67 gates
of the RTL become 283 in the layout. The tree builder still puts two buffer
levels below each copy, so a gate leads its registers by 84 to 152 ps (94 ps
on average) after the tree of run r14. With the whole gates a trial on the
same placement gave 84 to 145 ps (116 ps on average), and runs r12 and r13
140 to 200 ps at the largest gates. After the tree is built, a register that the
builder left on a net that also drives clock buffers is moved to the nearest
leaf net below it, so that every port register hangs on a leaf.
Once the tree is timed, a port register of ``clk`` whose clock arrival at SS
lies more than 15 ps from the mean register arrival moves to a nearby leaf
net (driver within 25 um) of the same gate, or of the free-running tree,
whose registers see the clock near the mean (``balance_port_registers``).
Run r29 called for it: its tree stage put ``last_sent`` 22.9 ps after the
mean at the far end of a ``BUFx24`` that drives 23 leaves over 92 um, and
the extracted route read 31.2 ps, over the 30 ps that ``make clock_report``
holds the port registers to.

Each reset pin drives only its ``reset_synchronizer``, two flops without a
reset of their own, and the logic behind it sees a synchronous reset. A clock
must therefore run while its reset is asserted.

Two four-phase handshakes cross between the clocks, the commit from the ring
to the core and the status from the core to the ring. Request and acknowledge
levels pass through two-flop synchronizers. The ring's synchronized reset
also reaches the core through a two-flop synchronizer (``u_ring_reset_sync``),
which the refill framing alone reads: a core reset while the ring's reset is
seen, as at power-up, closes the refill packet that the framing keeps open
through a core reset. The transfer registers that they
qualify have no reset and change only while the other side cannot sample
them. Every crossing has ``set_max_delay -ignore_clock_latency`` of 943 ps
with ``set_false_path -hold``, and there are no clock groups.

Timing budget
-------------

Every data port meets a register next to its pin. After the external delay
and 28 ps of setup uncertainty, a north port has 943 - 470 - 28 = 445 ps for
its own path and a south port 943 - 380 - 28 = 535 ps, less the 5% derate.
``drain_tready`` is the hardest of the north inputs, since it drives the
clock gates of the two output beats directly. The
grant cycle is the tightest inside the block: registered requests, one
arbiter copy and a 5:1 select into a command register, all in one wing. The
SRAM read takes 218 ps at the typical corner, or 240 ps with the 10% derate,
so the read data register sits beside the SRAM pins. The long wires from the
wings to the south edge have cycles of their own (G+4 for bundles, W+1 for
write-backs).

LVT is the default flavour. Setup repair may use SLVT on critical paths, and
SLVT must stay within 28% of the cells. Scan flops (SDFH, which has only
QN), clock gates, 5% OCV and the uncertainties are in every timing figure from
the first placement. The flow's own constraints leave ``scan_enable`` free,
so that shift paths through gated registers get hold repair. Only sign-off's
shift mode holds it at 1.

Floorplan
---------

The outline is a rectangle 1.2 times as wide as it is tall. Its core area is
the synthesized cell area with scan flops plus the SRAM area, divided by the
starting utilization of 0.46. With 10 banks that is
(6,711 + 14,045) / 0.46 = 45,121 um2. The height is rounded to 2.16 um and
the width to 0.432 um, where the row, site and M4 track grids meet, so the
core is 233.28 x 194.40 um inside a 2.16 um margin (die 237.60 x 198.72 um),
at 46.2% utilization with the taps. The outline is fixed at RTL freeze.
With the register-keeping synthesis the same core holds 7,149 um2 of cells
with scan flops and 14,045 um2 of SRAMs, 47.1% with the taps, and sized
afresh the core would have been 235.87 x 196.56 um. With the RTL changes
after the freeze it holds 6,923 um2 of cells with scan flops, 46.6% with
the taps, and sized afresh it would be the frozen core again (runs r14 and
r15). ``flow/floorplan.tcl`` prints that figure and uses the frozen core.
Routed and repaired, the final database of run r17 (release 1.0) fills
50.6% of the core (58,649 cells, 8,715 um2).

.. list-table::
   :header-rows: 1

   * - Region
     - Place (core coordinates from the die origin, um)
   * - West wing, banks 0, 2, 4, 6
     - Outer column at x 2.16, inner column at x 33.88 (15 um channel), both mirrored (MY) so that the pins face east
   * - East wing, banks 1, 3, 5, 7
     - The mirror image, in R0, pins facing west
   * - Banks 8 and 9
     - Side by side at the north edge about the centre line, x 101.00 and 119.88, 2.16 um apart; bank 8 in R0 with its pins toward the west wing, bank 9 in MY with its pins toward the east wing
   * - Lower and upper SRAMs
     - Flush with the south edge (y 2.16) and the north edge (y 112.56), leaving 26.4 um at mid-height for the west pins, the ring node and the reset synchronizers
   * - Monitor keep-out
     - x 69.20 to 89.20, y 89.36 to 109.36: centred one third of the die's width (237.60 um) from its west edge, at mid-height, with a hard placement blockage, routing obstructions on M1 to M4 and the rows cut around it
   * - North pins (M5)
     - Refill from the west wing to bank 8, drain from bank 9 to the east wing, so that neither bus runs over the SRAM pair
   * - South pins (M5)
     - Tap points 0 to 15 from west to east, each write-back point beside the tap point that it updates (tap point ``p + 4``)
   * - West pins
     - Clocks, resets, ring and scan

The 18.6 um strip between the west wing's inner column and the keep-out holds
the west wing's logic. The sequencer, the central arbiter copy and the core
side of the crossings sit east of the keep-out, the refill and drain logic on
either side of banks 8 and 9, and the tap assembly and write-back registers
along the south edge. The wings reach the centre on M5 to M7 over the
keep-out or around it.

Signals route on M1 to M7. The power grid has M1 rails, M5 straps that also
reach the SRAMs' M4 pins, M6 and M7 straps, and M8 and M9 for power alone,
with M8 and M9 straps over the SRAM columns too. It is fed on M9 at bump
sites, each rail's bumps 50 um apart and the VDD and VSS grids offset by
25 um, each bump given as several source points on the straps under a 16 um
pad. Each SRAM is taken as 3.5 mW at full rate, which is an estimate.

RTL freeze
----------

The RTL is frozen at commit c9c11c7. The die is 237.60 x 198.72 um
(47,215.9 um2), with a core of 233.28 x 194.40 um, as the 46% starting
utilization gave it. Coverage runs in CI from the freeze on. A later RTL
change needs a reason from a report, a review or a failing test, and that
reason goes into its commit message.

After the freeze, synthesis and the flow changed first. Two RTL changes
followed, each with its reason in sign-off runs r12 and r13. Neither changes
what is seen at the ports. The bench (``make bench``) passes on both with the
same figures as before: 128 tile cycles, a tap latency of 5 cycles and
write-back readability in 4 cycles, which is at its bound.

Registers that held constants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run r13 the D pins of 208 ``beat_data`` flops hung on one TIELO cell, with
0.61 ns of slew against the 0.32 ns limit. In runs r12 and r13 the rtl check
stopped on the tile column bits that were listed under ``[[retimed]]``. Each
case was a register that held bits which never change. Widening leaves the 13
low fraction bits of every refill point zero. A tile column of the tap and
write-back generators starts at 2 * ``BANKS`` - 2 or 2 * ``BANKS`` - 1 and
steps by four modulo 2 * ``BANKS``, which is a multiple of four, so its two
low bits stay as they started. The lag start, 1 - 2 * ``ROWS``, is always odd.

The refill queue entries, the head register ``beat_data`` and the wings'
refill slot registers now hold 19 bits a point (sign, exponent and the upper
10 fraction bits), so the head carries 304 bits to the wings instead of 512.
Each wing puts the zeros back in front of its bank write select. Each tile
column holds its upper three bits and takes the low two from the first column,
which must stay unchanged while a sweep runs. The lag start holds its upper
seven bits. The synthesis ``keep`` of ``u_sequencer.lag_start`` and the
``[[retimed]]`` entry in the sign-off configuration were removed with them.

``make check-constant-flops`` lists every flop of the synthesized netlist
whose D input is a tie cell, a literal or an undriven net, and fails if there
is one. On the freeze netlist it lists the 208 ``beat_data`` flops. On the
current one it lists none. ``make check-constant-flops-selftest`` shows it
failing on a small netlist in ``tests/cases``.

Clock gates with late enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates see the clock 140 to 200 ps ahead of their registers. The
enables of the refill head gate and of the wings' tap, refill and drain
request gates depended on grants made in the same cycle. In run r12 the
tree stage's setup repair started from -118.8 ps at the head gate's enable,
and the flow added 5,266 hold buffers.

Each of these four gates now takes its enable from a register that is set a
cycle earlier. Where the exact load depends on the grant of its own cycle,
the register holds a condition that is true whenever the load can happen. The
registers behind the gate still load only on the exact load and hold their
value otherwise. An assertion beside each gate checks that the load never
comes while the gate's enable is low.

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Enable at the freeze
     - Enable now
   * - ``u_refill_path.u_head_gate``
     - ``head_load``, which depends on the central arbiter's pop in the same cycle
     - ``head_gate_open``, a register set when a beat is queued or in the skid register
   * - ``u_tap_request_gate`` in each wing
     - ``tap_load``, which depends on the tap grant in the same cycle
     - ``tap_gate_open``, a register in the wing's arbiter copy, set while the next tap request is valid or absent
   * - ``u_refill_gate`` in each wing
     - ``refill_load``, which depends on the tap and write-back grants in the same cycle
     - ``refill_offer``, the refill head's valid register
   * - ``u_drain_request_gate`` in each wing
     - ``drain_load``, which depends on the grants and on ``row_written`` in the same cycle
     - ``drain_present``, the drain generator's register that holds the next drain beat

The other gates were left as they were, because none of their enables waits
for a grant.

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Enable
     - Source
   * - ``u_fresh_gate`` in each wing
     - ``writeback_accept``
     - logic on registers of ``u_writeback_input``
   * - ``u_waited_gate`` in each wing
     - ``fresh_valid``
     - a register of the wing's arbiter copy
   * - ``g_bank[*].u_address_gate``
     - ``bank_request``
     - logic on the arbiter's registered requests
   * - ``g_bank[*].u_data_gate``
     - ``bank_write_request``
     - logic on the arbiter's registered requests
   * - ``g_bank[*].u_read_gate``
     - ``read_pending``
     - a register
   * - ``u_slot_gate`` and ``u_drain_gate`` in each wing
     - the third stage of the slot and drain grants
     - logic on registers
   * - ``u_refill_path.g_entry[*].u_entry_gate``
     - ``skid_valid`` and the queue tail
     - logic on registers
   * - ``u_refill_path.u_skid_gate``
     - ``ready``
     - a register (see "Skid gate on the ready register")
   * - ``u_drain_path`` convert gates and ``g_place[*].g_slot[*].u_slot_gate``
     - words in flight and their places
     - logic on registers
   * - ``u_drain_path.u_output_gate`` and ``u_spare_gate``
     - ``output_load`` and ``spare_load``
     - ``drain_tready`` at the pin with registers, as the interface requires
   * - ``u_tap_assembly.u_tap_gate``
     - ``bundle_valid``
     - a register
   * - ``u_writeback_input.u_input_gate``
     - ``writeback_valid``
     - the pin

Synthesis after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts below come from ``make synth`` with 10 banks at 943 ps. The area
includes the ten SRAMs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - At the freeze, with the register-keeping synthesis
     - 48,926
     - 10,383
     - 67
     - 20,151.2
   * - Constant registers removed (commit 604a7a1)
     - 46,552
     - 9,965
     - 67
     - 19,820.2
   * - Gate enables from registers (commit 6598fbf)
     - 47,349
     - 9,968
     - 67
     - 19,955.3
   * - Request overlaps in registers (commit 2d4133f)
     - 48,482
     - 10,077
     - 67
     - 20,104.6
   * - Skid gate on the ready register (commit ad26503)
     - 48,570
     - 10,077
     - 67
     - 20,106.2

The second change adds three flops (one ``head_gate_open`` and one
``tap_gate_open`` in each wing) and about 800 cells, which are the hold
multiplexers in front of the head and request registers. Runs r14 and r15
laid out these changes: the tree stage added 5,019 hold buffers (5,266 in
r12), and r15's sign-off found no ``beat_data`` pin over the slew limit,
passed the RTL comparison and read 25.8 ps of port skew at SS. The
setup limit moved from the gate enables to the wings' grant path (the
README's open work).

Request overlaps in registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r17's final database, timed with the flow constraints at the slow
corner, has the arbiter's grant paths in the wings as its 20 worst setup
endpoints. They start at the request masks of a wing's arbiter copy
(``drain_mask``, and ``refill_mask`` and ``waited_mask``, whose flops carry
the names ``refill_here`` and ``select_waited``) and end at the bank command
registers or at the refill request registers behind their hold
multiplexers. They pass 20 to 29 cells, buffers included. On the data and
refill request paths the late select also drives a buffer tree of two to
four levels (149 loads in 238 ps on the worst path, 70 loads in 211 ps on
the refill request path). The launching arbiter register is clocked 43 to
74 ps after the register that captures. The worst
reads +2.2 ps at 943 ps and -70.8 ps with the 870 ps constraints.

Every grant began with ten-bank reductions of these masks, such as
``refill_on_tap``. The arbiter now holds each of these overlaps in a
register. In any cycle a mask either keeps its value or takes its next
request, so next cycle's overlap is picked from overlaps of present and
incoming masks by the mask loads (``tap_load``, ``refill_load``,
``drain_load``) and the fresh grant. The grants of a cycle therefore start
at registers, while every grant stays in its own cycle. An assertion beside
the registers compares each overlap with its masks in every cycle after the
first reset, and it was seen failing on a copy with one load term left out.
Each copy gains 43 flops. Synthesis removes the central copy's
``waited_mask``, which nothing reads any more, and the five bits of it in
each wing that belong to the other wing.

The bench passes unchanged, with coverage and mutants (``signoff run
signoff/window_buffer.toml --only lock,design,bench,coverage,mutants``):
128 tile cycles, a tap latency of 5 cycles, write-back readability in 4,
100% of lines and branches, and 30 of 30 and 20 of 20 mutants caught.

The placement stage with the 870 ps constraints gave the figures below,
on placement parasitics with ideal clocks, so the clock arrival gap above
is not in them. The released RTL was placed by the same flow.

.. list-table::
   :header-rows: 1

   * - Placement at 870 ps, before its setup repair
     - Released RTL
     - Overlaps in registers
   * - Worst slack
     - -195.0 ps
     - -97.9 ps
   * - Failing endpoints
     - 2,825
     - 1,618
   * - Total negative slack
     - -291.9 ns
     - -43.6 ns
   * - Cells resized by the repair (Vt swaps)
     - 1,602 (1,318)
     - 245 (222)
   * - SLVT cells after the stage
     - 1,233
     - 211

After the repair both reach +2 ps, and the worst paths start at
``refill_pending`` and ``refill_aged`` instead of the masks. With this
change and the calibrated wire estimate (run r19), the tree stage of the
1.06 GHz grade repaired 816 failing endpoints to +0.4 ps in 6 minutes,
where run r17's took 38 minutes for 1,632 (first start of run r24, commit
869cb6b). Its worst endpoint before repair was the refill skid gate's
enable (-123.4 ps), which the next change takes out.

Skid gate on the ready register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refill skid registers sit behind a clock gate whose enable was the
stored beat, ``refill_tvalid`` and ``refill_tready`` with the framing
state. That enable starts at the port, with the DMA budget already spent,
and it must arrive before the clock at the gate copies, which see the clock
about 150 ps before the registers that the budget counts from. At 943 ps
this path passed. A first start of run r23 at 870 ps (commit 869cb6b, with
the request overlaps in registers) repaired every other endpoint in its tree
stage and left only the skid gate's enable, from -169.2 ps before repair to
-13.3 ps after it at ``u_refill_path.u_skid_gate.u_icg_part1/ENA``.

The gate now opens on the ``ready`` register, which is the port's
``refill_tready`` before the reset term, so its enable starts at a register.
A beat can be stored only in a cycle with ``ready`` set, so every beat
still reaches the skid registers. In ready cycles without a beat the skid
registers also load, but every reader of them (the queue entries and the
head) waits for ``skid_valid``, which is set only in the cycle after a
store, so nothing at the ports changes. An assertion checks that no beat is
stored while the gate is closed, and it was seen failing on a copy with the
gate on ``skid_valid``. The skid registers now toggle in every ready cycle,
which costs some clock and data power while the DMA is idle.

The bench, coverage and mutants pass unchanged (``signoff run
signoff/window_buffer_1150.toml --only lock,design,bench,coverage,mutants``:
128 tile cycles, a tap latency of 5, write-back readability in 4), and so
does the gate-level bench on the synthesized netlist.

Aged grants in registers (measured, not in the release RTL)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This change was made and measured in run r22 (commit cd64a37) and then
taken out of the RTL again, because runs r23 and r24 had started on the
skid gate change without it. It is the first change for a later run that
needs more margin at 870 ps.

The first start of run r23 (commit 869cb6b) placed the 1.15 GHz grade with
the overlaps in registers. Before
the place stage's setup repair, its 200 worst setup endpoints all started
at ``refill_aged``, in the wing and central arbiter copies, with the worst
at -94.9 ps and 1,623 failing endpoints. From ``refill_aged`` the grants run
in series: the aged refill words, the aged drain words that they leave
free, the tap bundle, the fresh write-back, and then the young words and
the head loads picked by those two grants. The loads and the fresh grant
then drive buffer trees of 81 to 422 loads into the hold multiplexers of
the head beat (``beat_data``), the wings' drain request registers and the
bank write data (run r22's record gives the classes).

The aged grants (``refill_aged_grant``, ``drain_aged_grant``) are now
registers that load next cycle's grants, so that the tap and fresh grants
start from registers. A head that is aged in the next cycle keeps its beat
in this one, so its masks and overlaps do not change. Next cycle's aged
grants are therefore formed from this cycle's pending words less this
cycle's grants, and from the fresh write-back's overlaps, which become the
waited write-back's unless the fresh one is granted. The next values and the
assertion's reference come from one function of the head state, so the rule
itself is written once. An assertion beside the registers compares them in
every cycle after the first reset with the grants that the heads' present
registers give. It was seen failing in the drain run on a copy whose next
drain grant took the present waited overlap instead of next cycle's. Each
arbiter copy gains eight flops.

The bench passes unchanged, with coverage and mutants (``signoff run
signoff/window_buffer_1150.toml --only lock,design,bench,coverage,mutants``):
128 tile cycles, a tap latency of 5 cycles, write-back readability in 4,
100% of lines and branches, and 30 of 30 and 20 of 20 mutants caught. Note
that the bench reaches the aged grants mainly in its drain run. Counted on a
probe copy outside the bench, each arbiter copy gives an aged drain grant in
190 cycles and an aged refill grant in 119 cycles of the drain run. The
workload, wrap and formats runs give an aged drain grant in 5, 2 and 1
cycles, and the wrap run an aged refill grant in 1.

The synthesis counts (``make synth GRADE=1150``, slow corner, with the ten
SRAMs) are:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - Request overlaps in registers (first start of r23)
     - 48,482
     - 10,077
     - 67
     - 20,104.6
   * - Aged grants in registers
     - 49,399
     - 10,101
     - 67
     - 20,177.2

The place stage with the 870 ps constraints gave the figures below, on
placement parasitics with ideal clocks. Both rows were placed by the same
flow from their own synthesis.

.. list-table::
   :header-rows: 1

   * - Placement at 870 ps
     - Overlaps in registers (first start of r23)
     - Aged grants in registers
   * - Worst slack before the setup repair
     - -94.9 ps
     - -33.2 ps
   * - Failing endpoints before the repair
     - 1,623
     - 79
   * - Total negative slack before the repair
     - -40.2 ns
     - -0.57 ns
   * - Cells resized by the repair (Vt swaps)
     - 134 (113)
     - 11 (11)
   * - Worst slack after the repair
     - +1.5 ps
     - +0.4 ps
   * - SLVT cells after the stage
     - 103
     - 11

The paths through the aged grants into the head beat and the wings' refill
registers now start at the grant registers and read -11.8 and -9.6 ps before
the repair. On r23 the head beat's paths read -73.4 ps. The worst class is now ``beat_row``
into the overlap registers (``refill_on_tap`` and the refill and drain
overlaps), at 20 to 22 cells with a buffer tree of only 34 ps. That path
maps the refill head's row to its word masks in the cycle in which the
overlaps need them, so it is logic depth and not fan-out. Word masks held in
a register loaded with the next head beat's masks would take it off the
grant cycle. The tree, global route and sign-off stages have not been run
on this change, apart from the tree stage trial in run r22.
