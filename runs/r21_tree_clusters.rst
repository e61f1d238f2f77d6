Run r21: clock gates split by cluster and hung in place of leaf buffers
=======================================================================

The tree stage splits every clock gate with more than 32 registers into
copies of equal size and lets the tree builder put the gates on a shallow
tree of their own, with two buffer levels below every copy. A gate therefore
sees the clock well before its registers, and its enable's setup check loses
that lead. Run r21 measures what the released tree costs and tries a tree in
which each gate copy serves one spatial cluster of its registers and drives
them directly, in place of a leaf buffer of the register tree.

Nothing in r21 was routed, and the scripts that measured the trees were
one-off sessions in the build folder, not committed. The released tree was measured on run r17's final
database, and the variants were built on the placements of run r17 (943 ps)
and of the 870 ps trial (``t870``), each with its own flow constraints.

The released tree
-----------------

Run r17's ``6_final.odb`` with ``6_final.spef``, the functional constraints,
one corner a session (the typical corner from the kit's TT Liberty, the SRAM
from its typical view at every corner). Arrivals are the late ones, with the
constraints' 5% derate. The buffer count takes every buffer and inverter
reached from the ``clk`` port through buffers and gates, so it includes the
tree builder's dummy loads and the ECO's clock slew buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Insertion delay at 9,797 registers, min / mean / max (ps)
     - 303.1 / 335.0 / 396.9
     - 225.9 / 251.0 / 303.3
     - 182.8 / 204.1 / 250.5
   * - Spread of the register arrivals (ps)
     - 93.8
     - 77.3
     - 67.6
   * - ``report_clock_skew``, setup / hold (ps)
     - 212.5 / -134.8
     - 171.1 / -108.3
     - 147.7 / -93.3
   * - Gate lead over 283 gates, min / mean / max (ps)
     - 83.4 / 92.9 / 134.9
     - 60.9 / 68.0 / 103.0
     - 48.3 / 54.0 / 85.4
   * - Gated (8,400) and free (1,397) registers, mean arrival (ps)
     - 332.9 / 347.5
     - 249.1 / 262.2
     - 202.4 / 214.1
   * - Worst clock sink slew (ps)
     - 57.1
     - 45.0
     - 44.8
   * - Clock network power, of the total (mW, default activity)
     - 15.7 of 116
     - 18.7 of 134
     - 25.7 of 168

The core tree holds 2,401 buffers (1,888 of them below the gates) and 283
gates, 811.2 um2 together, and the ring tree 30 buffers. The setup skew that
``report_clock_skew`` gives is a gating check, from a register clocked at
388.6 ps to a gate copy at 204.1 ps. Power is the ``Clock`` group of
``report_power``; it rests on the SRAM's typical-only view for the macro
group, so the totals are estimates.

Change
------

``cluster_clock_gates`` cuts a gate's registers along the wider side of
their box where the two halves' spread is least, until each cluster holds at
most 16 registers within 15 um (half perimeter), and places each copy at its
cluster's center. ``stand_in_clock_gates`` then takes the gates off the
clock and puts ten flops at each gate's place, so that the tree builder
gives every gate a leaf buffer of its own in the register tree.
``hang_clock_gates`` connects each gate to the input net of that leaf buffer
and removes the stand-ins and the buffers left with no load. The gate then
drives its registers directly, one level above the leaves. The stand-ins are
spread on a 0.5 um grid, because with all ten at one place the tree builder
kept only one of them on the clock.

Both are behind ``FLOW_GATE_LEAVES=1`` (``flow/flow.mk``, recorded in the
tree stage's inputs). The default stays the released split of 32 registers,
because the variants below miss the clock slew target and, on r17's
placement, the port skew bound. The clock slew repair of the tree stage now
allows eight passes, since a gate that drives its registers directly steps
up several sizes; the released tree settled in two, so the default stage
should give r17's tree again, which no run has confirmed.

Variants
--------

Each variant ran ``flow/cts.tcl``'s steps up to the report before timing
repair: the split, the tree, the SRAM clock pins, the register moves to leaf
nets, the clock slew repair to 62 ps (eight passes for the variants) and the
constraints read again on the built tree, all on the placement estimate.
Setup is at the slow corner, hold at the fast one, gate lead and insertion at
the slow corner. Port skew is the project's ``scripts/clock_report.tcl`` on
the written database (bound 30 ps). "Cluster 32" is the clustering split
with the stock tree below the gates.

.. list-table::
   :header-rows: 1

   * - Placement, variant
     - Gates, buffers
     - Buffer and gate area (um2)
     - Insertion min / mean / max (ps)
     - Gate lead mean / max (ps)
     - Setup WNS (ps), failing
     - Hold failing
     - Worst clock sink slew (ps)
     - Port skew (ps)
   * - r17, released
     - 283, 2,401
     - 810.9
     - 344.0 / 367.7 / 438.4
     - 93.6 / 140.7
     - -79.9, 1,632
     - 2,188
     - 128.1
     - -20.9, met
   * - r17, cluster 32 within 20 um
     - 463, 2,668
     - 990.6
     - 345.1 / 377.1 / 419.8
     - 88.9 / 95.9
     - -182.2, 1,898
     - 2,159
     - 60.5
     - -25.5, met
   * - r17, gate leaves, 24 within 20 um
     - 595, 1,504
     - 413.2
     - 264.8 / 323.2 / 392.3
     - 44.1 / 55.9
     - -154.8, 1,495
     - 2,079
     - 96.0
     - +61.5, missed
   * - r17, gate leaves, 16 within 15 um
     - 784, 1,900
     - 540.6
     - 267.9 / 322.4 / 380.4
     - 39.6 / 47.9
     - -168.4, 1,795
     - 2,030
     - 69.4 (84.8 at a dummy load)
     - +52.1, missed
   * - t870, released
     - 283, 2,397
     - 811.3
     - 340.7 / 375.4 / 456.8
     - 93.6 / 151.0
     - -110.0, 2,201
     - 2,217
     - 135.2
     - -32.4, missed
   * - t870, gate leaves, 16 within 15 um
     - 795, 1,912
     - 520.8
     - 268.6 / 318.1 / 344.7
     - 40.6 / 50.0
     - -193.7, 1,874
     - 2,028
     - 78.4
     - -16.0, met

With the gates as leaf drivers, the gated and the free registers come out
within 10 to 16 ps of each other on average (r17: 324.1 against 312.3 ps),
the gate lead falls from 94 to about 40 ps, the insertion delay by 45 ps and
the buffer and gate area by a third. The slew column is the worst clock pin of a register, gate or SRAM
(``report_clock_slew_worst``). The released tree's 128 ps at this point is
on a drain register that the later stages repair, and the released stage's
own slew repair read 60.5 ps before the constraints were read again.

Worst setup slack before repair is worse for every split with more copies,
and it grows with the copy count (216 copies: -79.9 ps, 396: -182.2 ps,
717: -168.4 ps, 987 copies in a trial with clusters of 12: -219.5 ps). The
worst path is the same in all of them, ``u_east_wing.fresh_valid`` to a
bank's ``command_address``, with launch and capture clocks within 8 ps of
each other, so the loss is in the data path: every copy adds a load to a
gate enable net that the placement stage buffered for the released copies.
The repair after the tree would buffer these nets, which was not run.

Where a gate lands on a branch net that the slew repair splits
(``clock_slew_buffer_1`` and ``_2`` in the east wing's banks 0 and 1), the
gate sits one level lower and its registers come out about 50 ps late. On
r17's placement that put the read registers of east bank 0 at +52.1 ps from
the mean, over the port skew bound. The gates that share a branch net with
others see 69 to 96 ps at their clock pins after the repair's passes, over
the 62 ps target.

A trial that let at most three gates take the place of leaf buffers on one
branch net, and left the rest on their leaf nets, brought the worst clock pin
to 62.1 ps on r17's placement and 68.3 ps on t870's, but the gates left on
leaf nets came out late, and port skew missed on both (+42.4 and +42.2 ps at
SS). It was not kept.

Not run
-------

* The full tree stage with setup and hold repair, global route and any later
  stage, for either variant. No figure here comes from routed or extracted
  parasitics except the released tree's.
* The typical corner for the variants, and ``signoff`` on any database.
* A balance step that moves a late gate up one level, or a stronger driver
  for the branch nets that feed several gates. Either would address the two
  misses above.
* Fewer enable loads, for example one enable buffer for the copies of each
  gate, before comparing setup.
