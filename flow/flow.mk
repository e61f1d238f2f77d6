# Window buffer flow

# Design
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_TOP ?= window_buffer
FLOW_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BANKS ?= 10
FLOW_OUT ?= build/flow

# Floorplan
FLOW_UTILIZATION ?= 0.46

# Placement
FLOW_PLACE_DENSITY ?= 0.60

# Clock tree: 1 puts each clock gate in place of a leaf buffer
FLOW_GATE_LEAVES ?= 0

# Pictures, in pixels across the die
FLOW_PICTURE_WIDTH ?= 2000

export FLOW_HOME FLOW_TOP FLOW_RTL BANKS FLOW_OUT FLOW_UTILIZATION FLOW_PLACE_DENSITY FLOW_GATE_LEAVES FLOW_PICTURE_WIDTH

# Speed grade settings (flow/grades.tcl, through flow/grade_GRADE.mk)
export GRADE_NAME DESIGN_JSON FLOW_SDC FLOW_FUNC_SDC FLOW_SHIFT_SDC FLOW_PERIOD_PS FLOW_LANE_PS FLOW_DMA_PS
export FLOW_SHIFT_LANE_PS FLOW_SHIFT_DMA_PS FLOW_SRAM_MW FLOW_GLOBAL_ROUTE_SETUP_MARGIN_PS FLOW_ECO_SETUP_MARGIN_PS
export FLOW_ECO_HOLD_MARGIN_PS FLOW_ECO_SLEW_MARGIN_PCT FLOW_VT_SWAP_MARGIN_PS

OPENROAD ?= openroad -no_init -no_splash -exit -threads 4
OPENROAD_ROUTE ?= openroad -no_init -no_splash -exit -threads 12
KLAYOUT ?= klayout
YOSYS ?= yosys
TIMED = /usr/bin/time -f '%e s, %M kB' -o $(FLOW_OUT)/$(1).time
GUI = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_OUT))/xdg openroad -no_init -no_splash -gui -exit
PICTURE = $(GUI) flow/picture.tcl

.PHONY: synth floorplan global_place place picture cts global_route route eco vt_swap final gds route_picture
.PHONY: clock_picture congestion_picture
.PHONY: ir check_floorplan clock_report power_sources FORCE

synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
global_place: $(FLOW_OUT)/3_1_place_gp.odb
place: $(FLOW_OUT)/3_place.odb
picture: $(FLOW_OUT)/place.png
cts: $(FLOW_OUT)/4_cts.odb
global_route: $(FLOW_OUT)/5_1_grt.odb
route: $(FLOW_OUT)/5_2_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
vt_swap: $(FLOW_OUT)/5_4_vt.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds
route_picture: $(FLOW_OUT)/route.png
clock_picture: $(FLOW_OUT)/clock_tree.png
congestion_picture: $(FLOW_OUT)/congestion.png

# Each stage writes its whole output to its log: the logger flushes every line to standard output,
# so a stage that crashes keeps its last lines (a -log file is block-buffered and lost them).
# A stage that fails prints its log's last lines.

# A stage reruns when the hash of its inputs and settings changes, never for a newer date alone.
# Each .inputs file is rewritten only when its content differs.
define record_inputs
	@mkdir -p $(FLOW_OUT)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
$(FLOW_OUT)/synth.inputs: FORCE
	$(call record_inputs,$(FLOW_RTL) flow/synth.tcl flow/setup.tcl,$(FLOW_TOP) $(BANKS) $(FLOW_PERIOD_PS))

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.inputs
	$(call TIMED,synth) $(YOSYS) -q -l $(FLOW_OUT)/synth.log -c flow/synth.tcl
	@grep -E 'cells$$|Chip area' $(FLOW_OUT)/synth_stat.txt

# Floorplan, pins, taps and power grid
$(FLOW_OUT)/floorplan.inputs: $(FLOW_OUT)/1_synth.v FORCE
	$(call record_inputs,$< flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_UTILIZATION))

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	$(call TIMED,floorplan) $(OPENROAD) flow/floorplan.tcl > $(FLOW_OUT)/floorplan.log 2>&1 || { tail -20 $(FLOW_OUT)/floorplan.log; exit 1; }

# Global placement and scan chains
$(FLOW_OUT)/global_place.inputs: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call record_inputs,$< flow/global_place.tcl flow/scan.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_PLACE_DENSITY))

$(FLOW_OUT)/3_1_place_gp.odb: $(FLOW_OUT)/global_place.inputs
	$(call TIMED,global_place) $(OPENROAD) flow/global_place.tcl > $(FLOW_OUT)/global_place.log 2>&1 || { tail -20 $(FLOW_OUT)/global_place.log; exit 1; }
	@mkdir -p $(FLOW_OUT)/xdg && chmod 700 $(FLOW_OUT)/xdg
	FLOW_PICTURE_DB=$@ FLOW_PICTURE=$(FLOW_OUT)/global_place.png FLOW_CONGESTION_PICTURE=$(FLOW_OUT)/global_place_rudy.png \
	  $(PICTURE) > $(FLOW_OUT)/global_place_picture.log 2>&1

# Repair and detailed placement
$(FLOW_OUT)/place.inputs: $(FLOW_OUT)/3_1_place_gp.odb FORCE
	$(call record_inputs,$< flow/place.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/place.inputs
	$(call TIMED,place) $(OPENROAD) flow/place.tcl > $(FLOW_OUT)/place.log 2>&1 || { tail -20 $(FLOW_OUT)/place.log; exit 1; }

$(FLOW_OUT)/place.png: $(FLOW_OUT)/3_place.odb flow/picture.tcl flow/picture_marks.tcl
	@mkdir -p $(FLOW_OUT)/xdg && chmod 700 $(FLOW_OUT)/xdg
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$@ $(PICTURE) > $(FLOW_OUT)/place_picture.log 2>&1 || { tail -3 $(FLOW_OUT)/place_picture.log; exit 1; }
	@grep '^picture:' $(FLOW_OUT)/place_picture.log

# Clock trees, then setup and hold repair at both corners
$(FLOW_OUT)/cts.inputs: $(FLOW_OUT)/3_place.odb FORCE
	$(call record_inputs,$< flow/cts.tcl flow/clock.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_GATE_LEAVES))

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/cts.inputs
	$(call TIMED,cts) $(OPENROAD) flow/cts.tcl > $(FLOW_OUT)/cts.log 2>&1 || { tail -20 $(FLOW_OUT)/cts.log; exit 1; }

# Global route and repair on its parasitics
$(FLOW_OUT)/global_route.inputs: $(FLOW_OUT)/4_cts.odb FORCE
	$(call record_inputs,$< flow/global_route.tcl flow/eco_clock.tcl flow/clock.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_GLOBAL_ROUTE_SETUP_MARGIN_PS))

$(FLOW_OUT)/5_1_grt.odb: $(FLOW_OUT)/global_route.inputs
	$(call TIMED,global_route) $(OPENROAD) flow/global_route.tcl > $(FLOW_OUT)/global_route.log 2>&1 || { tail -20 $(FLOW_OUT)/global_route.log; exit 1; }

# Detailed route on 12 threads
$(FLOW_OUT)/route.inputs: $(FLOW_OUT)/5_1_grt.odb FORCE
	$(call record_inputs,$< flow/route.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),)

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/route.inputs
	$(call TIMED,route) $(OPENROAD_ROUTE) flow/route.tcl > $(FLOW_OUT)/route.log 2>&1 || { tail -20 $(FLOW_OUT)/route.log; exit 1; }

# ECO on the routed database: clock slew, setup and hold on extracted parasitics, then an incremental route
$(FLOW_OUT)/eco.inputs: $(FLOW_OUT)/5_2_route.odb FORCE
	$(call record_inputs,$< flow/eco.tcl flow/eco_clock.tcl flow/clock.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_ECO_SETUP_MARGIN_PS) $(FLOW_ECO_HOLD_MARGIN_PS) $(FLOW_ECO_SLEW_MARGIN_PCT))

$(FLOW_OUT)/5_3_eco_grt.odb: $(FLOW_OUT)/eco.inputs
	$(call TIMED,eco) $(OPENROAD) flow/eco.tcl > $(FLOW_OUT)/eco.log 2>&1 || { tail -20 $(FLOW_OUT)/eco.log; exit 1; }

# Detailed route of the repaired design
$(FLOW_OUT)/eco_route.inputs: $(FLOW_OUT)/5_3_eco_grt.odb FORCE
	$(call record_inputs,$< $(FLOW_OUT)/eco_summary.txt flow/eco_route.tcl flow/clock.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),)

# The whole design from its guides, every signal wire dropped (FLOW_ECO_WHOLE = 1, the default). Run r15's
# route of the changed nets alone began its first pass over the whole design all the same (13.4 GB at 10%
# on 3 threads, as the whole route) and stopped after 33 minutes at 12 threads without a readable cause, so
# it saved no time. FLOW_ECO_WHOLE = 0 tries the changed nets first and falls back to the whole route.
FLOW_ECO_WHOLE ?= 1
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/eco_route.inputs
ifeq ($(FLOW_ECO_WHOLE),1)
	FLOW_ECO_WHOLE=1 $(call TIMED,eco_route) $(OPENROAD_ROUTE) flow/eco_route.tcl > $(FLOW_OUT)/eco_route.log 2>&1 || \
	  { tail -20 $(FLOW_OUT)/eco_route.log; exit 1; }
else
	FLOW_ECO_WHOLE=0 $(call TIMED,eco_route) $(OPENROAD_ROUTE) flow/eco_route.tcl > $(FLOW_OUT)/eco_route.log 2>&1 || \
	  { tail -5 $(FLOW_OUT)/eco_route.log; mv $(FLOW_OUT)/eco_route.log $(FLOW_OUT)/eco_route_incremental.log; \
	    echo "eco route: the incremental route failed (eco_route_incremental.log), routing the whole design"; \
	    FLOW_ECO_WHOLE=1 $(call TIMED,eco_route) $(OPENROAD_ROUTE) flow/eco_route.tcl > $(FLOW_OUT)/eco_route.log 2>&1 || \
	      { tail -20 $(FLOW_OUT)/eco_route.log; exit 1; }; }
endif

# Setup touch-up by Vt swaps on the routed design, with no cell moved and no wire changed
$(FLOW_OUT)/vt_swap.inputs: $(FLOW_OUT)/5_3_eco.odb FORCE
	$(call record_inputs,$< $(FLOW_OUT)/5_3_eco.spef flow/vt_swap.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),$(FLOW_VT_SWAP_MARGIN_PS))

# One thread: with four, walking the worst path's pins crashed in sta::Path::vertex now and then
$(FLOW_OUT)/5_4_vt.odb: $(FLOW_OUT)/vt_swap.inputs
	$(call TIMED,vt_swap) openroad -no_init -no_splash -exit -threads 1 flow/vt_swap.tcl > $(FLOW_OUT)/vt_swap.log 2>&1 || { tail -20 $(FLOW_OUT)/vt_swap.log; exit 1; }

# Fill, final database, DEF, netlist and parasitics
$(FLOW_OUT)/final.inputs: $(FLOW_OUT)/5_4_vt.odb FORCE
	$(call record_inputs,$< flow/final.tcl flow/report.tcl flow/setup.tcl $(FLOW_SDC),)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/final.inputs
	$(call TIMED,final) $(OPENROAD) flow/final.tcl > $(FLOW_OUT)/final.log 2>&1 || { tail -20 $(FLOW_OUT)/final.log; exit 1; }

# GDS from the final DEF and the kit's cell layouts
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb flow/gds.py
	$(call TIMED,gds) $(KLAYOUT) -zz -r flow/gds.py > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	@tail -1 $(FLOW_OUT)/gds.log

$(FLOW_OUT)/route.png: $(FLOW_OUT)/6_final.odb flow/picture.tcl flow/picture_marks.tcl
	@mkdir -p $(FLOW_OUT)/xdg && chmod 700 $(FLOW_OUT)/xdg
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$@ FLOW_PICTURE_ROUTING=1 $(PICTURE) > $(FLOW_OUT)/route_picture.log 2>&1 || { tail -3 $(FLOW_OUT)/route_picture.log; exit 1; }
	@grep '^picture:' $(FLOW_OUT)/route_picture.log

# Clock nets, root buffers, clock buffers and clock gates after the tree
$(FLOW_OUT)/clock_tree.png: $(FLOW_OUT)/4_cts.odb flow/clock_picture.tcl flow/picture_marks.tcl
	@mkdir -p $(FLOW_OUT)/xdg && chmod 700 $(FLOW_OUT)/xdg
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$@ $(GUI) flow/clock_picture.tcl > $(FLOW_OUT)/clock_picture.log 2>&1 || { tail -3 $(FLOW_OUT)/clock_picture.log; exit 1; }
	@grep -E '^(picture|clock picture):' $(FLOW_OUT)/clock_picture.log

# Congestion map and overflow at global route, from the router's gcell grid
$(FLOW_OUT)/congestion.png: $(FLOW_OUT)/5_1_grt.odb flow/congestion_picture.tcl flow/picture_marks.tcl
	@mkdir -p $(FLOW_OUT)/xdg && chmod 700 $(FLOW_OUT)/xdg
	FLOW_PICTURE_DB=$< FLOW_PICTURE=$@ $(GUI) flow/congestion_picture.tcl > $(FLOW_OUT)/congestion_picture.log 2>&1 || { tail -3 $(FLOW_OUT)/congestion_picture.log; exit 1; }
	@grep -E '^(picture|congestion):' $(FLOW_OUT)/congestion_picture.log

# Clock skew at the port registers, judged on the final parasitics once they exist, else after the tree
clock_report: $(FLOW_OUT)/4_cts.odb
	@rm -f $(FLOW_OUT)/clock_report_cts.txt $(FLOW_OUT)/clock_report_final.txt
	@status=0; \
	FLOW_CLOCK_DB=$(FLOW_OUT)/4_cts.odb FLOW_CLOCK_REPORT=$(FLOW_OUT)/clock_report_cts.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(FLOW_OUT)/clock_report_cts.log 2>&1 || status=1; \
	cat $(FLOW_OUT)/clock_report_cts.txt; \
	if [ -f $(FLOW_OUT)/6_final.spef ]; then \
	  status=0; \
	  FLOW_CLOCK_DB=$(FLOW_OUT)/6_final.odb FLOW_CLOCK_SPEF=$(FLOW_OUT)/6_final.spef FLOW_CLOCK_REPORT=$(FLOW_OUT)/clock_report_final.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(FLOW_OUT)/clock_report_final.log 2>&1 || status=1; \
	  cat $(FLOW_OUT)/clock_report_final.txt; \
	fi; \
	exit $$status

# Bump feed points for the IR check, from the final DEF
power_sources: $(FLOW_OUT)/6_final.odb
	$(PYTHON) scripts/power_sources.py --def $(FLOW_OUT)/6_final.def --out signoff/window_buffer.power.toml

# Static IR drop estimate with default activity
ir: $(FLOW_OUT)/3_place.odb
	$(OPENROAD) flow/ir.tcl > $(FLOW_OUT)/ir.log 2>&1
	@grep -E '^(Net|Percentage drop)' $(FLOW_OUT)/ir.log

# Floorplan and scan targets on the placed design
check_floorplan: $(FLOW_OUT)/3_place.odb
	openroad -no_init -no_splash -exit -threads 4 scripts/check_floorplan.tcl

# Compare the flow's wire estimate with extracted parasitics, net by net, and time both
# CALIBRATE_SPEF=none times the estimate alone, for a database that has no extraction.
# CALIBRATE_ROUTED_DB names the SPEF's own database when it is not CALIBRATE_DB.
CALIBRATE_DB ?= $(FLOW_OUT)/5_2_route.odb
CALIBRATE_SPEF ?= $(FLOW_OUT)/5_2_route.spef
CALIBRATE_ESTIMATE ?= placement
CALIBRATE_ROUTED_DB ?=
CALIBRATE_SIGNAL_RC ?=
CALIBRATE_CLOCK_RC ?=
CALIBRATE_OUT ?= build/calibrate_wire_rc
export CALIBRATE_DB CALIBRATE_SPEF CALIBRATE_ESTIMATE CALIBRATE_ROUTED_DB CALIBRATE_SIGNAL_RC CALIBRATE_CLOCK_RC CALIBRATE_OUT

.PHONY: calibrate-wire-rc
calibrate-wire-rc:
	@mkdir -p $(CALIBRATE_OUT)
	$(OPENROAD) scripts/calibrate_wire_rc.tcl > $(CALIBRATE_OUT)/calibrate.log 2>&1 || { tail -5 $(CALIBRATE_OUT)/calibrate.log; exit 1; }
	@grep '^calibrate:' $(CALIBRATE_OUT)/calibrate.log
	@cat $(CALIBRATE_OUT)/calibrate.txt

FORCE:
