Model tile cycle table
======================

This record is written by ``python3 model/window_buffer_model.py table
--record runs/model_tile_table.rst``. Regenerate it with that command rather
than edit it by hand.

The reference model runs the tile sequencer and the bank arbiter cycle by
cycle, as the window buffer plan describes them in its sections on
arbitration, issue rules and the pipeline. Each sweep has ``ROWS`` 16,
``STEPS`` 4 and ``TILES`` 16. The DMA offers 16-beat refill packets whenever
``refill_tready`` allows, and ``drain_tready`` is held high. The tile count is
the mean spacing of the first bundles of tiles 4 to 12. For every bank count
and lane round trip, the model ran all ``STRIDE`` and ``OFFSET`` pairs and
kept the one with the fewest cycles. On a tie it takes the pair with the
fewest waited write-backs, since a wait stretches the readability to its limit
of 4 cycles, and then the smallest ``STRIDE`` and ``OFFSET``.

Stride table
------------

In the tables, cycles is the tile count, waits is the number of write-backs
per tile that waited one cycle, pairs is how many skew pairs reach the same
count, and worst is the count of the slowest pair.

With 8 banks:

==========  ======  ======  ======  =====  =====  ======
ROUND_TRIP  STRIDE  OFFSET  cycles  waits  pairs  worst
==========  ======  ======  ======  =====  =====  ======
4           4       2       128.00  0.0    5      226.00
5           2       0       128.00  0.0    2      224.00
6           4       5       128.00  39.0   4      227.00
7           4       0       128.00  0.0    3      224.00
8           4       2       128.00  0.0    3      223.00
9           4       3       131.00  3.0    5      226.00
10          4       5       128.00  51.0   4      224.00
11          4       0       128.00  0.0    5      223.00
12          4       2       128.00  0.0    5      223.12
13          6       0       128.00  0.0    2      223.00
14          2       2       128.00  40.0   4      223.00
15          4       0       128.00  0.0    4      223.00
16          4       2       128.00  0.0    2      223.25
17          5       7       129.00  2.0    3      223.00
18          4       5       128.00  75.0   2      223.00
19          4       2       128.00  24.0   1      223.00
20          4       2       128.00  0.0    3      223.00
21          2       0       128.00  4.0    1      223.00
22          4       5       128.00  87.0   3      223.00
23          4       0       128.00  0.0    3      223.00
24          4       2       128.00  0.0    3      223.00
==========  ======  ======  ======  =====  =====  ======

With 10 banks:

==========  ======  ======  ======  =====  =====  ======
ROUND_TRIP  STRIDE  OFFSET  cycles  waits  pairs  worst
==========  ======  ======  ======  =====  =====  ======
4           4       5       128.00  0.0    11     215.00
5           4       8       131.00  3.0    22     216.00
6           6       4       128.00  18.0   18     215.00
7           4       1       128.00  0.0    22     218.00
8           3       7       128.00  0.0    21     215.00
9           2       1       128.00  0.0    21     216.00
10          2       2       128.00  0.0    15     216.00
11          2       2       128.00  0.0    19     215.00
12          2       5       128.00  0.0    23     215.00
13          2       3       128.00  0.0    20     216.00
14          4       5       128.00  0.0    17     215.00
15          1       7       128.00  0.0    11     215.00
16          1       7       128.00  0.0    24     215.00
17          1       7       128.00  0.0    21     216.00
18          1       7       128.00  0.0    17     216.00
19          1       0       128.00  0.0    18     216.00
20          2       2       128.00  0.0    21     215.00
21          2       2       128.00  0.0    21     216.00
22          2       5       128.00  0.0    19     216.00
23          2       3       128.00  0.0    22     217.00
24          4       5       128.00  0.0    19     216.00
==========  ======  ======  ======  =====  =====  ======

The slowest round trip needs 131.00 cycles per tile, against the
specification's limit of 150. At the reset round trip of 12 cycles the model
chooses ``STRIDE`` 4 and ``OFFSET`` 2 for 8 banks, and ``STRIDE`` 2 and
``OFFSET`` 5 for 10 banks.

Lost cycles at a round trip of 12
---------------------------------

Each row gives the best ``OFFSET`` for one ``STRIDE`` and the cycles per tile
that the tap bundle lost, by cause. A waited write-back or an aged refill or
drain word can take one of the bundle's banks ahead of it, and the bundle can
be held for the write-back, refill plane or drain plane that it depends on.

=====  ======  ======  ======  =================  =========  =====================  =================  ================
BANKS  STRIDE  OFFSET  cycles  waited write-back  aged word  write-back dependency  refill dependency  drain dependency
=====  ======  ======  ======  =================  =========  =====================  =================  ================
8      0       5       162.00  27.00              7.00       0.00                   0.00               0.00
8      1       5       158.00  24.00              6.00       0.00                   0.00               0.00
8      2       0       128.00  0.00               0.00       0.00                   0.00               0.00
8      3       0       129.00  0.00               1.00       0.00                   0.00               0.00
8      4       1       128.00  0.00               0.00       0.00                   0.00               0.00
8      5       3       134.00  3.00               3.00       0.00                   0.00               0.00
8      6       0       128.00  0.00               0.00       0.00                   0.00               0.00
8      7       5       165.00  36.00              1.00       0.00                   0.00               0.00
10     0       3       160.00  29.00              3.00       0.00                   0.00               0.00
10     1       4       128.00  0.00               0.00       0.00                   0.00               0.00
10     2       3       128.00  0.00               0.00       0.00                   0.00               0.00
10     3       3       134.00  6.00               0.00       0.00                   0.00               0.00
10     4       1       128.00  0.00               0.00       0.00                   0.00               0.00
10     5       1       128.00  0.00               0.00       0.00                   0.00               0.00
10     6       1       128.00  0.00               0.00       0.00                   0.00               0.00
10     7       2       128.00  0.00               0.00       0.00                   0.00               0.00
10     8       3       131.00  3.00               0.00       0.00                   0.00               0.00
10     9       4       128.00  0.00               0.00       0.00                   0.00               0.00
=====  ======  ======  ======  =================  =========  =====================  =================  ================

Write-back to tap distance
--------------------------

With ``ROWS`` 1 and ``STEPS`` 4, every bundle of levels 2 to 4 waits for the
write-back of the bundle two places earlier. The table gives the distances at
the ports, from that write-back at the pins to the waiting bundle at the tap
pins, for every round trip from 4 to 24 with the chosen skews.

=====  ===========  ==================
BANKS  round trips  distances (cycles)
=====  ===========  ==================
8      21           8
10     21           8
=====  ===========  ==================

A distance of 9 needs a write-back that waited a cycle, which the two bundles
of a single row never cause. The sweep with ``ROWS`` 2 in the model's
``check`` command shows both 8 and 9.

Timing in the model
-------------------

The plan fixes these cycles in its sections on issue rules and the pipeline.
The model takes them as follows, and the testbench holds every sweep that the
model can represent to the model's figures.

==============================================  ================================================================================
event                                           cycle
==============================================  ================================================================================
refill_tready high in t + 1                     fewer than 4 beats in skid and buffer at the start of t, counting one taken in t
refill_tready high for plane m >= 2             from the second cycle after tile m - 2's first grant
refill beat taken at the pins                   t
beat written to the refill buffer               end of t + 1
beat copied into the wings, requests its banks  t + 3 at the earliest
next refill or drain beat at the head           cycle after the last word's grant
head beat counts as aged                        from its ninth request cycle
tap bundle granted                              G
bundle at the tap pins                          G + 5
write-back at the pins                          W = G + 5 + ROUND_TRIP
write-back first try, after a wait              W + 2, W + 3
earliest grant of a bundle that reads it        cycle after the write-back's grant
drain head requests its banks                   cycle after the row's last write-back grant
drain word granted                              D
drain word written into its reserved place      end of D + 6
beat to the output stage                        D + 7 at the earliest, once the stage held at most one beat at the cycle's start
beat at the drain pins                          D + 8 at the earliest
==============================================  ================================================================================

A write-back that waited and the next write-back on its first try are both
granted in one cycle when their banks are free, so a bank's write data is
chosen from two write-backs and a refill word. At a round trip of 12 this
happens 0 times in the 8-bank sweep and 0 times in the 10-bank sweep with the
chosen skews.

Checks and omissions
--------------------

For every chosen pair, the whole 16-tile sweep and the ``ROWS`` 1 sweep were
run again with the data check on. It tags every SRAM word with its level, row
and x word, and compares each bundle and drain read with the tag. It also
checks the port timing of every bundle and write-back, the drain order, the
refill plane gate, and that no bank is used twice in a cycle. No problem was
found.

The model leaves out resets, framing errors, the configuration ring and the
commit handshake. Refill gaps and drain backpressure are run by the model's
``check`` command, not in this table.
