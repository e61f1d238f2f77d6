Reference model against the RTL, cycle by cycle
================================================

Before this run the reference model and the RTL agreed on every bundle's
data and drain beat, but not on timing. Drain beats differed by 1 to 8
cycles, the RTL took a refill plane one cycle later than the model, and in
some sweeps the span from the first to the last tile differed by 1 to 15
cycles. The bench therefore held only five sweeps to the model, with figures
typed in by hand.

Method
------

A trace build of the bench (kept in ``build/``, not in the repository)
printed, for every core cycle of a sweep, the central arbiter's tap grant,
write-back grants and refusals, refill and drain word grants, the loads of
both stream heads, and the refill and drain transfers at the pins. A copy of
the model printed the same events. The two traces were aligned on the first
refill beat and compared cycle by cycle. The first sweep was the one with
the largest known difference::

    sweep ROWS 16, STEPS 4, STRIDE 0, OFFSET 0, ROUND_TRIP 8, TILES 6
    span rtl 1044 model 1059
          45  rtl R0001 WB WB                    model R0001 WB WB rin
          46  rtl Fw T rin                       model Fw T

Each difference was followed to the line of the model and the RTL that made
it, the model was changed, and the traces were compared again.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Rule
     - Model before
     - RTL
     - Specified now
   * - ``refill_tready`` for plane ``m`` from 2 on
     - from the cycle after the grant of tile ``m - 2``'s first bundle
     - from the second cycle after it, since the count of started tiles is a register
     - the RTL's (plan, issue rules; interface, refill)
   * - A refill beat that moves into the wings in cycle ``t``
     - its place is offered again in ``t + 1``
     - in ``t + 2``, since ``refill_tready`` is registered from the count at the start of ``t``
     - the RTL's (plan, pipeline)
   * - Drain word written into its FIFO place
     - end of G+5
     - end of G+6
     - G+6, which the plan's pipeline table already gave, so the model was wrong
   * - Drain beat into the two-beat output stage
     - when the stage has room after this cycle's send
     - only when the stage held at most one beat at the start of the cycle
     - the RTL's (plan, pipeline)

To see what each rule did on its own, each old rule was put back alone and
150 random sweeps with 10 banks were compared again, with ``drain_tready``
high or toggling:

.. list-table::
   :header-rows: 1

   * - Old rule put back
     - Sweeps whose traces differ
     - Sweeps whose span differs
   * - refill plane gate
     - 87
     - 4 (1 to 3 cycles); the 1,059-cycle sweep above
   * - refill place offered again
     - 75 (refill transfers only)
     - 0
   * - drain word delay
     - 142
     - 13 (-128 to +8 cycles, through tiles that wait on a drain)
   * - output stage room
     - 0
     - 0

No case was found in which the RTL breaks a rule that the plan or the
architecture states, so the RTL was not changed.

After the changes the traces agreed in every cycle on 1,050 random sweeps
with 10 banks (``ROWS`` 1 to 16, ``STEPS`` 1 to 4, every ``STRIDE`` and
``OFFSET``, round trips 4 to 24, 1 to 8 tiles, ``drain_tready`` high or
toggling) and on 300 with an 8-bank build of the RTL. Refill with gaps and
drain patterns other than these were not traced. The 8-bank stride table
changed at round trips 7 and 17 (now 4, 0 and 5, 7). The 10-bank table and
the reset skews did not.

Bench
-----

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Sweeps held to the model
     - 5
     - 199 of 285
   * - Figures per sweep
     - span of tiles 0 to the last, or of tiles 4 to 12
     - span, sum over the bundles, last drain beat and sum over the drain beats, from the first bundle; first bundle and sum over the refill beats, from the first refill beat
   * - Source of the figures
     - typed into the bench
     - ``tb/window_buffer_model_figures.sv``, written by ``make model``

The sweeps that hold ``drain_tready`` low while a test works the ring now
release it at a fixed cycle that the model repeats, and the drain stall,
scrambled-ready and refill-gap sweeps follow fixed plans. The 86 sweeps
that are not compared are 81 stopped by a core reset, two with random
refill gaps, two with a bad packet after plane 0 and one with an off-slot
write-back. The model has none of these.

To see that the bench tells the four rules apart, each old rule was put
back into the model alone and the figures of the 103 bench sweeps with 10
banks were computed again. The old refill room rule changed 21 sweeps (the
refill beat sum in each, the span in one), the old drain word delay 39 and
the old output stage rule 5. The old plane gate failed the model's own check
of the gate in 20 sweeps, and the bench checks the same gate at the ports.

``make bench`` passed (``PASS bench 15 of 15 items passed``). A figure
changed by one cycle in the generated file made it fail, and the file was
restored::

    FAIL  bench        14 of 15 items passed, 38 s
            fail run/test=workload: BENCH FAIL: sweep 4, last drain beat: 2093 cycles, the model 2094

``make bench-model-selftest`` shows the same with every span one cycle
long. A build of the bench with ``BANKS`` 8 in its package and in the
design (kept in ``build/``) passed all 11 runs with the same counts, which
checks the 8-bank entries of the figures file. In a fresh clone, ``make
model`` wrote the generated files unchanged and ``make bench`` passed. ``signoff run --only lock,design,bench,coverage,mutants`` passed with
100% of lines and branches and every drawn mutant caught (30 of 30 and 20
of 20).

Not checked
-----------

The trace build reaches inside the design, which the bench may not, so it
stays outside the repository. The project's own mutation probe of 134
mutants was not run again.
