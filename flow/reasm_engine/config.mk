export DESIGN_NAME = reasm_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# partitions, as placed and abstracted
LAYOUT_ROOT ?= $(PROJECT_ROOT)/build
export ADDITIONAL_LEFS += $(foreach part,reasm_slice reasm_delivery,$(LAYOUT_ROOT)/$(part)/views/$(part).lef)
export ADDITIONAL_LIBS += $(foreach part,reasm_slice reasm_delivery,$(LAYOUT_ROOT)/$(part)/views/$(part)_ss.lib)

# floorplan: west strip, slice stack, delivery strip
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/engine_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/engine_tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_engine.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/engine_layer_rc.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 0 0

# placement and routing
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/engine_place.tcl
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/engine_cts.tcl

# Own chains follow the partitions' on scan_in and scan_out: core clock first, then hclk.
TOP_CORE_FIRST := $(shell echo $$(( $(call chain_count,SLICES) * $(call chain_count,SLICE_CHAINS) + $(call chain_count,DELIVERY_CHAINS) )))
TOP_AHB_FIRST := $(shell echo $$(( $(TOP_CORE_FIRST) + $(call chain_count,TOP_CORE_CHAINS) )))
export SCAN_CHAINS = core_clk $(TOP_CORE_FIRST) $(call chain_count,TOP_CORE_CHAINS) \
  hclk $(TOP_AHB_FIRST) $(call chain_count,TOP_AHB_CHAINS)
