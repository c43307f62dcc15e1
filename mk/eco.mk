# ECO revision of every level: hold and transition repair under the revision's constraints, on the
# signed-off base database, in a work folder of its own

ECO_LEVELS := reasm_slice reasm_delivery reasm_engine
ECO_PARTITIONS := reasm_slice reasm_delivery

# repair settings: hold margin in ps, transition and load margin in percent, hold buffers in percent
# of the instances
ECO_HOLD_MARGIN ?= 2
ECO_SLEW_MARGIN ?= 5
ECO_HOLD_BUFFER_PERCENT ?= 2
ECO_CHANGE_LIMIT_PCT ?= 3
# Rounds of repair at most; a round after the first starts from the last one's extracted layout. A
# round repairs on estimated wires, and the detailed route of its new nets can detour: the slice's
# first release run kept two pins over 65 ps after two rounds (a 29 um net routed in 45.5 um), where
# a third round left none (86, 5, 2 and then 0 pins over; run 09).
ECO_ROUNDS ?= 4

# The revision's constraints and the base's that they read, side by side
ECO_SDC_DIR ?= $(CURDIR)/constraints

eco_work = $(LAYOUT_ROOT)/$(1)/eco
eco_results = $(call eco_work,$(1))/results/asap7/$(1)/eco
eco_reports = $(call eco_work,$(1))/reports/asap7/$(1)/eco
eco_vars = $(call eco_work,$(1))/objects/asap7/$(1)/eco/vars.sh
eco_views = $(call eco_work,$(1))/views

# The top reads its partitions from a layout root of their ECO views and GDS, laid out as the base's.
eco_partition_root = $(call eco_work,reasm_engine)/partitions
eco_layout_root = $(if $(filter reasm_engine,$(1)),$(eco_partition_root),$(LAYOUT_ROOT))

# One make of the stock flow for the ECO variant of a level
eco_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(call eco_work,$(1)) \
	FLOW_VARIANT=eco \
	NUM_CORES=$(LAYOUT_THREADS) \
	OPENROAD_EXE=$(PNR_PATH) \
	SYNTH_NETLIST_FILES=$(call layout_netlist,$(1)) \
	LAYOUT_ROOT=$(call eco_layout_root,$(1)) \
	-o $(call eco_results,$(1))/1_2_yosys.v \
	-o $(call eco_results,$(1))/1_2_yosys.sdc

# A step of the ECO in the layout tool, with the ECO variant's settings. ECO_AGAIN=1 repairs the
# ECO's own extracted layout once more, in place of the base's.
eco_start = $(if $(ECO_AGAIN),$(call eco_results,$(1))/6_final,$(call layout_results,$(1))/6_final)
eco_step = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LAYOUT_THREADS) bash -c 'source $(call eco_vars,$(1)) && \
	SCRIPTS_DIR=$(FLOW_HOME)/scripts ECO_BASE_DB=$(call eco_start,$(1)).odb \
	ECO_BASE_SPEF=$(call eco_start,$(1)).spef ECO_SDC=$(ECO_SDC_DIR)/$(1)_eco.sdc \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) $(PNR) -exit flow/eco_revision_$(2).tcl' \
	> $(call eco_work,$(1))/$(2).log 2>&1 || { tail -30 $(call eco_work,$(1))/$(2).log; exit 1; }

ECO_STEPS := repair route fill
.PHONY: $(foreach level,$(ECO_LEVELS),$(foreach step,$(ECO_STEPS) revision views changes,eco-$(step)-$(level))) \
	eco-revision eco-changes-selftest

# Each step starts from what the step before saved, so any step can run again alone.
$(foreach level,$(ECO_LEVELS),eco-repair-$(level)): eco-repair-%:
	test -s $(call eco_start,$*).odb
	test -s $(call eco_start,$*).spef
	$(if $(ECO_AGAIN),,rm -rf $(call eco_work,$*))
	mkdir -p $(call eco_results,$*) $(call eco_reports,$*)
	$(if $(filter reasm_engine,$*),$(link_eco_partitions))
	$(call eco_flow,$*) vars > $(call eco_work,$*)/vars.log 2>&1
	$(call eco_step,$*,repair)
	grep -h '^\(before\|repaired\) ' $(call eco_reports,$*)/eco_figures.rpt

# At the top the far read-out wires that still run beside another M7 wire at one pitch are routed
# again with far_m7 spacing (flow/readout_spacing.tcl). On the base layout of the release trial that
# left 2 of 47 far read-out pins over 65 ps in the sign-off's extraction.
eco_spacing = FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(LAYOUT_THREADS) bash -c 'source $(call eco_vars,$(1)) && \
	SCRIPTS_DIR=$(FLOW_HOME)/scripts SPACING_IN_DB=eco_2_route.odb SPACING_IN_SDC=eco_1_repair.sdc \
	SPACING_OUT_DB=$(call eco_results,$(1))/eco_2_route.odb READOUT_SPACING_LIMIT=$(READOUT_SPACING_LIMIT) \
	READOUT_SPACING_ITERATIONS=$(READOUT_SPACING_ITERATIONS) READOUT_SPACING_PASSES=$(READOUT_SPACING_PASSES) \
	$(PNR) -exit flow/readout_spacing.tcl' > $(call eco_work,$(1))/spacing.log 2>&1 \
	|| { tail -30 $(call eco_work,$(1))/spacing.log; exit 1; }; \
	grep '^readout spacing' $(call eco_work,$(1))/spacing.log | grep -v 'routed without' ; \
	echo "readout spacing: $$(grep -c 'routed without spacing' $(call eco_work,$(1))/spacing.log) nets lost the rule"

$(foreach level,$(ECO_LEVELS),eco-route-$(level)): eco-route-%:
	test -s $(call eco_results,$*)/eco_1_repair.odb
	$(call eco_step,$*,route)
	$(if $(filter reasm_engine,$*),$(call eco_spacing,$*))

# fill, then the flow's final report (extraction and figures) and GDS
$(foreach level,$(ECO_LEVELS),eco-fill-$(level)): eco-fill-%:
	test -s $(call eco_results,$*)/eco_2_route.odb
	$(call eco_step,$*,fill)
	cp $(call eco_results,$*)/eco_1_repair.sdc $(call eco_results,$*)/5_route.sdc
	cp $(call eco_results,$*)/eco_1_repair.sdc $(call eco_results,$*)/6_1_fill.sdc
	$(call eco_flow,$*) do-6_final.sdc do-6_report do-gds > $(call eco_work,$*)/final.log 2>&1 \
		|| { tail -30 $(call eco_work,$*)/final.log; exit 1; }
	cp $(call eco_results,$*)/6_final.def $(call eco_work,$*)/final.def
	cp $(call eco_results,$*)/6_final.gds $(call eco_work,$*)/final.gds
	cat $(call eco_reports,$*)/6_final_figures.rpt

# Views of a partition's ECO layout for the top. The revision's constraints without the driving cells
# of the slow library: the base's, then the revision's own lines.
eco_view = VIEW_DB=$(call eco_results,$(1))/6_final.odb VIEW_SPEF=$(call eco_results,$(1))/6_final.spef \
	VIEW_SDC=$(call eco_views,$(1))/$(1)_views.sdc VIEW_LIBS="$(call view_libs,$(2),$(1),$(3))" \
	VIEW_NAME=$(1)_$(3) VIEW_LIB=$(call eco_views,$(1))/$(1)_$(3).lib VIEW_LEF=$(4) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR) -exit flow/views.tcl > $(call eco_views,$(1))/views_$(3).log 2>&1 \
	|| { tail -20 $(call eco_views,$(1))/views_$(3).log; exit 1; }

# The top's views, for the hand-off, read the partitions' ECO views.
eco-views-reasm_engine: REVISION = eco
$(foreach level,$(ECO_LEVELS),eco-views-$(level)): eco-views-%:
	test -s $(call eco_results,$*)/6_final.odb
	mkdir -p $(call eco_views,$*)
	{ grep -v set_driving_cell $(ECO_SDC_DIR)/$*.sdc; grep -v -e '^source ' -e '^#' $(ECO_SDC_DIR)/$*_eco.sdc; } \
		> $(call eco_views,$*)/$*_views.sdc
	$(call eco_view,$*,SS,ss,$(call eco_views,$*)/$*.lef)
	$(call eco_view,$*,TT,tt,)
	$(call eco_view,$*,FF,ff,)

# The partitions' ECO views and GDS where the top's flow looks for them
link_eco_partitions = for part in $(ECO_PARTITIONS); do \
	    for view in $(call eco_work,$$part)/views/$$part.lef \
	        $(foreach corner,ss tt ff,$(call eco_work,$$part)/views/$${part}_$(corner).lib) \
	        $(call eco_work,$$part)/final.gds; do \
	        test -s $$view || { echo "no ECO view $$view"; exit 1; }; \
	    done; \
	    rm -rf $(eco_partition_root)/$$part && mkdir -p $(eco_partition_root)/$$part/layout && \
	    ln -s $(call eco_work,$$part)/views $(eco_partition_root)/$$part/views && \
	    ln -s $(call eco_work,$$part)/final.gds $(eco_partition_root)/$$part/layout/final.gds || exit 1; \
	done

# Every step of a level in order, and another round while the extracted layout still breaks a
# transition or load limit. The top goes last, on its partitions' ECO views.
$(foreach level,$(ECO_LEVELS),eco-revision-$(level)): eco-revision-%:
	$(MAKE) --no-print-directory eco-repair-$*
	$(MAKE) --no-print-directory eco-route-$*
	$(MAKE) --no-print-directory eco-fill-$*
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	    grep -q VIOLATED $(call eco_reports,$*)/6_final_electrical.rpt || break; \
	    for step in repair route fill; do \
	        $(MAKE) --no-print-directory ECO_AGAIN=1 eco-$$step-$* || exit 1; \
	    done; \
	done
	$(if $(filter $*,$(ECO_PARTITIONS)),$(MAKE) --no-print-directory eco-views-$*)
	$(MAKE) --no-print-directory eco-changes-$*

# ECO_PARTITIONS_BUILT=1 takes the partitions' ECO layouts as they stand (make signoff builds them
# before their own sign-off).
eco-revision-reasm_engine: $(if $(ECO_PARTITIONS_BUILT),,eco-revision-reasm_slice eco-revision-reasm_delivery)
eco-revision: eco-revision-reasm_engine

# Changes of the ECO against the base, by kind and as a share of the base's instances
eco_lefs = $(layout_lefs) $(if $(filter reasm_engine,$(1)),$(foreach part,$(ECO_PARTITIONS),$(call views_dir,$(part))/$(part).lef))

$(foreach level,$(ECO_LEVELS),eco-changes-$(level)): eco-changes-%:
	python3 scripts/eco_changes.py --base $(call layout_work,$*)/final.def --eco $(call eco_work,$*)/final.def \
		--lef $(call eco_lefs,$*) --limit $(ECO_CHANGE_LIMIT_PCT) --report $(call eco_work,$*)/changes.json

# The count must fail on each bad case under tests/cases/eco_changes/ and pass on the good one.
ECO_CHANGES_CASES := tests/cases/eco_changes
ECO_SELFTEST_DIR = $(abspath $(LAYOUT_ROOT))/eco_changes_selftest

eco-changes-selftest:
	rm -rf $(ECO_SELFTEST_DIR) && mkdir -p $(ECO_SELFTEST_DIR)
	cd $(ECO_CHANGES_CASES) && python3 $(CURDIR)/scripts/eco_changes.py --base base.def --eco good.def \
		--lef cells.lef --limit 3 --report $(ECO_SELFTEST_DIR)/good.json
	for bad in $(ECO_CHANGES_CASES)/bad_*.def; do \
	    if (cd $(ECO_CHANGES_CASES) && python3 $(CURDIR)/scripts/eco_changes.py --base base.def \
	        --eco $$(basename $$bad) --lef cells.lef --limit 3 \
	        --report $(ECO_SELFTEST_DIR)/$$(basename $$bad .def).json); then \
	        echo "eco-changes-selftest: $$bad passed"; exit 1; \
	    fi; \
	done
	echo "eco-changes-selftest: every bad case fails"

# Hold uncertainty and data transition of every ECO constraint file, as the timer applies them on its
# level's synthesized netlist. Each file runs in a session of its own.
ECO_SDC_FILES := $(sort $(wildcard constraints/*_eco.sdc constraints/*_eco_*.sdc))
ECO_SDC_WORK := build/eco_sdc
eco_sdc_level = $(firstword $(subst _eco, ,$(notdir $(1))))
eco_sdc_name = $(basename $(notdir $(1)))
# $(call eco_sdc_check,SDC,LEVEL,LOG_NAME)
eco_sdc_check = ECO_SDC=$(1) ECO_SDC_TOP=$(2) ECO_SDC_NETLIST=build/$(2)/synth/$(2).v \
	ECO_SDC_LIBS="$(call timing_libs,SS)" ECO_SDC_APPLIED=$(ECO_SDC_WORK)/$(3).applied.sdc \
	sta -no_init -exit scripts/eco_sdc_check.tcl > $(ECO_SDC_WORK)/$(3).log 2>&1

define eco_sdc_rule
eco-sdc-$(call eco_sdc_name,$(1)): build/$(call eco_sdc_level,$(1))/synth/$(call eco_sdc_level,$(1)).v
	mkdir -p $(ECO_SDC_WORK)
	status=0; $$(call eco_sdc_check,$(1),$(call eco_sdc_level,$(1)),$(call eco_sdc_name,$(1))) || status=1; \
	grep -h -e '^PASS' -e '^FAIL' -e '^Error' $(ECO_SDC_WORK)/$(call eco_sdc_name,$(1)).log; \
	exit $$$$status
endef
$(foreach sdc,$(ECO_SDC_FILES),$(eval $(call eco_sdc_rule,$(sdc))))

.PHONY: eco-sdc-check eco-sdc-selftest $(foreach sdc,$(ECO_SDC_FILES),eco-sdc-$(call eco_sdc_name,$(sdc)))
eco-sdc-check: $(foreach sdc,$(ECO_SDC_FILES),eco-sdc-$(call eco_sdc_name,$(sdc)))
	test -n "$(ECO_SDC_FILES)"

# Each case under tests/cases/eco_sdc/ must fail on the kind of item that starts its name (hold,
# transition or unparsed), on the delivery's netlist.
ECO_SDC_CASES := $(wildcard tests/cases/eco_sdc/*.sdc)
ECO_SDC_CASE_LEVEL := reasm_delivery

eco-sdc-selftest: build/$(ECO_SDC_CASE_LEVEL)/synth/$(ECO_SDC_CASE_LEVEL).v
	test -n "$(ECO_SDC_CASES)"
	mkdir -p $(ECO_SDC_WORK)/selftest
	failed=""; for case in $(ECO_SDC_CASES); do \
	    name=$$(basename $$case .sdc); kind=$${name%%_*}; \
	    if $(call eco_sdc_check,$$case,$(ECO_SDC_CASE_LEVEL),selftest/$$name); then \
	        verdict="passed"; \
	    elif grep -q "^FAIL $$case: $$kind: " $(ECO_SDC_WORK)/selftest/$$name.log; then \
	        verdict=ok; \
	    else \
	        verdict="no $$kind failure"; \
	    fi; \
	    echo "$$name: $$verdict"; grep -h -e '^FAIL' -e '^Error' $(ECO_SDC_WORK)/selftest/$$name.log; \
	    [ "$$verdict" = ok ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-sdc-selftest: wrong:$$failed"; exit 1; fi; \
	echo "eco-sdc-selftest: every bad case fails on its item"

# Sign-off of the revision on the base layout (before) and on the ECO layout (after), and the table
# of both. The goal on the changed instances needs the placement check's count in the same run.
ECO_BEFORE ?= $(LAYOUT_ROOT)/signoff_eco_before
ECO_AFTER ?= $(LAYOUT_ROOT)/signoff_eco_after
eco_signoff = signoff run signoff/$(1)_eco.toml -j $(THREADS) -D root=$(LAYOUT_ROOT) -D constraints=$(ECO_SDC_DIR)
.PHONY: $(foreach level,$(ECO_LEVELS),eco-before-$(level) eco-after-$(level) eco-table-$(level))

$(foreach level,$(ECO_LEVELS),eco-before-$(level)): eco-before-%:
	$(call eco_signoff,$*) -D revision=layout $(if $(filter reasm_engine,$*),-D views=views) \
		--only timing --out $(ECO_BEFORE)/$*

$(foreach level,$(ECO_LEVELS),eco-after-$(level)): eco-after-%:
	$(call eco_signoff,$*) --only timing,placement,frozen,goals --out $(ECO_AFTER)/$*

$(foreach level,$(ECO_LEVELS),eco-table-$(level)): eco-table-%:
	python3 scripts/eco_table.py --level $* --before $(ECO_BEFORE)/$* --after $(ECO_AFTER)/$* \
		--changes $(call eco_work,$*)/changes.json
