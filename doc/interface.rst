Window buffer interface
=======================

The window buffer ``window_buffer`` sits between one stencil engine's compute
lanes (south), the tile DMA (north) and the chip's configuration ring (west).
This document gives everything that you can see at its ports and registers. A
testbench that follows it can check every bundle, write-back and drain beat
without looking inside the block.

Terms
-----

Point
   One FP32 value in the window, or one binary16 value at the DMA ports.

Word
   Four FP32 points adjacent in x, the contents of one SRAM location. Point
   ``j`` of a word lies in bits ``32j+31`` to ``32j``.

Row, plane
   A row is 16 points of one y position, that is four words. A plane is
   ``ROWS`` rows (1 to 16) of one fragment, and travels over the DMA ports as
   one packet of ``ROWS`` beats, row 0 first.

Level
   Level 0 holds the refilled input. Level ``k`` (1 to 4) holds the results of
   ``k`` time steps. ``STEPS`` levels are computed for each fragment, and the
   last one, level ``STEPS``, is drained.

Tile
   One fragment advanced by ``STEPS`` time steps: ``2 * ROWS * STEPS`` tap
   bundles and as many write-backs, one refill plane and one drain plane.

Sweep
   The work of one commit: tiles 0 to ``TILES - 1``, processed in order, one
   fragment further east each time.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``scan_enable``
     - in
     - 1
     -
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Scan chains; ``scan_out`` is 0 in the RTL and undefined outside shift mode once the chains are stitched
   * - ``refill_tdata``
     - in
     - 256
     - clk
     - Refill beat, 16 binary16 points, point ``i`` in bits ``16i+15`` to ``16i``
   * - ``refill_tvalid``, ``refill_tlast``
     - in
     - 1, 1
     - clk
     - AXI4-Stream valid and last of a plane
   * - ``refill_tready``
     - out
     - 1
     - clk
     - AXI4-Stream ready
   * - ``drain_tdata``
     - out
     - 256
     - clk
     - Drain beat, 16 binary16 points, same order as refill
   * - ``drain_tvalid``, ``drain_tlast``
     - out
     - 1, 1
     - clk
     - AXI4-Stream valid and last of a plane
   * - ``drain_tready``
     - in
     - 1
     - clk
     - AXI4-Stream ready
   * - ``tap_data``
     - out
     - 512
     - clk
     - Tap bundle, 16 FP32 points in x order, point ``i`` in bits ``32i+31`` to ``32i``
   * - ``tap_valid``
     - out
     - 1
     - clk
     - A tap bundle is on ``tap_data`` in this cycle
   * - ``tap_step``
     - out
     - 2
     - clk
     - Level that the bundle was read from (0 to 3)
   * - ``writeback_data``
     - in
     - 256
     - clk
     - Eight FP32 results, point ``i`` in bits ``32i+31`` to ``32i``
   * - ``writeback_valid``
     - in
     - 1
     - clk
     - A write-back is on ``writeback_data``; always accepted
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - Ring input byte and frame
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - Ring output byte and frame

Every input is sampled on the rising edge of its clock, and every output
changes only just after a rising edge. "A beat in cycle ``t``" means that the
inputs hold it during cycle ``t`` and it is taken at the edge that ends the
cycle.

Geometry of a sweep
-------------------

Fragment ``n`` of level 0 covers the x words ``4n`` to ``4n + 3``. Each level
moves one word west, so level ``k`` of fragment ``n`` covers words
``4n - k`` to ``4n + 3 - k``. The result words at level ``k`` depend on the
words of level ``k - 1`` four points either side, so every bundle carries
one word of halo on each side.

The tap bundles of tile ``n`` come in this order::

   for k in 1 .. STEPS            (level computed)
     for r in 0 .. ROWS - 1       (row)
       for b in 0, 1              (half of the row)
         a = 4n - k - 1 + 2b
         read level k - 1, row r, words a, a + 1, a + 2, a + 3
         its write-back gives level k, row r, words a + 1, a + 2

``tap_step`` is ``k - 1``. Point ``i`` of the bundle is point ``i mod 4`` of
word ``a + i div 4``. Point ``i`` of the write-back is point ``i mod 4`` of
word ``a + 1 + i div 4``. Write-backs return in tap order: the ``j``-th
write-back of a sweep belongs to the ``j``-th tap bundle of the sweep.

A word is defined in a sweep once it has been written in that sweep: level 0
words by refill (word ``w`` of plane ``w div 4``; row ``r`` of a plane is
beat ``r``, and point ``4 (w mod 4) + j`` of the beat is point ``j`` of the
word), and higher levels by write-backs. The halo words west of a sweep's
first fragment (words ``-k - 2`` and ``-k - 1`` of level ``k``, for every
level from 0) are never written, so the points that a bundle takes
from them are undefined. Every other point of every bundle is defined, and
equals the value last written to it in the sweep. Refill values are widened
to FP32 exactly.

The drain packet of tile ``n`` is plane ``n`` of level ``STEPS``: beat ``r``
holds row ``r``, words ``4n - STEPS`` to ``4n + 3 - STEPS``, each point
rounded to binary16. Drain packets leave in tile order, one for each tile.

Number formats
--------------

Widening from binary16 to FP32 is exact, subnormals included. Infinities keep
their sign. A NaN keeps its sign and its payload, shifted into the top of the
FP32 fraction, with the quiet bit as it was.

Rounding from FP32 to binary16 is to nearest, ties to even. A magnitude that
rounds to 65520 or more becomes infinity of its sign. Results in the binary16
subnormal range are kept as subnormals, rounded the same way, and results
below half the smallest subnormal become zero of their sign. Every NaN,
whatever its sign and payload, becomes ``0x7E00``.

Tap bundles
-----------

``tap_valid`` is high for exactly one cycle for each bundle, with
``tap_data`` and ``tap_step``. ``tap_data`` and ``tap_step`` are undefined
while ``tap_valid`` is low. There is no ready: the lanes must take every
bundle.

The sequencer issues a bundle when three things hold. Its words are defined
(for level 0, the refill plane is complete, see `Refill`_; for higher
levels, the write-backs that give its words are readable). Its write-back
will overwrite no word that a later bundle or the drain still needs. And the
bank arbiter grants all four of its banks in one cycle.

Write-backs
-----------

``writeback_valid`` with ``writeback_data`` is taken in every cycle in which
it is high, with no ready. The lanes return the write-back of each bundle
``ROUND_TRIP`` cycles after the bundle: a bundle at the tap pins in cycle
``T`` has its write-back at the write-back pins in cycle
``T + ROUND_TRIP``.

The block counts bundles that have appeared at the tap pins and have no
write-back yet. A write-back that arrives while that count is 0 is dropped,
and sets ``WB_ERROR`` in the status. A write-back in any other cycle than
``ROUND_TRIP`` cycles after a bundle is still stored, in order, but also sets
``WB_ERROR``. While the core is in reset, write-backs are dropped.

Latencies
---------

Two latencies are fixed by the architecture. Neither can be seen alone at
the ports, because a grant is internal.

.. list-table::
   :header-rows: 1

   * - Latency
     - From
     - To
     - Cycles
   * - Tap latency ``L_tap``
     - grant of a bundle
     - the bundle at the tap pins
     - 5
   * - Write-back readability ``L_wb``
     - a write-back at the pins
     - the first cycle in which a bundle that reads it can be granted
     - 3, or 4 when the write-back waited one cycle for a bundle

What you can measure at the ports is their sum. A bundle that waits for a
write-back appears at the tap pins ``L_wb + L_tap`` cycles after it, that is
8 or 9 cycles, unless a write-back that waited a cycle takes one of its
banks first. It then comes later. The shortest readability is 3 cycles by
construction, so a testbench takes the tap latency as the shortest such
distance less 3, and the readability as the longest such distance less the
tap latency, in sweeps where no bundle that waits for a write-back is held
back by another write-back. The project's testbench measures them in two
sweeps of 4 tiles with ``STEPS = 4``, ``STRIDE = 3``, ``OFFSET = 0`` and
``ROUND_TRIP = 12``, one with ``ROWS = 1`` and one with ``ROWS = 2``. In
both, every bundle of levels 2 and higher waits for its write-back, and in
the second some write-backs wait a cycle for a bundle. The requirements
bound the two latencies at 6 and 4 cycles.

Refill
------

``refill_tready`` comes from a register. Outside a core reset it is high
only while a sweep runs, the packet being received is for a plane below ``TILES``, and the
refill buffer has room. Planes 0 and 1 are taken at once, and plane ``m``
from 2 on only once tile ``m - 2`` has issued its first bundle, so that refill
never overwrites a halo word that is still to be read. At the ports, the
first beat of plane ``m`` is taken no earlier than three cycles before the
first bundle of tile ``m - 2`` appears at the tap pins. The DMA sends plane 0,
then plane 1, and so on, each as one packet of ``ROWS`` beats. The cycle in
which the buffer has room again is set by the bank schedule, and the plan
gives it in its pipeline section.

A plane is complete when ``ROWS`` beats have been taken with ``refill_tlast``
on the last one only, and their words are written. Bundles read a plane only
once it is complete.

A packet of the wrong length is a framing error. ``FRAME_ERROR`` is set in
the status, the words taken for that plane are discarded, and the next packet
refills the same plane. A short packet (``refill_tlast`` before beat
``ROWS - 1``) ends at its ``refill_tlast``. In a long one, beat
``ROWS - 1`` has no ``refill_tlast``, and every beat up to and including the
next ``refill_tlast`` is taken and discarded.

A core reset alone leaves the DMA running, and AXI4-Stream obliges it to
finish the packet on the bus. The core reset stops the sweep whose commit
the core took before it entered reset. That sweep still has a plane to
take if fewer than ``TILES`` of its planes had been taken whole by then
(``ROWS`` beats with ``refill_tlast`` on the last, whether or not their
words were written). A refill packet is open at a core reset in two cases:

* one of its beats has been taken and its last beat has not when the reset
  arrives;
* the reset stopped a sweep that still had a plane to take, and one of the
  packet's beats is offered (``refill_tvalid`` high) in a cycle of the reset
  before the ring's reset reaches the core. Such a beat can only be the
  stopped sweep's.

After the reset, the DMA sends the rest of an open packet, up to and
including its beat with ``refill_tlast``, and then the next sweep's planes.
It sends no other packet of the stopped sweep, and after a reset that
stopped a sweep with a plane still to take, it offers the next sweep's
first beat no sooner than the first cycle after the reset. The block takes
the rest of the open packet once the next sweep has started, like any beat,
and discards it: none of its beats enters a plane, and it does not set
``FRAME_ERROR``. The next packet is plane 0 of that sweep.

With no packet open, a beat offered during any other core reset (the core
idle, or every plane of the stopped sweep taken) belongs to the next sweep.
The block takes it once that sweep has started, as the first beat of
plane 0. A reset of
both domains (see `Resets`_) closes any open packet, since the DMA is reset
with them. After such a reset, or a core reset with no refill packet open,
the next sweep frames its first packet as plane 0.

Drain
-----

Drain is AXI4-Stream. Once ``drain_tvalid`` is high, ``drain_tdata`` and
``drain_tlast`` hold until a cycle with ``drain_tready`` high, and every beat
is sent exactly once. ``drain_tlast`` marks the last beat of each plane. A
drain stall of any length loses no data: the sequencer stops issuing bundles
whose write-backs would overwrite undrained words. ``drain_tvalid`` does not
wait for ``drain_tready``.

Row ``r`` of a drain packet leaves at the earliest 12 cycles after the later
write-back of row ``r`` at level ``STEPS`` is at the write-back pins. Its words
are read only once that write-back is granted, and each wing reads one drain
word a cycle. The plan's pipeline section gives the cycles in between.

A core reset cuts a drain packet that has begun: ``drain_tvalid`` falls in the
reset and the rest of the packet is never sent. ``DRAIN_CUT`` in the status
records it. A packet has begun once one of its beats has been taken. A beat
that is only offered does not begin it. ``DRAIN_CUT`` then means that the DMA
holds part of a packet.

Configuration ring
------------------

The ring carries frames of bytes from node to node, one byte per ``ring_clk``
cycle, with ``ring_in_frame`` high for every byte of a frame. Two frames are
separated by at least one cycle with the frame signal low. Every node passes
each byte on after exactly one ``ring_clk`` cycle: the byte and frame that
arrive in cycle ``t`` leave in cycle ``t + 1``, changed only as described
here. A frame has at least four bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
     - Action of a node
   * - 0
     - Hop count
     - Passed on less one (modulo 256). The node serves the frame if it arrives as 0.
   * - 1
     - Command: bit 7 write (1) or read (0), bits 3 to 0 register address, bits 6 to 4 zero
     - Passed on unchanged
   * - 2
     - Data
     - A write passes it on unchanged. A served read replaces it with the register's value.
   * - 3
     - Response, sent as 0
     - A serving node sets bit 0 (served), and bit 1 if it refused a write
   * - 4 and on
     -
     - Passed on unchanged

A frame shorter than four bytes changes nothing in the node. Its bytes are
passed on as in a longer frame. A served write
takes effect at the end of byte 3's cycle, so a read in the next frame returns
the new value.

After a ring reset (see `Resets`_) the node ignores and passes on nothing until it has seen
``ring_in_frame`` low, so the tail of a frame that was cut by the reset is
dropped. The frame signal is sampled in the reset too, so a frame that starts
in the first cycle after the reset is served if the frame signal was low in
the last cycle of the reset.

Registers
---------

Every register is 8 bits wide and lives in the ring domain, so a read is
answered as its frame passes. A write with a value out of range, a write to a
read-only register and a commit while the previous one is in progress are
refused: the register keeps its value, and the response has bit 1 set. A
ring reset sets every register to its reset value.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Range and function
   * - 0x0
     - ``ROWS``
     - rw
     - 16
     - 1 to 16: rows of a plane, beats of a refill or drain packet
   * - 0x1
     - ``STEPS``
     - rw
     - 4
     - 1 to 4: time steps computed for each fragment
   * - 0x2
     - ``STRIDE``
     - rw
     - see below
     - 0 to ``BANKS - 1``: bank skew from one row to the next
   * - 0x3
     - ``OFFSET``
     - rw
     - see below
     - 0 to ``BANKS - 1``: bank skew from one level to the next
   * - 0x4
     - ``ROUND_TRIP``
     - rw
     - 12
     - 4 to 24: lane round trip in core cycles
   * - 0x5
     - ``TILES``
     - rw
     - 1
     - 1 to 255: tiles in a sweep
   * - 0x6 to 0xA
     - ``BASE0`` to ``BASE4``
     - rw
     - 0, 32, 64, 96, 128
     - 0 to 224: first SRAM row of level 0 to 4 in every bank
   * - 0xB
     - ``CONTROL``
     - wo
     -
     - Any accepted write commits the configuration. Reads return 0.
   * - 0xC
     - ``STATUS``
     - ro
     - 0
     - Copy of the core status, see below
   * - 0xD
     - ``RING_STATUS``
     - ro
     - 0
     - Bit 0 ``COMMIT_BUSY``, bit 1 ``REFUSED`` (last write refused)
   * - 0xE
     - ``ID``
     - ro
     - ``BANKS``
     - Number of banks, 8 or 10
   * - 0xF
     -
     - ro
     - 0
     - Reserved

The reset values of ``STRIDE`` and ``OFFSET`` are the skews for the reset
round trip of 12 cycles, from the table in the plan's section on the bank
schedule. Software should set them from that table for other round trips.

Levels 0 to ``STEPS`` must use separate rows, ``BASEk`` to
``BASEk + 2 * ROWS - 1``. Where two overlap, the sweep still ends, but its
points are undefined.

``STATUS`` bits, all set in the core:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - A sweep is running
   * - 1
     - ``CORE_RESET``
     - The core has been reset since it last took a commit
   * - 2
     - ``FRAME_ERROR``
     - A refill packet had the wrong length
   * - 3
     - ``DRAIN_CUT``
     - A core reset cut a drain packet
   * - 4
     - ``WB_ERROR``
     - A write-back came with no bundle waiting for it, or off its slot
   * - 7 to 5
     -
     - 0

Bits 2 to 4 are cleared when the core takes a commit. ``FRAME_ERROR`` and
``WB_ERROR`` are also cleared by a core reset. ``DRAIN_CUT`` survives the
reset that sets it, and is undefined from power-up until the first commit is
taken. The ring's copy reads 0 after a ring reset until the next copy
arrives.

The core's bits follow a port event within 4 cycles. Outside a core reset
and the 64 cycles after it, a ``STATUS`` read shows the core's bits as they
stood at some time in the 12 ``ring_clk`` cycles before the read, and never
an earlier time than a previous read showed.

Commit and sweep
----------------

A write to ``CONTROL`` copies every configuration register into a transfer
register and requests the core to take it. ``COMMIT_BUSY`` is high from that
write until the four-phase handshake has finished, and a further write to
``CONTROL`` while it is high is refused, so the transfer register never
changes under a live request.

The core takes a commit when no sweep is running. It then clears the status
bits above, copies the configuration into its working snapshot and starts a
sweep. The take cannot be seen at the ports, but ``refill_tready`` first
rises 4 cycles after the core takes a commit, and ``COMMIT_BUSY`` reads 0
at most 6 ``ring_clk`` cycles after that. A sweep ends when its last drain
beat has left the drain port. A commit written while a sweep runs therefore waits, and register writes while
a sweep runs change only the ring's registers, never the running sweep.

A commit still pending when a core reset ends is taken in cycle 64 after the
reset, counting the first cycle after it as cycle 0, so that a request level that was already stale when the reset came
has time to fall. The core's acknowledge keeps its level through a core
reset, so a commit that the core took before the reset is never taken again.
A ring reset in mid-handshake either lets the core
take the commit whole, or drops it. ``COMMIT_BUSY`` can read 1, and a write
to ``CONTROL`` be refused, for up to three ``ring_clk`` cycles after a ring
reset that caught the core's acknowledge high.

Resets
------

Each reset pin is asynchronous at the pin and acts through its own
synchronizer, so a clock must run while its reset is low. The core enters
reset at the second rising edge of ``clk`` after ``rst_n`` falls, and leaves
it at the second rising edge after ``rst_n`` rises. From the cycle after the
edge at which it enters reset, ``refill_tready``, ``tap_valid`` and
``drain_tvalid`` are low and write-backs are dropped. The ring node enters
and leaves reset in the same way on ``ring_clk`` with ``ring_rst_n``, and
from the cycle after the edge at which it enters reset, ``ring_out_frame``
is low and ring input is ignored. The first cycle after reset is the one
that follows the edge at which the reset ends. A reset pulse shorter than a
clock period may be missed.

To reset both domains, as at power-up, hold ``rst_n`` and ``ring_rst_n``
low together, keep ``rst_n`` low until at least three ``ring_clk`` cycles
after ``ring_rst_n`` falls, and reset the DMA with them. The core then sees
the ring's reset while it is in reset itself, and closes any open refill
packet (see `Refill`_). A core reset alone must not meet the ring's reset
in the core: let ``rst_n`` rise before ``ring_rst_n`` falls, or fall no
sooner than three ``ring_clk`` cycles after ``ring_rst_n`` rises. The ring's
reset reaches the core about two ``ring_clk`` cycles after ``ring_rst_n``
falls and leaves it about two ``ring_clk`` cycles after ``ring_rst_n``
rises, so resets closer than that are decided by the synchronizers, not by
the pins.

A core reset stops the sweep. The snapshot returns to the reset values of the registers, and ``CORE_RESET`` is
set. The window's SRAM contents are left as they were, but no later sweep
reads a word that it has not written. Write-backs that arrive after the reset
for bundles sent before it are dropped and set ``WB_ERROR``. After a core
reset the core waits 64 cycles before it sends its status again or takes a
commit.

A ring reset returns the registers to their reset values and leaves the
core's sweep running with the snapshot that it holds.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write-back and tap bundle on one bank in one cycle
     - The bundle wins unless the write-back has already waited a cycle. A write-back waits at most one cycle.
   * - Refill or drain word against a tap bundle
     - The bundle wins, unless the word has waited 8 cycles, in which case the word wins and the bundle waits.
   * - Refill word against drain word
     - The older of the two beats wins; on equal ages refill wins.
   * - Tap bundle reading a word that a write-back writes
     - The bundle is issued only once the write-back is readable, and gets the new value.
   * - Write-back overwriting a word not yet drained or not yet read
     - Cannot happen: the bundle whose write-back it is waits.
   * - Refill overwriting a halo word still to be read
     - Cannot happen: refill is at most two planes ahead.
   * - Commit while a sweep runs
     - Held until the sweep ends, then taken whole.
   * - Commit while a commit is in progress
     - Refused, and the first commit proceeds.
   * - Drain stall against a write-back to an undrained word
     - The write-back never happens early: bundle issue stops.
   * - Core reset alone
     - See `Resets`_. The ring keeps its registers and any pending commit.
   * - Ring reset alone
     - See `Resets`_. The sweep goes on.

Measured figures
----------------

Tile cycles
   In a sweep with ``ROWS = 16``, ``STEPS = 4``, ``ROUND_TRIP = 12`` and the
   reset skews, with refill packets offered as 16-beat bursts whenever
   ``refill_tready`` allows and ``drain_tready`` held high, the number of
   cycles between the first bundles of consecutive tiles, averaged over the
   tiles of the steady state. The requirement is 150.

Tap latency and write-back readability
   As in `Latencies`_.
