# Netlist simulations of every level: scan flush and reset check

ifndef SIM
include tools/tools.mk
endif
ifndef layout_results
include mk/layout.mk
endif

NETSIM_LEVELS := reasm_slice reasm_delivery reasm_engine
NETSIM_DIR := build/simchecks$(revision_suffix)
NETSIM_TIME_LIMIT ?= 1800
NETSIM_PARTITIONS_reasm_engine := reasm_slice reasm_delivery

.PHONY: scanflush-selftest xprop-selftest \
        $(foreach level,$(NETSIM_LEVELS),scanflush-$(level) xprop-$(level))

# cell models
# The kit models only the regular threshold voltage, so its cells are copied under the names of the
# other flavours, which have the same function.
NETSIM_KIT_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
NETSIM_CELLS := $(NETSIM_DIR)/cells/asap7_cells.v
NETSIM_MODELS := $(NETSIM_CELLS) sim/fakeregfile_128x64.sv

$(NETSIM_CELLS): scripts/scan_flush.py
	mkdir -p $(@D)
	python3 scripts/scan_flush.py models --out $@ $(NETSIM_KIT_MODELS)

# netlists of a level and of its partitions
final_netlist = $(call revision_results,$(1))/6_final.v
synth_netlist = $(CURDIR)/build/$(1)/synth/$(1).v
latest_netlist = $(if $(wildcard $(call final_netlist,$(1))),$(call final_netlist,$(1)),$(call synth_netlist,$(1)))
final_netlists = $(foreach level,$(1) $(NETSIM_PARTITIONS_$(1)),$(call final_netlist,$(level)))
latest_netlists = $(foreach level,$(1) $(NETSIM_PARTITIONS_$(1)),$(call latest_netlist,$(level)))
netlists_present = for netlist in $(1); do \
	    test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; \
	done

# scan flush: $(call scan_flush,LEVEL,NETLISTS,DIR)
# Shift runs at 100 MHz in every domain. The pattern is 128 bits longer than the longest chain
# allowed, so every chain shows at least that many bits at its output.
SCAN_SHIFT_PERIOD_NS := 10
SCAN_FLUSH_CYCLES := 640
scan_flush = rm -rf $(3) && mkdir -p $(3) && \
	$(call netlists_present,$(2)) && \
	start=$$SECONDS && status=0 && \
	echo "scan flush of $(1): $(2)" && \
	{ python3 scripts/scan_flush.py chains --top $(1) --models $(NETSIM_MODELS) --out $(3)/chains.txt $(2) \
	    || status=1; } && \
	python3 scripts/scan_flush.py harness --top $(1) --design designs/$(1).json --out $(3)/harness.svh \
	    $(firstword $(2)) && \
	{ timeout $(NETSIM_TIME_LIMIT) $(call simulate_netlist,$(NETSIM_MODELS),$(2) tb/scan_flush_tb.sv,$(3),scan_flush_tb,\
	    +cycles=$(SCAN_FLUSH_CYCLES) +shift_period_ns=$(SCAN_SHIFT_PERIOD_NS),$(3)/flush.log) \
	    || { tail -20 $(3)/flush.log; echo "scan flush: the simulation failed"; status=1; }; } && \
	{ python3 scripts/scan_flush.py check $(3)/chains.txt $(3)/flush.log || status=1; } && \
	echo "scan flush of $(1): $$((SECONDS - start)) s" && \
	exit $$status

$(foreach level,$(NETSIM_LEVELS),scanflush-$(level)): scanflush-%: $(NETSIM_CELLS)
	$(call scan_flush,$*,$(call final_netlists,$*),$(NETSIM_DIR)/scan/$*)

# The flush must pass on a partition's intact netlist and fail in the simulation on every broken
# copy that the generator of the scan cases makes.
SCAN_SELFTEST_LEVEL := reasm_slice
SCAN_SELFTEST_DIR := $(NETSIM_DIR)/scan_selftest
SCAN_BREAK := tests/cases/scan/break_chain.py

SCAN_SELFTEST_NETLIST = $(call final_netlist,$(SCAN_SELFTEST_LEVEL))
scan_selftest_run = ( $(call scan_flush,$(SCAN_SELFTEST_LEVEL),$(1),$(SCAN_SELFTEST_DIR)/$(2)) ) \
	> $(SCAN_SELFTEST_DIR)/$(2).log 2>&1
SCAN_MISMATCH := -e 'does not deliver' -e 'delivers after'

scanflush-selftest: $(NETSIM_CELLS)
	rm -rf $(SCAN_SELFTEST_DIR) && mkdir -p $(SCAN_SELFTEST_DIR)
	$(call scan_selftest_run,$(SCAN_SELFTEST_NETLIST),intact) \
	    || { tail -20 $(SCAN_SELFTEST_DIR)/intact.log; echo "scan selftest: the intact netlist fails"; exit 1; }
	grep -h '^scan flush' $(SCAN_SELFTEST_DIR)/intact.log
	failed=""; \
	for case in $$(python3 $(SCAN_BREAK) --list); do \
	    log=$(SCAN_SELFTEST_DIR)/$$case.log; \
	    python3 $(SCAN_BREAK) --case $$case --models $(NETSIM_MODELS) --out $(SCAN_SELFTEST_DIR)/$$case.v \
	        $(SCAN_SELFTEST_NETLIST) || { failed="$$failed $$case"; continue; }; \
	    if $(call scan_selftest_run,$(SCAN_SELFTEST_DIR)/$$case.v,$$case); then \
	        echo "$$case: the flush passes"; failed="$$failed $$case"; \
	    elif grep -q $(SCAN_MISMATCH) $$log; then \
	        echo "$$case: caught, $$(grep -m1 $(SCAN_MISMATCH) $$log)"; \
	    else \
	        tail -5 $$log; echo "$$case: the flush fails, but not in the simulation"; failed="$$failed $$case"; \
	    fi; \
	done; \
	test -z "$$failed" || { echo "scan selftest failed:$$failed"; exit 1; }

# reset check: $(call xprop_check,LEVEL,NETLISTS,DIR,CONTROL_OUTPUTS)
# Control outputs are those that qualify or pace a transfer, respond to one, or count an event.
# Data fields may stay unknown.
XPROP_CONTROLS_reasm_slice := in_ready notice_reads rd_valid rd_fin ev_accepted ev_duplicate ev_beyond \
	ev_overwritten ev_notice ev_opened ev_closed ev_rejected_syn ev_rejected_closed
XPROP_CONTROLS_reasm_delivery := rd_grant m_axis_tvalid m_axis_tlast
XPROP_CONTROLS_reasm_engine := s_axis_tready m_axis_tvalid m_axis_tlast ahb_hreadyout ahb_hresp
XPROP_RESET_CYCLES := 8
XPROP_CHECK_CYCLES := 200
xprop_check = rm -rf $(3) && mkdir -p $(3) && \
	$(call netlists_present,$(2)) && \
	start=$$SECONDS && status=0 && \
	echo "reset check of $(1): $(2)" && \
	python3 scripts/scan_flush.py harness --top $(1) --design designs/$(1).json --control $(4) \
	    --out $(3)/harness.svh $(firstword $(2)) && \
	{ timeout $(NETSIM_TIME_LIMIT) $(call simulate_netlist,$(NETSIM_MODELS),$(2) tb/xprop_tb.sv,$(3),xprop_tb,\
	    +reset_cycles=$(XPROP_RESET_CYCLES) +check_cycles=$(XPROP_CHECK_CYCLES),$(3)/xprop.log) || status=1; } && \
	{ grep -h '^XPROP' $(3)/xprop.log || tail -20 $(3)/xprop.log; } && \
	echo "reset check of $(1): $$((SECONDS - start)) s" && \
	test $$status -eq 0 && grep -q '^XPROP PASS' $(3)/xprop.log

$(foreach level,$(NETSIM_LEVELS),xprop-$(level)): xprop-%: $(NETSIM_CELLS)
	$(call xprop_check,$*,$(call latest_netlists,$*),$(NETSIM_DIR)/xprop/$*,$(XPROP_CONTROLS_$*))

# The check must pass on a partition's intact netlist and fail on a copy in which the register behind
# one control output has lost its reset.
XPROP_SELFTEST_LEVEL := reasm_slice
XPROP_SELFTEST_OUTPUT := rd_valid
XPROP_SELFTEST_DIR := $(NETSIM_DIR)/xprop_selftest
XPROP_BREAK := tests/cases/xprop/break_reset.py

XPROP_SELFTEST_NETLIST = $(call latest_netlist,$(XPROP_SELFTEST_LEVEL))
XPROP_SELFTEST_CONTROLS = $(XPROP_CONTROLS_$(XPROP_SELFTEST_LEVEL))
xprop_selftest_run = ( $(call xprop_check,$(XPROP_SELFTEST_LEVEL),$(1),$(XPROP_SELFTEST_DIR)/$(2),\
	$(XPROP_SELFTEST_CONTROLS)) ) > $(XPROP_SELFTEST_DIR)/$(2).log 2>&1

xprop-selftest: $(NETSIM_CELLS)
	rm -rf $(XPROP_SELFTEST_DIR) && mkdir -p $(XPROP_SELFTEST_DIR)
	$(call xprop_selftest_run,$(XPROP_SELFTEST_NETLIST),intact) \
	    || { tail -20 $(XPROP_SELFTEST_DIR)/intact.log; echo "xprop selftest: the intact netlist fails"; exit 1; }
	grep -h -e '^XPROP' -e '^reset check' $(XPROP_SELFTEST_DIR)/intact.log
	python3 $(XPROP_BREAK) --output $(XPROP_SELFTEST_OUTPUT) --models $(NETSIM_MODELS) \
	    --out $(XPROP_SELFTEST_DIR)/no_reset.v $(XPROP_SELFTEST_NETLIST)
	if $(call xprop_selftest_run,$(XPROP_SELFTEST_DIR)/no_reset.v,no_reset); then \
	    echo "xprop selftest: the check passes without the reset of $(XPROP_SELFTEST_OUTPUT)"; exit 1; \
	fi
	grep -q 'XPROP unknown $(XPROP_SELFTEST_OUTPUT) ' $(XPROP_SELFTEST_DIR)/no_reset.log || { \
	    tail -20 $(XPROP_SELFTEST_DIR)/no_reset.log; \
	    echo "xprop selftest: the check fails, but not on $(XPROP_SELFTEST_OUTPUT)"; exit 1; }
	echo "xprop selftest: caught, $$(grep -m1 'XPROP unknown' $(XPROP_SELFTEST_DIR)/no_reset.log)"
