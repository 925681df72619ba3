NUM_CORES ?= 8
# The layout is built on a fixed thread count, because the placer and router give another layout
# on another count.
FLOW_CORES := 10
PYTHON_EXE ?= python3

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/nerine

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	NERINE_ROOT=$(ROOT) \
	WORK_HOME=$(BUILD) \
	NUM_CORES=$(FLOW_CORES)

RESULTS = $(BUILD)/results/ihp-sg13g2/nerine/base
LOGS = $(BUILD)/logs/ihp-sg13g2/nerine/base
PLACED = $(BUILD)/place
OBJECTS = $(BUILD)/objects/ihp-sg13g2/nerine/base

# ORFS does not track the project's scripts and views, so each stage keeps a digest of them and is
# cleaned and run again when they change.
FLOORPLAN_INPUTS = $(addprefix $(ROOT)/flow/,config.mk pad_order.tcl pad_ring.tcl tracks.tcl \
	routing_layers.tcl scan_replace.tcl macro_place.tcl rows.tcl pdn.tcl input_registers.tcl) $(wildcard $(ROOT)/views/*)
PLACE_INPUTS = $(FLOORPLAN_INPUTS) $(addprefix $(ROOT)/flow/,connect_supplies.tcl place_repair.tcl \
	place_prepare.tcl read_registers.tcl scan_stitch.tcl spare_cells.tcl)
CTS_INPUTS = $(PLACE_INPUTS) $(addprefix $(ROOT)/flow/,clock.mk clock_prepare.tcl clock_repair.tcl line_blocks.tcl \
	shift_repair.tcl) $(ROOT)/constraints/func.sdc $(ROOT)/constraints/shift.sdc
ROUTE_INPUTS = $(CTS_INPUTS) $(addprefix $(ROOT)/flow/,route.mk route_capacity.tcl route_repair.tcl \
	trunk_route.tcl route_fill.tcl route_antennas.tcl route_eco.tcl route_extract.tcl layer_rc.tcl)
FINAL_INPUTS = $(ROUTE_INPUTS) $(addprefix $(ROOT)/flow/,final.mk tile_fill.py analog_abstract.py) \
	$(ROOT)/views/nerine_analog.lef
digest = cat $(1) | sha1sum | cut -d' ' -f1
changed = $(shell [ "$$($(call digest,$(2)))" = "$$(cat $(BUILD)/$(1).inputs 2>/dev/null)" ] || echo changed)
keep_digest = mkdir -p $(BUILD) && $(call digest,$(2)) > $(BUILD)/$(1).inputs

# timing, cells and area of a stage at one corner and mode: $(call stage_report,STAGE,CORNER,MODE)
stage_report = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/stage_report.tcl REPORT_STAGE=$(1) CORNERS=$(2) \
	REPORT_MODE=$(3) RUN_LOG_NAME_STEM=report_$(1)_$(3)_$(2) > /dev/null && \
	grep -h "^stage\|^route gate" $(LOGS)/report_$(1)_$(3)_$(2).log

.PHONY: ci lint all synth floorplan place cts route final signoff views stage-report check-floorplan place-report layout-picture clean spare-table \
	analog-views bist-netlist activity power-integrity prove

all: final

# synthesis
synth:
	$(ORFS) synth
	mkdir -p $(BUILD)/synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth/1_synth.v

# pad ring, macros, scan flops and power grid
floorplan: synth
	$(if $(call changed,floorplan,$(FLOORPLAN_INPUTS)),$(ORFS) clean_floorplan)
	$(ORFS) floorplan
	$(call keep_digest,floorplan,$(FLOORPLAN_INPUTS))

# global placement, port buffering and legal placement
place: floorplan
	$(if $(call changed,place,$(PLACE_INPUTS)),$(ORFS) clean_place)
	$(ORFS) place
	$(call keep_digest,place,$(PLACE_INPUTS))
	mkdir -p $(PLACED)
	cp $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(PLACED)/

# clock trees, then a shift-mode hold pass
cts: place
	$(if $(call changed,cts,$(CTS_INPUTS)),$(ORFS) clean_cts)
	$(ORFS) cts
	if [ ! -f $(BUILD)/cts/4_cts.odb ] || [ $(RESULTS)/4_cts.odb -nt $(BUILD)/cts/4_cts.odb ]; then \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair > /dev/null; fi
	$(call keep_digest,cts,$(CTS_INPUTS))
	mkdir -p $(BUILD)/cts
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(BUILD)/cts/

# The global route is judged at each corner in a session of its own before detailed routing starts.
# Each ECO round then repairs the routed layout in four sessions (setup, shift-mode hold, hold, then
# setup again) and routes the changed nets. The rounds stop at the first that changes nothing, so
# that the last change is timed on the extraction of its own route.
ECO_ROUNDS ?= 1 2 3 4 5 6
route: cts
	$(if $(call changed,route,$(ROUTE_INPUTS)),$(ORFS) clean_route)
	$(ORFS) grt
	$(call stage_report,5_1_grt,slow,func)
	$(call stage_report,5_1_grt,fast,func)
	! grep -q "^route gate .*: FAIL" $(LOGS)/report_5_1_grt_func_slow.log $(LOGS)/report_5_1_grt_func_fast.log
	$(ORFS) route
	if [ ! -f $(BUILD)/route/5_route.odb ] || [ $(RESULTS)/5_route.odb -nt $(BUILD)/route/5_route.odb ]; then \
		for round in $(ECO_ROUNDS); do \
			$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/route_eco.tcl ECO_KIND=setup ECO_ROUND=$$round CORNERS=slow \
				RUN_LOG_NAME_STEM=5_4_eco_setup_$$round > /dev/null || exit 1; \
			$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/route_eco.tcl ECO_KIND=hold ECO_ROUND=$$round CORNERS=fast \
				RUN_LOG_NAME_STEM=5_4_eco_hold_$$round > /dev/null || exit 1; \
			if grep -q "^eco: hold round .* clean" $(LOGS)/5_4_eco_hold_$$round.log; then break; fi; \
		done; fi
	$(call keep_digest,route,$(ROUTE_INPUTS))
	mkdir -p $(BUILD)/route
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(BUILD)/route/

# Fill, extraction and the stream, then front-end fill in the stream alone. The stage is skipped
# while its stream is newer than the routed database and its inputs are unchanged, because the
# stream merge hangs on a phony target and would rewrite the stream after sign-off.
final: route $(OBJECTS)/sealring.gds $(OBJECTS)/nerine_analog.gds
	$(if $(call changed,final,$(FINAL_INPUTS)),$(ORFS) clean_finish)
	if [ -n "$(call changed,final,$(FINAL_INPUTS))" ] || [ ! -f $(BUILD)/final/6_final.gds ] || \
		[ $(RESULTS)/5_route.odb -nt $(BUILD)/final/6_final.gds ]; then \
		$(ORFS) finish && mkdir -p $(BUILD)/final && \
		$(PYTHON_EXE) $(ROOT)/flow/tile_fill.py $(RESULTS)/6_final.gds $(BUILD)/final/6_final.gds \
			--threads $(FLOW_CORES) && \
		cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef \
			$(RESULTS)/scan_chains.txt $(OBJECTS)/nerine_analog.gds $(BUILD)/final/; fi
	$(call keep_digest,final,$(FINAL_INPUTS))

# the analog corner's layout abstract: outline, pins and obstructions, no devices
$(OBJECTS)/nerine_analog.gds: $(ROOT)/views/nerine_analog.lef $(ROOT)/flow/analog_abstract.py
	mkdir -p $(OBJECTS)
	$(PYTHON_EXE) $(ROOT)/flow/analog_abstract.py $< $@

# every sign-off check on the final layout, then the project's own scripts
signoff: final
	NUM_CORES=$(NUM_CORES) scripts/signoff.sh

# hand-off from a final layout, this build's by default
HANDOFF ?= $(BUILD)/final
HANDOFF_WORK ?= $(BUILD)
HANDOFF_DESIGN ?= $(ROOT)/design.json

# workload activity on the final netlist
activity:
	$(PYTHON_EXE) $(ROOT)/scripts/bench_activity.py --netlist $(HANDOFF)/6_final.v --design $(HANDOFF_DESIGN) \
		--work $(HANDOFF_WORK)/activity --tests workload --window $(HANDOFF_WORK)/views/workload.saif

# power, drop maps and EM tables from the last sign-off run
# The extra window lies inside the first BIST run of test=bist, which starts at about 64 us.
SIGNOFF_RUN ?= $(ROOT)/build/signoff/nerine
POWER_INTEGRITY ?= $(ROOT)/build/power_integrity
power-integrity:
	$(PYTHON_EXE) $(ROOT)/scripts/bench_activity.py --netlist $(HANDOFF)/6_final.v --design $(HANDOFF_DESIGN) \
		--work $(HANDOFF_WORK)/activity --window $(HANDOFF_WORK)/views/workload.saif \
		--phases $(POWER_INTEGRITY)/phases --extra bist 70000 240000
	$(PYTHON_EXE) $(ROOT)/scripts/power_report.py --signoff $(SIGNOFF_RUN) --activity $(HANDOFF_WORK)/activity \
		--window $(HANDOFF_WORK)/views/workload.saif --phases $(POWER_INTEGRITY)/phases \
		--tables $(POWER_INTEGRITY) --rst $(POWER_INTEGRITY)/rst
	$(PYTHON_EXE) $(ROOT)/scripts/ir_map.py --ir $(SIGNOFF_RUN)/ir --def $(HANDOFF)/6_final.def \
		--pictures $(POWER_INTEGRITY) --tables $(POWER_INTEGRITY) --rst $(POWER_INTEGRITY)/rst
	$(PYTHON_EXE) $(ROOT)/scripts/em_check.py --ir $(SIGNOFF_RUN)/ir --def $(HANDOFF)/6_final.def \
		--tables $(POWER_INTEGRITY) --rst $(POWER_INTEGRITY)/rst

# memory BIST on the final netlist
bist-netlist: final
	scripts/bist_netlist.sh $(HANDOFF)/6_final.v

# formal proofs of the reset mutants
FORMAL ?= $(ROOT)/build/formal
prove:
	tests/formal/prove.sh $(FORMAL)

# hand-off views, each read back by a tool that uses it
views: final
	FINAL=$(HANDOFF) VIEWS=$(HANDOFF_WORK)/views PARASITICS=$(SIGNOFF_RUN)/parasitics scripts/views.sh

# The kit's seal ring script takes its width along the cell's Y axis, so the die's height goes in as
# width and its width as height.
$(OBJECTS)/sealring.gds: $(ROOT)/flow/config.mk $(ROOT)/scripts/check_gds_box.py
	mkdir -p $(OBJECTS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
		-r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
		-rd width=$$($(ORFS) -s print-DIE_HEIGHT | cut -d' ' -f2) \
		-rd height=$$($(ORFS) -s print-DIE_WIDTH | cut -d' ' -f2) -rd output=$@.new
	$(PYTHON_EXE) $(ROOT)/scripts/check_gds_box.py $@.new \
		$$($(ORFS) -s print-DIE_WIDTH | cut -d' ' -f2) $$($(ORFS) -s print-DIE_HEIGHT | cut -d' ' -f2)
	mv $@.new $@

# one stage at both corners: make stage-report STAGE=4_cts [MODE=shift]
MODE ?= func
stage-report:
	$(call stage_report,$(STAGE),slow,$(MODE))
	$(call stage_report,$(STAGE),fast,$(MODE))

# analog corner views
analog-views:
	$(PYTHON_EXE) scripts/check_analog_views.py \
		--die $$($(ORFS) -s print-DIE_WIDTH | cut -d' ' -f2) $$($(ORFS) -s print-DIE_HEIGHT | cut -d' ' -f2) \
		--inset $$($(ORFS) -s print-CORE_INSET | cut -d' ' -f2)

# Floorplan checks on the placed design. Its cell area grows by about 10% up to the final layout
# (trees, hold cells and ECO), so utilization is held to the target at that growth.
UTIL_GROWTH ?= 1.10
check-floorplan:
	UTIL_GROWTH=$(UTIL_GROWTH) $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	grep -q "^floorplan check: PASS" $(LOGS)/check_floorplan.log

# spare cells of the final layout
SPARE_DEF ?= $(BUILD)/final/6_final.def
SPARE_TABLE ?= $(ROOT)/build/spare_table.rst
spare-table:
	$(PYTHON_EXE) $(ROOT)/scripts/spare_table.py --def $(SPARE_DEF) --rst $(SPARE_TABLE) $(SPARE_ARGS) \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(ROOT)/views/nerine_analog.lef \
		$(foreach m,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# placed timing and congestion
place-report:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report

# a picture of a stage's layout: make layout-picture PICTURE_STAGE=3_place
PICTURE_STAGE ?= 6_final
layout-picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_PNG=$(BUILD)/nerine_$(PICTURE_STAGE).png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui $(ROOT)/flow/layout_picture.tcl

clean:
	rm -rf $(BUILD)

# landing checks
ci:
	scripts/ci.sh

lint:
	scripts/lint.sh
