export DESIGN_NAME = reasm_engine
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# partitions, as placed and abstracted
LAYOUT_ROOT ?= $(PROJECT_ROOT)/build
export ADDITIONAL_LEFS += $(foreach part,reasm_slice reasm_delivery,$(LAYOUT_ROOT)/$(part)/views/$(part).lef)
export ADDITIONAL_LIBS += $(foreach part,reasm_slice reasm_delivery,$(LAYOUT_ROOT)/$(part)/views/$(part)_ss.lib)
export ADDITIONAL_GDS += $(foreach part,reasm_slice reasm_delivery,$(LAYOUT_ROOT)/$(part)/layout/final.gds)

# floorplan: west strip, slices 0 and 1, the band row with T1 and the delivery, slices 2 and 3
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/engine_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/engine_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/engine_tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_engine.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/engine_pdn_entry.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/engine_layer_rc.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO = 0 0

# placement and routing
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/engine_place.tcl
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/engine_route.tcl

# clock tree
# The tree takes LVT buffers only. With the hold cells free for repair, it also took them as delay
# cells in its trunk (HB1xp67 at level 6, run 06).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/engine_cts.tcl
# The tree is estimated on M5 wires. Routed from M4 up, the trunk nets of 150 um across the west
# strip reached 99 ps of slew against the 50 ps clock limit (run 06), so clock nets take M5 to M7.
export MIN_CLK_ROUTING_LAYER = M5
# The west strip is 13 um of rows across and 412 um tall, so the tree's default clusters made leaf
# nets up to 100 um long, and 3,840 clock pins ended over 50 ps of transition, the worst at 79 ps
# (run 08). Clusters are held to 20 sinks within 30 um.
# The tree builder finds the strip's rows too short of room for its aim and builds for 1.6 times
# it: at an aim of 40 ps the trunks and the nets into the leaf buffers reached 79.6 ps
# routed, with 710 clock pins over 50 ps (run 09 trial). An aim of 20 ps took 341 buffers in place
# of 239 and left 5 pins over 50 ps in the placement estimate, the worst at 55 ps, against 2,398
# (aims of 30 and 25 ps left 1,459 and 61; smaller clusters or a bound on the distance between
# buffers did not help).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -max_skew 25 -max_slew 20 \
  -buf_list {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Chains on scan_in and scan_out: the slices' pins face them on the west edge, the delivery's on the
# east edge, and the top's own follow their chains' ends along the west edge once stitched
export DELIVERY_SCAN_FIRST := $(shell echo $$(( $(call chain_count,SLICES) * $(call chain_count,SLICE_CHAINS) )))
export DELIVERY_SCAN_COUNT := $(call chain_count,DELIVERY_CHAINS)
export TOP_SCAN_COUNT := $(shell echo $$(( $(call chain_count,TOP_CORE_CHAINS) + $(call chain_count,TOP_AHB_CHAINS) )))

# Own chains follow the partitions' on scan_in and scan_out: core clock first, then hclk.
TOP_CORE_FIRST := $(shell echo $$(( $(call chain_count,SLICES) * $(call chain_count,SLICE_CHAINS) + $(call chain_count,DELIVERY_CHAINS) )))
TOP_AHB_FIRST := $(shell echo $$(( $(TOP_CORE_FIRST) + $(call chain_count,TOP_CORE_CHAINS) )))
export SCAN_CHAINS = core_clk $(TOP_CORE_FIRST) $(call chain_count,TOP_CORE_CHAINS) \
  hclk $(TOP_AHB_FIRST) $(call chain_count,TOP_AHB_CHAINS)
export SCAN_PIN_EDGE = west

# Hold repair at the top may use the kit's hold cells (HB1xp67 to HB4xp67), which the shared list
# bars with every other fractional-drive cell. With plain buffers, the s_axis inputs (minimum delay 0
# from the mean clock arrival) into T0, whose registers are clocked with the partitions' latency,
# took 5,611 hold buffers, 10.7% of the top's cell area against 8% (run 06). They stay barred from
# every other step (flow/hold_cells.tcl): free for all repair, port buffering and later repairs took
# them as plain buffers, three of them on the path to scan_out[129] (release run, run 09).
export HOLD_REPAIR_CELLS = HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL
