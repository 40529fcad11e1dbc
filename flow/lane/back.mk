# LANE BACK END
# Clock tree, routes, GDS and the routed views continue from the placed lane.
# Each stage's input is the stamp of the stage before it. The routed views
# replace the placed ones under the same names.

LANE_BACK_FLOW = flow/lane/corners.tcl flow/lane/report.tcl flow/common/loads.tcl flow/common/sram_lead.tcl $(LANE_FLOW)
PYTHON_EXE ?= python3

.PHONY: cts-lane grt-lane route-lane gds-lane views-lane lane-final
.PHONY: do-cts-lane do-grt-lane do-route-lane do-gds-lane do-routed-views-lane

cts-lane: place-lane
	$(STAMP) $(LANE)/6_cts.stamp $(LANE)/4_place.stamp flow/lane/cts.tcl $(LANE_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-cts-lane

grt-lane: cts-lane
	$(STAMP) $(LANE)/7_grt.stamp $(LANE)/6_cts.stamp flow/lane/grt.tcl $(LANE_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-grt-lane

route-lane: grt-lane
	$(STAMP) $(LANE)/8_route.stamp $(LANE)/7_grt.stamp flow/lane/route.tcl flow/common/picture.tcl $(LANE_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-route-lane

gds-lane: route-lane
	$(STAMP) $(LANE)/gds.stamp $(LANE)/8_route.stamp flow/lane/gds.py \
	  -- $(MAKE) --no-print-directory do-gds-lane

views-lane: route-lane
	$(STAMP) $(LANE)/9_views.stamp $(LANE)/8_route.stamp flow/lane/views.tcl flow/common/corner_spef.tcl \
	  flow/common/mode_sdc.tcl $(LANE_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-routed-views-lane

lane-final: gds-lane views-lane

do-cts-lane:
	CTS_ARGS="$(LANE_CTS_ARGS)" $(LANE_ENV) $(call place_and_route,flow/lane/cts.tcl,$(LANE)/6_cts.log)
	head -4 $(LANE)/cts_timing.rpt

do-grt-lane:
	$(LANE_ENV) $(call place_and_route,flow/lane/grt.tcl,$(LANE)/7_grt.log)
	head -4 $(LANE)/grt_timing.rpt

do-route-lane:
	$(LANE_ENV) $(call place_and_route,flow/lane/route.tcl,$(LANE)/8_route.log)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LANE)/final.def IMAGE_FILE=$(CURDIR)/$(LANE)/routed.png \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LANE)/routed_picture.log 2>&1
	test -s $(LANE)/routed.png
	head -4 $(LANE)/route_timing.rpt

# The merge runs in KLayout's Python, which $(PYTHON_EXE) provides.
do-gds-lane:
	DEF_FILE=$(LANE)/final.def GDS_FILE=$(LANE)/final.gds LEVEL=ixr_lane \
	  $(PYTHON_EXE) flow/lane/gds.py > $(LANE)/gds.log 2>&1 || { tail -5 $(LANE)/gds.log; exit 1; }
	tail -1 $(LANE)/gds.log

do-routed-views-lane:
	for corner in slow typ fast; do \
	  CORNER=$$corner $(LANE_ENV) $(call place_and_route,flow/lane/views.tcl,$(LANE)/9_views_$$corner.log) || exit 1; \
	done
	for mode in func shift; do \
	  MODE=$$mode $(LANE_ENV) $(call place_and_route,flow/common/mode_sdc.tcl,$(LANE)/9_sdc_$$mode.log) || exit 1; \
	done
