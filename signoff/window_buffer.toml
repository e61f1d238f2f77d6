include = ["signoff/window_buffer.limits.toml", "signoff/window_buffer.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# SRAM model of our own: the platform's ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/window_buffer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/window_buffer_shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan and are stitched into 16 chains by location after placement"

# Scan ports are the project's own, so their budgets are too: the ring chain
# follows the ring ports and the core chains the DMA ports. Shift mode keeps
# the functional budgets of the other ports.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their budgets while shifting
[[timing.port]]
name = ["tap_*"]
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["writeback_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["refill_*", "drain_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# The ring clock runs at 5 ns in shift mode, so the ring ports get the scan ports' 2 ns there.
[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["commit_acknowledge", "commit_request", "status_acknowledge", "status_request"]
reason = "four-phase handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["commit_config"]
to = ["commit_fields"]
reason = "the commit transfer register holds still while its request is high and is copied only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["status_transfer"]
to = ["u_ring_node.u_config_registers.status_copy"]
reason = "the status transfer register holds still while its request is high and is copied only under the synchronized request"

# Resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_synchronizer.metastable"]
modes = ["func"]
reason = "the core reset pin reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_synchronizer.metastable"]
modes = ["func"]
reason = "the ring reset pin reaches only its two-flop synchronizer"

# Registers that synthesis recoded or merged, as the rtl check of run r09 found them without a partner
# ("only in the RTL" in its points.txt). Their next states rest on the check's random runs.
[[retimed]]
registers = [
  "beat_data[29]", "beat_data[61]", "beat_data[93]", "beat_data[125]", "beat_data[157]", "beat_data[189]",
  "beat_data[221]", "beat_data[253]", "beat_data[285]", "beat_data[317]", "beat_data[349]", "beat_data[381]",
  "beat_data[413]", "beat_data[445]", "beat_data[477]", "beat_data[509]", "u_drain_path.head[0]",
  "u_drain_path.head[1]", "u_east_wing.drain_word_stage[0]", "u_east_wing.drain_word_stage[1]",
  "u_east_wing.drain_word_stage[2]", "u_east_wing.drain_word_stage[3]", "u_east_wing.drain_word_stage[4]",
  "u_east_wing.drain_word_stage[5]", "u_east_wing.fresh_valid", "u_east_wing.refill_slot_data[29]",
  "u_east_wing.refill_slot_data[61]", "u_east_wing.refill_slot_data[93]",
  "u_east_wing.refill_slot_data[125]", "u_east_wing.refill_slot_data[157]",
  "u_east_wing.refill_slot_data[189]", "u_east_wing.refill_slot_data[221]",
  "u_east_wing.refill_slot_data[253]", "u_east_wing.u_arbiter.fresh_mask[0]",
  "u_east_wing.u_arbiter.fresh_mask[1]", "u_east_wing.u_arbiter.fresh_mask[2]",
  "u_east_wing.u_arbiter.fresh_mask[3]", "u_east_wing.u_arbiter.fresh_mask[4]",
  "u_east_wing.u_arbiter.fresh_mask[5]", "u_east_wing.u_arbiter.fresh_mask[6]",
  "u_east_wing.u_arbiter.fresh_mask[7]", "u_east_wing.u_arbiter.fresh_mask[8]",
  "u_east_wing.u_arbiter.fresh_mask[9]", "u_east_wing.u_arbiter.fresh_row_last",
  "u_east_wing.u_arbiter.g_bank[0].refill_here[0]", "u_east_wing.u_arbiter.g_bank[0].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[0].refill_here[2]", "u_east_wing.u_arbiter.g_bank[0].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[1].refill_here[0]", "u_east_wing.u_arbiter.g_bank[1].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[1].refill_here[2]", "u_east_wing.u_arbiter.g_bank[1].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[2].refill_here[0]", "u_east_wing.u_arbiter.g_bank[2].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[2].refill_here[2]", "u_east_wing.u_arbiter.g_bank[2].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[3].refill_here[0]", "u_east_wing.u_arbiter.g_bank[3].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[3].refill_here[2]", "u_east_wing.u_arbiter.g_bank[3].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[4].refill_here[0]", "u_east_wing.u_arbiter.g_bank[4].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[4].refill_here[2]", "u_east_wing.u_arbiter.g_bank[4].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[5].refill_here[0]", "u_east_wing.u_arbiter.g_bank[5].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[5].refill_here[2]", "u_east_wing.u_arbiter.g_bank[5].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[6].refill_here[0]", "u_east_wing.u_arbiter.g_bank[6].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[6].refill_here[2]", "u_east_wing.u_arbiter.g_bank[6].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[7].refill_here[0]", "u_east_wing.u_arbiter.g_bank[7].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[7].refill_here[2]", "u_east_wing.u_arbiter.g_bank[7].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[8].refill_here[0]", "u_east_wing.u_arbiter.g_bank[8].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[8].refill_here[2]", "u_east_wing.u_arbiter.g_bank[8].refill_here[3]",
  "u_east_wing.u_arbiter.g_bank[9].refill_here[0]", "u_east_wing.u_arbiter.g_bank[9].refill_here[1]",
  "u_east_wing.u_arbiter.g_bank[9].refill_here[2]", "u_east_wing.u_arbiter.g_bank[9].refill_here[3]",
  "u_east_wing.u_arbiter.refill_age[0]", "u_east_wing.u_arbiter.refill_age[1]",
  "u_east_wing.u_arbiter.refill_age[2]", "u_east_wing.u_arbiter.refill_age[3]",
  "u_refill_path.entry_data[29]", "u_refill_path.entry_data[61]", "u_refill_path.entry_data[93]",
  "u_refill_path.entry_data[125]", "u_refill_path.entry_data[157]", "u_refill_path.entry_data[189]",
  "u_refill_path.entry_data[221]", "u_refill_path.entry_data[253]", "u_refill_path.entry_data[285]",
  "u_refill_path.entry_data[317]", "u_refill_path.entry_data[349]", "u_refill_path.entry_data[381]",
  "u_refill_path.entry_data[413]", "u_refill_path.entry_data[445]", "u_refill_path.entry_data[477]",
  "u_refill_path.entry_data[509]", "u_refill_path.entry_data[541]", "u_refill_path.entry_data[573]",
  "u_refill_path.entry_data[605]", "u_refill_path.entry_data[637]", "u_refill_path.entry_data[669]",
  "u_refill_path.entry_data[701]", "u_refill_path.entry_data[733]", "u_refill_path.entry_data[765]",
  "u_refill_path.entry_data[797]", "u_refill_path.entry_data[829]", "u_refill_path.entry_data[861]",
  "u_refill_path.entry_data[893]", "u_refill_path.entry_data[925]", "u_refill_path.entry_data[957]",
  "u_refill_path.entry_data[989]", "u_refill_path.entry_data[1021]", "u_refill_path.entry_data[1053]",
  "u_refill_path.entry_data[1085]", "u_refill_path.entry_data[1117]", "u_refill_path.entry_data[1149]",
  "u_refill_path.entry_data[1181]", "u_refill_path.entry_data[1213]", "u_refill_path.entry_data[1245]",
  "u_refill_path.entry_data[1277]", "u_refill_path.entry_data[1309]", "u_refill_path.entry_data[1341]",
  "u_refill_path.entry_data[1373]", "u_refill_path.entry_data[1405]", "u_refill_path.entry_data[1437]",
  "u_refill_path.entry_data[1469]", "u_refill_path.entry_data[1501]", "u_refill_path.entry_data[1533]",
  "u_sequencer.lag_start[7]", "u_sequencer.u_drain_generator.level_column[0]",
  "u_sequencer.u_drain_generator.level_column[1]", "u_sequencer.u_drain_generator.level_column[2]",
  "u_sequencer.u_drain_generator.level_column[3]", "u_sequencer.u_drain_generator.level_column[4]",
  "u_sequencer.u_tap_generator.tile_column[1]", "u_sequencer.u_writeback_generator.tile_column[0]",
  "u_sequencer.u_writeback_generator.tile_column[1]", "u_west_wing.fresh_valid",
  "u_west_wing.refill_slot_data[29]", "u_west_wing.refill_slot_data[61]", "u_west_wing.refill_slot_data[93]",
  "u_west_wing.refill_slot_data[125]", "u_west_wing.refill_slot_data[157]",
  "u_west_wing.refill_slot_data[189]", "u_west_wing.refill_slot_data[221]",
  "u_west_wing.refill_slot_data[253]", "u_west_wing.u_arbiter.fresh_mask[0]",
  "u_west_wing.u_arbiter.fresh_mask[1]", "u_west_wing.u_arbiter.fresh_mask[2]",
  "u_west_wing.u_arbiter.fresh_mask[3]", "u_west_wing.u_arbiter.fresh_mask[4]",
  "u_west_wing.u_arbiter.fresh_mask[5]", "u_west_wing.u_arbiter.fresh_mask[6]",
  "u_west_wing.u_arbiter.fresh_mask[7]", "u_west_wing.u_arbiter.fresh_mask[8]",
  "u_west_wing.u_arbiter.fresh_mask[9]", "u_west_wing.u_arbiter.fresh_row_last",
  "u_west_wing.u_arbiter.g_bank[0].refill_here[0]", "u_west_wing.u_arbiter.g_bank[0].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[0].refill_here[2]", "u_west_wing.u_arbiter.g_bank[0].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[1].refill_here[0]", "u_west_wing.u_arbiter.g_bank[1].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[1].refill_here[2]", "u_west_wing.u_arbiter.g_bank[1].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[2].refill_here[0]", "u_west_wing.u_arbiter.g_bank[2].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[2].refill_here[2]", "u_west_wing.u_arbiter.g_bank[2].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[3].refill_here[0]", "u_west_wing.u_arbiter.g_bank[3].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[3].refill_here[2]", "u_west_wing.u_arbiter.g_bank[3].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[4].refill_here[0]", "u_west_wing.u_arbiter.g_bank[4].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[4].refill_here[2]", "u_west_wing.u_arbiter.g_bank[4].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[5].refill_here[0]", "u_west_wing.u_arbiter.g_bank[5].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[5].refill_here[2]", "u_west_wing.u_arbiter.g_bank[5].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[6].refill_here[0]", "u_west_wing.u_arbiter.g_bank[6].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[6].refill_here[2]", "u_west_wing.u_arbiter.g_bank[6].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[7].refill_here[0]", "u_west_wing.u_arbiter.g_bank[7].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[7].refill_here[2]", "u_west_wing.u_arbiter.g_bank[7].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[8].refill_here[0]", "u_west_wing.u_arbiter.g_bank[8].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[8].refill_here[2]", "u_west_wing.u_arbiter.g_bank[8].refill_here[3]",
  "u_west_wing.u_arbiter.g_bank[9].refill_here[0]", "u_west_wing.u_arbiter.g_bank[9].refill_here[1]",
  "u_west_wing.u_arbiter.g_bank[9].refill_here[2]", "u_west_wing.u_arbiter.g_bank[9].refill_here[3]"
]
reason = "Yosys's fsm pass recoded the state registers of the drain head, the east drain word stage, the refill age and the refill grants, and opt_merge kept one of each set of equal registers (refill entry, beat and slot data bits, the fresh masks and column counters); the register names stay as they are until the next synthesis keeps them"
