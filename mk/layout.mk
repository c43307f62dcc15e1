# Layout of every level through global placement, the partitions' views, pictures and the floorplan check

ifndef PNR
include tools/tools.mk
endif

LAYOUT_LEVELS := reasm_slice reasm_delivery reasm_engine
LAYOUT_PARTITIONS := reasm_slice reasm_delivery
LAYOUT_THREADS ?= 4
LAYOUT_ROOT ?= $(CURDIR)/build
PNR_PATH = $(shell command -v $(PNR))

# A level's netlist and constraints; LAYOUT_NETLIST_<level> and LAYOUT_SDC_<level> name others.
layout_netlist = $(or $(LAYOUT_NETLIST_$(1)),$(CURDIR)/build/$(1)/synth/$(1).v)
layout_sdc = $(or $(LAYOUT_SDC_$(1)),$(CURDIR)/constraints/$(1).sdc)
layout_work = $(LAYOUT_ROOT)/$(1)/layout
layout_results = $(call layout_work,$(1))/results/asap7/$(1)/base
layout_def = $(call layout_work,$(1))/$(1)_placed.def
views_dir = $(LAYOUT_ROOT)/$(1)/views

# One make of the stock flow for a level, one step at a time, which its rules need. The netlist and
# constraints come from synthesis; -o keeps the flow from synthesizing them again.
flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call layout_work,$(1)) \
	FLOW_VARIANT=base \
	NUM_CORES=$(LAYOUT_THREADS) \
	OPENROAD_EXE=$(PNR_PATH) \
	SYNTH_NETLIST_FILES=$(call layout_netlist,$(1)) \
	LAYOUT_ROOT=$(LAYOUT_ROOT) \
	-o $(call layout_results,$(1))/1_2_yosys.v \
	-o $(call layout_results,$(1))/1_2_yosys.sdc

# Cell LEFs for pictures and checks, in the flow's order
layout_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: $(foreach level,$(LAYOUT_LEVELS),place-$(level) views-$(level) picture-$(level) check-$(level))

# placement
# The top places its partitions from their views, so those come first.
place-reasm_engine: views-reasm_slice views-reasm_delivery

$(foreach level,$(LAYOUT_LEVELS),place-$(level)): place-%:
	test -s $(call layout_netlist,$*)
	test -s $(call layout_sdc,$*)
	rm -rf $(call layout_work,$*)
	mkdir -p $(call layout_results,$*)
	cp $(call layout_netlist,$*) $(call layout_results,$*)/1_2_yosys.v
	cp $(call layout_sdc,$*) $(call layout_results,$*)/1_2_yosys.sdc
	$(call flow,$*) 3_3_place_gp vars
	FLOW_DB=$(call layout_results,$*)/3_3_place_gp.odb FLOW_DEF=$(call layout_def,$*) \
		$(PNR) -exit flow/write_def.tcl > $(call layout_work,$*)/write_def.log 2>&1
	! grep -h -e 'STA-[0-9]*\] .* not found' -e 'STA-[0-9]*\] .* does nothing' $(call layout_work,$*)/logs/asap7/$*/base/*.log
	FLOW_HOME=$(FLOW_HOME) bash -c 'source $(call layout_work,$*)/objects/asap7/$*/base/vars.sh && $(PNR) -exit flow/placed_checks.tcl' \
		> $(call layout_work,$*)/placed_checks.log 2>&1 || { tail -20 $(call layout_work,$*)/placed_checks.log; exit 1; }

# Views of a placed partition for the top, one session a corner, from constraints without the
# driving cells of the slow library.
view_libs = $(foreach vt,LVT SLVT RVT,$(call kit_libs,$(vt),$(1))) $(MACRO_LIBS)

$(foreach level,$(LAYOUT_PARTITIONS),views-$(level)): views-%:
	mkdir -p $(call views_dir,$*)
	grep -v set_driving_cell $(call layout_sdc,$*) > $(call views_dir,$*)/$*_views.sdc
	VIEW_DB=$(call layout_results,$*)/3_3_place_gp.odb VIEW_SDC=$(call views_dir,$*)/$*_views.sdc \
		VIEW_LIBS="$(call view_libs,SS)" VIEW_NAME=$*_ss VIEW_LIB=$(call views_dir,$*)/$*_ss.lib \
		VIEW_LEF=$(call views_dir,$*)/$*.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(PNR) -exit flow/views.tcl > $(call views_dir,$*)/views_ss.log 2>&1
	VIEW_DB=$(call layout_results,$*)/3_3_place_gp.odb VIEW_SDC=$(call views_dir,$*)/$*_views.sdc \
		VIEW_LIBS="$(call view_libs,FF)" VIEW_NAME=$*_ff VIEW_LIB=$(call views_dir,$*)/$*_ff.lib \
		VIEW_LEF= PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		$(PNR) -exit flow/views.tcl > $(call views_dir,$*)/views_ff.log 2>&1

# layout picture
picture_lefs = $(layout_lefs) $(if $(filter reasm_engine,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call views_dir,$(part))/$(part).lef))

$(foreach level,$(LAYOUT_LEVELS),picture-$(level)): picture-%:
	PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=$(call layout_def,$*) \
		PICTURE_PNG=$(LAYOUT_ROOT)/$*/$*_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(call layout_work,$*)/picture.log 2>&1

# floorplan and scan targets
$(foreach level,$(LAYOUT_LEVELS),check-$(level)): check-%:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --level $* --def $(call layout_def,$*) \
		--vars $(call layout_work,$*)/objects/asap7/$*/base/vars.sh \
		--lef $(call picture_lefs,$*)

# CI: the slice through global placement, held to its floorplan
.PHONY: ci-layout
ci-layout: place-reasm_slice check-reasm_slice
