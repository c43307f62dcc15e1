# Mutant follow-up: the testbench on sign-off's mutated netlist of a level, and equivalence of a
# mutated RTL unit with the original

ifndef SIM
include tools/tools.mk
endif

.PHONY: mutant-sim mutant-equiv

MUTANT_DIR ?= build/mutants

# testbench with one mutant switched on
# make -f tools/mutants.mk mutant-sim MUTANT_LEVEL=reasm_slice MUTANT_NETLIST=FILE MUTANT=3 [MUTANT_RUNS='+test=cases']
# MUTANT_NETLIST is the flat netlist that sign-off's mutant check writes (mutants/mutated.v), in which
# +signoff_mutant=N selects the mutant; a number past the last one runs it unmutated.
MUTANT_LEVEL ?= reasm_slice
MUTANT ?= none
MUTANT_SEED ?= 1
MUTANT_OWN_reasm_slice := rtl/sram_1r1w_128x64.sv $(filter-out rtl/reasm_slice.sv,$(wildcard rtl/slice_*.sv)) rtl/reasm_slice.sv
MUTANT_OWN_reasm_delivery := $(wildcard rtl/delivery_*.sv) rtl/reasm_delivery.sv
MUTANT_OWN_reasm_engine := $(filter-out rtl/reasm_pkg.sv,$(wildcard rtl/*.sv))
MUTANT_BASE := rtl/reasm_pkg.sv rtl/clock_gate.sv rtl/sync_cell.sv rtl/sram_1r1w_128x64.sv
MUTANT_TB := tb/reasm_tb_if.sv tb/reasm_model_pkg.sv tb/reasm_tb_pkg.sv tb/reasm_engine_tb.sv
mutant_rtl = $(filter-out $(MUTANT_OWN_$(MUTANT_LEVEL)),$(sort $(MUTANT_BASE) $(wildcard rtl/*.sv)))
mutant_number = $(if $(filter none,$(MUTANT)),999,$(MUTANT))
MUTANT_RUNS ?= $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in \
	json.load(open('designs/reasm_engine.json'))['bench']['plusargs']))")

mutant-sim:
	test -s "$(MUTANT_NETLIST)" || { echo "no netlist $(MUTANT_NETLIST)"; exit 1; }
	work=$(MUTANT_DIR)/sim_$(MUTANT_LEVEL)_$(MUTANT) && mkdir -p $$work && \
	printf '%s\n' $(mutant_rtl) $(MUTANT_NETLIST) sim/fakeregfile_128x64.sv $(MUTANT_TB) > $$work/files.f && \
	failed=""; for run in $(MUTANT_RUNS); do \
	    plusargs=$$(echo $$run | tr ',' ' '); log=$$work/$$(echo $$run | tr -d '+=,' | tr '/.' '__').log; \
	    $(call simulate,$$work/files.f,reasm_engine_tb,$(MUTANT_SEED),$$plusargs +period_ns=1.111 \
	        +signoff_mutant=$(mutant_number)) > $$log 2>&1; \
	    if grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	    else verdict=FAIL; failed="$$failed $$run"; fi; \
	    echo "mutant $(MUTANT) $$run: $$verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant $(MUTANT) caught by:$$failed"; \
	else echo "mutant $(MUTANT) passed every run"; fi

# equivalence of one RTL unit with the same unit after a mutant's patch
# make -f tools/mutants.mk mutant-equiv MUTANT_NAME=slice_3 MUTANT_UNIT=slice_flow_context \
#     MUTANT_FILES='rtl/reasm_pkg.sv ...' MUTANT_PATCH=tests/cases/mutants/slice_3.patch \
#     MUTANT_CLOCKS=clk MUTANT_RESET='rst_n: 0' MUTANT_CONSTANTS='scan_en: 0'
# The mutated copy is synthesized with every register kept and proved against the reference of the
# original RTL.
MUTANT_CLOCKS ?= clk
MUTANT_RESET ?=
MUTANT_CONSTANTS ?=
MUTANT_MODE ?= replace
MUTANT_WALL_S ?= 1800
MUTANT_BOXES ?=
MUTANT_LIBS ?= $(SYNTH_LIBS) $(MACRO_LIBS)
# the macro model, where it is read as RTL, holds 8192 bits
MUTANT_MEMORY_BITS ?= 4096
# further job lines, each as key=value
MUTANT_JOB ?=

mutant-equiv:
	work=$$(realpath -m $(MUTANT_DIR)/equiv_$(MUTANT_NAME)) && rm -rf $$work && mkdir -p $$work/in $$work/mutated && \
	cp --parents $(MUTANT_FILES) $$work/mutated/ && \
	patch -d $$work/mutated -p1 < $(MUTANT_PATCH) > $$work/patch.log && \
	$(SYNTH) ref --top $(MUTANT_UNIT) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) $(foreach box,$(MUTANT_BOXES),--blackbox $(box)) \
	    -o $$work/in/ref.v --findings $$work/in/ref.v.findings $(MUTANT_FILES) > $$work/reference.log 2>&1 && \
	(cd $$work/mutated && $(SYNTH) --mem-max-bits $(MUTANT_MEMORY_BITS) --top $(MUTANT_UNIT) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	    $(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') $(foreach box,$(MUTANT_BOXES),--blackbox $(box)) \
	    --registers keep --same-polarity --period 1111 --threads $(THREADS) --stages $$work/in/stages \
	    -o $$work/in/net.v $(MUTANT_FILES)) > $$work/synth.log 2>&1 && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(MUTANT_UNIT)'"; \
	  echo "verilog_design2_top: '$(MUTANT_UNIT)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: $(MUTANT_MODE)"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(MUTANT_CLOCKS)]"; \
	  $(if $(MUTANT_CONSTANTS),echo "constants: {$(MUTANT_CONSTANTS)}";) \
	  $(if $(MUTANT_RESET),echo "reset: {$(MUTANT_RESET)}"; echo "reset_cycles: 4";) \
	  echo "hints: ['in/stages']"; \
	  $(foreach line,$(MUTANT_JOB),echo "$(subst =,: ,$(line))";) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; } > $$work/job.yaml && \
	cd $$work && $(EQUIV) --config job.yaml; status=$$?; echo "mutant-equiv exit $$status"; exit $$status

