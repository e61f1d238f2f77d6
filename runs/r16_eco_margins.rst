Run r16: the ECO with a hold margin and a slew repair on extracted parasitics
=============================================================================

Run r16 takes run r15's routed database (``5_2_route.odb``, with every
earlier stage output copied from r15's build folder) through the ECO stage
of commit d1353da and on to sign-off, to treat the two misses of r15's
sign-off at their causes:

* hold at FF (-1.05 ps on one scan path): the ECO's hold repair now runs to
  an 8 ps margin, where it ran to 4 ps (commit b908604, design review F9);
* signal slew (24 pins over 320 ps on one scan enable net): the ECO now runs
  ``repair_design`` on the extracted parasitics, to 10% inside the slew and
  capacitance limits (commit d1353da, design review F8).

The clone's ``make signoff HANDOFF_RUN=r16 SIGNOFF_ARGS=--record`` found the
inputs of every stage through the detailed route unchanged (their SHA-256
against the copied ``.inputs`` files) and reran the ECO and what follows.
Four threads for every stage, 12 for the detailed routes.

Stage figures
-------------

Setup at the slow corner, hold at the fast corner, from each stage's report
in ``build/flow/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Notes
   * - ECO
     - 1,506
     - 5.5 in the setup repair's last line (its 5 ps margin included)
     - 8.0 in the hold repair's last line (its 8 ps margin included)
     - 58,649 after its route (443 new or resized)
     - 17 slew misses to 0 on the extracted parasitics (25 buffers in 15 nets, 1 cell resized); 15 cells
       resized for setup; 412 hold endpoints under the margin, 402 hold buffers; worst clock sink slew
       57.0 ps; 907 nets changed
   * - ECO route, whole design from the guides
     - 6,216 (30.6 GB)
     - -27.4
     - +0.2
     - 58,649
     - 0 violations after 5 passes (16,743 after the first); worst clock sink slew 57.1 ps at SS. The
       worst setup path is now the input ``refill_tlast`` to ``u_refill_path.ready``, then the east
       wing's grant path at -23.4 ps
   * - Vt swap
     - 190 (one thread)
     - +2.2
     - +0.2
     - 58,649
     - 66 LVT cells to SLVT in 11 rounds on 4 paths
   * - Final
     - 389
     - +2.2
     - +0.2
     - 58,649
     - the same scan path as in r15 holds the worst hold slack:
       ``u_drain_path.g_narrow[3].u_west_narrow.sign`` to ``exponent[6]``; the next is +7.3 ps

The 8 ps hold margin lifted every hold path but one above 7 ps after the
route. The one left, at +0.2 ps, is the path that missed in r15. Its
capture register hangs on ``clock_slew_buffer_2``, the buffer from which the
ECO moved a register 125 um away (design review F7), and the ECO times that
clock net on its extracted wire from before the move. Whether that stale
wire is why the ECO saw this path with more slack than the route left has
not been checked: the ECO's own slack on this path was not printed.

