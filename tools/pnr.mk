# Layout stages

LAYOUT := laypnr
PNR_DIR := $(BUILD)/pnr
PNR_LOG_DIR := $(PNR_DIR)/logs
PNR_HOOK_DIR := tools/pnr_hooks

# The layout's functional constraints; the 1.125 GHz grade's placement attempt gives its own
FLOW_SDC ?= constraints/func.sdc
PNR_COMMON := flow/settings.tcl flow/common.tcl $(FLOW_SDC) tools/pnr.mk $(wildcard $(PNR_HOOK_DIR)/*.tcl)
PNR_ENV := NETLIST=$(NETLIST) SDC=$(FLOW_SDC) PNR_DIR=$(PNR_DIR) PNR_HOOK_DIR=$(PNR_HOOK_DIR) \
    PLATFORM_DIR=$(PLATFORM_DIR) PNR_THREADS=4

# Each stage stops on any input that the tool would drop or guess, a constraint that
# matches nothing among them, and leaves a run record beside its log.
# STA-1140 comes from reading the SRAM's one typical view again for the second corner.
# STA-1556 says that commands without a corner report the first, the slow one.
LAYOUT_FLAGS := --no-guess --allow STA-1140,STA-1556

# A stage's stamp is named by the content of its scripts and by the stamp before it.
chain_hash = $(shell echo '$(call content_hash,$(1)) $(notdir $(2))' | sha256sum | cut -c1-16)

FLOORPLAN_STAMP := $(PNR_DIR)/.stamp-1-$(call chain_hash,$(PNR_COMMON) flow/1_floorplan.tcl flow/scan_swap.tcl,$(SYNTH_STAMP))
POWER_STAMP := $(PNR_DIR)/.stamp-2-$(call chain_hash,$(PNR_COMMON) flow/2_power.tcl,$(FLOORPLAN_STAMP))
GLOBAL_PLACE_STAMP := $(PNR_DIR)/.stamp-3-$(call chain_hash,$(PNR_COMMON) flow/3_global_place.tcl,$(POWER_STAMP))
SCAN_STAMP := $(PNR_DIR)/.stamp-4-$(call chain_hash,$(PNR_COMMON) flow/4_scan.tcl,$(GLOBAL_PLACE_STAMP))
REPAIR_STAMP := $(PNR_DIR)/.stamp-5-$(call chain_hash,$(PNR_COMMON) flow/5_place.tcl flow/stage_report.tcl,$(SCAN_STAMP))

# CI signs off early, checks the floorplan and proves equivalence on the scan stage's output
PLACE_STAMP := $(SCAN_STAMP)
PLACE_DEF := $(PNR_DIR)/4_scan.def
PLACE_NETLIST := $(PNR_DIR)/4_scan.v

define layout_stage
$(1): $(2)
	mkdir -p $(PNR_LOG_DIR)
	rm -f $(PNR_DIR)/.stamp-$(3)-*
	@echo "layout: $(4), log in $(PNR_LOG_DIR)/$(4).log"
	$(PNR_ENV) $(LAYOUT) $(LAYOUT_FLAGS) --run-record $(PNR_LOG_DIR)/$(4).json -exit flow/$(4).tcl \
	    > $(PNR_LOG_DIR)/$(4).log 2>&1 || { tail -20 $(PNR_LOG_DIR)/$(4).log; exit 1; }
	@grep -h "^stage \|The run ends" $(PNR_LOG_DIR)/$(4).log
	touch $$@
endef

$(eval $(call layout_stage,$(FLOORPLAN_STAMP),$(SYNTH_STAMP),1,1_floorplan))
$(eval $(call layout_stage,$(POWER_STAMP),$(FLOORPLAN_STAMP),2,2_power))
$(eval $(call layout_stage,$(GLOBAL_PLACE_STAMP),$(POWER_STAMP),3,3_global_place))
$(eval $(call layout_stage,$(SCAN_STAMP),$(GLOBAL_PLACE_STAMP),4,4_scan))
$(eval $(call layout_stage,$(REPAIR_STAMP),$(SCAN_STAMP),5,5_place))

$(PLACE_DEF) $(PLACE_NETLIST): $(SCAN_STAMP)
$(PNR_DIR)/5_place.def: $(REPAIR_STAMP)

floorplan: $(FLOORPLAN_STAMP)
power: $(POWER_STAMP)
global-place: $(GLOBAL_PLACE_STAMP)
scan: $(SCAN_STAMP)
place-ci: $(SCAN_STAMP)
place: $(REPAIR_STAMP)
def: $(PLACE_DEF) $(PNR_DIR)/5_place.def

# Track use of the fence's gcells on a global route of the placed design
CONGESTION_STAMP := $(PNR_DIR)/.stamp-congestion-$(call chain_hash,$(PNR_COMMON) flow/congestion.tcl flow/fence_use.tcl,$(REPAIR_STAMP))
$(eval $(call layout_stage,$(CONGESTION_STAMP),$(REPAIR_STAMP),congestion,congestion))
congestion: $(CONGESTION_STAMP)

# Floorplan and scan targets on the CI database; FAULT=keepout or FAULT=pin shows a failing check
check-floorplan: $(SCAN_STAMP)
	CHECK_DEF=$(PLACE_DEF) CHECK_FAULT=$(FAULT) PNR_DIR=$(PNR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO ODB"

check-floorplan-placed: $(REPAIR_STAMP)
	CHECK_DEF=$(PNR_DIR)/5_place.def CHECK_FAULT=$(FAULT) PNR_DIR=$(PNR_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO ODB"

.PHONY: floorplan power global-place scan place-ci place def congestion check-floorplan check-floorplan-placed
