ECO with the clock repair first (trial, not adopted)
====================================================

Run r11 tried the reordered ECO of commit b0a3f0e on run r09's routed
database (``5_2_route.odb``, copied into a clone at commit b0ef614 that
carried ``flow/eco.tcl`` and ``flow/clock.tcl`` as b0a3f0e has them), as run
r10 had done with the old order. ``flow/eco.tcl`` now repairs the clock
first, at a limit of 62 ps at the slow corner, then setup, the SRAM hold
margin and hold, and reports the worst clock sink last. It was run with ``make -o
build/flow/5_2_route.odb build/flow/6_final.gds``. The synthesis of the same
commit was not in this database: r11 judges the repair order alone.

Figures read off the ECO log while it ran (the log itself went with the
machine, see below):

* clock repair: 7 drivers resized and 3 clock buffers added; the worst clock
  sink fell from 75.5 to 61.3 ps at the slow corner;
* setup: -3.4 ps before the repair, +5.0 ps after it (14 cells resized);
* hold: -10.9 ps before the repair, +4.0 ps after it (224 buffers);
* 246 cells new or resized, 513 nets changed; the stage took 475 s.

After the clock repair's database edits the setup and hold repairs warned
EST-0027 ("no estimated parasitics. Using wire load models"): the nets
that the clock repair had changed were timed without extracted parasitics,
although the repairs started from the extracted figures of the rest. This is
a weakness of the ordering still, and the reason the figures above are not
sign-off figures.

The whole detailed route of the repaired design ended with 0 violations in
2,730 s at a peak of 27.5 GB; the final stage and the GDS completed. A
sign-off run ``--only clocks,slack`` on the final database was started, but
the machine was replaced before it ended, and with it the build folder. No
sign-off figure exists for r11.

Decision: the order of commit b0a3f0e stays, since hold and setup both
closed after the clock repair in the ECO's own timing, which the old order
(run r10) could not do. Its sign-off figures come from the full run r12,
which runs the same ECO on the new synthesis.
