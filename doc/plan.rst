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
is the first level of tile ``m - F + 1``.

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
     - 3, 0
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
     - 3, 0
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

Refill beats are taken into a skid register at the north edge, widened in one
cycle and written to a four-beat refill buffer. The head beat of the buffer is
copied into each wing, where its words wait for their banks.
