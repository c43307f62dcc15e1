export DESIGN_NAME = reasm_delivery
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan: the band row between slices 1 and 2, east of T1
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/delivery_pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# placement and routing
export PLACE_DENSITY = 0.55
# The grants' output buffers stand under their pins (flow/port_buffers.tcl), so that each drives
# its far slice's 100 um wire from a BUFx12f.
export PORT_BUFFER_OUTPUT_PINS = rd_grant*
export PORT_BUFFER_OUTPUT_CELL = BUFx12f_ASAP7_75t_L
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/delivery_route.tcl

export SCAN_CHAINS = core_clk 0 $(call chain_count,DELIVERY_CHAINS)
# Chain pins follow the chains' ends along the west edge, which faces T1's rows and the block's test
# ports. A chain that ended 400 um from a fixed pin missed the test ports' functional budget by
# 34.5 ps in flat timing (run 06).
export SCAN_PIN_EDGE = west
