# Flow settings shared by every level, included by each level's config.mk

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# Cells: LVT first (flops, clock buffers, taps), SLVT where timing needs it; RVT only for the
# clock gate that the RTL instantiates. The flow times at the slow corner.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ADDITIONAL_LEFS += $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list after the design's settings, so it is overridden. Flops without a scan
# twin stay out; scan flops of the rising edge may be resized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* SDFL* DFFHQx4* \
  DFFLQ* DFFASRHQN*

# floorplan
export DIE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/plan.tcl $(DESIGN_NAME))
export CORE_AREA := $(DIE_AREA)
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

export SKIP_REPORT_METRICS = 1
