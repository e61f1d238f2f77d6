# Scan, four-state and netlist bench simulations

NETLIST ?= $(FLOW_OUT)/6_final.v
SYNTH_NETLIST ?= $(FLOW_OUT)/1_synth.v
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SCAN_SIM_OUT ?= build/scan_sim
FOUR_STATE_OUT ?= build/four_state
NETLIST_BENCH_OUT ?= build/netlist_bench

.PHONY: scan-sim four-state four-state-rtl four-state-synth four-state-netlist netlist-bench

# Shift a pattern through every chain of the netlist
scan-sim:
	bash scripts/scan_shift.sh -o $(SCAN_SIM_OUT) $(NETLIST) $(SCAN_CHAINS)

# No control output unknown after reset, on the RTL and both netlists
four-state: four-state-rtl four-state-synth four-state-netlist

four-state-rtl:
	bash scripts/four_state.sh -o $(FOUR_STATE_OUT)/rtl --rtl

four-state-synth:
	bash scripts/four_state.sh -o $(FOUR_STATE_OUT)/synth $(SYNTH_NETLIST)

four-state-netlist:
	bash scripts/four_state.sh -o $(FOUR_STATE_OUT)/netlist $(NETLIST)

# Run the bench on a netlist and hold its tile count and latencies to the bounds
netlist-bench:
	bash scripts/netlist_bench.sh -o $(NETLIST_BENCH_OUT) $(NETLIST)

# Flops whose data input is a constant or undriven
CONSTANT_FLOP_LIBERTY := $(foreach lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*LVT_SS_nldm_2*.lib*) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib,--liberty $(lib))
CHECK_CONSTANT_FLOPS = $(PYTHON) scripts/check_constant_flops.py $(CONSTANT_FLOP_LIBERTY)

.PHONY: check-constant-flops check-constant-flops-selftest

# List every flop of the synthesized netlist whose data input is constant, and fail on any
check-constant-flops:
	$(CHECK_CONSTANT_FLOPS) --top window_buffer $(SYNTH_NETLIST)

# Show the check failing on a small netlist with tied, literal and undriven inputs
check-constant-flops-selftest:
	@mkdir -p build/selftest
	! $(CHECK_CONSTANT_FLOPS) --top constant_flops tests/cases/constant_flops.v > build/selftest/constant_flops.log 2>&1
	@cat build/selftest/constant_flops.log
	grep -q 'CONSTANT  low_flop .*tied to 0' build/selftest/constant_flops.log
	grep -q 'CONSTANT  high_flop .*tied to 1' build/selftest/constant_flops.log
	grep -q 'CONSTANT  literal_flop .*literal 0' build/selftest/constant_flops.log
	grep -q 'CONSTANT  undriven_flop .*undriven net floating' build/selftest/constant_flops.log
	! grep -q 'CONSTANT  driven_flop' build/selftest/constant_flops.log
	grep -q '5 flops, 4 with a constant' build/selftest/constant_flops.log
	@echo "check-constant-flops-selftest: the bad netlist failed as it should"
