# SRAM clock gate change on release 1.2's final database

POWER_PNR_DIR := $(POWER_DIR)/pnr
POWER_LOG_DIR := $(POWER_PNR_DIR)/logs
POWER_HOOK_DIR := tools/power_hooks
POWER_ENV := $(PNR_ENV) PNR_DIR=$(POWER_PNR_DIR) RELEASE_DIR=$(ECO_DIR) PNR_HOOK_DIR=$(POWER_HOOK_DIR)
POWER_COMMON := $(PNR_COMMON) eco/settings.tcl eco/gate_settings.tcl eco/gates.tcl tools/power.mk \
    $(wildcard $(POWER_HOOK_DIR)/*.tcl)

# STA-3192 says that a gate's pin joins a net whose extracted parasitics lack it, so that its
# wires are estimated until the change extracts them again
POWER_FLAGS := $(LAYOUT_FLAGS),STA-3192

GATE_DELAY_STAMP := $(POWER_PNR_DIR)/.stamp-delay-$(call chain_hash,$(POWER_COMMON) eco/gate_delay.tcl,$(MONITOR_STAMP))
POWER_STAMP := $(POWER_PNR_DIR)/.stamp-gates-$(call chain_hash,$(POWER_COMMON) eco/channel.tcl eco/sram_clock_gates.tcl \
    flow/stage_report.tcl flow/fence_use.tcl,$(GATE_DELAY_STAMP))
POWER_CUT_STAMP := $(POWER_PNR_DIR)/.stamp-cut-$(call chain_hash,$(POWER_COMMON) eco/route_cut.tcl flow/fence_use.tcl,$(POWER_STAMP))

# Run one script of the change in its folder, with its flags and any more settings
define power_script
	mkdir -p $(POWER_LOG_DIR) $(POWER_PNR_DIR)/reports
	@echo "clock gates: $(1), log in $(POWER_LOG_DIR)/$(1).log"
	$(POWER_ENV) $(3) $(LAYOUT) $(2) --run-record $(POWER_LOG_DIR)/$(1).json -exit eco/$(1).tcl \
	    > $(POWER_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(POWER_LOG_DIR)/$(1).log; exit 1; }
endef

# Clock gate delay against the buffer's, read on release 1.2's database before the change
$(GATE_DELAY_STAMP): $(MONITOR_STAMP)
	rm -f $(POWER_PNR_DIR)/.stamp-delay-*
	$(call power_script,gate_delay,$(LAYOUT_FLAGS))
	@grep -h "^gate delay: start\|The run ends" $(POWER_LOG_DIR)/gate_delay.log
	touch $@

# The change keeps release 1.2's floorplan report, scan chains and channel report, which its
# checks read
$(POWER_STAMP): $(GATE_DELAY_STAMP)
	rm -f $(POWER_PNR_DIR)/.stamp-gates-*
	$(call power_script,sram_clock_gates,$(POWER_FLAGS))
	@grep -h "^clock gate\|^before the change\|^after the change\|The run ends" $(POWER_LOG_DIR)/sram_clock_gates.log
	cp $(ECO_DIR)/reports/floorplan.txt $(ECO_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/monitor_channel.txt \
	    $(POWER_PNR_DIR)/reports/
	touch $@

# The budget's cut of the change's incremental route, read on the database that it started from
$(POWER_CUT_STAMP): $(POWER_STAMP)
	rm -f $(POWER_PNR_DIR)/.stamp-cut-*
	$(call power_script,route_cut,$(ECO_EMPTY_FLAGS),ROUTE_DB=$(POWER_PNR_DIR)/eco_start.odb \
	    ROUTE_CUT=$(POWER_PNR_DIR)/reports/route_cut.csv ROUTE_WIRED=$(POWER_PNR_DIR)/reports/start_wired_grid.csv)
	@grep -h "^route cut\|The run ends" $(POWER_LOG_DIR)/route_cut.log
	touch $@

# Stream the change's DEF as the block's is streamed
POWER_GDS := $(POWER_PNR_DIR)/9_final.gds
POWER_GDS_STAMP := $(POWER_PNR_DIR)/.stamp-gds-$(call chain_hash,scripts/stream_gds.py tools/power.mk,$(POWER_STAMP))

$(POWER_GDS_STAMP): $(POWER_STAMP)
	rm -f $(POWER_PNR_DIR)/.stamp-gds-*
	@echo "clock gates: streaming $(POWER_GDS), log in $(POWER_LOG_DIR)/stream_gds.log"
	klayout -zz -rd def_file=$(POWER_PNR_DIR)/9_final.def -rd out_file=$(POWER_GDS) -rd top=$(TOP) \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_files="$(GDS_CELLS)" -rd allow_empty=fakeram_256x64 \
	    -r scripts/stream_gds.py > $(POWER_LOG_DIR)/stream_gds.log 2>&1 || { tail -20 $(POWER_LOG_DIR)/stream_gds.log; exit 1; }
	@grep "^stream" $(POWER_LOG_DIR)/stream_gds.log
	touch $@

# Timing views of the change, one corner a session. The view script names the functional view
# by its constraints, which the grade's placement attempt gives as fast_func, so that view is
# renamed as the hand-off names it.
FUNC_VIEW_MODE ?= func
POWER_VIEW_DIR := $(POWER_PNR_DIR)/views
POWER_VIEW_STAMP := $(POWER_VIEW_DIR)/.stamp-$(call chain_hash,flow/views.tcl tools/power.mk constraints/$(FUNC_VIEW_MODE).sdc \
    constraints/shift.sdc,$(POWER_STAMP))

define power_view_session
	$(POWER_ENV) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) $(LAYOUT) $(LAYOUT_FLAGS) \
	    --run-record $(POWER_LOG_DIR)/views_$(1)_$(2)_$(3).json -exit flow/views.tcl \
	    > $(POWER_LOG_DIR)/views_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(POWER_LOG_DIR)/views_$(1)_$(2)_$(3).log; exit 1; }
	@grep -h "^view" $(POWER_LOG_DIR)/views_$(1)_$(2)_$(3).log
endef

$(POWER_VIEW_STAMP): $(POWER_STAMP)
	mkdir -p $(POWER_VIEW_DIR)
	rm -f $(POWER_VIEW_DIR)/.stamp-*
	$(call power_view_session,liberty,slow,$(FUNC_VIEW_MODE))
	$(call power_view_session,liberty,fast,$(FUNC_VIEW_MODE))
	$(call power_view_session,sdc,slow,$(FUNC_VIEW_MODE))
	$(call power_view_session,sdc,slow,shift)
	test $(FUNC_VIEW_MODE) = func || mv $(POWER_VIEW_DIR)/$(TOP)_$(FUNC_VIEW_MODE).sdc $(POWER_VIEW_DIR)/$(TOP)_func.sdc
	touch $@

# Track use of the network's region on the change's own global route, against the capacity of
# release 1.2's empty grid, whose straps the change keeps
POWER_GCELLS := $(POWER_PNR_DIR)/reports/route_gcells.csv

power-route-gcells: $(EMPTY_GRID_STAMP) $(POWER_CUT_STAMP)
	@echo "clock gates: route gcells, log in $(POWER_LOG_DIR)/route_gcells.log"
	$(ECO_ENV) ROUTE_GRID=$(POWER_PNR_DIR)/reports/eco_route_grid.csv ROUTE_GUIDE=$(POWER_PNR_DIR)/9_final.guide \
	    ROUTE_CUT=$(POWER_PNR_DIR)/reports/route_cut.csv ROUTE_GCELLS=$(POWER_GCELLS) \
	    $(LAYOUT) $(ECO_EMPTY_FLAGS) --run-record $(POWER_LOG_DIR)/route_gcells.json -exit flow/route_gcells.tcl \
	    > $(POWER_LOG_DIR)/route_gcells.log 2>&1 || { tail -20 $(POWER_LOG_DIR)/route_gcells.log; exit 1; }
	@grep -h "^route gcells\|^region \|^ring \|^grid_\|^edges_" $(POWER_LOG_DIR)/route_gcells.log

power: $(POWER_STAMP) $(POWER_GDS_STAMP)
power-views: $(POWER_VIEW_STAMP)
gate-delay: $(GATE_DELAY_STAMP)

.PHONY: power power-views power-route-gcells gate-delay
