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
	    echo "equivalence: the RTL leaves values open, so each may take any value"; \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings | head -5; \
	    sed -i 's/^golden_x: free/golden_x: dont_care/' $(EQ_DIR)/job.yaml; \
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
