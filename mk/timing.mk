# Flat timing of the block and checks of its clock trees, on the routed netlists and their parasitics

ifndef layout_results
include mk/layout.mk
endif

# Inputs are each level's routed netlist and parasitics. TIMING_NETLIST_<level> and TIMING_SPEF_<level>
# name others, and TIMING_NOTE then marks the reports.
# REVISION=eco takes the ECO revision's layouts and constraints, and reports beside the base's.
timing_netlist = $(or $(TIMING_NETLIST_$(1)),$(call revision_results,$(1))/6_final.v)
timing_spef = $(or $(TIMING_SPEF_$(1)),$(call revision_results,$(1))/6_final.spef)
timing_spefs = $(foreach level,$(1),$(level) $(call timing_spef,$(level)))
timing_libs = $(foreach vt,LVT SLVT RVT,$(call kit_libs,$(vt),$(1))) $(MACRO_LIBS)
TIMING_LEVELS_reasm_engine := reasm_engine $(LAYOUT_PARTITIONS)
TIMING_LEVELS_reasm_slice := reasm_slice
TIMING_LEVELS_reasm_delivery := reasm_delivery
TIMING_ROOT ?= $(LAYOUT_ROOT)
timing_dir = $(TIMING_ROOT)/$(1)/timing$(revision_suffix)
TIMING_THREADS ?= 1
TIMING_UNANNOTATED_MAX ?= 5

# Before the top is routed, TIMING_TOP_STAGE names an earlier database of the top (4_cts, say). Its
# netlist and the parasitics estimated from its placement then stand in for the routed ones, and every
# report says so. The libraries set the units of the estimates. Physical cells are left out of that
# netlist, as the flow leaves them out of its last.
TIMING_TOP_STAGE ?=
TIMING_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L FILLER* DECAP*
timing_estimate = $(call timing_dir,reasm_engine)/estimate/reasm_engine_$(TIMING_TOP_STAGE)
timing_top_inputs = $(if $(TIMING_TOP_STAGE),$(timing_estimate).spef)
ifneq ($(TIMING_TOP_STAGE),)
TIMING_NETLIST_reasm_engine ?= $(timing_estimate).v
TIMING_SPEF_reasm_engine ?= $(timing_estimate).spef
TIMING_NOTE ?= top from $(TIMING_TOP_STAGE) with parasitics estimated from placement

$(timing_estimate).spef: $(call layout_results,reasm_engine)/$(TIMING_TOP_STAGE).odb
	mkdir -p $(dir $@)
	printf '%s\n' $(foreach lib,$(call timing_libs,SS),'read_liberty $(lib)') 'read_db $<' \
		'source $(FLOW_HOME)/platforms/asap7/setRC.tcl' \
		'estimate_parasitics -placement -spef_file $@' \
		'write_verilog -remove_cells {$(TIMING_PHYSICAL_CELLS)} $(timing_estimate).v' 'exit' \
		| $(PNR) -no_init > $(timing_estimate).log 2>&1 || { tail -20 $(timing_estimate).log; exit 1; }
	test -s $(timing_estimate).v
endif
TIMING_NOTE ?=

# One session: $(call timing_session,SCRIPT,LEVEL,MODE,CORNER,REPORT,SPEFS)
timing_session = TIMING_TOP=$(strip $(2)) TIMING_MODE=$(strip $(3)) TIMING_CORNER=$(strip $(4)) \
	TIMING_REPORT=$(strip $(5)) TIMING_SPEFS="$(strip $(6))" TIMING_SDC=constraints/$(strip $(2))$(revision_suffix)_$(strip $(3)).sdc \
	TIMING_NETLISTS="$(foreach level,$(TIMING_LEVELS_$(strip $(2))),$(call timing_netlist,$(level)))" \
	TIMING_LIBS="$(call timing_libs,$(strip $(4)))" TIMING_TYPICAL_LIBS="$(MACRO_LIBS)" \
	TIMING_NOTE="$(TIMING_NOTE)" TIMING_UNANNOTATED_MAX=$(TIMING_UNANNOTATED_MAX) \
	CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX_$(strip $(2))) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX_$(strip $(2))) \
	CLOCK_PARTITION_INSERTION_MAX=$(CLOCK_INSERTION_MAX_reasm_slice) \
	CLOCK_PARTITION_SKEW_MAX=$(CLOCK_SKEW_MAX_reasm_slice) CLOCK_TRANSITION_MAX=$(CLOCK_TRANSITION_MAX) \
	$(PNR) -no_init -threads $(TIMING_THREADS) -exit scripts/$(strip $(1)).tcl

# A session that fails shows its reading fault or summary. One that passed still fails on a constraint
# that names nothing, or on any error in its log.
timing_failed = { grep -h -e '^FAIL' -e '^$(2) ' -e '^Error' $(1); exit 1; }
timing_log_clean = ! grep -h -e 'STA-[0-9]*\] .* not found' -e 'STA-[0-9]*\] .* does nothing' -e '^\[ERROR' $(1)

# flat timing, one session a mode and corner
# Each session runs on one thread, and flat-timing runs the four side by side.
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
flat_sessions := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
flat_report = $(call timing_dir,reasm_engine)/flat_$(1)_$(2).rpt
flat_log = $(call timing_dir,reasm_engine)/flat_$(1)_$(2).log

.PHONY: flat-timing $(flat_sessions)
flat-timing:
	$(MAKE) --no-print-directory -j4 -k $(flat_sessions); status=$$?; \
	{ $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    sed -n 's/^summary: //p' $(call flat_report,$(mode),$(corner)) 2>/dev/null | grep . \
	        || echo "flat $(mode) $(corner): no result";)) } | tee $(call timing_dir,reasm_engine)/flat_summary.txt; \
	exit $$status

define flat_rule
flat-timing-$(1)-$(2): $$(timing_top_inputs)
	mkdir -p $$(call timing_dir,reasm_engine)
	rm -f $$(call flat_report,$(1),$(2))
	$$(call timing_session,flat_timing,reasm_engine,$(1),$(2),$$(call flat_report,$(1),$(2)), \
		$$(call timing_spefs,$$(TIMING_LEVELS_reasm_engine))) > $$(call flat_log,$(1),$(2)) 2>&1 \
		|| $$(call timing_failed,$$(call flat_log,$(1),$(2)),flat)
	$$(call timing_log_clean,$$(call flat_log,$(1),$(2)))
	grep -h '^flat ' $$(call flat_log,$(1),$(2))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

# clock trees, against the specification's limits
# Partitions are checked alone from their own clock pin, and the top on the flat netlist from the block's
# clock port, where each partition copy is checked again from its clock pin.
CLOCK_INSERTION_MAX_reasm_engine := 595
CLOCK_INSERTION_MAX_reasm_slice := 350
CLOCK_INSERTION_MAX_reasm_delivery := 350
CLOCK_SKEW_MAX_reasm_engine := 100
CLOCK_SKEW_MAX_reasm_slice := 80
CLOCK_SKEW_MAX_reasm_delivery := 80
CLOCK_TRANSITION_MAX := 50
CLOCK_CORNERS := SS FF
clock_report = $(call timing_dir,$(1))/clock_$(2).rpt
clock_log = $(call timing_dir,$(1))/clock_$(2).log
clock_sessions = $(foreach corner,$(CLOCK_CORNERS),clock-check-$(1)-$(corner))

.PHONY: clock-check clock-check-selftest $(foreach level,$(LAYOUT_LEVELS),clock-check-$(level) $(call clock_sessions,$(level)))
clock-check: $(foreach level,$(LAYOUT_LEVELS),clock-check-$(level))

$(foreach level,$(LAYOUT_LEVELS),clock-check-$(level)): clock-check-%:
	$(MAKE) --no-print-directory -j2 -k $(call clock_sessions,$*)

define clock_rule
clock-check-$(1)-$(2): $$(if $$(filter reasm_engine,$(1)),$$(timing_top_inputs))
	mkdir -p $$(call timing_dir,$(1))
	rm -f $$(call clock_report,$(1),$(2))
	$$(call timing_session,clock_tree_check,$(1),func,$(2),$$(call clock_report,$(1),$(2)), \
		$$(call timing_spefs,$$(TIMING_LEVELS_$(1)))) > $$(call clock_log,$(1),$(2)) 2>&1 \
		|| $$(call timing_failed,$$(call clock_log,$(1),$(2)),clock)
	$$(call timing_log_clean,$$(call clock_log,$(1),$(2)))
	grep -h '^clock ' $$(call clock_log,$(1),$(2))
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_rule,$(level),$(corner)))))

# The check must be seen to fail on a bad tree. Each level's parasitics get one leaf net of its clock
# tree scaled as tests/cases/clock/slow_leaf.txt says, and the check at the slow corner must then end
# with a limit failure (status 1, not a reading fault) on every figure that the case expects.
CLOCK_CASE := tests/cases/clock/slow_leaf.txt
clock_selftest_dir = $(TIMING_ROOT)/clock_selftest
clock_selftest_spefs = $(foreach level,$(TIMING_LEVELS_$(1)),$(level) \
	$(if $(filter $(1),$(level)),$(clock_selftest_dir)/$(level).spef,$(call timing_spef,$(level))))

# The SPEF is read twice. The first pass picks, of the nets whose name matches the case's pattern
# (through the name map), the one with the most capacitance. The second scales that net's capacitances
# and resistances, the last field of each line of its *CAP and *RES sections.
define scale_net_awk
BEGIN { while ((getline line < case) > 0) { split(line, word, " "); if (word[1] == "net") pattern = word[2]; if (word[1] == "resistance") rscale = word[2]; if (word[1] == "capacitance") cscale = word[2] }; gsub(/\*/, ".*", pattern); pattern = "^" pattern "$$" }
FNR == NR && /^\*NAME_MAP/ { in_map = 1 }
FNR == NR && in_map && $$2 ~ pattern { named[$$1] = 1 }
FNR == NR && /^\*D_NET/ { in_map = 0; if (($$2 in named || $$2 ~ pattern) && $$3 + 0 > most) { most = $$3 + 0; chosen = $$2 } }
FNR == NR { next }
/^\*D_NET/ { target = ($$2 == chosen); section = "" }
target && /^\*D_NET/ { $$3 = $$3 * cscale; found = 1 }
target && /^\*(CONN|CAP|RES|END)/ { section = $$1 }
target && /^[0-9]/ && section == "*CAP" { $$NF = $$NF * cscale }
target && /^[0-9]/ && section == "*RES" { $$NF = $$NF * rscale }
{ print }
END { if (!found) { print "no net matches " pattern > "/dev/stderr"; exit 1 } }
endef
define timing_newline


endef

define clock_selftest_level
	awk -v case=$(CLOCK_CASE) '$(subst $(timing_newline), ,$(scale_net_awk))' $(call timing_spef,$(1)) $(call timing_spef,$(1)) \
		> $(clock_selftest_dir)/$(1).spef
	$(call timing_session,clock_tree_check,$(1),func,SS,$(clock_selftest_dir)/$(1)_SS.rpt,$(call clock_selftest_spefs,$(1))) \
		> $(clock_selftest_dir)/$(1)_SS.log 2>&1; status=$$?; missing=""; \
	for figure in $$(awk '$$1 == "expect" { $$1 = ""; print }' $(CLOCK_CASE)); do \
	    grep -q "^$$figure.*FAIL" $(clock_selftest_dir)/$(1)_SS.rpt 2>/dev/null || missing="$$missing $$figure"; \
	done; \
	if [ $$status -ne 1 ] || [ -n "$$missing" ]; then \
	    echo "clock selftest $(1): status $$status, no failure on:$$missing"; exit 1; \
	fi; \
	echo "clock selftest $(1): the check fails on the bad tree, as it must"; grep -h '^clock ' $(clock_selftest_dir)/$(1)_SS.log

endef

clock-check-selftest: $(timing_top_inputs)
	rm -rf $(clock_selftest_dir) && mkdir -p $(clock_selftest_dir)
	$(foreach level,$(LAYOUT_LEVELS),$(call clock_selftest_level,$(level)))

# Slew and load limits of each level on the layout tool's extraction, at SS and FF, in the functional
# mode: the top with its partitions as their views, as sign-off times it. Where the sign-off's own
# extraction misjudges a wire (signoff/pending), this check stands in for its electrical item.
ELECTRICAL_CORNERS := SS FF
electrical_report = $(call timing_dir,$(1))/electrical_$(2).rpt
electrical_log = $(call timing_dir,$(1))/electrical_$(2).log
electrical_libs = $(call timing_libs,$(2)) \
	$(if $(filter reasm_engine,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call revision_views,$(part))/$(part)_$(call lowercase,$(2)).lib))
lowercase = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))
electrical_session = EL_TOP=$(1) EL_NETLIST=$(call timing_netlist,$(1)) EL_SPEF=$(or $(3),$(call timing_spef,$(1))) \
	EL_LIBS="$(call electrical_libs,$(1),$(2))" EL_SDC=constraints/$(1)$(revision_suffix)_func.sdc \
	EL_CORNER=$(2) EL_REPORT=$(or $(4),$(call electrical_report,$(1),$(2))) \
	$(PNR) -no_init -threads $(TIMING_THREADS) -exit scripts/electrical_check.tcl

.PHONY: electrical-check electrical-check-selftest $(foreach level,$(LAYOUT_LEVELS),electrical-check-$(level) \
	$(foreach corner,$(ELECTRICAL_CORNERS),electrical-check-$(level)-$(corner)))
electrical-check: $(foreach level,$(LAYOUT_LEVELS),electrical-check-$(level))
$(foreach level,$(LAYOUT_LEVELS),electrical-check-$(level)): electrical-check-%:
	$(MAKE) --no-print-directory -j2 -k $(foreach corner,$(ELECTRICAL_CORNERS),electrical-check-$*-$(corner))

define electrical_rule
electrical-check-$(1)-$(2):
	mkdir -p $$(call timing_dir,$(1))
	rm -f $$(call electrical_report,$(1),$(2))
	$$(call electrical_session,$(1),$(2)) > $$(call electrical_log,$(1),$(2)) 2>&1 \
		|| { grep -h -e '^electrical' -e '^FAIL' -e '^Error' $$(call electrical_log,$(1),$(2)); exit 1; }
	$$(call timing_log_clean,$$(call electrical_log,$(1),$(2)))
	grep -h '^electrical ' $$(call electrical_log,$(1),$(2))
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach corner,$(ELECTRICAL_CORNERS),$(eval $(call electrical_rule,$(level),$(corner)))))

# The check must be seen to fail on a bad wire: the top's parasitics get one net of the beat scaled
# as tests/cases/electrical/slow_beat.txt says, and the check at the slow corner must then end with
# pins over their limit (status 1 and a count), not with a reading fault.
ELECTRICAL_CASE := tests/cases/electrical/slow_beat.txt
electrical_selftest_dir = $(TIMING_ROOT)/electrical_selftest

electrical-check-selftest:
	rm -rf $(electrical_selftest_dir) && mkdir -p $(electrical_selftest_dir)
	awk -v case=$(ELECTRICAL_CASE) '$(subst $(timing_newline), ,$(scale_net_awk))' \
		$(call timing_spef,reasm_engine) $(call timing_spef,reasm_engine) > $(electrical_selftest_dir)/reasm_engine.spef
	$(call electrical_session,reasm_engine,SS,$(electrical_selftest_dir)/reasm_engine.spef,$(electrical_selftest_dir)/SS.rpt) \
		> $(electrical_selftest_dir)/SS.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^electrical reasm_engine SS: [1-9][0-9]* pins over .*: FAIL' $(electrical_selftest_dir)/SS.log; then \
	    echo "electrical selftest: status $$status, no pin over on the bad wire"; grep -h -e '^electrical' -e '^FAIL' $(electrical_selftest_dir)/SS.log; exit 1; \
	fi; \
	echo "electrical selftest: the check fails on the bad wire, as it must"; grep -h '^electrical ' $(electrical_selftest_dir)/SS.log
