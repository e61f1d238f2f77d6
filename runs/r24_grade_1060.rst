Run r24: the 1.06 GHz grade on the release 1.1 flow
===================================================

Run r24 builds the 1.06 GHz grade from a fresh clone of commit 3be870a with
an empty ``build/``, beside run r23, which builds the 1.15 GHz grade from
the same commit::

    make signoff HANDOFF_RUN=r24

Since release 1.0 the RTL holds the request overlaps in registers and opens
the refill skid gate on the ready register (``doc/plan.rst``), the flow
estimates signal wires at the calibrated 43.2 ohm/um (run r19), the global
route stage moves far clock sinks before the detailed route (run r20), and
the ECO repairs slew to 20% inside the limit. Four threads for every stage,
12 for the detailed routes and one for the Vt swap. The two runs shared the
machine, and their detailed routes took turns on one lock
(``OPENROAD_ROUTE`` given on the command line with ``flock``), because each
needs about 29 GB. A route's time below therefore includes no wait, but the
other run's stages ran beside it.

A first start of this run at commit 869cb6b, without the skid gate change,
was stopped in its global route stage when that change came in.

Stage figures
-------------

Setup at SS, hold at FF, from each stage's report in ``build/flow/``. The
right-hand column gives run r17's figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - SLVT
     - r17
   * - Synthesis
     - 45
     -
     -
     - 48,570 (Yosys's count)
     -
     - 47,349, 47 s
   * - Placement
     - 128
     - +5.0 (154 endpoints from -67.0 before repair)
     - -14.5
     - 50,408
     - 0.0%
     - +2.0, 213 s
   * - Tree
     - 265
     - +1.3 (1,209 endpoints from -76.9 before repair)
     - +3.9
     - 57,921
     - 0.2%
     - +2.5, 2,277 s
   * - Global route
     - 851
     - +8.3 (1,146 endpoints from -48.6 before repair)
     - -53.5 after the far sink move (+5.0 before it)
     - 58,054
     - 0.9%
     - -3.2, 3,997 s
   * - Detailed route
     - 3,540
     - +3.5 (extracted)
     - -53.2
     - 58,054
     -
     - 2,977 s
   * - ECO
     - 523
     - 
     - 233 hold buffers, 17 slew misses to 0
     -
     -
     - 570 s
