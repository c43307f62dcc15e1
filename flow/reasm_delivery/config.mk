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
# Chain pins follow the chains' ends along the east edge. At one spot low on that edge, the last
# register of a chain could sit 400 um away, and at the top that chain's scan_out missed the test
# ports' functional budget by 34.5 ps in flat timing (run 06).
export SCAN_PIN_EDGE = east
