# Targets of the specification that sign-off does not measure, for every level, and the check's own test

TARGETS_LEVELS := reasm_slice reasm_delivery reasm_engine
TARGETS_PARTITIONS_reasm_engine := reasm_slice reasm_delivery
TARGETS_CHECKS := utilization slvt hold_buffers channels

.PHONY: targets-selftest $(foreach level,$(TARGETS_LEVELS),targets-$(level))

# Cell and SRAM LEFs, and the views of the partitions that have them
targets_lefs = $(foreach vt,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(wildcard $(foreach part,$(TARGETS_PARTITIONS_$(1)),$(call revision_views,$(part))/$(part).lef))

# A die from the plan; a plan that cannot be read leaves the option short, and the check fails.
targets_die = --die $(1) $$(tclsh flow/plan.tcl $(1))

# A partition is held to its planned figure, the block to 52%.
targets_planned = $(if $(filter $(1),$(TARGETS_PARTITIONS_reasm_engine)),--planned-utilization $$(tclsh flow/plan.tcl $(1) utilization))

targets_inputs = --level $(1) --lef $(call targets_lefs,$(1)) $(call targets_planned,$(1)) \
	--netlist $(1) build/$(1)/synth/$(1).v $(call targets_die,$(1)) \
	--final-def $(call revision_work,$(1))/final.def --placed-def $(call layout_def,$(1)) \
	$(if $(TARGETS_PARTITIONS_$(1)),--partitions $(TARGETS_PARTITIONS_$(1))) \
	$(foreach part,$(TARGETS_PARTITIONS_$(1)),--netlist $(part) build/$(part)/synth/$(part).v $(call targets_die,$(part)))

$(foreach level,$(TARGETS_LEVELS),targets-$(level)): targets-%:
	mkdir -p build/$*/checks
	rm -f build/$*/checks/targets$(revision_suffix).rpt
	python3 scripts/check_targets.py $(call targets_inputs,$*) --report build/$*/checks/targets$(revision_suffix).rpt

# Every case under tests/cases/targets/ with an expect file is run. The file names the checks that
# must fail on that input, or holds "pass". A bad case passes only when exactly those checks fail, and
# every check must fail in at least one case.
TARGETS_CASES = $(patsubst %/expect,%,$(wildcard tests/cases/targets/*/expect))

targets-selftest:
	rm -rf build/targets/selftest && mkdir -p build/targets/selftest
	failed=""; seen=""; \
	for case in $(TARGETS_CASES); do \
	    name=$$(basename $$case); \
	    report=$(CURDIR)/build/targets/selftest/$$name.rpt; \
	    (cd $$case && python3 $(CURDIR)/scripts/check_targets.py $$(cat arguments) --report $$report) \
	        > build/targets/selftest/$$name.log 2>&1; \
	    status=$$?; \
	    expected=$$(sed 's/#.*//' $$case/expect | tr -s ' \n' ' ' | xargs); \
	    missed=$$(sed -n 's/^FAIL \([a-z_]*\)_reasm_[a-z]* .*/\1/p' $$report 2>/dev/null | sort | xargs); \
	    passed=$$(grep -c '^PASS ' $$report 2>/dev/null); \
	    if [ "$$expected" = pass ]; then \
	        if [ $$status -eq 0 ] && [ -z "$$missed" ] && [ "$$passed" -gt 0 ]; then verdict=ok; else verdict=wrong; fi; \
	    else \
	        want=$$(echo $$expected | tr ' ' '\n' | sort | xargs); \
	        if [ $$status -ne 0 ] && [ "$$missed" = "$$want" ]; then verdict=ok; else verdict=wrong; fi; \
	        seen="$$seen $$missed"; \
	    fi; \
	    echo "$$name: expected $$expected, exit $$status, failed [$$missed]: $$verdict"; \
	    [ $$verdict = ok ] || failed="$$failed $$name"; \
	done; \
	for check in $(TARGETS_CHECKS); do \
	    echo " $$seen " | grep -q " $$check " || failed="$$failed never-failed:$$check"; \
	done; \
	count=$$(echo $(TARGETS_CASES) | wc -w); \
	if [ -n "$$failed" ]; then echo "targets-selftest: wrong:$$failed"; exit 1; fi; \
	echo "targets-selftest: $$count cases as expected"
