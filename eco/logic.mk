ECO ?= $(ROOT)/build/eco
ECO_SOURCE ?= $(ECO)/source
ECO_BASE ?= $(BUILD)/final
ECO_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# cell functions first, then the macro views for their pin directions
ECO_LIBERTY = $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(ECO_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(ROOT)/views/nerine_analog_slow.lib

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	NERINE_ROOT=$(ROOT) \
	RTL_DIR=$(ECO_SOURCE)/rtl \
	WORK_HOME=$(ECO) \
	NUM_CORES=$(FLOW_CORES)

.PHONY: eco-synth eco-logic

# the base's synthesis on the patched copy
eco-synth: eco-source
	$(ECO_ORFS) synth
	mkdir -p $(ECO)/synth
	cp $(ECO)/results/ihp-sg13g2/nerine/base/1_2_yosys.v $(ECO)/synth/1_synth.v

# changed logic mapped onto the spare cells of the frozen final database, compared in functional
# mode. Spares with a pin that the router cannot reach through the frozen wiring are left out.
eco-logic: eco-synth
	$(PYTHON_EXE) $(ROOT)/eco/wires.py access --def $(ECO_BASE)/6_final.def \
		--tech-lef $(call eco_flow,TECH_LEF) \
		--cell-lef $(call eco_flow,SC_LEF) $(call eco_flow,ADDITIONAL_LEFS) \
		--output $(ECO)/access.txt
	$(PYTHON_EXE) $(ROOT)/eco/logic_patch.py \
		--base $(ECO_BASE)/6_final.v \
		--def $(ECO_BASE)/6_final.def \
		--patched $(ECO)/synth/1_synth.v \
		$(addprefix --liberty ,$(ECO_LIBERTY)) \
		--hold scan_en=0 --hold test_mode=0 \
		--work $(ECO)/logic \
		--patch $(ECO)/patch.json \
		--report $(ECO)/logic_report.txt \
		--avoid $(ECO)/access.txt
