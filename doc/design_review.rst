Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below came with a
failing case worked through the plan, and the plan was changed for each. A
second reading of the revised plan added the cases R1 to R4. The runs after
the RTL freeze (r12 to r29) and their records added F1 to F12, reading
release 1.2 against the interface and the requirements added F13 to F15,
reading release 1.3 the same way added F16 and F17, and comparing
the reference model with the RTL cycle by cycle added M1. Reading release
1.0 for the 1.15 GHz grade added G1 to G5. The last column names the bench
run or flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A write-back's two banks meet a tap bundle's four in 5 of 8 relative positions, and where they meet depends on the lane round trip. The same stride gave 128 cycles at one round trip and 188 at another.
     - high
     - The round trip is a register, the skews (``STRIDE``, ``OFFSET``) are chosen per round trip by the reference model, and a write-back may wait one cycle.
     - Model stride table; bench ``workload`` (FIGURE tile_cycles)
   * - O2
     - The write-back's grant cycle was also its transport across the block to three arbiter copies.
     - high
     - Transport register in each wing at W+1, grant at W+2 (W+3 after a wait).
     - Placed timing of the transport and grant paths; bench ``workload`` (writeback_latency_cycles)
   * - O3
     - Drain words granted out of order fill the drain FIFO with younger beats while the head beat waits for a starved bank.
     - medium
     - A FIFO place is reserved for a whole beat, in beat order, before any of its words is granted.
     - Bench ``drain`` (a skew pair where drain words get their bank only by ageing, bundle timing held to the model's; ready low for 2,000 cycles)
   * - O4
     - A ring read crossing to the core cannot answer within one ring cycle of pass-through.
     - medium
     - Configuration registers and a copy of the status live in the ring domain.
     - Bench ``registers`` (every register read in back-to-back frames)
   * - O5
     - Bundles that start at banks 5, 6 or 7 come out with their words scrambled when wings emit in bank order.
     - medium
     - Wing outputs by slot, rotation select per slot, interleave by the parity of the first bank.
     - Bench ``wrap`` (every start bank)
   * - L1
     - A core reset during the commit handshake repeats the commit on default configuration while the ring reports success.
     - high
     - Configuration travels whole in a transfer register without reset, a pending commit is taken after the reset, status has a sticky core-reset bit, neither side starts a handshake before seeing the other side low.
     - Bench ``core_handshake`` (resets of 3, 12 and 40 cycles at each handshake phase), ``ring_reset``
   * - L2
     - With ``drain_tready`` only into a register, every beat is sent twice or a beat is withdrawn.
     - high
     - Two-beat output stage whose load enables ``drain_tready`` drives directly.
     - Bench ``drain`` (ready high, toggling, low for 2,000 cycles)
   * - L3
     - On a core reset alone ``refill_tready`` stays high in the first reset cycle, later planes are misaligned, ``refill_tlast`` is unread and a drain packet is cut without notice.
     - high
     - ``refill_tready`` gated by the synchronous reset, ``refill_tlast`` checked against the plane length with a framing error and realignment, ``DRAIN_CUT`` in the status.
     - Bench ``core_reset``, ``refill``
   * - L4
     - Register writes reach the sequencer mid-tile (an equality end test never matches, a stride change remaps written words, a stride of 12 wraps with 10 banks).
     - medium
     - Snapshot taken at sweep start, end tests by comparison, a skew of ``BANKS`` or more refused.
     - Bench ``registers`` (writes while a sweep runs, out-of-range values)
   * - L5
     - Clock gates in front of control state keep random pointers through a synchronous reset, and the arbiter copies disagree for good.
     - medium
     - Control state is never gated, a gate in front of a register with a reset is opened by the reset, an assertion checks that the arbiter copies agree.
     - Bench ``random_start``; signoff gatesim
   * - B1
     - Interleaved bumps on a 50 um grid give each rail one bump per 5,000 um2, so the SRAM wings would drop about 5.6%.
     - high
     - Each rail's bumps 50 um apart with the grids offset by 25 um, several source points under a 16 um pad, M8 and M9 over the SRAM columns.
     - IR drop run at floorplan; signoff ir
   * - B2
     - The floorplan held only for 8 banks and about 6,600 um2 of cells.
     - high
     - Core at least 176 um tall, banks 8 and 9 at the north edge with 10 banks, the floorplan redrawn from the trial synthesis.
     - Trial synthesis record; floorplan check script
   * - B3
     - Registers behind clock gates whose test enable is held at 1 pass no edge in the flow's timer, so shift-mode hold is never repaired.
     - medium
     - The flow's constraints leave ``scan_enable`` free; only sign-off's shift mode holds it at 1.
     - signoff timing in shift mode; ``--early`` in both modes in CI
   * - R1
     - A second commit loads the transfer register under a live request, so the core copies a mixture of two configurations or loses one.
     - high
     - A write to ``CONTROL`` while the request or the synchronized acknowledge is high is refused, with ``COMMIT_BUSY`` and ``REFUSED`` in ``RING_STATUS``.
     - Bench ``registers`` (a second commit refused with ``REFUSED`` and ``COMMIT_BUSY``; the pending sweep runs with the first commit's values)
   * - R2
     - A ring reset that ends inside a frame makes payload bytes look like a hop count, and the tail is forwarded as a new frame.
     - high
     - ``ring_in_frame`` is sampled in a flop without reset, and the node decodes and forwards nothing until it has seen the frame signal low.
     - Bench ``ring_reset`` (four resets ending inside a 14-byte frame; no tail byte passed on, no tail write taken)
   * - R3
     - After a core reset the rest of a cut refill packet is stored as the new tile's first beats, and bundles read them before ``refill_tlast`` shows the error.
     - high
     - Bundles read a plane only once it is complete with a matching ``refill_tlast``, and after a short packet the next packet refills the same plane. The rest of a packet cut by a core reset is discarded by the next sweep (F14).
     - Bench ``core_reset`` (3-cycle reset in mid-refill; the rest of the cut packet discarded without ``FRAME_ERROR``, plane 0 from the next packet; in every run no level-1 bundle before its plane is complete)
   * - R4
     - A short core reset lets the core reload its status transfer register while the ring copies it.
     - medium
     - After a core reset the status request stays low and the transfer register unchanged for 64 core cycles, then the core waits for the acknowledge to be low.
     - Bench ``core_handshake`` (64 resets of 3 cycles at offsets 0 to 63; every ``STATUS`` read equals a value the core had)
   * - F1
     - Registers held bits that never change. In run r13 the D pins of 208 ``beat_data`` flops (the low fraction bits of widened binary16 points) hung on one TIELO cell with 0.61 ns of slew against 0.32 ns, and in runs r12 and r13 the rtl check stopped on the constant tile column bits listed under ``[[retimed]]``.
     - medium
     - Refill registers hold 19 bits a point and the wings put the zeros back. Tile columns hold their upper three bits and the lag start its upper seven. The synthesis ``keep`` and the ``[[retimed]]`` entry were removed.
     - ``make check-constant-flops`` on ``make synth`` (208 flops on the freeze netlist, none after), ``make check-constant-flops-selftest``, ``make bench``; sign-off's rtl check on a tree database of the new RTL (pass). Run r14 for the slew
   * - F2
     - The enables of the refill head gate and the wings' tap, refill and drain request gates waited for same-cycle grants, while the gates see the clock 140 to 200 ps early. In run r12 setup repair started from -118.8 ps at the head gate's enable and added 5,266 hold buffers.
     - medium
     - Each of the four gates takes its enable from a register set a cycle earlier, true whenever a load can happen. The registers behind it load only on the exact load, and an assertion checks that no load comes while the enable is low.
     - ``make bench`` with the new assertions, CI's sign-off function run (bench, coverage, mutants), ``make four-state-rtl four-state-synth``. After the tree of the trial before run r14 the head gate's enable had +475 ps of setup slack, but the grant now reaches the refill slot registers' hold multiplexers, the new limiting path at global route
   * - F3
     - One of 1,337 port registers (``u_writeback_input.data[204]``) hung on an upper level of its gate's tree, beside 11 clock buffers, and was clocked 60.6 ps ahead of the mean at SS against the 47.15 ps port skew limit (runs r12 and r13).
     - medium
     - After the tree is built, every register on a net that also drives clock buffers moves to the nearest leaf net below it (``move_registers_to_leaves`` in ``flow/clock.tcl``).
     - ``make clock_report`` after run r14's tree (worst port register 21.6 ps from the mean at SS, 30 ps bound); sign-off's clocks check once r14 reaches it
   * - F4
     - A clock gate with a few hundred registers had a deep tree below it, so it saw the clock 140 to 200 ps ahead of its registers, and its enable's setup check lost that much (runs r12 and r13).
     - medium
     - Before the tree is built, each gate with more than 32 registers gets a copy beside every group of about 32 of them (``split_clock_gates`` in ``flow/clock.tcl``). The tree builder still puts two buffer levels below each copy.
     - Tree trial on one placement (the gates led their registers by 94 ps on average, against 116 ps with whole gates); ``report_gate_arrivals`` in run r14's tree stage (84 to 152 ps, 94 ps on average; 5,019 hold buffers against 5,266 in r12)
   * - F5
     - The flow had not run end to end since the Vt swap stage was added. The ECO routed the whole design again (an incremental route in the repair session had crashed in run r09), a clock buffer that its clock repair built had no parasitics (EST-0027), its rebuffering stopped with RSZ-0074 (run r12), and the Vt swap crashed on four threads (run r13).
     - medium
     - The ECO resizes clock drivers only. Rebuffering stays off in the ECO and the Vt swap stays on one thread, each with the tool's message in the README. Run r14's global route stage stopped with a segmentation fault in the global router's incremental update, and that stage now also resizes clock drivers only. Run r15's route of the changed nets stopped after 33 minutes with its cause lost in a block-buffered log, and a second try ran track assignment over the whole design; so the ECO route stage routes the whole design from the guides by default, and every stage's log goes through standard output, which is flushed line by line.
     - Run r15: global route, detailed route, ECO, whole ECO route, Vt swap, final, GDS, hand-off views and sign-off ran, the last five from ``make signoff`` (``SIGNOFF FAIL`` on hold and slew, F8 and F9). Run r17: one ``make signoff`` from a fresh clone of a0d565f with an empty ``build/`` ran every stage, the hand-off views, sign-off (``SIGNOFF PASS``, 28 checks) and the own checks (all pass)
   * - F6
     - The committed pictures were 480 pixels wide and showed neither the keep-out nor the clock tree.
     - low
     - ``make picture``, ``clock_picture``, ``congestion_picture`` and ``route_picture`` draw 2,000 pixels across, with the banks labelled and the keep-out outlined, and the clock tree with root buffers, clock buffers and gates marked.
     - First drawn from run r14 (placement, tree, and a global route of r14's tree database). The committed pictures ``runs/place.png``, ``place_full.png``, ``clock_tree.png``, ``congestion.png``, ``route.png`` and ``route_full.png`` now come from run r30 (release 1.2, 1.06 GHz), and ``runs/1150/`` from run r32 (release 1.2, 1.15 GHz)
   * - F7
     - A clock buffer that the tree stage's slew repair put at the centre of one driver's slow sinks drove 14 registers beside it and one 125 um away (run r15: 145.7 ps of sink slew at the slow corner on the global route estimate, with no stronger driver to help). The gate copy above it holds registers of two clusters of the drain path, since ``split_clock_gates`` cuts a gate's registers into groups of equal size.
     - medium
     - The ECO moves a register more than 40 um from its clock driver to the nearest buffer below the same gate or root within 25 um (``flow/eco_clock.tcl``). The cause in the tree stage, groups of equal size, is unchanged.
     - Run r15's ECO (9 registers moved); after the whole ECO route the worst clock sink slew read 59.7 ps at SS in the flow, and sign-off read 46.7 ps at TT (limit 60)
   * - F8
     - Signal slew broke the limit after routing on one scan enable net of 48 pins (run r15 sign-off: 24 pins over 320 ps at SS, worst 366.8 ps at a clock gate's test enable), since the flow repaired slew only on placement and global route estimates.
     - medium
     - The ECO runs ``repair_design`` on the extracted parasitics, to 10% inside the slew and capacitance limits (commit d1353da).
     - Run r16's ECO: 17 slew misses at its start to 0 (25 buffers, 1 cell resized); r16's and r17's sign-off find no pin over the slew limit
   * - F9
     - The whole route after the ECO moves slack by a few picoseconds, so a 4 ps hold margin left a scan path at -1.05 ps at FF in sign-off (run r15), and setup on the east wing's grant path lost 18.5 ps.
     - medium
     - The ECO repairs hold to an 8 ps margin (commit b908604); the Vt swap after the route takes setup back, as in r15 (21 cells, -13.5 to +5.0 ps).
     - Run r16's ECO (402 hold buffers); r16's sign-off reads hold +0.2 ps at FF on the same scan path, every other path above 7 ps, and setup +2.2 ps after the Vt swap of 66 cells. Run r17 repeats these figures. A probe on r17's databases traced the one thin path to the ECO's timing of the clock nets that ``move_far_clock_sinks`` changed on their extraction from before the move: the ECO saw +11.4 ps (launch clock 5.7 ps late on the stale far wire), the final database +0.2 ps. Not yet fixed (README, open work)
   * - F10
     - The flow timed ``scan_enable`` with a hold check at every flop's scan enable, which sign-off never signs, since it holds the enable constant in both modes. In run r23 the ECO's hold repair put a hold delay cell near the root of the enable's buffer tree (198 ps), the west wing's gate test enables missed setup by up to 122.2 ps, and the Vt swap stage stopped.
     - medium
     - The flow constraints carry no hold check from ``scan_enable`` (commit 6c3166d). Shift paths through the scan inputs keep theirs.
     - Run r23's record (the path and its cause); the ECO, its route and the Vt swap run again on r23's detailed route with the new constraints: no hold cell in the tree (``make check-scan-enable-tree``), setup +18.2 ps at SS and hold +6.9 ps at FF in the flow's extraction (r23's record). Not yet a whole run or a sign-off
   * - F11
     - The tree stage's clock slew repair put one buffer at the centre of all slow sinks of a branch net, wherever they stood. In run r27 (1.06 GHz) a copy of the west wing's drain gate also clocked four drain path registers about 110 um from its other registers, so their buffer stood 107 to 120 um from them, no later stage could mend it (the global route stage and the ECO only resize clock drivers or move a register to a buffer of its own gate within 25 um), and sign-off read 85.0 ps against 60 ps at TT on the four clock pins.
     - medium
     - ``buffer_slow_clock_sinks`` groups a net's slow sinks by place (a sink joins the first group whose first sink lies within 20 um) and gives each group its own buffer at its centre.
     - Run r27's sign-off (the miss) and record (the tree stage on r27's placement with the change: four buffers, 1 and 3 sinks beside the drain path registers; the global route stage's worst clock sink slew 69.9 ps at SS, where r27's read 133.2 ps). Release 1.1, commit feed2ff: run r29's tree stage built the same four buffers on the same placement, and its sign-off read the clock pin slew at 48.7 ps at TT (``SIGNOFF PASS``); run r28 (1.15 GHz) built no clock slew buffer and read 45.7 ps at TT (``SIGNOFF PASS``)
   * - F12
     - The tree builder balances all registers alike and knows nothing of the ports. In runs r27 and r29 (1.06 GHz) the port register ``last_sent`` hung on a leaf buffer at the far end of a ``BUFx24`` that drives 23 leaf buffers over 92 um beside the monitor keep-out; the tree stage read it 22.9 ps after the mean register arrival at SS, and the extracted route 30.2 and 31.2 ps, over the project's own 30 ps bound (sign-off's limit, 47.15 ps, passed).
     - low
     - Once the tree is timed, a port register of ``clk`` more than 15 ps from the mean moves to a leaf net of the same gate, or of the free-running tree, within 25 um whose registers see the clock near the mean (``balance_port_registers`` in ``flow/clock.tcl``, commit 21b35b7).
     - Tree stage on r29's placement (``last_sent`` moved from +22.3 ps; the worst port register then -20.2 ps at the tree stage); run r30's detailed route extraction (worst port register -18.1 ps at SS, ``drain_tdata[32]``). Run r30's sign-off (1.06 GHz, commit 21b35b7, ``SIGNOFF PASS``): port skew 17.4 ps at SS on ``drain_tdata[32]``, early, and ``make clock_report`` passes (17.4 and 11.6 ps at SS and FF). Run r31 (1.15 GHz, same commit) moved no register at its tree stage (worst +21.5 ps, no leaf of its gate within 25 um nearer the mean); on its final extraction the own script reads +27.0 ps at SS on ``u_refill_path.plane[2]``, which was within 15 ps at the tree stage, so the bound's room for routing is thin. Run r31's sign-off (1.15 GHz, ``SIGNOFF PASS``): port skew 27.0 ps at SS on that register, late, against 43.5 ps, and ``make clock_report`` passes (27.0 and 22.0 ps at SS and FF, bound 30). Run r32 (1.15 GHz, same commit, the same tree report; release 1.2): 22.4 ps at SS on the same register, and ``make clock_report`` passes (22.4 and 17.7 ps)
   * - F13
     - ``DRAIN_CUT`` was set by a core reset when no beat of a drain packet had been taken. The sequencer sampled ``output_valid | mid_packet``, and ``output_valid`` is also set for a beat that entered the output stage at the edge at which the reset arrived, or that was offered and not taken. With ROWS 4, STEPS 1, STRIDE 1, OFFSET 0, ROUND_TRIP 19 and 6 tiles, a reset 4 cycles after drain packet 2's ``drain_tlast`` read ``STATUS`` 0x0A, where 0x02 is right.
     - medium
     - The drain path reports a packet as begun from the transfer of a beat without ``drain_tlast`` to the transfer of the beat with it (``mid_packet``), as the interface's Drain section now defines it.
     - Bench ``reset_cuts`` (4-cycle resets stepped over every cycle from drain packet 2's last beat to two cycles into packet 3, and resets with a first drain beat offered, each with ``STATUS`` read exactly; it fails on commit 4e179a5 at drain_tlast + 4 cycles)
   * - F14
     - The rest of a refill packet cut by a core reset became plane 0 of the next sweep when it was ``ROWS`` beats long, since the framing restarted at every reset and sweep start. Sweep A of ROWS 14 cut after 11 beats, then commit B of ROWS 3: the 3 remaining beats were taken as B's plane 0 with no ``FRAME_ERROR``, and B's last plane stayed at the DMA, misframing the sweep after it too. A first beat offered and not taken at the reset had the same effect for a whole packet.
     - high
     - ``u_refill_path.packet_open`` records at the pins a packet with a beat taken and its last beat still to come, or with a beat offered during a core reset that stopped a sweep with a plane still to take (F16). A core reset alone leaves it as it is, and a sweep that starts with it set discards beats up to the next ``refill_tlast``. A core reset while the ring's reset is seen (through the new synchronizer ``u_ring_reset_sync``), as at power-up, clears it. The interface's Refill and Resets sections give the rule.
     - Bench ``reset_cuts`` (beat 11 of 14 offered at a one-cycle reset, then B of ROWS 3; a plane offered and not taken; the cut followed by a ring reset alone; a reset with no packet open; a reset of both domains; a sweep after power-up from a random state) and ``core_reset``; on commit 4e179a5 the three cut cases fail at bundle 0 with the stopped sweep's data. Crossings check: ``synchroniser/ring_reset``, 1 crossing
   * - F15
     - The monitor keep-out was centred one third of the core's width from the core's west edge (x 79.92 um) instead of one third of the block's width from its west edge (x 79.20 um), and the floorplan check computed its target the same way with a 0.5 um tolerance, so it could not see the 0.72 um offset.
     - medium
     - The floorplan places the blockage, the M1 to M4 obstructions and the cut rows at x 69.20 to 89.20 um, and ``scripts/check_floorplan.tcl`` takes its target from the die outline with a 0.01 um tolerance. The hand-off checks' constants follow.
     - ``make check-floorplan-selftest`` (the keep-out moved 0.72 um east fails ``keepout_place``); ``check_floorplan`` on runs r33 to r36
   * - F16
     - F14's repair opened a refill packet for any beat offered during a core reset before the ring's reset was seen. At power-up with the ring released first and the core held 2,000 more cycles, a DMA that offered plane 0 of a commit of ``ROWS`` 16 and ``TILES`` 2 during the core's reset had that plane discarded and plane 1 framed as plane 0, and ``refill_tready`` then waited for a third packet. A core reset of an idle core did the same to the next sweep's plane 0.
     - high
     - A beat offered during a core reset opens its packet only if the reset stopped a sweep that still had a plane to take (``stopped_owes``, read from the sequencer's ``sweep_preparing`` and ``sweep_running`` and the framing's plane count in the first reset cycle, cleared by the ring's reset seen in the core). After such a reset the DMA offers the next sweep's first beat only from the first cycle after the reset. The interface's Refill section gives the rule.
     - Bench ``reset_offers`` (the power-up above; an idle core's reset with plane 0 offered; a reset after both planes were taken; a DMA that first offers the stopped sweep's plane 1 in the fifth reset cycle; a reset of both domains that stops a sweep; a second reset in each of cycles 63 to 69 around a commit take in cycle 64; each with a DMA that sends every plane once) and ``reset_cuts`` (a stopped sweep's plane offered at the reset and discarded). On commit 9ec9113 it fails with ``refill_tready is high after all 2 planes of the sweep`` at core cycle 2164. The netlist bench ran it on the final netlists of runs r35 and r36
   * - F17
     - Whether a reset of both domains closed an open refill packet depended on the synchronizers, not on the pins. With ``rst_n`` low for one ``ring_clk`` cycle starting one cycle after ``ring_rst_n`` fell, the core left reset before the ring's reset reached it and the packet stayed open. A core reset five ``clk`` cycles after a short ring reset, with the pins never low together, still saw the ring's reset and closed a packet whose rest the DMA then sent.
     - medium
     - The interface's Resets section and the integration guide give the pin timing: for a reset of both domains, ``rst_n`` stays low until at least three ``ring_clk`` cycles after ``ring_rst_n`` falls, with the DMA reset with them, and a core reset alone rises before ``ring_rst_n`` falls or falls at least three ``ring_clk`` cycles after it rises.
     - Documents only. The bench's resets of both domains overlap by about six ``ring_clk`` cycles; no reset near the three-cycle bounds was simulated (README, weaknesses)
   * - M1
     - The reference model and the RTL differed in three cycles, so the bench held only the sweeps on which the two agreed. With ``ROWS`` 16, ``STEPS`` 4, ``STRIDE`` 0, ``OFFSET`` 0 and a round trip of 8, tiles 0 to 5 took 1,044 cycles on the RTL and 1,059 in the model, because the model let ``refill_tready`` rise for plane ``m`` one cycle after tile ``m - 2``'s first grant, the RTL two. The model also offered a freed refill buffer place one cycle sooner than the RTL. The plan gave neither cycle. The model wrote drain words into their places at the end of G+5, against G+6 in the plan's pipeline table, so its drain beats left one cycle early.
     - medium
     - The plan now gives each cycle as the RTL has it (issue rules and pipeline), and the model follows it. The model writes the timing of every bench sweep that it can represent into ``tb/window_buffer_model_figures.sv`` (``make model``), and the bench compares each such sweep with it.
     - Every bench run (212 sweeps held to the model, 111 not compared, each with its reason); ``make bench-model-selftest`` (spans one cycle long fail the bench)
   * - G1
     - The README and run r17's record named a tag ``v1.0`` that never reached the repository, so release 1.0 could not be found from its name.
     - low
     - The README's release table names every release by grade, commit, run and result. Run r17's record and the runs table name release 1.0 by its commit, a0d565f.
     - README, section Releases (commit 7cd2f76)
   * - G2
     - Hold at FF signed at +0.2 ps on the scan path ``u_drain_path.g_narrow[3].u_west_narrow.sign`` to ``exponent[6]``, which the ECO had judged at +11.4 ps on the clock nets' extraction from before ``move_far_clock_sinks`` moved their far registers (F9). The release figure was therefore not the margin that the flow meant to leave.
     - medium
     - The global route stage moves far registers before the detailed route, so the route and its extraction draw the moved clock nets. The ECO keeps the move as a guard and times any net it still changes on a placement estimate.
     - Run r20 on r17's route (the ECO reads the path at -0.2 ps and repairs it to +33.2 ps). In run r23 the detailed route's extraction showed the moved registers' hold misses (-56.3 ps at FF), and after the ECO's whole route hold read +7.2 ps. No sign-off figure yet: r23 stopped at the Vt swap (its record), and r24 had not reached sign-off. Sign-off on the whole runs: hold +3.6 ps at FF in run r27 (1.06 GHz) and +6.9 ps in run r26 (1.15 GHz); in release 1.1, +6.5 ps in run r29 (1.06 GHz) and +6.9 ps in run r28 (1.15 GHz); in release 1.2, +6.7 ps in run r30 (1.06 GHz) and +6.9 ps in runs r31 and r32 (1.15 GHz).
   * - G3
     - The placement and tree stages timed the block on the platform's average wire (32.3 ohm/um), which read long signal nets 20 to 27% fast. In run r17 the tree stage read +2.5 ps and the global route stage then repaired 1,662 endpoints for 67 minutes, so an idea could not be judged before global route.
     - medium
     - The signal wire estimate is 43.2 ohm/um, the extracted median per um of run r17's 10 to 50 um nets. ``make calibrate-wire-rc`` compares the estimate with any routed extraction net by net.
     - Run r19 (the estimate against r17's extraction by class and layer; the limiting grant path's placement slack on r17's route moved from +44.0 to +27.4 ps against -2.0 ps extracted); runs r24 and r23 (the tree stage read +1.3 and +2.8 ps after its repair, and the global route stage began its repair at -48.6 and -26.6 ps, against +2.5 and -61.8 ps in r17, so the gap narrowed from 64 ps to 50 ps at 943 ps and 29 ps at 870 ps but remains; the global route repair took 14 and 46 minutes)
   * - G4
     - The clock tree's cost was not stated. Run r17's tree has 2,401 clock buffers and 283 gate copies (811 um2) for about 10,000 registers, 335 ps of mean insertion at SS, 93.8 ps of register arrival spread at SS, and gates that lead their registers by 93 ps on average and 135 ps at most. The clock network draws 18.7 of 134 mW at TT with default activity (an estimate, since the total rests on the typical-only SRAM model).
     - medium
     - The cost is recorded with each run. Hanging each gate copy as a leaf (``FLOW_GATE_LEAVES=1``) cut the gate lead to 40 ps and the clock buffer area by a third, but broke the clock slew target at gates that share a branch net and missed port skew, so the released tree stays.
     - Run r21 (the released tree's figures and the gate-leaf variants, on r17's placement and an 870 ps placement); run r18 (the grant capture registers clocked 52 to 84 ps before their launch registers at 870 ps)
   * - G5
     - The worst signal slew signed at 311.9 ps against the 320 ps limit at SS, on ``u_east_wing.fresh_data[50]`` (an INVx1 driving six loads about 100 um away). The ECO had repaired slew to 10% inside the limit on the detailed route's extraction, where this net read 277.4 ps, and its whole route then drew the net with 16% more wire.
     - low
     - The ECO repairs slew and capacitance to 20% inside the limits in both grades (``flow/grades.tcl``), which covers a reroute of that size.
     - Run r19 (the net's slew on each extraction of r17). In run r23 the ECO found 1 slew miss and left none; sign-off read the worst signal slew at 261.1 ps at SS in run r27 and 259.9 ps in run r26, and in release 1.1 at 262.0 ps in run r29 and 257.8 ps in run r28, and in release 1.2 at 260.2 ps in run r30 and 259.9 and 257.8 ps in runs r31 and r32 (limit 320)
