# TOP LEVEL LAYOUT
# Each stage runs again only when the content of its inputs or scripts changes. A stage's
# input is the stamp of the stage before it. The lane's abstract and timing views are its
# routed ones from lane-final, which writes them under the placed views' names, so that a
# clean build of the top never starts from the placed lane.

TOP_RESULTS = build/ixr
TOP_RTL = rtl/ixr_pkg.sv $(filter-out rtl/ixr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC = constraints/ixr.sdc
TOP_STAMP = $(PYTHON) flow/common/stamp.py
TOP_FLOW = flow/top/libraries.tcl flow/top/parasitics.tcl flow/common/vias.tcl flow/common/libraries.tcl \
  flow/common/tracks.tcl flow/common/modes.tcl flow/common/clock_gates.tcl $(TOP_SDC) $(TOOL_FILES)
TOP_LANE_VIEWS = $(LANE)/ixr_lane.lef $(LANE)/ixr_lane_slow.lib
TOP_ENV = FLOW_DIR=flow RESULTS_DIR=$(TOP_RESULTS) NETLIST=$(TOP_RESULTS)/ixr.v \
  SDC_FILE=$(TOP_SDC) LANE_VIEWS=$(LANE) LEVEL=ixr
TOP_PICTURE = QT_QPA_PLATFORM=offscreen LANE_VIEWS=$(LANE) \
  openroad -no_init -no_splash -exit flow/top/picture.tcl

TOP_BACK_FLOW = flow/top/corners.tcl flow/top/margins.tcl flow/top/report.tcl flow/common/loads.tcl flow/top/trunks.tcl \
  flow/common/sram_lead.tcl $(TOP_FLOW)
PYTHON_EXE ?= python3

.PHONY: synth-top floorplan-top place-top readme-picture cts-top grt-top route-top gds-top congestion-map \
  routed-pictures views-top
.PHONY: do-synth-top do-floorplan-top do-pdn-top do-gpl-top do-place-top
.PHONY: do-cts-top do-grt-top do-route-top do-gds-top do-views-top

synth-top:
	$(TOP_STAMP) $(TOP_RESULTS)/synth.stamp $(TOP_RTL) $(TOP_SDC) $(TOOL_FILES) \
	  -- $(MAKE) --no-print-directory do-synth-top

floorplan-top: synth-top lane-final
	$(TOP_STAMP) $(TOP_RESULTS)/1_floorplan.stamp $(TOP_RESULTS)/synth.stamp $(TOP_LANE_VIEWS) \
	  flow/top/floorplan.tcl flow/common/scan_swap.tcl $(TOP_FLOW) \
	  -- $(MAKE) --no-print-directory do-floorplan-top
	$(TOP_STAMP) $(TOP_RESULTS)/2_pdn.stamp $(TOP_RESULTS)/1_floorplan.stamp \
	  flow/top/pdn.tcl flow/lane/bands.tcl flow/top/picture.tcl $(TOP_FLOW) \
	  -- $(MAKE) --no-print-directory do-pdn-top

place-top: floorplan-top
	$(TOP_STAMP) $(TOP_RESULTS)/3_gpl.stamp $(TOP_RESULTS)/2_pdn.stamp \
	  flow/top/gpl.tcl flow/common/scan_stitch.tcl $(TOP_FLOW) \
	  -- $(MAKE) --no-print-directory do-gpl-top
	$(TOP_STAMP) $(TOP_RESULTS)/4_place.stamp $(TOP_RESULTS)/3_gpl.stamp flow/top/place.tcl \
	  flow/top/congestion.tcl flow/top/routing.tcl flow/top/picture.tcl flow/common/reset_tree.tcl \
	  flow/common/reset_report.tcl flow/top/corners.tcl $(LANE)/ixr_lane_fast.lib $(TOP_FLOW) \
	  -- $(MAKE) --no-print-directory do-place-top

# The back end continues from the placed top. The lane's routed views and GDS come from
# the lane's own back end under the placed views' names.
cts-top: place-top
	$(TOP_STAMP) $(TOP_RESULTS)/6_cts.stamp $(TOP_RESULTS)/4_place.stamp $(TOP_LANE_VIEWS) \
	  $(LANE)/ixr_lane_fast.lib $(LANE)/8_route.odb $(LANE)/final_slow.spef $(LANE)/final_fast.spef \
	  flow/top/cts.tcl flow/top/lane_ports.tcl flow/top/lane_latency.tcl $(TOP_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-cts-top

grt-top: cts-top
	$(TOP_STAMP) $(TOP_RESULTS)/7_grt.stamp $(TOP_RESULTS)/6_cts.stamp flow/top/grt.tcl \
	  flow/top/routing.tcl flow/top/gcells.tcl $(TOP_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-grt-top

route-top: grt-top
	$(TOP_STAMP) $(TOP_RESULTS)/8_route.stamp $(TOP_RESULTS)/7_grt.stamp flow/top/route.tcl \
	  flow/top/lane_latency.tcl flow/top/routing.tcl flow/top/gcells.tcl flow/common/corner_spef.tcl $(TOP_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-route-top

gds-top: route-top
	$(TOP_STAMP) $(TOP_RESULTS)/gds.stamp $(TOP_RESULTS)/8_route.stamp $(LANE)/final.gds \
	  flow/top/gds.py \
	  -- $(MAKE) --no-print-directory do-gds-top

# Timing views of the routed top, one session a corner, and its SDC of each mode.
views-top: route-top
	$(TOP_STAMP) $(TOP_RESULTS)/9_views.stamp $(TOP_RESULTS)/8_route.stamp $(TOP_LANE_VIEWS) \
	  $(LANE)/ixr_lane_typ.lib $(LANE)/ixr_lane_fast.lib flow/top/views.tcl flow/common/corner_spef.tcl \
	  flow/common/mode_sdc.tcl $(TOP_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-views-top

do-synth-top:
	$(call synthesize,ixr,$(TOP_RESULTS),$(TOP_SDC),$(TOP_RTL))

do-floorplan-top:
	$(TOP_ENV) $(call place_and_route,flow/top/floorplan.tcl,$(TOP_RESULTS)/1_floorplan.log)
	cat $(TOP_RESULTS)/pins.rpt

do-pdn-top:
	$(TOP_ENV) $(call place_and_route,flow/top/pdn.tcl,$(TOP_RESULTS)/2_pdn.log)
	DEF_FILE=$(TOP_RESULTS)/2_pdn.def IMAGE_FILE=$(abspath $(TOP_RESULTS))/pdn.png \
	  PICTURE_LAYERS="TopMetal1 TopMetal2" $(TOP_PICTURE) > $(TOP_RESULTS)/pdn_png.log 2>&1
	test -s $(TOP_RESULTS)/pdn.png
	cat $(TOP_RESULTS)/power_sources.txt

do-gpl-top:
	$(TOP_ENV) $(call place_and_route,flow/top/gpl.tcl,$(TOP_RESULTS)/3_gpl.log)

do-place-top:
	$(TOP_ENV) $(call place_and_route,flow/top/place.tcl,$(TOP_RESULTS)/4_place.log)
	$(TOP_ENV) $(call place_and_route,flow/top/congestion.tcl,$(TOP_RESULTS)/4_congestion.log)
	STAGE=place $(TOP_ENV) $(call place_and_route,flow/common/reset_report.tcl,$(TOP_RESULTS)/4_reset.log)
	cat $(TOP_RESULTS)/place_reset.rpt
	DEF_FILE=$(TOP_RESULTS)/placed.def IMAGE_FILE=$(abspath $(TOP_RESULTS))/placed.png \
	  $(TOP_PICTURE) > $(TOP_RESULTS)/placed_png.log 2>&1
	test -s $(TOP_RESULTS)/placed.png
	cat $(TOP_RESULTS)/place_hub.rpt $(TOP_RESULTS)/place_congestion_cuts.rpt
	head -2 $(TOP_RESULTS)/place_timing.rpt

# The README's picture of the placed top, about 600 pixels wide.
readme-picture: place-top
	mkdir -p doc/images
	DEF_FILE=$(TOP_RESULTS)/placed.def IMAGE_FILE=$(CURDIR)/doc/images/ixr_placed.png PICTURE_RESOLUTION=6.0 \
	  $(TOP_PICTURE) > $(TOP_RESULTS)/readme_png.log 2>&1
	test -s doc/images/ixr_placed.png

# Overflow of the global route by region and layer from the gcell tables of the global route
# stage's first route and of the full route of the repaired netlist that the detailed route
# follows, with the map of the latter, and that route's guides across the plan's routes.
congestion-map: route-top
	mkdir -p doc/images
	GCELL_FILE=$(TOP_RESULTS)/grt_gcells.csv TABLE_FILE=$(TOP_RESULTS)/grt_overflow.rpt \
	  TABLE_TITLE="Global route of the top, first route" \
	  $(PYTHON_EXE) flow/top/congestion_map.py
	GCELL_FILE=$(TOP_RESULTS)/grt_gcells_final.csv TABLE_FILE=$(TOP_RESULTS)/grt_overflow_final.rpt \
	  TABLE_TITLE="Global route of the top, full route of the repaired netlist" \
	  IMAGE_FILE=$(CURDIR)/doc/images/ixr_congestion.png $(PYTHON_EXE) flow/top/congestion_map.py
	$(PYTHON) flow/top/route_budget.py $(TOP_RESULTS)/8_route.guide --def $(TOP_RESULTS)/final.def \
	  --bands flow/lane/bands.tcl | tee $(TOP_RESULTS)/route_budget.txt
	test -s doc/images/ixr_congestion.png

# The routed top and lane for the README, 900 pixels wide: cells, macros, the supply straps
# and the signal wires each in their own colours.
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
PICTURE_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P
routed-pictures: route-top route-lane
	mkdir -p doc/images
	DEF_FILE=$(TOP_RESULTS)/final.def MACROS="RM_IHPSG13 ixr_lane" IMAGE_FILE=doc/images/ixr_routed.png \
	  LEF_FILES="$(PICTURE_LEFS) $(PICTURE_SRAMS)_512x32_c2_bm_bist.lef $(LANE)/ixr_lane.lef" \
	  $(PYTHON_EXE) flow/common/routed_picture.py > $(TOP_RESULTS)/routed_picture.log 2>&1
	DEF_FILE=$(LANE)/final.def MACROS="RM_IHPSG13" IMAGE_FILE=doc/images/ixr_lane_routed.png \
	  LEF_FILES="$(PICTURE_LEFS) $(PICTURE_SRAMS)_512x64_c2_bm_bist.lef" \
	  $(PYTHON_EXE) flow/common/routed_picture.py > $(LANE)/routed_picture.log 2>&1
	grep -h "^routed picture" $(TOP_RESULTS)/routed_picture.log $(LANE)/routed_picture.log

do-cts-top:
	CTS_ARGS="$(TOP_CTS_ARGS)" $(TOP_ENV) $(call place_and_route,flow/top/cts.tcl,$(TOP_RESULTS)/6_cts.log)
	head -4 $(TOP_RESULTS)/cts_timing.rpt
	cat $(TOP_RESULTS)/clock_trunks.rpt

do-grt-top:
	$(TOP_ENV) $(call place_and_route,flow/top/grt.tcl,$(TOP_RESULTS)/7_grt.log)
	head -4 $(TOP_RESULTS)/grt_timing.rpt

do-route-top:
	$(TOP_ENV) $(call place_and_route,flow/top/route.tcl,$(TOP_RESULTS)/8_route.log)
	DEF_FILE=$(TOP_RESULTS)/final.def IMAGE_FILE=$(abspath $(TOP_RESULTS))/routed.png \
	  $(TOP_PICTURE) > $(TOP_RESULTS)/routed_png.log 2>&1
	test -s $(TOP_RESULTS)/routed.png
	head -4 $(TOP_RESULTS)/route_timing.rpt

# The merge runs in KLayout's Python, which $(PYTHON_EXE) provides.
do-gds-top:
	DEF_FILE=$(TOP_RESULTS)/final.def GDS_FILE=$(TOP_RESULTS)/final.gds LANE_VIEWS=$(LANE) \
	  LANE_GDS=$(LANE)/final.gds $(PYTHON_EXE) flow/top/gds.py > $(TOP_RESULTS)/gds.log 2>&1 \
	  || { tail -5 $(TOP_RESULTS)/gds.log; exit 1; }
	tail -1 $(TOP_RESULTS)/gds.log

do-views-top:
	for corner in slow typ fast; do \
	  CORNER=$$corner $(TOP_ENV) $(call place_and_route,flow/top/views.tcl,$(TOP_RESULTS)/9_views_$$corner.log) || exit 1; \
	done
	for mode in func shift; do \
	  MODE=$$mode $(TOP_ENV) $(call place_and_route,flow/common/mode_sdc.tcl,$(TOP_RESULTS)/9_sdc_$$mode.log) || exit 1; \
	done
