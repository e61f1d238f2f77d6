# Window buffer sign-off, settings shared by every speed grade

# SRAM model of our own: the platform's ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan and are stitched into 16 chains by location after placement"

# Scan ports in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep the 1.06 GHz grade's budgets while shifting, in every grade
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

[[crossing]]
scheme = "synchroniser"
from = ["ring_reset"]
to = ["u_ring_reset_sync.metastable"]
reason = "the ring's synchronized reset level, into a two-flop synchronizer of clk, so that the refill framing forgets an open packet in a reset of both domains"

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
