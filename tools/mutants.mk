# Mutant follow-up: the testbench on sign-off's mutated netlist of a level, and equivalence of a
# mutated RTL unit with the original

ifndef SIM
include tools/tools.mk
endif

.PHONY: mutant-sim mutant-equiv mutant-prove

MUTANT_DIR ?= build/mutants

# testbench with one mutant switched on
# make -f tools/mutants.mk mutant-sim MUTANT_LEVEL=reasm_engine MUTANT_NETLIST=FILE MUTANT=1 [MUTANT_RUNS='+test=cases']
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


# formal proof of a mutant under the rule it relies on
# make -f tools/mutants.mk mutant-prove MUTANT_PROOF=top_17 [MUTANT_PROOF_DEFINES=WITHOUT_RULE] \
#     [MUTANT_PROOF_DEPTH=N] [MUTANT_PROOF_SKIP=N]
# The wrapper tests/cases/mutants/NAME_proof.sv holds the original unit and a patched copy, in which
# every module takes the suffix _mutant, states the rule as assumptions and compares the two. A proof
# without a patch compares two copies of the original unit under different inputs. The clock gates'
# latches are turned into register enables, so every proof runs on one clock. Only exit 0 is a proof.
MUTANT_PROOF ?= top_17
MUTANT_PROOF_DEFINES ?=
# a depth for this run only, such as a deeper base case for a run without the rule, and a number
# of first cycles in which the base case checks nothing, to reach that depth sooner
MUTANT_PROOF_DEPTH ?=
MUTANT_PROOF_SKIP ?=
# each proof: the files read, those that take the patch (from NAME.patch or PATCH.patch), the
# induction depth in cycles and any commands after prep
PROOF_DELIVERY := rtl/reasm_pkg.sv rtl/clock_gate.sv $(wildcard rtl/delivery_*.sv) rtl/reasm_delivery.sv \
	tests/cases/mutants/clock_gate_model.sv tests/cases/mutants/proof_start.sv tests/cases/mutants/delivery_proof_pkg.sv \
	tests/cases/mutants/delivery_pair.sv
PROOF_DELIVERY_UNIT := rtl/clock_gate.sv $(wildcard rtl/delivery_*.sv) rtl/reasm_delivery.sv

PROOF_top_17_FILES := rtl/reasm_pkg.sv rtl/sync_cell.sv rtl/top_reset_pipe.sv rtl/top_ingress.sv rtl/top_policy_table.sv
PROOF_top_17_MUTATED := rtl/top_policy_table.sv
PROOF_top_17_DEPTH := 10

PROOF_slice_policy_FILES := rtl/reasm_pkg.sv rtl/clock_gate.sv rtl/slice_input_queue.sv tests/cases/mutants/clock_gate_model.sv \
	tests/cases/mutants/proof_start.sv
PROOF_slice_policy_MUTATED :=
PROOF_slice_policy_DEPTH := 6

PROOF_delivery_106_FILES := $(PROOF_DELIVERY)
PROOF_delivery_106_MUTATED := $(PROOF_DELIVERY_UNIT)
PROOF_delivery_106_DEPTH := 6

PROOF_delivery_108_FILES := $(PROOF_DELIVERY)
PROOF_delivery_108_MUTATED := $(PROOF_DELIVERY_UNIT)
PROOF_delivery_108_DEPTH := 8

PROOF_slice_13_FILES := $(PROOF_DELIVERY)
PROOF_slice_13_MUTATED :=
PROOF_slice_13_DEPTH := 6

# The slice proofs read the kit's macro as an empty box and cut it, so that its read data are free.
PROOF_SLICE := rtl/reasm_pkg.sv rtl/clock_gate.sv rtl/sram_1r1w_128x64.sv \
	$(filter-out rtl/reasm_slice.sv,$(wildcard rtl/slice_*.sv)) rtl/reasm_slice.sv \
	tests/cases/mutants/clock_gate_model.sv tests/cases/mutants/proof_start.sv tests/cases/mutants/macro_free.sv

PROOF_slice_13_window_FILES := $(PROOF_SLICE) tests/cases/mutants/release_window.sv
PROOF_slice_13_window_MUTATED := rtl/slice_readout.sv
PROOF_slice_13_window_PATCH := slice_13
PROOF_slice_13_window_DEPTH := 1
# The window holds whatever P3 writes into the row summaries, whatever lanes P4 writes, whatever fin
# state P4 finds and whatever P1 decides to hold for a beat that opens no flow, so these are cut too
# (the design is flat by then). The count of reads ready is cut as well, as both read-outs take it.
# P4's own window check (release_window) is assumed there and proved on the release alone.
PROOF_slice_13_window_SCRIPT := cutpoint -blackbox; cutpoint $(addprefix slice_13_window_proof/u_slice., \
	row_a_write row_b_write row_a_lead row_b_lead p3_head_near p4_below_lanes new_fin_due new_fin_below \
	total_idle total_read u_admit.fast u_admit.wait_tail)

PROOF_release_window_FILES := rtl/reasm_pkg.sv rtl/slice_release.sv tests/cases/mutants/release_window.sv
PROOF_release_window_MUTATED :=
PROOF_release_window_DEPTH := 1

# mutant 97 of run 13
PROOF_release_fin_lap_FILES := rtl/reasm_pkg.sv rtl/slice_release.sv tests/cases/mutants/proof_start.sv
PROOF_release_fin_lap_MUTATED := rtl/slice_release.sv
PROOF_release_fin_lap_DEPTH := 2

# the snap_open mutant (top 93 of run 07, 94 of run 13); its bad inputs fail at cycle 8 of a base
# case of depth 10
PROOF_top_93_FILES := $(PROOF_SLICE)
PROOF_top_93_MUTATED := rtl/slice_release.sv
PROOF_top_93_DEPTH := 2
PROOF_top_93_SCRIPT := cutpoint -blackbox

# module renaming of the patched copy
rename_modules = import re, sys; files = sys.argv[1:]; texts = {f: open(f).read() for f in files}; \
	names = sorted({n for t in texts.values() for n in re.findall(r"^\s*module\s+(\w+)", t, re.M)}); \
	pattern = re.compile(r"\b(" + "|".join(names) + r")\b"); \
	[open(f, "w").write(pattern.sub(r"\1_mutant", t)) for f, t in texts.items()]

mutant-prove:
	work=$$(realpath -m $(MUTANT_DIR)/prove_$(MUTANT_PROOF)$(if $(MUTANT_PROOF_DEFINES),_$(subst $(space),_,$(MUTANT_PROOF_DEFINES)))) && \
	rm -rf $$work && mkdir -p $$work/mutated && \
	mutated="" && if [ -n "$(strip $(PROOF_$(MUTANT_PROOF)_MUTATED))" ]; then \
	    cp --parents $(PROOF_$(MUTANT_PROOF)_MUTATED) $$work/mutated/ && \
	    patch -d $$work/mutated -p1 < tests/cases/mutants/$(or $(PROOF_$(MUTANT_PROOF)_PATCH),$(MUTANT_PROOF)).patch \
	        > $$work/patch.log && \
	    mutated="$(addprefix $$work/mutated/,$(PROOF_$(MUTANT_PROOF)_MUTATED))" && \
	    python3 -c '$(rename_modules)' $$mutated; fi && \
	{ echo "[options]"; \
	  echo "mode prove"; \
	  echo "depth $(or $(MUTANT_PROOF_DEPTH),$(PROOF_$(MUTANT_PROOF)_DEPTH))"; \
	  $(if $(MUTANT_PROOF_SKIP),echo "skip $(MUTANT_PROOF_SKIP)";) \
	  echo ""; \
	  echo "[engines]"; \
	  echo "smtbmc yices"; \
	  echo ""; \
	  echo "[script]"; \
	  echo "read_slang $(foreach file,$(PROOF_$(MUTANT_PROOF)_FILES),$(realpath $(file))) $$mutated \
	      $(realpath tests/cases/mutants/$(MUTANT_PROOF)_proof.sv) --top $(MUTANT_PROOF)_proof \
	      $(foreach define,$(MUTANT_PROOF_DEFINES),-D $(define))"; \
	  echo "prep -top $(MUTANT_PROOF)_proof"; \
	  $(if $(PROOF_$(MUTANT_PROOF)_SCRIPT),echo "$(PROOF_$(MUTANT_PROOF)_SCRIPT)" | tr ';' '\n';) \
	  echo "formalff -declockgate"; \
	  echo "memory_map"; \
	  echo "opt -fast"; } > $$work/proof.sby && \
	cd $$work && start=$$(date +%s) && \
	{ timeout $(MUTANT_WALL_S) sby -f -d run proof.sby > sby.log 2>&1; status=$$?; } ; \
	grep -E 'summary|DONE|Assert|failed assertion' sby.log | sed 's/^SBY *[0-9:]* //' | tail -12; \
	echo "mutant-prove $(MUTANT_PROOF) exit $$status, $$(( $$(date +%s) - start )) s"; exit $$status
