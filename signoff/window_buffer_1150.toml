# Window buffer sign-off, 1.15 GHz grade
include = ["signoff/window_buffer_1150.limits.toml", "signoff/window_buffer.power.toml", "signoff/window_buffer_common.toml"]
design = "design_1150.json"
patience = 4

[files]
synth = "build/flow_1150/1_synth.v"
odb = "build/flow_1150/6_final.odb"
gds = "build/flow_1150/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/window_buffer_1150_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/window_buffer_1150_shift.sdc"]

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
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]
