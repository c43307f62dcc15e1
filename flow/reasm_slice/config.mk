export DESIGN_NAME = reasm_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan: macro row on the south edge, logic band above
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# Macros west to east: payload lanes 0 to 31 of both banks, the two bitmap macros, lanes 32 to 63.
# Payload macro k of a bank holds byte lanes 8k to 8k+7.
export SLICE_MACRO_ORDER = \
  *bank?0?.g_macro?0?.* *bank?1?.g_macro?0?.* *bank?0?.g_macro?1?.* *bank?1?.g_macro?1?.* \
  *bank?0?.g_macro?2?.* *bank?1?.g_macro?2?.* *bank?0?.g_macro?3?.* *bank?1?.g_macro?3?.* \
  *bank?0?.u_bitmap.* *bank?1?.u_bitmap.* \
  *bank?0?.g_macro?4?.* *bank?1?.g_macro?4?.* *bank?0?.g_macro?5?.* *bank?1?.g_macro?5?.* \
  *bank?0?.g_macro?6?.* *bank?1?.g_macro?6?.* *bank?0?.g_macro?7?.* *bank?1?.g_macro?7?.*

# Rows keep 3.5 um from a macro's sides, so the 3.448 um pin gaps hold none, and 0.96 um from its top,
# so the logic band starts on row 128 (34.56 um).
export MACRO_ROWS_HALO_X = 3.5
export MACRO_ROWS_HALO_Y = 0.96
export MACRO_PLACE_HALO = 0 0

# placement and routing
export PLACE_DENSITY = 0.65
# The beat's input buffers and the output buffers of the read-out and in_ready stand under their
# pins (flow/port_buffers.tcl). A BUFx10 drives the top's 100 um wire from a far slice, with a free
# M7 track on either side, at 48.7 ps of slew in the sign-off's extraction into 0.5 fF, a BUFx12f at
# 45.6 ps and a BUFx5 at about 59 ps (trial wires, Far wires in the specification).
export PORT_BUFFER_PINS = in_*
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PORT_BUFFER_OUTPUT_PINS = rd_* notice_reads* in_ready
export PORT_BUFFER_OUTPUT_CELL = BUFx10_ASAP7_75t_L
# The shared beat for the slice beyond drives at most 55 um of the top's M7 from inside the band: a
# BUFx8 reads 46.3 ps there into 0.5 fF. With BUFx12f on both groups the slice placed at 70.6% of
# its rows, with BUFx8 here 70.1%, over the floorplan check's 70% (run 11 trials).
export PORT_BUFFER_THROUGH_PINS = beat_through*
export PORT_BUFFER_THROUGH_CELL = BUFx8_ASAP7_75t_L
# Repair after the clock tree sizes these outputs for the constraints' load alone, which is not the
# top's wire, so they keep their size (release 1.1 read up to 99.9 ps on a far read-out pin).
export PORT_BUFFER_KEEP_SIZE ?= output through
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_route.tcl

export SCAN_CHAINS = core_clk 0 $(call chain_count,SLICE_CHAINS)
