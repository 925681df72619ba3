export PLATFORM = ihp-sg13g2
export DESIGN_NAME = nerine
export DESIGN_NICKNAME = nerine

# sources; the analog block is a black box taken from its Liberty view
export NERINE_ROOT
RTL_DIR ?= $(NERINE_ROOT)/rtl
export VERILOG_FILES ?= $(filter-out %/nerine_analog.v,$(sort $(wildcard $(RTL_DIR)/*.v)))
export VERILOG_INCLUDE_DIRS = $(RTL_DIR)
export SDC_FILE = $(NERINE_ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE = $(NERINE_ROOT)/constraints/shift.sdc
export FLOW_SCRIPTS = $(NERINE_ROOT)/flow

# macro views: the kit's SRAMs where they lie, and the analog corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
ANALOG_VIEWS ?= $(NERINE_ROOT)/views
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(ANALOG_VIEWS)/nerine_analog.lef
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(ANALOG_VIEWS)/nerine_analog_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(ANALOG_VIEWS)/nerine_analog_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(ANALOG_VIEWS)/nerine_analog_typ.lib

# Pad cells: the platform's abstracts and layouts, with the kit's own timing views, which are the
# ones that sign-off reads. The platform's copies of the Liberty differ from the kit's.
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
export LOAD_ADDITIONAL_FILES = 0
ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
ADDITIONAL_SLOW_LIBS += $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
ADDITIONAL_FAST_LIBS += $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
ADDITIONAL_TYP_LIBS += $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib

# timing at both corners; synthesis maps against the slow one
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
# the sine and cosine tables are case ROMs of 256 x 15 bits each, mapped to gates
export SYNTH_MEMORY_MAX_BITS = 8192
# pads are never buffers, and every flop maps to one with a scan twin of the same pins
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_dfrbp_1 sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# Die and core in um. The height holds the west edge's 26 pads, and the width gives 52% of the
# free area to the placed cells. The core sits inside the seal ring offset, bond pads, pads and
# the core ring.
DIE_WIDTH ?= 2864
DIE_HEIGHT ?= 2780
CORE_INSET ?= 360
export DIE_WIDTH DIE_HEIGHT CORE_INSET
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_INSET) $(CORE_INSET) \
                   $(shell expr $(DIE_WIDTH) - $(CORE_INSET)) $(shell expr $(DIE_HEIGHT) - $(CORE_INSET))

# floorplan
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/input_registers.tcl

# placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
# read data registers and scan chains ahead of legalization, then setup repair and supplies for
# the new cells
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_prepare.tcl
export SCAN_CHAIN_LIST = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# the flow leaves scan_en free so that shift paths are repaired too
export FLOW_SCAN_EN_FREE = 1

# clock tree, routing and the final layout
include $(FLOW_SCRIPTS)/clock.mk
include $(FLOW_SCRIPTS)/route.mk
include $(FLOW_SCRIPTS)/final.mk
