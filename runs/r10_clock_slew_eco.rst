ECO with a tighter clock slew limit (not adopted)
=================================================

Run r10 repeated run r09's ECO and everything after it on r09's routed
database (``5_2_route.odb``, copied into a fresh clone at commit b1de328),
with the clock repair's limit lowered from 80 to 62 ps at the slow corner.
r09's sign-off had read 68.5 ps at the typical corner on 5 clock pins
(limit 60), about 0.9 of the 75.5 ps that its ECO had left at the slow
corner. It was run with ``make -o build/flow/5_2_route.odb
build/flow/6_final.gds``.

The ECO repaired setup (21 endpoints) and hold as in r09, then the clock
repair stepped up 8 clock drivers and added 3 clock buffers, the worst clock
sink falling from 75.5 to 61.3 ps at the slow corner::

    clock slew: pass 0, worst sink slew 75.5 ps, 7 drivers resized
    clock slew: clock_slew_buffer_3 drives 3 slow sinks of clkbuf_leaf_197_clk_regs at (32.0, 85.3)
    clock slew: pass 1, worst sink slew 67.0 ps, 1 drivers resized
    clock slew: pass 2, worst sink slew 61.3 ps, 0 drivers resized
    eco: 254 cells new or resized, 0 removed, 530 nets changed

The whole detailed route ended with 0 violations. On the final database
(OpenRCX, the platform's rules) setup stayed met at +5.5 ps, but hold missed
by up to 9.5 ps at the fast corner, at 4 registers fed by the clock branches
that the repair had changed::

    -9.5  u_writeback_input.tap_history[0]/QN  u_west_wing.g_bank[2].command_write/SI
    -7.0  u_east_wing.drain_place_stage[5]/QN  east_drain_place[1]/D
    -5.8  u_east_wing.drain_place_stage[4]/QN  east_drain_place[0]/D
    -4.7  u_east_wing.drain_word_stage[5]/QN   east_drain_word[1]/D

Diagnosis: the clock repair runs after the hold repair (its database edits
stop a later repair with EST-0104), so a clock branch that it speeds up or
slows down is never repaired for hold. The limit went back to 80 ps (commit
443af81), so that the committed flow is the one that made run r09's recorded
figures. The next step is to run the clock repair first and give the timing
repairs fresh parasitics for the nets that it changed.

Sign-off on this database, ``--only clocks,slack`` (with r09's pending
list): clock slew now passes at every clock pin, the only clocks item that
failed being the stale slew row; port skew passes. Slack fails on hold
only: -9.5 ps at FF (4 of 21,161 endpoints) and -4.1 ps at TT (1), in both
modes; setup +5.5 ps at SS. The lowered limit therefore closes clock slew,
and what it costs in hold is the ordering fault above.
