# Window buffer sign-off, 1.06 GHz grade
include = ["signoff/window_buffer.limits.toml", "signoff/window_buffer.power.toml", "signoff/window_buffer_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/window_buffer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/window_buffer_shift.sdc"]

# Scan ports are the project's own, so their budgets are too: the ring chain
# follows the ring ports and the core chains the DMA ports.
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
