# Layout side of the metal-only ECO: the connection list applied to release 1.3's final database,
# routed on the named layers alone, with fill redone on those layers, then streamed.

ECO ?= $(ROOT)/build/eco
ECO_BASE ?= $(BUILD)/final
ECO_PATCH ?= $(ECO)/patch.json
ECO_DIGEST ?= $(ROOT)/eco/base.sha256
ECO_WORK = $(ECO)/layout
ECO_FINAL = $(ECO)/final
ECO_THREADS ?= 4

# A local patch routes clean in a few passes, and each pass over the die takes about half a minute.
ECO_ROUTE_ITERATIONS ?= 20

# Changed layers, named before the run. Metal5 and the top metals carry the grid and never change.
# Metal4 is among them because the changed nets are routed again whole: held to Metal3, a net
# that reached the spares had its wire doubled and its driver's slew broke the Liberty limit.
ECO_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
ECO_GRID_LAYERS = Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

eco_flow = $(shell $(ORFS) -s print-$(1) | sed 's/^[^:]*: *//')
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_WIRES = $(PYTHON_EXE) $(ROOT)/eco/wires.py
eco_stamp = echo "$(1) $$(date +%s)" >> $(ECO_WORK)/times

.PHONY: eco-base eco-layout eco-masks

# The ECO starts only from the released layout: the rebuilt DEF must have the committed digest.
eco-base:
	@test -s $(ECO_DIGEST) || { echo "eco-base: FAIL, no committed digest in $(ECO_DIGEST)"; exit 1; }
	@test -s $(ECO_BASE)/6_final.def || { echo "eco-base: FAIL, no $(ECO_BASE)/6_final.def"; exit 1; }
	@expected=$$(awk 'NR == 1 { print $$1 }' $(ECO_DIGEST)); \
	found=$$(sha256sum $(ECO_BASE)/6_final.def | cut -d' ' -f1); \
	if [ "$$found" != "$$expected" ]; then \
		echo "eco-base: FAIL, $(ECO_BASE)/6_final.def has sha256 $$found, but the released base has $$expected"; \
		echo "eco-base: the rebuilt layout is not the released one, so the ECO is not made on it"; \
		exit 1; \
	fi; \
	echo "eco-base: PASS, $(ECO_BASE)/6_final.def is the released base ($$found)"

eco-layout: eco-base eco-logic
	@test -s $(ECO_PATCH) || { echo "eco-layout: FAIL, no connection list $(ECO_PATCH)"; exit 1; }
	@for layer in $(ECO_LAYERS); do \
		case " $(ECO_GRID_LAYERS) " in *" $$layer "*) \
			echo "eco-layout: FAIL, $$layer carries the grid and is never changed"; exit 1;; esac; \
	done
	rm -rf $(ECO_WORK) $(ECO_FINAL)
	mkdir -p $(ECO_WORK) $(ECO_FINAL)
	$(call eco_stamp,start)

# connections on the base database
	$(ECO_WIRES) connections --patch $(ECO_PATCH) --output $(ECO_WORK)/connections.txt
	cd $(ECO_WORK) && ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_CONNECTIONS=$(ECO_WORK)/connections.txt \
		ECO_CHANGES=$(ECO_WORK)/changes.txt ECO_PATCHED_ODB=$(ECO_WORK)/patched.odb \
		ECO_PATCHED_DEF=$(ECO_WORK)/patched.def \
		$(ECO_OPENROAD) $(ROOT)/eco/connect.tcl > $(ECO_WORK)/connect.log 2>&1 || { tail $(ECO_WORK)/connect.log; exit 1; }
	grep "FLW-0109" $(ECO_WORK)/connect.log
	$(call eco_stamp,connections)

# The changed nets are routed in a scratch session from the DEF, where every other net is special
# wiring, since the router moves regular wires of other nets, FIXED or not.
	$(ECO_WIRES) scratch --tech-lef $(call eco_flow,TECH_LEF) --layers $(ECO_LAYERS) \
		--patched $(ECO_WORK)/patched.def --changes $(ECO_WORK)/changes.txt \
		--output $(ECO_WORK)/scratch.def --plan $(ECO_WORK)/plan.json \
		> $(ECO_WORK)/scratch.log || { cat $(ECO_WORK)/scratch.log; exit 1; }; cat $(ECO_WORK)/scratch.log
	cd $(ECO_WORK) && ECO_LEFS="$(call eco_flow,TECH_LEF) $(call eco_flow,SC_LEF) $(call eco_flow,ADDITIONAL_LEFS)" \
		ECO_SCRATCH_DEF=$(ECO_WORK)/scratch.def \
		ECO_ROUTED_DEF=$(ECO_WORK)/routed.def ECO_DRC_REPORT=$(ECO_WORK)/route_drc.rpt \
		ECO_LAYERS="$(ECO_LAYERS)" ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
		$(ECO_OPENROAD) $(ROOT)/eco/route.tcl > $(ECO_WORK)/route.log 2>&1 || { tail $(ECO_WORK)/route.log; exit 1; }
	@markers=$$(grep -c "violation type" $(ECO_WORK)/route_drc.rpt 2>/dev/null); \
	test -f $(ECO_WORK)/route_drc.rpt || { echo "eco-layout: FAIL, no DRC report from the router"; exit 1; }; \
	echo "eco-layout: router DRC markers: $${markers:-0}"; test "$${markers:-0}" = 0
	$(ECO_WIRES) splice --tech-lef $(call eco_flow,TECH_LEF) --layers $(ECO_LAYERS) \
		--patched $(ECO_WORK)/patched.def --plan $(ECO_WORK)/plan.json --routed $(ECO_WORK)/routed.def \
		--encoder $(ECO_WORK)/wiring.txt --fills $(ECO_WORK)/fills.txt \
		> $(ECO_WORK)/splice.log || { cat $(ECO_WORK)/splice.log; exit 1; }; cat $(ECO_WORK)/splice.log
	$(call eco_stamp,routing)

# database, DEF, netlist and parasitics
	cd $(ECO_WORK) && ECO_LIBS="$(call eco_flow,LIB_FILES)" SCRIPTS_DIR=$(FLOW_HOME)/scripts REPORTS_DIR=$(ECO_WORK) \
		ECO_PATCHED_ODB=$(ECO_WORK)/patched.odb ECO_ENCODER=$(ECO_WORK)/wiring.txt \
		ECO_FILLS=$(ECO_WORK)/fills.txt ECO_CHANGES=$(ECO_WORK)/changes.txt ECO_FINAL=$(ECO_FINAL) \
		RCX_RULES=$(call eco_flow,RCX_RULES) \
		$(ECO_OPENROAD) $(ROOT)/eco/final.tcl > $(ECO_WORK)/final.log 2>&1 || { tail $(ECO_WORK)/final.log; exit 1; }
	grep "FLW-012[356]" $(ECO_WORK)/final.log
	$(call eco_stamp,database)

# no wire or via of an unchanged net moved, and changed nets differ only on ECO_LAYERS
	$(ECO_WIRES) compare --tech-lef $(call eco_flow,TECH_LEF) --layers $(ECO_LAYERS) \
		--base $(ECO_BASE)/6_final.def --eco $(ECO_FINAL)/6_final.def --changes $(ECO_WORK)/changes.txt \
		> $(ECO_WORK)/compare.log || { cat $(ECO_WORK)/compare.log; exit 1; }; cat $(ECO_WORK)/compare.log

# stream as the flow does, with the platform's layer map, then the fill
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(call eco_flow,KLAYOUT_TECH_FILE) \
		--output $(ECO_WORK)/klayout.lyt --reference-dir $(ECO_FINAL) \
		--lef-files $(call eco_flow,TECH_LEF) $(call eco_flow,SC_LEF) $(call eco_flow,ADDITIONAL_LEFS) \
		--map-files $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/*.map)
	cp $(ECO_BASE)/nerine_analog.gds $(ECO_BASE)/scan_chains.txt $(ECO_FINAL)/
	GDS_ALLOW_EMPTY='$(call eco_flow,GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=nerine \
		-rd in_def=$(ECO_FINAL)/6_final.def -rd in_files="$(call eco_flow,GDS_FILES)" \
		-rd seal_file=$(call eco_flow,SEAL_GDS) -rd out_file=$(ECO_WORK)/6_1_merged.gds \
		-rd tech_file=$(ECO_WORK)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_WORK)/stream.log 2>&1 || { tail $(ECO_WORK)/stream.log; exit 1; }
	$(PYTHON_EXE) $(ROOT)/flow/tile_fill.py $(ECO_WORK)/6_1_merged.gds $(ECO_WORK)/tile_filled.gds \
		--threads $(ECO_THREADS) > $(ECO_WORK)/tile_fill.log || { cat $(ECO_WORK)/tile_fill.log; exit 1; }
	$(PYTHON_EXE) $(ROOT)/eco/fill.py --filled $(ECO_WORK)/tile_filled.gds --base $(ECO_BASE)/6_final.gds \
		--layers $(ECO_LAYERS) --output $(ECO_FINAL)/6_final.gds \
		> $(ECO_WORK)/fill.log || { cat $(ECO_WORK)/fill.log; exit 1; }; cat $(ECO_WORK)/fill.log
	$(call eco_stamp,stream)

# run record
	@{ echo "eco-layout: base $(ECO_BASE), changed layers $(ECO_LAYERS)"; \
	   grep "^wires:" $(ECO_WORK)/scratch.log $(ECO_WORK)/splice.log | cut -d: -f2-; \
	   grep "^compare:" $(ECO_WORK)/compare.log; \
	   awk '{ if (NR == 1) first = $$2; else printf "eco-layout: %s %d s\n", $$1, $$2 - last; last = $$2 } \
	   	END { printf "eco-layout: total %d s\n", last - first }' $(ECO_WORK)/times; } | tee $(ECO)/layout_record.txt

# changed masks: XOR of the base's and the ECO's streams
eco-masks:
	$(PYTHON_EXE) $(ROOT)/scripts/mask_xor.py --base $(ECO_BASE)/6_final.gds --eco $(ECO_FINAL)/6_final.gds \
		--layers $(ECO_LAYERS) --layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		--threads $(ECO_THREADS) --rst $(ECO)/masks.rst
