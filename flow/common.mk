# Flow settings shared by every level, included by each level's config.mk

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# Cells: LVT first (flops, clock buffers, taps), SLVT where timing needs it; RVT only for the
# clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS += $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Timing corners: slow for setup, fast for hold. The SRAM has a typical view only, which serves both
# with the SDC's wider derate; a hardened partition brings a view of each corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _ss.lib,_ff.lib,$(ADDITIONAL_LIBS))

# The platform sets this list after the design's settings, so it is overridden. Flops without a scan
# twin stay out; scan flops of the rising edge may be resized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* SDFL* DFFHQx4* \
  DFFLQ* DFFASRHQN*

# floorplan
export DIE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/plan.tcl $(DESIGN_NAME))
export CORE_AREA := $(DIE_AREA)
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placed.tcl

# scan
export SCAN_SYNC_FIRST_STAGE = (^|[./])stage1([$$\[]|$$)
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
chain_count = $(shell sed -n 's/.*localparam int $(1) = \([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/reasm_pkg.sv)

# clock tree
# The flow's own repair after the tree would keep the port budgets of the ideal clock. The hook
# sources the constraints again with the tree built and repairs then (SDC_FILE is gone by that stage).
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_slew 40
export CTS_SRAM_MASTERS = fakeregfile_128x64
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_FEED_BUFFER = BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# Timing repair keeps the synthesized logic and its pin order, so the netlist of every stage stays
# close to synthesis for the equivalence proofs. Run 03 suspected the rebuilt cones of a change of
# function that run 05 traced to the scan reorder instead; the setting was kept.
export SKIP_PIN_SWAP = 1

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/routed_figures.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_figures.tcl

export SKIP_REPORT_METRICS = 1
