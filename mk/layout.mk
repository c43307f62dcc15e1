# Layout of every level by stage, the partitions' views, pictures and the floorplan check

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

# The revision that the project's own checks judge: base, or eco for the ECO revision's layouts, which
# mk/eco.mk builds in a folder of their own beside the base's.
REVISION ?= base
revision_work = $(if $(filter eco,$(REVISION)),$(LAYOUT_ROOT)/$(1)/eco,$(call layout_work,$(1)))
revision_results = $(call revision_work,$(1))/results/asap7/$(1)/$(REVISION)
revision_views = $(if $(filter eco,$(REVISION)),$(LAYOUT_ROOT)/$(1)/eco/views,$(call views_dir,$(1)))
revision_suffix = $(if $(filter eco,$(REVISION)),_eco)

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

LAYOUT_STAGES := place detailplace cts grt route final
.PHONY: top-views $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES) eco layout views picture picture-grt picture-routed check,$(stage)-$(level)))

# placement
# The top places its partitions from their views, which views-<partition> writes.
top_views = $(foreach part,$(LAYOUT_PARTITIONS),$(call views_dir,$(part))/$(part).lef \
	$(foreach corner,ss tt ff,$(call views_dir,$(part))/$(part)_$(corner).lib))
place-reasm_engine: top-views
top-views:
	for view in $(top_views); do test -s $$view || { echo "no view $$view"; exit 1; }; done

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

# Stages after global placement. Each runs the flow's steps from the database that the stage before
# saved, so a stage can be run again alone; the figures of each land in its reports folder.
stage_input_detailplace = 3_3_place_gp.odb
stage_steps_detailplace = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
stage_input_cts = 3_place.odb
stage_steps_cts = do-4_1_cts do-4_cts
stage_input_grt = 4_cts.odb
stage_steps_grt = do-5_1_grt vars
stage_input_route = 5_1_grt.odb
stage_steps_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
stage_input_final = 5_route.odb
stage_steps_final = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
layout_reports = $(call layout_work,$(1))/reports/asap7/$(1)/base

define stage_rule
$(2)-$(1):
	test -s $$(call layout_results,$(1))/$$(stage_input_$(2))
	$$(call flow,$(1)) $$(stage_steps_$(2)) > $$(call layout_work,$(1))/$(2).log 2>&1 \
		|| { tail -30 $$(call layout_work,$(1))/$(2).log; exit 1; }
	$$(call stage_after_$(2),$(1))
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,detailplace cts grt route final,$(eval $(call stage_rule,$(level),$(stage)))))

# Detailed routing only once the global route that it starts from, after the repairs and the full
# route again, has no overflow against the derated capacity, and setup is within
# ROUTE_SETUP_FLOOR_PS at the slow corner. The stage's first route, on the tree's placement and
# before any repair, is printed beside it and ranks floorplans: it repeats exactly, while the later
# figure follows the buffers that the repairs add and moved from 2 to 18 tracks on one placement
# where the first route stayed at 0 or 1 (run 07).
ROUTE_OVERFLOW_MAX ?= 0
# Every level routes with no allowance. The slice's last route had kept one track over in the
# lowest rows of its logic band (runs 09 and 10, with an allowance of 5); with the beat's pins on
# tracks of their own and its output buffers under their pins it ends with none, after one track
# over in its first route, at four and at six threads (run 11).
ROUTE_SETUP_FLOOR_PS ?= -30
route_overflow_max = $(or $(ROUTE_OVERFLOW_MAX_$(1)),$(ROUTE_OVERFLOW_MAX))
grt_log = $(call layout_work,$(1))/logs/asap7/$(1)/base/5_1_grt.log
$(foreach level,$(LAYOUT_LEVELS),route-$(level)): route-%: route-gate-%
route-gate-%:
	awk -v most=$(call route_overflow_max,$*) '/Final congestion report/ { final = 1 } \
		final && /^Total/ { if (routes++ == 0) before = $$NF; after = $$NF; final = 0 } \
		END { if (!routes) { print "global route: no congestion report"; exit 1 }; \
		print "global route: overflow " before + 0 " tracks before repair, " after + 0 " after"; \
		exit after > most }' $(call grt_log,$*)
	awk -v floor=$(ROUTE_SETUP_FLOOR_PS) '$$1 == "setup_wns_ps" { found = 1; \
		if ($$2 < floor) { print "global route: setup " $$2 " ps, under " floor " ps"; exit 1 } } \
		END { if (!found) { print "global route: no figures"; exit 1 } }' \
		$(call layout_reports,$*)/5_1_grt_figures.rpt

# Far read-out spacing: the top's far read-out wires that run beside another M7 wire at one pitch are
# routed again with far_m7 spacing (flow/readout_spacing.tcl), as a stage between route and final,
# and again in the ECO revision's route (mk/eco.mk). Without it the first release run of run 14 read
# one far pin at 90.0 ps, between two neighbours at one pitch. The trial rule below runs the script
# on the base's routed database into a folder of its own (run 12). READOUT_SPACING_LIMIT is the
# length in um beside a wire at one pitch that a far wire may keep.
READOUT_SPACING_LIMIT ?= 20
READOUT_SPACING_ITERATIONS ?= 10
READOUT_SPACING_PASSES ?= 3
spacing_work = $(LAYOUT_ROOT)/reasm_engine/spacing
.PHONY: spacing-trial-reasm_engine spacing-reasm_engine
spacing-trial-reasm_engine:
	test -s $(call layout_results,reasm_engine)/5_route.odb
	mkdir -p $(spacing_work)/results $(spacing_work)/reports
	ln -sf $(call layout_results,reasm_engine)/5_route.odb $(call layout_results,reasm_engine)/5_route.sdc \
		$(spacing_work)/results/
	FLOW_HOME=$(FLOW_HOME) bash -c 'source $(call layout_work,reasm_engine)/objects/asap7/reasm_engine/base/vars.sh && \
		SCRIPTS_DIR=$(FLOW_HOME)/scripts RESULTS_DIR=$(spacing_work)/results REPORTS_DIR=$(spacing_work)/reports \
		NUM_CORES=$(LAYOUT_THREADS) SPACING_IN_DB=5_route.odb SPACING_IN_SDC=5_route.sdc \
		SPACING_OUT_DB=$(spacing_work)/results/5_route_spaced.odb READOUT_SPACING_LIMIT=$(READOUT_SPACING_LIMIT) \
		READOUT_SPACING_ITERATIONS=$(READOUT_SPACING_ITERATIONS) READOUT_SPACING_PASSES=$(READOUT_SPACING_PASSES) \
		$(PNR) -exit flow/readout_spacing.tcl' > $(spacing_work)/spacing.log 2>&1 \
		|| { tail -20 $(spacing_work)/spacing.log; exit 1; }
	FLOW_DB=$(spacing_work)/results/5_route_spaced.odb FLOW_DEF=$(spacing_work)/final.def \
		$(PNR) -exit flow/write_def.tcl > $(spacing_work)/write_def.log 2>&1
	grep '^readout spacing' $(spacing_work)/spacing.log

spacing-reasm_engine:
	test -s $(call layout_results,reasm_engine)/5_route.odb
	FLOW_HOME=$(FLOW_HOME) bash -c 'source $(call layout_work,reasm_engine)/objects/asap7/reasm_engine/base/vars.sh && \
		SCRIPTS_DIR=$(FLOW_HOME)/scripts NUM_CORES=$(LAYOUT_THREADS) SPACING_IN_DB=5_route.odb SPACING_IN_SDC=5_route.sdc \
		SPACING_OUT_DB=$(call layout_results,reasm_engine)/5_route.odb READOUT_SPACING_LIMIT=$(READOUT_SPACING_LIMIT) \
		READOUT_SPACING_ITERATIONS=$(READOUT_SPACING_ITERATIONS) READOUT_SPACING_PASSES=$(READOUT_SPACING_PASSES) \
		$(PNR) -exit flow/readout_spacing.tcl' > $(call layout_work,reasm_engine)/spacing.log 2>&1 \
		|| { tail -20 $(call layout_work,reasm_engine)/spacing.log; exit 1; }
	grep '^readout spacing' $(call layout_work,reasm_engine)/spacing.log | grep -v 'routed without'
	echo "readout spacing: $$(grep -c 'routed without spacing' $(call layout_work,reasm_engine)/spacing.log) nets lost the rule"

# The routed layout for sign-off
stage_after_final = cp $(call layout_results,$(1))/6_final.def $(call layout_work,$(1))/final.def && \
	cp $(call layout_results,$(1))/6_final.gds $(call layout_work,$(1))/final.gds && \
	cat $(call layout_reports,$(1))/6_final_figures.rpt

# Timing ECO on the routed database, as a stage of its own after final. It repairs what extraction
# still shows and routes the touched nets again; where it changes nothing, the routed database stands.
# A changed layout goes through the flow's final report and GDS once more, and another round starts
# from it while its extraction still breaks a slew or load limit, up to BASE_ECO_ROUNDS rounds. The
# hold repair of a round adds buffers after its slew repair: at the top one of them drove its flop's
# input at 86 ps against 80 ps once routed (first release run, run 09), and only the next round's
# repair sees it. Each round keeps its log and figures under its number.
BASE_ECO_ROUNDS ?= 3
eco_log = $(call layout_work,$(1))/eco.log
$(foreach level,$(LAYOUT_LEVELS),eco-$(level)): eco-%:
	test -s $(call layout_results,$*)/6_final.odb
	rm -f $(call layout_work,$*)/eco_round*.log $(call layout_reports,$*)/eco_figures_round*.rpt
	for round in $$(seq 1 $(BASE_ECO_ROUNDS)); do \
	    if [ $$round -gt 1 ] && ! grep -q VIOLATED $(call layout_reports,$*)/6_final_electrical.rpt; then break; fi; \
	    log=$(call layout_work,$*)/eco_round$$round.log; \
	    FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LAYOUT_THREADS) bash -c 'source $(call layout_work,$*)/objects/asap7/$*/base/vars.sh && \
	        SCRIPTS_DIR=$(FLOW_HOME)/scripts $(PNR) -exit flow/eco.tcl' > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    cp $(call layout_reports,$*)/eco_figures.rpt $(call layout_reports,$*)/eco_figures_round$$round.rpt; \
	    echo "ECO round $$round:"; cat $(call layout_reports,$*)/eco_figures.rpt; \
	    grep -q 'nothing to repair' $$log && break; \
	    $(call flow,$*) do-6_final.sdc do-6_report do-gds >> $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    $(call stage_after_final,$*) || exit 1; \
	done; \
	cat $(call layout_work,$*)/eco_round*.log > $(call eco_log,$*)
	! grep -q VIOLATED $(call layout_reports,$*)/6_final_electrical.rpt \
		|| echo "ECO: the last round's extraction still breaks a slew or load limit (see 6_final_electrical.rpt)"

# Views of a partition for the top, one session a corner, from constraints without the driving cells
# of the slow library. They come from the routed layout and its extracted parasitics; VIEW_STAGE
# names an earlier database for a first look at the top, timed on estimated wires.
VIEW_STAGE ?= 6_final
view_libs = $(foreach vt,LVT SLVT RVT,$(call kit_libs,$(vt),$(1))) $(MACRO_LIBS) \
	$(if $(filter reasm_engine,$(2)),$(foreach part,$(LAYOUT_PARTITIONS),$(call revision_views,$(part))/$(part)_$(3).lib))
view = VIEW_DB=$(call layout_results,$(1))/$(VIEW_STAGE).odb VIEW_SPEF=$(call layout_results,$(1))/$(VIEW_STAGE).spef \
	VIEW_SDC=$(call views_dir,$(1))/$(1)_views.sdc VIEW_LIBS="$(call view_libs,$(2),$(1),$(3))" \
	VIEW_NAME=$(1)_$(3) VIEW_LIB=$(call views_dir,$(1))/$(1)_$(3).lib VIEW_LEF=$(4) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR) -exit flow/views.tcl > $(call views_dir,$(1))/views_$(3).log 2>&1 \
	|| { tail -20 $(call views_dir,$(1))/views_$(3).log; exit 1; }

$(foreach level,$(LAYOUT_LEVELS),views-$(level)): views-%:
	test -s $(call layout_results,$*)/$(VIEW_STAGE).odb
	mkdir -p $(call views_dir,$*)
	grep -v set_driving_cell $(call layout_sdc,$*) > $(call views_dir,$*)/$*_views.sdc
	$(call view,$*,SS,ss,$(call views_dir,$*)/$*.lef)
	$(call view,$*,TT,tt,)
	$(call view,$*,FF,ff,)

# every stage in order; the top places its partitions from their views, so under make -j it waits
# for their layouts
layout-reasm_engine: $(foreach part,$(LAYOUT_PARTITIONS),layout-$(part))
# Synthesis runs first, in a make of its own, so that the top's reads the partitions' views that
# their layouts have just written.
$(foreach level,$(LAYOUT_LEVELS),layout-$(level)): layout-%:
	$(MAKE) --no-print-directory synth-$*
	$(MAKE) --no-print-directory place-$*
	$(MAKE) --no-print-directory check-$* picture-$*
	$(MAKE) --no-print-directory detailplace-$*
	$(MAKE) --no-print-directory cts-$*
	$(MAKE) --no-print-directory grt-$*
	$(MAKE) --no-print-directory route-$*
	$(if $(filter reasm_engine,$*),$(MAKE) --no-print-directory spacing-$*)
	$(MAKE) --no-print-directory final-$*
	$(MAKE) --no-print-directory eco-$*
	$(if $(filter $*,$(LAYOUT_PARTITIONS)),$(MAKE) --no-print-directory views-$*)

# layout picture
picture_lefs = $(layout_lefs) $(if $(filter reasm_engine,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call views_dir,$(part))/$(part).lef))

$(foreach level,$(LAYOUT_LEVELS),picture-$(level)): picture-%:
	PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=$(call layout_def,$*) \
		PICTURE_PNG=$(LAYOUT_ROOT)/$*/$*_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(call layout_work,$*)/picture.log 2>&1

# Congestion map after global routing, and the routed layout
# At the top the picture program's own route, which cannot take the flow's per-net layers for the
# beat, did not end in 40 minutes at 30 rounds of rip-up (run 09). With 3 rounds it ended in under
# 3 minutes on a trial's top but ran 45 minutes without ending on the release run's (run 10).
PICTURE_CONGESTION_ITERATIONS ?= 30
PICTURE_CONGESTION_ITERATIONS_reasm_engine ?= 3
$(foreach level,$(LAYOUT_LEVELS),picture-grt-$(level)): picture-grt-%:
	FLOW_DB=$(call layout_results,$*)/5_1_grt.odb FLOW_DEF=$(call layout_work,$*)/$*_grt.def \
		$(PNR) -exit flow/write_def.tcl > $(call layout_work,$*)/write_def.log 2>&1
	FLOW_HOME=$(FLOW_HOME) bash -c 'source $(call layout_work,$*)/objects/asap7/$*/base/vars.sh && \
		PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=$(call layout_work,$*)/$*_grt.def \
		PICTURE_PNG=$(LAYOUT_ROOT)/$*/$*_congestion.png QT_QPA_PLATFORM=offscreen \
		PICTURE_CONGESTION_ITERATIONS=$(or $(PICTURE_CONGESTION_ITERATIONS_$*),$(PICTURE_CONGESTION_ITERATIONS)) \
		openroad -no_init -exit flow/congestion_picture.tcl' > $(call layout_work,$*)/picture_grt.log 2>&1

$(foreach level,$(LAYOUT_LEVELS),picture-routed-$(level)): picture-routed-%:
	PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=$(call layout_work,$*)/final.def \
		PICTURE_PNG=$(LAYOUT_ROOT)/$*/$*_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(call layout_work,$*)/picture_routed.log 2>&1

# floorplan and scan targets
$(foreach level,$(LAYOUT_LEVELS),check-$(level)): check-%:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_floorplan.py --level $* --def $(call layout_def,$*) \
		--vars $(call layout_work,$*)/objects/asap7/$*/base/vars.sh \
		--lef $(call picture_lefs,$*)

# CI: the slice through global placement, held to its floorplan
.PHONY: ci-layout
ci-layout: place-reasm_slice check-reasm_slice

