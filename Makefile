# Window buffer build

PYTHON ?= python3

# Speed grade: 1060 (943 ps, the default) or 1150 (870 ps)
GRADE ?= 1060
ifeq ($(wildcard flow/grade_$(GRADE).mk),)
$(error no speed grade $(GRADE): flow/grades.tcl lists the grades)
endif
include flow/grade_$(GRADE).mk

.PHONY: model bench bench-model-selftest function ci check-flow check-flow-selftest check-floorplan-selftest early handoff signoff own-checks
.PHONY: grade-files check-grade-files check-grade-files-selftest

# Run the reference model checks, the stride table and the bench's model figures
model:
	$(PYTHON) model/window_buffer_model.py check
	$(PYTHON) model/window_buffer_model.py table --record runs/model_tile_table.rst
	$(PYTHON) model/window_buffer_model.py figures --out tb/window_buffer_model_figures.sv

# Run the testbench on the RTL through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Show the bench failing on model figures whose spans are one cycle long
BENCH_SOURCES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench-model-selftest:
	mkdir -p build/selftest/bench
	$(PYTHON) tests/cases/wrong_model_figures.py tb/window_buffer_model_figures.sv build/selftest/bench/window_buffer_model_figures.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module window_buffer_tb \
	  -Mdir build/selftest/bench/obj -o tb $(BENCH_SOURCES) sim/fakeram_256x128.sv tests/models/asap7_icg.v \
	  tb/window_buffer_tb_pkg.sv build/selftest/bench/window_buffer_model_figures.sv tb/window_buffer_tb.sv \
	  > build/selftest/bench/build.log 2>&1
	build/selftest/bench/obj/tb +test=workload +period_ns=0.943 > build/selftest/bench/workload.log 2>&1 || true
	grep 'BENCH FAIL' build/selftest/bench/workload.log
	grep -q "BENCH FAIL: sweep 1, span to the last tile's first bundle: [0-9]* cycles, the model [0-9]*" build/selftest/bench/workload.log
	! grep -q 'BENCH PASS' build/selftest/bench/workload.log
	@echo "bench-model-selftest: the bench failed on the wrong figure, as it should"

# Add mutants to the bench runs
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Hold the placed database to the flow's rules
check-flow: $(FLOW_OUT)/3_place.odb
	CHECK_DB=$(FLOW_OUT)/3_place.odb CHECK_SDC=$(FLOW_SDC) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_flow.tcl

# Show the flow checks failing on a damaged copy and on an unmatched constraint
check-flow-selftest: $(FLOW_OUT)/3_place.odb
	mkdir -p build/selftest
	CHECK_SOURCE_DB=$(FLOW_OUT)/3_place.odb CHECK_DB=build/selftest/damaged.odb \
	  openroad -no_init -no_splash -exit tests/cases/break_placed_db.tcl > build/selftest/damage.log 2>&1
	cp $(FLOW_SDC) build/selftest/unmatched.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> build/selftest/unmatched.sdc
	! CHECK_DB=build/selftest/damaged.odb CHECK_SDC=build/selftest/unmatched.sdc \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_flow.tcl > build/selftest/check_flow.log 2>&1
	grep -q 'FAIL  macros_legal' build/selftest/check_flow.log
	grep -q 'FAIL  supply_pins' build/selftest/check_flow.log
	grep -q 'FAIL  sdc_matches' build/selftest/check_flow.log
	@echo "check-flow-selftest: the damaged copy failed as it should"

# Show the floorplan check failing on a keep-out moved 0.72 um east
check-floorplan-selftest: $(FLOW_OUT)/3_place.odb
	mkdir -p build/selftest
	CHECK_SOURCE_DB=$(FLOW_OUT)/3_place.odb CHECK_DB=build/selftest/keepout.odb \
	  openroad -no_init -no_splash -exit tests/cases/shift_keepout.tcl > build/selftest/keepout.log 2>&1
	! FLOW_CHECK_DB=build/selftest/keepout.odb \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl > build/selftest/check_floorplan.log 2>&1
	grep -q 'FAIL  keepout_place' build/selftest/check_floorplan.log
	@echo "check-floorplan-selftest: the shifted keep-out failed as it should"

# Hold the placed design's constraints and taps to the limits
early: $(FLOW_OUT)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/3_place.odb --out build/signoff/early

# Renew every grade's constraints, make settings and design description from flow/grades.tcl
grade-files:
	tclsh scripts/grade_files.tcl write

# Fail when a grade file differs from what its template and flow/grades.tcl give
check-grade-files:
	tclsh scripts/grade_files.tcl check

# Show the comparison failing on a copy with one hand-edited constraint
check-grade-files-selftest:
	rm -rf build/selftest/grades && mkdir -p build/selftest/grades/constraints build/selftest/grades/flow
	cp -r constraints/* build/selftest/grades/constraints/
	cp flow/grades.tcl flow/grade_*.mk build/selftest/grades/flow/
	cp design.json design_*.json build/selftest/grades/
	sed -i 's/-period 870/-period 880/' build/selftest/grades/constraints/window_buffer_1150_func.sdc
	! tclsh scripts/grade_files.tcl check build/selftest/grades > build/selftest/grades.log 2>&1
	grep -q "window_buffer_1150_func.sdc differs" build/selftest/grades.log
	@echo "check-grade-files-selftest: the edited copy failed as it should"

# Continuous integration: function of both grades, then the 1.06 GHz grade's flow through placement
ci:
	$(PYTHON) model/window_buffer_model.py check
	$(MAKE) check-grade-files
	$(MAKE) check-grade-files-selftest
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	signoff run signoff/window_buffer_1150.toml --only lock,design,bench --out build/signoff/ci_function_1150
	$(MAKE) place
	$(MAKE) check-constant-flops
	$(MAKE) check-constant-flops-selftest
	$(MAKE) check-flow
	$(MAKE) check-flow-selftest
	$(MAKE) check_floorplan
	$(MAKE) check-floorplan-selftest
	$(MAKE) early

include flow/flow.mk
include tests/tests.mk

# Pictures of each grade's run, the 1.06 GHz grade's in runs/ and the others' in runs/GRADE/
PICTURES := $(if $(filter 1060,$(GRADE)),runs,runs/$(GRADE))

# Reduce the placed and routed pictures for the README
$(PICTURES)/place.png: $(FLOW_OUT)/place.png
$(PICTURES)/route.png: $(FLOW_OUT)/route.png
$(PICTURES)/place.png $(PICTURES)/route.png:
	mkdir -p $(PICTURES)
	convert $< -resize 480x -colors 32 $@

# Keep the full-size pictures with the run records, on 64 colours so that each stays near 1 MB
$(PICTURES)/place_full.png: $(FLOW_OUT)/place.png
$(PICTURES)/route_full.png: $(FLOW_OUT)/route.png
$(PICTURES)/clock_tree.png: $(FLOW_OUT)/clock_tree.png
$(PICTURES)/congestion.png: $(FLOW_OUT)/congestion.png
$(PICTURES)/place_full.png $(PICTURES)/route_full.png $(PICTURES)/clock_tree.png $(PICTURES)/congestion.png:
	mkdir -p $(PICTURES)
	convert $< -colors 64 $@

# Hand-off views from one database, each timing view in a session with its corner alone
HANDOFF_DB ?= $(FLOW_OUT)/6_final.odb
HANDOFF_SPEF ?= $(FLOW_OUT)/6_final.spef
HANDOFF_GDS ?= $(FLOW_OUT)/6_final.gds
HANDOFF_VIEWS ?= build/views
HANDOFF_RUN ?= unnamed
HANDOFF_BENCH ?= 1
export HANDOFF_DB HANDOFF_SPEF HANDOFF_GDS HANDOFF_VIEWS HANDOFF_RUN HANDOFF_BENCH

.PHONY: pin-map handoff-check handoff-check-selftest check-scan-enable-tree

handoff: $(HANDOFF_DB) $(HANDOFF_GDS)
	bash scripts/handoff.sh

# Regenerate the pin map of the integration guide
pin-map:
	PIN_MAP_DB=$(HANDOFF_DB) PIN_MAP_TABLE=doc/pin_map.rst PIN_MAP_LIST=build/pins.txt \
	  openroad -no_init -no_splash -exit scripts/pin_map.tcl

# Read every view back
handoff-check:
	bash scripts/check_handoff.sh $(HANDOFF_VIEWS)

# Show each read-back failing on a damaged copy of the views
handoff-check-selftest:
	bash tests/cases/damage_views.sh $(HANDOFF_VIEWS) build/damaged_views

# Fail on a hold delay cell in the scan enable's buffer tree (design review F10)
SCAN_ENABLE_DB ?= $(FLOW_OUT)/6_final.odb
check-scan-enable-tree:
	SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) openroad -no_init -no_splash -exit -threads 1 scripts/check_scan_enable_tree.tcl

# Run the project's own checks on the final database, its netlist and its hand-off views
# Run every check even when one fails, and fail at the end if any did
own-checks: $(FLOW_OUT)/6_final.odb
	@status=0; \
	FLOW_CHECK_DB=$(FLOW_OUT)/6_final.odb openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl || status=1; \
	$(MAKE) clock_report || status=1; \
	TRACE_DB=$(FLOW_OUT)/6_final.odb TRACE_OUT=$(FLOW_OUT)/scan_chains_final.txt \
	  openroad -no_init -no_splash -exit scripts/trace_scan_chains.tcl || status=1; \
	$(MAKE) scan-sim SCAN_CHAINS=$(FLOW_OUT)/scan_chains_final.txt || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) netlist-bench || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) check-scan-enable-tree || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks: at least one check failed"; fi; \
	exit $$status

# Rebuild the block to GDS, then run sign-off and the project's checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run, for a run whose figures are to be kept.
SIGNOFF_ARGS ?=
# GRADE=1150 builds and signs off the 1.15 GHz grade in its own folders.
signoff: handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(GRADE_NAME); echo $$? > build/$(GRADE_NAME).signoff_status
	$(MAKE) -k own-checks
	test "$$(cat build/$(GRADE_NAME).signoff_status)" = 0

