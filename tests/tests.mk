# Scan, four-state and netlist bench simulations

NETLIST ?= build/flow/6_final.v
SYNTH_NETLIST ?= build/flow/1_synth.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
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
