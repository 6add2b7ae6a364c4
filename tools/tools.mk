# Synthesis, equivalence and four-state simulation

SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Standard cells at the slow corner, in every flavour the layout may place
CELL_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB := $(CELL_LIB_DIR)/fakeram_256x64.lib

# Synthesis
SYNTH_HASH := $(call content_hash,design.json $(RTL) constraints/func.sdc tools/synth.tcl)
SYNTH_STAMP := $(SYNTH_DIR)/.stamp-$(SYNTH_HASH)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP), log in $(SYNTH_DIR)/synth.log"
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt_share.txt
	touch $@

# Equivalence of EQ_NETLIST with the RTL, scan held off
# The checker refuses inputs in its own folder and paths through links, so it runs in
# the real folder with copies one level below, and the scan outputs leave both sides.
# An x of the reference is never relaxed to a don't-care, so a netlist that relies on a
# value the RTL leaves open fails the proof instead of passing it.
EQ_NETLIST ?= $(NETLIST)
EQ_AFTER ?= $(SYNTH_STAMP)
EQ_NAME ?= syn
EQ_DIR := $(BUILD)/eq/$(EQ_NAME)
EQ_HASH := $(call content_hash,$(RTL) tools/eqcheck.yaml tools/strip_ports.tcl tools/tools.mk)
EQ_STAMP := $(EQ_DIR)/.stamp-$(EQ_HASH)-$(subst .stamp-,,$(notdir $(EQ_AFTER)))
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(SRAM_LIB),'$(lib)'))

$(EQ_STAMP): $(EQ_AFTER)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.log"
	@$(SYNTHESIS) ref --top $(TOP) $(foreach lib,$(CELL_LIBS) $(SRAM_LIB),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/strip_ports.tcl $(TOP) scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@sed "s|@LIBERTY@|$(EQ_LIBERTY)|; s|@TOP@|$(TOP)|g" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	    echo "equivalence: the reference leaves these values open, and the netlist must agree whatever they hold"; \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings | head -5; \
	fi
	@cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h "Verdict" eqcheck.log; echo "equivalence: exit $$status"; test $$status -eq 0
	touch $@

# Lint rules for hand-written RTL
lint-synthesis:
	$(SYNTHESIS) lint --rules chip --top $(TOP) $(foreach model,$(CELL_MODELS),--ours $(model)) $(RTL)

# Four-state run of each bench case
SIM4_DIR := $(BUILD)/sim4

sim-4state:
	mkdir -p $(SIM4_DIR)
	@$(BENCH_RUNS) | while read -r args; do \
	    name=$$(echo "$$args" | tr -c 'a-zA-Z0-9=\n' '_'); \
	    echo "four-state run: $$args"; \
	    $(SIMULATOR) sim $(CELL_MODELS) $(RTL) $(filter-out $(CELL_MODELS),$(BENCH_FILES)) --top $(BENCH_TOP) --threads 4 \
	        $$args +period_ns=$(PERIOD_NS) > $(SIM4_DIR)/$$name.log 2>&1 || true; \
	    tail -1 $(SIM4_DIR)/$$name.log | grep -qx "BENCH PASS" \
	        || { echo "four-state run $$args failed, see $(SIM4_DIR)/$$name.log"; exit 1; }; \
	done

.PHONY: lint-synthesis sim-4state

# Gate-level runs of the final netlist
# The cell models are written from the Liberty, without delays. The Liberty gives the clock
# gates none, so each clock gate that the netlist names gets a copy of the project's model,
# which serves every drive and Vt because all of them are the same precontrol latch cell.
FINAL_NETLIST ?= $(PNR_DIR)/9_final.v
SCAN_CHAIN_LIST ?= $(PNR_DIR)/reports/scan_chains.txt
SCAN_DIR := $(BUILD)/scan_shift
RESET_DIR := $(BUILD)/reset_4state
RESET_SEEDS ?= 1 2 3
RESET_ARGS ?=
NETLIST_SIM_FLAGS := --timescale 1ns/1ps -nospecify --threads 4
NETLIST_HARNESS := tests/csi_netlist_harness.sv
SIM_PROGRESS := grep --line-buffered -v -e ': warning:'

define netlist_models
	@test -f $(FINAL_NETLIST) || { echo "$(2): no netlist $(FINAL_NETLIST)"; exit 1; }
	rm -rf $(1)/models
	mkdir -p $(1)/models
	$(SYNTHESIS) models $(foreach lib,$(CELL_LIBS),--lib $(lib)) -o $(1)/models/cells.v > $(1)/models.log 2>&1 \
	    || { cat $(1)/models.log; exit 1; }
	for cell in $$(grep -ohE '\bICG[A-Za-z0-9]*_ASAP7_75t_(L|SL|R)\b' $(FINAL_NETLIST) | sort -u); do \
	    sed "s/\bICGx1_ASAP7_75t_L\b/$$cell/" tb/models/ICGx1_ASAP7_75t_L.v > $(1)/models/$$cell.v; \
	done
	ls $(1)/models/*.v tb/models/fakeram_256x64.v > $(1)/models.f
endef

# Flush every scan chain of the final netlist
scan-shift:
	@test -f $(SCAN_CHAIN_LIST) || { echo "scan shift: no chain list $(SCAN_CHAIN_LIST)"; exit 1; }
	$(call netlist_models,$(SCAN_DIR),scan shift)
	@echo "scan shift: $(FINAL_NETLIST), chains from $(SCAN_CHAIN_LIST), log in $(SCAN_DIR)/scan_shift.log"
	$(SIMULATOR) sim -f $(SCAN_DIR)/models.f $(FINAL_NETLIST) $(NETLIST_HARNESS) tests/scan/scan_shift_tb.sv \
	    --top scan_shift_tb $(NETLIST_SIM_FLAGS) +chains=$(SCAN_CHAIN_LIST) 2>&1 | tee $(SCAN_DIR)/scan_shift.log | $(SIM_PROGRESS)
	@grep -qx "SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

# Reset the final netlist from an unknown start and from random starts. A random start runs
# the whole netlist in two states, so those runs check the values that reset gives, and the
# run from the unknown start checks that no control output stays unknown.
reset-4state:
	$(call netlist_models,$(RESET_DIR),four-state reset)
	@failed=0; \
	for start in unknown $(RESET_SEEDS); do \
	    if [[ $$start == unknown ]]; then \
	        echo "four-state reset: unknown start, log in $(RESET_DIR)/reset_unknown.log"; \
	        options=""; \
	    else \
	        echo "four-state reset: random start, seed $$start, log in $(RESET_DIR)/reset_$$start.log"; \
	        options="--seed $$start --two-state=random:$$start --two-state-module $(TOP)"; \
	    fi; \
	    $(SIMULATOR) sim -f $(RESET_DIR)/models.f $(FINAL_NETLIST) $(NETLIST_HARNESS) tests/reset/reset_4state_tb.sv \
	        --top reset_4state_tb $(NETLIST_SIM_FLAGS) $$options $(RESET_ARGS) 2>&1 \
	        | tee $(RESET_DIR)/reset_$$start.log | $(SIM_PROGRESS) || true; \
	    grep -qx "RESET 4STATE PASS" $(RESET_DIR)/reset_$$start.log || failed=$$((failed + 1)); \
	done; \
	echo "four-state reset: $$failed of $(words unknown $(RESET_SEEDS)) starts failed"; \
	test $$failed -eq 0

.PHONY: scan-shift reset-4state
