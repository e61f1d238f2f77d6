# Window buffer build

SIGNOFF_CONFIG := signoff/window_buffer.toml
PYTHON ?= python3

.PHONY: model bench function

# Run the reference model checks and the stride table
model:
	$(PYTHON) model/window_buffer_model.py check
	$(PYTHON) model/window_buffer_model.py table --record runs/model_tile_table.rst

# Run the testbench on the RTL through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Add mutants to the bench runs
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

include flow/flow.mk
