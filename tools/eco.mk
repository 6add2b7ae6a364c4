# Monitor channel change on release 1.1's final database

ECO_DIR := $(BUILD)/eco
ECO_LOG_DIR := $(ECO_DIR)/logs
ECO_HOOK_DIR := tools/eco_hooks
ECO_ENV := $(PNR_ENV) PNR_DIR=$(ECO_DIR) RELEASE_DIR=$(PNR_DIR) PNR_HOOK_DIR=$(ECO_HOOK_DIR)
ECO_COMMON := $(PNR_COMMON) eco/settings.tcl eco/channel.tcl tools/eco.mk $(wildcard $(ECO_HOOK_DIR)/*.tcl)

# Routing no net names every net in GRT-0280, and GRT-0300 says that the empty route is not timed
ECO_EMPTY_FLAGS := $(LAYOUT_FLAGS),GRT-0280,GRT-0300

MONITOR_STAMP := $(ECO_DIR)/.stamp-monitor-$(call chain_hash,$(ECO_COMMON) eco/monitor_channel.tcl flow/stage_report.tcl flow/fence_use.tcl,$(FINISH_STAMP))
EMPTY_GRID_STAMP := $(ECO_DIR)/.stamp-empty-$(call chain_hash,$(ECO_COMMON) eco/empty_grid.tcl,$(CTS_STAMP))
ROUTE_CUT_STAMP := $(ECO_DIR)/.stamp-cut-$(call chain_hash,$(ECO_COMMON) eco/route_cut.tcl flow/fence_use.tcl,$(MONITOR_STAMP))

# Run one script of the change in the change's folder, with its flags and any more settings;
# its log and run record go beside the others
define eco_script
	mkdir -p $(ECO_LOG_DIR) $(ECO_DIR)/reports
	@echo "monitor channel: $(1), log in $(ECO_LOG_DIR)/$(1).log"
	$(ECO_ENV) $(3) $(LAYOUT) $(2) --run-record $(ECO_LOG_DIR)/$(1).json -exit eco/$(1).tcl \
	    > $(ECO_LOG_DIR)/$(1).log 2>&1 || { tail -20 $(ECO_LOG_DIR)/$(1).log; exit 1; }
endef

# The change keeps release 1.1's floorplan report and scan chains, which its checks read
$(MONITOR_STAMP): $(FINISH_STAMP)
	rm -f $(ECO_DIR)/.stamp-monitor-*
	$(call eco_script,monitor_channel,$(LAYOUT_FLAGS))
	@grep -h "^channel\|^before the change\|^after the change\|The run ends" $(ECO_LOG_DIR)/monitor_channel.log
	cp $(PNR_DIR)/reports/floorplan.txt $(PNR_DIR)/reports/scan_chains.txt $(ECO_DIR)/reports/
	touch $@

$(EMPTY_GRID_STAMP): $(CTS_STAMP)
	rm -f $(ECO_DIR)/.stamp-empty-*
	$(call eco_script,empty_grid,$(LAYOUT_FLAGS))
	@grep -h "^empty grid\|The run ends" $(ECO_LOG_DIR)/empty_grid.log
	touch $@

# The budget's cut of the change's incremental route, read on the database that it started from
$(ROUTE_CUT_STAMP): $(MONITOR_STAMP)
	rm -f $(ECO_DIR)/.stamp-cut-*
	$(call eco_script,route_cut,$(ECO_EMPTY_FLAGS),ROUTE_DB=$(ECO_DIR)/eco_start.odb \
	    ROUTE_CUT=$(ECO_DIR)/reports/route_cut.csv ROUTE_WIRED=$(ECO_DIR)/reports/start_wired_grid.csv)
	@grep -h "^route cut\|The run ends" $(ECO_LOG_DIR)/route_cut.log
	touch $@

# Stream the change's DEF as the block's is streamed
ECO_GDS := $(ECO_DIR)/9_final.gds
ECO_GDS_STAMP := $(ECO_DIR)/.stamp-gds-$(call chain_hash,scripts/stream_gds.py tools/eco.mk,$(MONITOR_STAMP))

$(ECO_GDS_STAMP): $(MONITOR_STAMP)
	rm -f $(ECO_DIR)/.stamp-gds-*
	@echo "monitor channel: streaming $(ECO_GDS), log in $(ECO_LOG_DIR)/stream_gds.log"
	klayout -zz -rd def_file=$(ECO_DIR)/9_final.def -rd out_file=$(ECO_GDS) -rd top=$(TOP) \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_files="$(GDS_CELLS)" -rd allow_empty=fakeram_256x64 \
	    -r scripts/stream_gds.py > $(ECO_LOG_DIR)/stream_gds.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/stream_gds.log; exit 1; }
	@grep "^stream" $(ECO_LOG_DIR)/stream_gds.log
	touch $@

# Timing views of the change, one corner a session
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEW_STAMP := $(ECO_VIEW_DIR)/.stamp-$(call chain_hash,flow/views.tcl tools/eco.mk constraints/shift.sdc,$(MONITOR_STAMP))

define eco_view_session
	$(ECO_ENV) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) $(LAYOUT) $(LAYOUT_FLAGS) \
	    --run-record $(ECO_LOG_DIR)/views_$(1)_$(2)_$(3).json -exit flow/views.tcl \
	    > $(ECO_LOG_DIR)/views_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(ECO_LOG_DIR)/views_$(1)_$(2)_$(3).log; exit 1; }
	@grep -h "^view" $(ECO_LOG_DIR)/views_$(1)_$(2)_$(3).log
endef

$(ECO_VIEW_STAMP): $(MONITOR_STAMP)
	mkdir -p $(ECO_VIEW_DIR)
	rm -f $(ECO_VIEW_DIR)/.stamp-*
	$(call eco_view_session,liberty,slow,func)
	$(call eco_view_session,liberty,fast,func)
	$(call eco_view_session,sdc,slow,func)
	$(call eco_view_session,sdc,slow,shift)
	touch $@

# Track use of the network's region on the change's own global route
monitor-route-gcells: $(EMPTY_GRID_STAMP) $(ROUTE_CUT_STAMP)
	@echo "monitor channel: route gcells, log in $(ECO_LOG_DIR)/route_gcells.log"
	$(ECO_ENV) ROUTE_GRID=$(ECO_DIR)/reports/eco_route_grid.csv ROUTE_GUIDE=$(ECO_DIR)/9_final.guide \
	    ROUTE_CUT=$(ECO_DIR)/reports/route_cut.csv ROUTE_GCELLS=$(MONITOR_GCELLS) \
	    $(LAYOUT) $(ECO_EMPTY_FLAGS) --run-record $(ECO_LOG_DIR)/route_gcells.json -exit flow/route_gcells.tcl \
	    > $(ECO_LOG_DIR)/route_gcells.log 2>&1 || { tail -20 $(ECO_LOG_DIR)/route_gcells.log; exit 1; }
	@grep -h "^route gcells\|^region \|^ring \|^grid_\|^edges_" $(ECO_LOG_DIR)/route_gcells.log

# Track use of the region by the routed wires of release 1.1 and of the change, each read on its
# final database with the budget's cut read there too; a figure for the records, since the
# limit is judged on the global route
define wired_gcells
	ROUTE_DB=$(2) ROUTE_CUT=$(ECO_DIR)/reports/wired_$(1)_cut.csv ROUTE_WIRED=$(ECO_DIR)/reports/wired_$(1)_grid.csv \
	    $(ECO_ENV) $(LAYOUT) $(ECO_EMPTY_FLAGS) -exit eco/route_cut.tcl > $(ECO_LOG_DIR)/wired_$(1)_cut.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/wired_$(1)_cut.log; exit 1; }
	$(ECO_ENV) ROUTE_GRID=$(ECO_DIR)/reports/wired_$(1)_grid.csv ROUTE_GUIDE=$(ECO_DIR)/9_final.guide \
	    ROUTE_CUT=$(ECO_DIR)/reports/wired_$(1)_cut.csv ROUTE_GCELLS=$(ECO_DIR)/reports/wired_$(1)_gcells.csv \
	    $(LAYOUT) $(ECO_EMPTY_FLAGS) -exit flow/route_gcells.tcl > $(ECO_LOG_DIR)/wired_$(1)_gcells.log 2>&1 \
	    || { tail -20 $(ECO_LOG_DIR)/wired_$(1)_gcells.log; exit 1; }
	@grep -h "^region M" $(ECO_LOG_DIR)/wired_$(1)_gcells.log | sed 's/^/$(1) wires: /'
endef

monitor-wired-gcells: $(EMPTY_GRID_STAMP) $(MONITOR_STAMP)
	$(call wired_gcells,release,$(PNR_DIR)/9_final.odb)
	$(call wired_gcells,monitor,$(ECO_DIR)/9_final.odb)

monitor: $(MONITOR_STAMP) $(ECO_GDS_STAMP)
monitor-views: $(ECO_VIEW_STAMP)

.PHONY: monitor monitor-views monitor-route-gcells monitor-wired-gcells
