Run r22: the next limiting classes at 870 ps
============================================

The first start of run r23 built the 1.15 GHz grade at commit 869cb6b, which
holds the request overlaps in registers, and was stopped after global route
when the skid gate change came in. This run classes that start's worst setup
endpoints after placement and after the tree stage, changes the RTL for the
worst class (commit cd64a37), and takes the change through the same place
and tree stages. Nothing was routed. The change was then taken out of the
RTL again, since runs r23 and r24 had started without it, so it is not in
the release RTL.

Every class table comes from ``scripts/path_classes.tcl`` in OpenROAD with
four threads, on copies of the databases, with the grade's flow constraints,
``apply_design_settings`` and placement parasitics at the slow corner. On a
tree database the clocks are propagated and the constraints are read again
once the wires are estimated. With ``CLASS_UNREPAIRED=1`` the script takes a
global placement through slew repair and legalization, where the place stage
starts its setup repair. On r23's global placement that gives -94.9 ps,
-40.2 ns and 1,623 failing endpoints, as r23's ``place.log`` reports::

    export FLOW_HOME=/opt/orfs/flow FLOW_SDC=constraints/window_buffer_1150_flow.sdc
    CLASS_DB=build/flow_1150/3_1_place_gp.odb CLASS_UNREPAIRED=1 CLASS_OUT=build/classes/place \
      openroad -no_init -no_splash -exit -threads 4 scripts/path_classes.tcl
    CLASS_DB=build/flow_1150/4_cts.odb CLASS_TREE=1 CLASS_OUT=build/classes/cts \
      openroad -no_init -no_splash -exit -threads 4 scripts/path_classes.tcl

A class is a start and end register group, with bits, banks and the two
wings folded together. Cells counts every cell after the launch register,
buffers included. The tree is the buffer run on the path whose root net has
the most loads below it: its buffer levels, its loads that are not buffers,
and its delay on the path. Skew is the launch clock's network delay less the
capture clock's, so a positive figure takes slack away. For a port it is the
reference pin's arrival less that of the capture pin.

Classes of run r23
------------------

Placement before the setup repair, worst 200 endpoints. Every one starts at
``refill_aged``, 107 in the wings' arbiter copies and 93 in the central copy.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Cells
     - Tree (levels, loads, ps)
     - Cause
   * - wing ``refill_aged`` to ``drain_on_tap``
     - 4
     - -94.9
     - 25
     - 1, 52, 99
     - grant chain depth
   * - wing ``refill_aged`` to ``command_data``
     - 4
     - -78.7
     - 18 to 21
     - 4, 422, 85 to 196
     - fresh grant fan-out
   * - wing ``refill_aged`` to ``command_address`` and ``command_enable``
     - 19
     - -78.4
     - 22 to 26
     - 1 to 2, 10, 26 to 57
     - grant chain depth
   * - wing ``refill_aged`` to ``drain_bank_word`` and ``drain_bank_address``
     - 41
     - -76.0
     - 25 to 28
     - 2, 81 to 122, 98 to 123
     - drain load fan-out
   * - central ``refill_aged`` to ``beat_data``
     - 92
     - -73.4
     - 25 to 27
     - 3 to 5, 303 to 314, 159 to 170
     - refill load fan-out
   * - wing ``refill_aged`` to the drain overlaps, masks and head state
     - 39
     - -67.4
     - 25 to 28
     - 1 to 2, 52 to 122, 44 to 94
     - grant chain depth
   * - central ``refill_aged`` to ``head_gate_open``
     - 1
     - -55.9
     - 27
     - 5, 314, 76
     - refill load fan-out

After the repair the stage ends at +1.5 ps. Its worst 200 endpoints then
start at ``refill_aged`` (179), ``refill_pending`` (16) and ``beat_row`` (5).
The repair resized 134 cells (113 Vt swaps).

Tree stage (``4_cts.odb``, after its repair), worst 200 endpoints. The
session reads -16.2 ps where the stage report reads -12.9 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Cells
     - Skew (ps)
     - Tree (levels, loads, ps)
     - Cause
   * - ``refill_tvalid`` to the refill skid gate enables
     - 8
     - -16.2
     - 2
     - 123 to 159
     - 1, 4, 40
     - gate clock lead
   * - wing ``refill_aged`` to ``command_address``
     - 10
     - +0.9
     - 23 to 27
     - 50 to 63
     - 1, 10, 18
     - depth and skew
   * - ``drain_tready`` to the drain output and spare gate enables
     - 6
     - +1.6
     - 3
     - 136 to 137
     - 1, 4, 33
     - gate clock lead
   * - central ``refill_aged`` to ``beat_data`` and the drain generator
     - 70
     - +2.0
     - 25 to 29
     - 37 to 71
     - 4 to 5, 228 to 314, 28 to 176
     - fan-out and skew
   * - wing ``refill_aged`` and ``refill_pending`` to the wings' request registers and write data
     - 76
     - +3.4
     - 20 to 27
     - 47 to 75
     - 2 to 5, 50 to 499, 34 to 206
     - fan-out and skew
   * - ``beat_row`` to the overlap and refill request registers
     - 27
     - +5.0
     - 20 to 25
     - 56 to 80
     - 6, 310, 67
     - depth and skew
   * - ``scan_enable`` to the wings' slot gates
     - 2
     - +6.0
     - 7
     - 131 to 135
     - 7, 10,372, 612
     - gate clock lead

The last of the 200 starts at ``refill_tlast`` (+8.3 ps).

The arbiter classes are RTL classes. Before the repair they are 18 to 28
cells of grant logic in series, from the aged grants through the tap and
fresh grants to the head loads, and where a load or the fresh grant selects
data, a buffer tree of 81 to 422 loads adds 76 to 196 ps. After the tree is
built the arbiter registers are also clocked 37 to 80 ps after the registers
that capture, which is a tree cause on top of the RTL one. The port classes
into clock gate enables are tree classes: two or three cells, and the gate's
clock arrives 123 to 159 ps before the mean register arrival that the port
budget counts from.

Change
------

The worst RTL class started at ``refill_aged``. The aged refill and drain
grants are now registers loaded with next cycle's grants (commit cd64a37;
the plan, section "Aged grants in registers"). The bench, coverage and
mutants pass unchanged (``signoff run signoff/window_buffer_1150.toml
--only lock,design,bench,coverage,mutants``), and the 1.06 GHz
configuration's lock, design and bench pass too. Synthesis at 870 ps went
from 48,482 to 49,399 cells and from 10,077 to 10,101 flops.

Results
-------

The same flow placed and built the tree for both, each from its own
synthesis. Figures of the place stage come from its log and report, those of
the tree stage from ``cts.log`` and ``cts.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run r23
     - Aged grants in registers
   * - Place
     - Worst slack before the setup repair
     - -94.9 ps
     - -33.2 ps
   * - Place
     - Failing endpoints, total negative slack before the repair
     - 1,623, -40.2 ns
     - 79, -0.57 ns
   * - Place
     - Cells resized by the repair (Vt swaps), buffers added
     - 134 (113), 4
     - 11 (11), 0
   * - Place
     - Worst slack after the repair
     - +1.5 ps
     - +0.4 ps
   * - Tree
     - Worst slack before the setup repair, at
     - -169.2 ps, skid gate enable
     - -118.3 ps, ``commit_config[60]`` scan enable
   * - Tree
     - Failing endpoints before the repair
     - 1,608
     - 1,299
   * - Tree
     - Cells resized by the repair (Vt swaps)
     - 414 (352)
     - 204 (150)
   * - Tree
     - Setup WNS and TNS after the stage
     - -12.9 ps, -12.9 ps
     - -1.8 ps, -3.2 ps
   * - Tree
     - Hold WNS after the stage, hold buffers
     - -10.5 ps, 4,921
     - +2.5 ps, 4,780
   * - Tree
     - Cells, SLVT cells
     - 58,987, 429
     - 58,675, 137

Classes of the change before the place stage's setup repair, worst 200
endpoints:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Cells
     - Tree (levels, loads, ps)
   * - ``beat_row`` to the overlap and refill request registers
     - 57
     - -33.2
     - 19 to 23
     - 4, 241, 34
   * - central ``refill_aged_grant`` to ``beat_data``
     - 58
     - -11.8
     - 22 to 23
     - 3 to 4, 175 to 309, 121 to 159
   * - wing ``refill_aged_grant`` to the wings' refill registers and ``command_enable``
     - 85
     - -9.6
     - 19 to 22
     - 2 to 4, 9 to 478, 62 to 236

The grant chain lost about 60 ps, and the head loads' fan-out is now the
larger part of its paths. The worst class is now ``beat_row``, which maps
the refill head's row to its word masks in the cycle in which the overlaps
need them: logic depth, with a tree of only 34 ps. At the tree stage the
change reads -1.8 ps at ``refill_aged`` to ``command_address`` (20 cells,
78 ps of skew), where ``refill_aged`` still gates the young refill words.

Not run or not settled
----------------------

Global route, detailed route and sign-off were not run on the change, and
neither was the 1.06 GHz grade's flow. Each stage ran once, from one
placement, so the tree stage figures mix the change with a different
placement and tree. In particular, its worst endpoint before repair moved
from a port into a clock gate to a scan enable path, which the change does
not touch. The bench reaches the aged grants mainly in its drain run, and
none of the 50 mutants drawn at the default seed falls in the new logic. A
second draw (``signoff run signoff/window_buffer_1150.toml --only mutants
--seed 2``) passed at 29 of 30 and 18 of 20, also with none in the new
logic. Its three survivors lie outside the change, in ``core_handshake``
(``commit_pending`` and ``status_request``) and in the write-back address
generator's ``position_valid``. That draw was not run on the commit before
the change, so whether they survive there too is not known. The
SRAM timing rests on its typical-only model, so every slack here is an
estimate.
