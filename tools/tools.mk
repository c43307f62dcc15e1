# Tools of the flow and their options, included by the Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow-corner Liberty: LVT first, SLVT where timing needs it, macro last
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SYNTH_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) \
              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# The RVT sequential library is read only for the clock gate that the RTL instantiates.
# Flops are limited to those that have a scan twin (DFFHQx4, DFFLQx4 and the set-reset flop have none),
# and scan flops and clock gates come only from the source or from scan insertion.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# synthesis of one level: $(call synthesize,LEVEL,OUT_DIR,FILES,BLACKBOXES,VIEWS)
synthesize = SYNTH_LIBS="$(SYNTH_LIBS) $(MACRO_LIBS) $(5)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(4)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
	grep -h 'FLOW-040' $(2)/synth.log | sed 's/^Note: \[FLOW-040\] /estimate /' >> $(2)/summary.txt

# equivalence reference: the RTL of a level without its scan outputs
reference = $(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	$(foreach box,$(4),--blackbox $(box)) --remove-port scan_out -o $(2) --findings $(2).findings $(3)

# simulation: $(call simulate,FILELIST,TOP,SEED,PLUSARGS)
# The RTL's clock gate is a kit cell, whose model comes from the kit.
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
simulate = $(SIM) sim --timescale 1ns/1ps $(foreach model,$(SIM_CELL_MODELS),-v $(model)) -f $(1) --top $(2) --seed $(3) $(4)

# the layout stages' wire estimates, sourced by the global-route hooks
export ROUTE_ESTIMATE_TCL := $(CURDIR)/tools/route_estimate.tcl
# per-net routing layers and lengths, sourced by the top's global-route hook
export NET_ROUTING_TCL := $(CURDIR)/tools/net_routing.tcl

# Verilog netlist of a placed database: $(call netlist_of,DATABASE,NETLIST)
netlist_of = printf 'read_db %s\nwrite_verilog %s\nexit\n' $(1) $(2) | $(PNR) -no_init > $(2).log 2>&1 && test -s $(2)

# The checker takes no scan outputs, so a copy of the netlist keeps them as inner wires.
drop_scan_outputs = import re, sys; text = open(sys.argv[1]).read(); \
	text = re.sub(r"(module\s+" + sys.argv[2] + r"\s*\([^;]*?),\s*scan_out\b", r"\1", text, count=1); \
	text = re.sub(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1); \
	sys.stdout.write(text)

# equivalence of a netlist with the RTL: $(call prove,LEVEL,NETLIST,STAGES,FILES,BLACKBOXES,CLOCKS)
# Layout repair and scan may bring cells of every flavour, so the checker reads them all.
EQUIV_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(call kit_libs,RVT,SS) $(MACRO_LIBS)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level below.
EQUIV_WALL_S ?= 1800
prove = work=$$(realpath -m build/$(1)/eqcheck) && rm -rf $$work && mkdir -p $$work/in && \
	$(call reference,$(1),$$work/in/ref.v,$(4),$(5)) > $$work/reference.log 2>&1 && \
	python3 -c '$(drop_scan_outputs)' $(2) $(1) > $$work/in/net.v && \
	cp -r $(3) $$work/in/stages && \
	sed -e 's|@TOP@|$(1)|' -e 's|@CLOCKS@|$(6)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))|" \
	    tools/eqcheck.yaml.in > $$work/job.yaml && \
	cd $$work && $(EQUIV) --config job.yaml

comma := ,
space := $(subst ,, )

# simulation of a gate-level netlist, for the scan flush and the reset check
# Cells run without their timing, so every register starts unknown and data moves at zero delay.
NETSIM_THREADS ?= 3
# $(call simulate_netlist,CELL_MODELS,SOURCES,INCLUDE_DIR,TOP,PLUSARGS,LOG)
simulate_netlist = $(SIM) sim --timescale 1ns/1ps -nospecify \
	--threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	$(foreach model,$(1),-v $(model)) $(2) -I $(3) --top $(4) $(5) > $(6) 2>&1
