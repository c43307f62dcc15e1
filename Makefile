# gemsbok-tre build: synthesis, simulation, layout, equivalence and sign-off

SHELL := /bin/bash
LEVELS := reasm_slice reasm_delivery reasm_engine

include tools/tools.mk

.PHONY: all ci sim sim-sizes model signoff early lock-design-bench equiv-reasm_slice \
        $(foreach level,$(LEVELS),synth-$(level) signoff-$(level) early-$(level) checks-$(level))

all: $(foreach level,$(LEVELS),synth-$(level))

# sources of each level, as its design description lists them
design_files = $(shell python3 -c "import glob, json; design = json.load(open('designs/$(1).json')); \
	table = design['bench'] if '$(2)' == 'bench' else design; \
	print(' '.join(name for pattern in table['files'] for name in (sorted(glob.glob(pattern)) or [pattern])))")

# the partitions are black boxes at the top, timed by their views once their layout has written them
BLACKBOXES_reasm_slice :=
BLACKBOXES_reasm_delivery :=
BLACKBOXES_reasm_engine := reasm_slice reasm_delivery
# A partition's slow view serves only while it is newer than the partition's netlist, because an older
# view can have other ports.
current_view = $(shell test build/$(1)/views/$(1)_ss.lib -nt build/$(1)/synth/$(1).v && echo build/$(1)/views/$(1)_ss.lib)
VIEWS_reasm_engine = $(call current_view,reasm_slice) $(call current_view,reasm_delivery)

# synthesis
define synthesis_rule
build/$(1)/synth/$(1).v: $$(call design_files,$(1),files) $$(VIEWS_$(1)) designs/$(1).json constraints/$(1).sdc \
	    tools/synth.tcl tools/tools.mk
	rm -rf build/$(1)/synth && mkdir -p build/$(1)/synth
	$$(call synthesize,$(1),build/$(1)/synth,$$(call design_files,$(1),files),$$(BLACKBOXES_$(1)),$$(VIEWS_$(1)))
	cat build/$(1)/synth/summary.txt

synth-$(1): build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))

# testbench of the whole engine on the RTL, one run for each entry of the bench
SIM_SEED ?= 1
sim:
	mkdir -p build/sim
	printf '%s\n' $(call design_files,reasm_engine,files) sim/fakeregfile_128x64.sv \
	    $(call design_files,reasm_engine,bench) > build/sim/files.f
	python3 -c "import json; bench = json.load(open('designs/reasm_engine.json'))['bench']; \
	    print('\n'.join(bench.get('plusargs') or ['']))" > build/sim/runs.txt
	failed=""; while read -r plusargs; do \
	    echo "== run $${plusargs:-default}"; \
	    $(call simulate,build/sim/files.f,reasm_engine_tb,$(SIM_SEED),$$plusargs +period_ns=1.111) \
	        > build/sim/run.log 2>&1; \
	    tail -3 build/sim/run.log; \
	    grep -q 'BENCH PASS' build/sim/run.log && ! grep -q 'BENCH FAIL' build/sim/run.log \
	        || failed="$$failed $${plusargs:-default}"; \
	done < build/sim/runs.txt; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi

# The same testbench with FLOWS at 32 and 48 flows a slice: a copy of the RTL package with FLOWS
# changed takes the package's place in the file list, and only the runs that FLOWS changes are made.
SIZES_FLOWS := 32 48
SIZES_RUNS := +test=policy_map +seed=14;+test=registers +seed=10;+test=backpressure +seed=6 +rounds=1
sim-sizes:
	failed=""; for flows in $(SIZES_FLOWS); do \
	    dir=build/sim_flows$$flows; mkdir -p $$dir; \
	    sed -E "s/(localparam int FLOWS = )[0-9]+;/\1$$flows;/" rtl/reasm_pkg.sv > $$dir/reasm_pkg.sv; \
	    grep -q "localparam int FLOWS = $$flows;" $$dir/reasm_pkg.sv || { echo "no FLOWS in rtl/reasm_pkg.sv"; exit 1; }; \
	    printf '%s\n' $(call design_files,reasm_engine,files) sim/fakeregfile_128x64.sv \
	        $(call design_files,reasm_engine,bench) | sed "s|^rtl/reasm_pkg.sv$$|$$dir/reasm_pkg.sv|" > $$dir/files.f; \
	    while read -r plusargs; do \
	        echo "== run FLOWS=$$flows $$plusargs"; \
	        name=$${plusargs%% *}; log=$$dir/$${name#+test=}.log; \
	        $(call simulate,$$dir/files.f,reasm_engine_tb,$(SIM_SEED),$$plusargs +period_ns=1.111) > $$log 2>&1; \
	        tail -3 $$log; \
	        grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	            || failed="$$failed FLOWS=$$flows:$${plusargs// /,}"; \
	    done < <(tr ';' '\n' <<< "$(SIZES_RUNS)"); \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi

# protocol models
ifneq ($(wildcard mk/model.mk),)
include mk/model.mk
else
model:
	@echo "mk/model.mk is missing, so the protocol models cannot run"; exit 1
endif

# the mutant follow-up rules of the tool layer
-include tools/mutants.mk

# layout of each level
ifneq ($(wildcard mk/layout.mk),)
include mk/layout.mk
endif
# the project's own checks: targets that sign-off does not measure, netlist simulations, flat timing
-include mk/checks.mk mk/netsim.mk mk/timing.mk
# the ECO revision of every level
-include mk/eco.mk
-include mk/handoff.mk

PLACED_DATABASE_reasm_slice = build/reasm_slice/layout/results/asap7/reasm_slice/base/3_3_place_gp.odb
PLACED_DEF_reasm_slice = build/reasm_slice/layout/reasm_slice_placed.def
PLACED_NETLIST_reasm_slice = build/reasm_slice/equiv_placed.v

# equivalence of the slice's last netlist with its RTL: the placed one once it exists, else the
# synthesized one
equiv-reasm_slice: build/reasm_slice/synth/reasm_slice.v
	if [ -s $(PLACED_DATABASE_reasm_slice) ]; then \
	    $(call netlist_of,$(PLACED_DATABASE_reasm_slice),$(PLACED_NETLIST_reasm_slice)) && \
	    netlist=$(PLACED_NETLIST_reasm_slice); \
	else \
	    echo "no placed slice yet: proving the synthesized netlist"; \
	    netlist=build/reasm_slice/synth/reasm_slice.v; \
	fi && \
	$(call prove,reasm_slice,$$netlist,build/reasm_slice/synth/stages,$(call design_files,reasm_slice,files),,core_clk)

# checks of each level in CI
CHECKS_reasm_slice := lock,design,bench
CHECKS_reasm_delivery := lock,design,bench
# The mutants are drawn over every module of the engine, the partitions included, so they run at the top.
CHECKS_reasm_engine := lock,design,bench,mutants,coverage

# sign-off of each level: the whole run, the early run (on the placed layout where one exists, else on
# the synthesized netlist), and the checks of sources, design description and testbench
early_database = $(if $(wildcard $(PLACED_DEF_$(1))),$(PLACED_DEF_$(1)),build/$(1)/synth/$(1).v)
# The whole run of a level, then the project's own checks of what the command does not measure. Every
# step runs, and any failure fails the level. SIGNOFF_ARGS passes options to each run, such as
# --record for the run whose figures runs/signoff.csv is to hold.
SIGNOFF_ARGS ?=
own_checks_reasm_slice := targets scanflush xprop clock-check electrical-check
own_checks_reasm_delivery := targets scanflush xprop clock-check electrical-check
own_checks_reasm_engine := targets scanflush xprop clock-check electrical-check
define signoff_rules
signoff-$(1): layout-$(1)
	status=0; signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(own_checks_$(1)); do $(MAKE) --no-print-directory $$$$check-$(1) || status=1; done; \
	$(if $(filter reasm_engine,$(1)),$(MAKE) --no-print-directory flat-timing || status=1;) \
	exit $$$$status

early-$(1): synth-$(1)
	signoff run signoff/$(1).toml -j $(THREADS) --early $$(call early_database,$(1))

checks-$(1):
	signoff run signoff/$(1).toml -j $(THREADS) --only $(CHECKS_$(1)) --out build/signoff_$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

signoff-reasm_engine: signoff-reasm_slice signoff-reasm_delivery

# The ECO revision of each level: its stage on the base's routed database, the whole run of the
# revision's configuration, and the project's own checks on the ECO layout. A partition's ECO starts
# once its base layout stands; the top's once its own base layout and the partitions' ECO layouts do.
define signoff_eco_rules
signoff-eco-$(1): $(if $(filter reasm_engine,$(1)),layout-reasm_engine signoff-eco-reasm_slice signoff-eco-reasm_delivery,layout-$(1))
	status=0; $$(MAKE) --no-print-directory ECO_PARTITIONS_BUILT=1 eco-revision-$(1) || status=1; \
	signoff run signoff/$(1)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(own_checks_$(1)); do $$(MAKE) --no-print-directory REVISION=eco $$$$check-$(1) || status=1; done; \
	$(if $(filter reasm_engine,$(1)),$$(MAKE) --no-print-directory REVISION=eco flat-timing || status=1;) \
	exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_eco_rules,$(level))))

# Both revisions of every level. Under make -j the levels' runs go side by side where their order
# allows.
signoff: signoff-reasm_engine signoff-eco-reasm_engine
early: $(foreach level,$(LEVELS),early-$(level))
lock-design-bench: $(foreach level,$(LEVELS),checks-$(level))

# continuous integration: every step runs, and any failure fails the whole
# The three levels' sign-off runs go side by side, because much of each runs one process at a time.
CI_STEPS := lock-design-bench synth-reasm_slice place-reasm_slice equiv-reasm_slice early check-reasm_slice \
	targets-selftest eco-changes-selftest eco-sdc-check eco-sdc-selftest

ci:
	failed=""; passed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) -k -j3 --output-sync=target --no-print-directory LAYOUT_THREADS=$(THREADS) $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed="$$failed $$step"; \
	    fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; fi; \
	echo "ci: $$passed passed, $$count failed"; \
	test -z "$$failed"
