export DESIGN_NAME = reasm_delivery
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan: a strip the height of the slice stack
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/delivery_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# placement and routing
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/delivery_route.tcl

export SCAN_CHAINS = core_clk 0 $(call chain_count,DELIVERY_CHAINS)
