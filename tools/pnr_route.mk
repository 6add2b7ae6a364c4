# Clock tree, routing, ECO and hand-off stages

# Detailed routing waits for a clean global route; ROUTE_ANYWAY=1 routes a trial regardless
ROUTE_ANYWAY ?= 0
export ROUTE_ANYWAY

CTS_STAMP := $(PNR_DIR)/.stamp-6-$(call chain_hash,$(PNR_COMMON) flow/6_cts.tcl flow/stage_report.tcl scripts/clock_report.tcl,$(REPAIR_STAMP))
ROUTE_STAMP := $(PNR_DIR)/.stamp-7-$(call chain_hash,$(PNR_COMMON) flow/7_route.tcl flow/fence_use.tcl flow/stage_report.tcl,$(CTS_STAMP))
ECO_STAMP := $(PNR_DIR)/.stamp-8-$(call chain_hash,$(PNR_COMMON) flow/8_eco.tcl flow/fence_use.tcl flow/stage_report.tcl,$(ROUTE_STAMP))
FINISH_STAMP := $(PNR_DIR)/.stamp-9-$(call chain_hash,$(PNR_COMMON) flow/9_finish.tcl flow/stage_report.tcl scripts/clock_report.tcl,$(ECO_STAMP))

$(eval $(call layout_stage,$(CTS_STAMP),$(REPAIR_STAMP),6,6_cts))
$(eval $(call layout_stage,$(ROUTE_STAMP),$(CTS_STAMP),7,7_route))
$(eval $(call layout_stage,$(ECO_STAMP),$(ROUTE_STAMP),8,8_eco))
$(eval $(call layout_stage,$(FINISH_STAMP),$(ECO_STAMP),9,9_finish))

FINAL_DEF := $(PNR_DIR)/9_final.def
FINAL_GDS := $(PNR_DIR)/9_final.gds
VIEW_DIR := $(PNR_DIR)/views

# Stream the final DEF with the cells' own layouts and the platform's layer map
GDS_CELLS := $(foreach tag,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_STAMP := $(PNR_DIR)/.stamp-gds-$(call chain_hash,scripts/stream_gds.py tools/pnr_route.mk,$(FINISH_STAMP))

$(GDS_STAMP): $(FINISH_STAMP)
	rm -f $(PNR_DIR)/.stamp-gds-*
	@echo "layout: streaming $(FINAL_GDS), log in $(PNR_LOG_DIR)/stream_gds.log"
	klayout -zz -rd def_file=$(FINAL_DEF) -rd out_file=$(FINAL_GDS) -rd top=$(TOP) \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_files="$(GDS_CELLS)" -rd allow_empty=fakeram_256x64 \
	    -r scripts/stream_gds.py > $(PNR_LOG_DIR)/stream_gds.log 2>&1 || { tail -20 $(PNR_LOG_DIR)/stream_gds.log; exit 1; }
	@grep "^stream" $(PNR_LOG_DIR)/stream_gds.log
	touch $@

# Timing views, one corner a session, and the constraints of each mode
VIEW_STAMP := $(VIEW_DIR)/.stamp-$(call chain_hash,flow/views.tcl tools/pnr_route.mk constraints/shift.sdc,$(FINISH_STAMP))

define view_session
	$(PNR_ENV) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) $(LAYOUT) $(LAYOUT_FLAGS) \
	    --run-record $(PNR_LOG_DIR)/views_$(1)_$(2)_$(3).json -exit flow/views.tcl \
	    > $(PNR_LOG_DIR)/views_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(PNR_LOG_DIR)/views_$(1)_$(2)_$(3).log; exit 1; }
	@grep -h "^view" $(PNR_LOG_DIR)/views_$(1)_$(2)_$(3).log
endef

$(VIEW_STAMP): $(FINISH_STAMP)
	mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/.stamp-*
	$(call view_session,liberty,slow,func)
	$(call view_session,liberty,fast,func)
	$(call view_session,sdc,slow,func)
	$(call view_session,sdc,slow,shift)
	touch $@

# A small picture of the whole block, drawn from the final DEF
LAYOUT_PICTURE := runs/layout.png

layout-picture: $(FINISH_STAMP)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(abspath $(LAYOUT_PICTURE)) PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_picture.tcl 2>&1 | grep "^picture"
	@ls -l $(LAYOUT_PICTURE)

# The router's own words on the overflow of a global route, read by the congestion step
ROUTE_LOG_READER := tools/route_log.tcl

# Track use of every gcell of the network's region and the ring around it, from the router's
# grid that the route stage keeps. It reads the databases and writes only its reports, so it
# waits for no stage stamp. Routing no net names every net in GRT-0280 and GRT-0300 says that
# the empty route is not timed.
ROUTE_GCELLS := $(PNR_DIR)/reports/route_gcells.csv

route-gcells:
	mkdir -p $(PNR_LOG_DIR)
	@echo "layout: route gcells, log in $(PNR_LOG_DIR)/route_gcells.log"
	$(PNR_ENV) ROUTE_GCELLS=$(ROUTE_GCELLS) $(LAYOUT) $(LAYOUT_FLAGS),GRT-0280,GRT-0300 \
	    --run-record $(PNR_LOG_DIR)/route_gcells.json -exit flow/route_gcells.tcl \
	    > $(PNR_LOG_DIR)/route_gcells.log 2>&1 || { tail -20 $(PNR_LOG_DIR)/route_gcells.log; exit 1; }
	@grep -h "^route gcells\|^region \|^ring \|^grid_\|^edges_" $(PNR_LOG_DIR)/route_gcells.log

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP) $(GDS_STAMP)
views: $(VIEW_STAMP)

.PHONY: cts route eco finish views layout-picture route-gcells
