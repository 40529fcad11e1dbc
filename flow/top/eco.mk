# ECO OF RELEASE 1.1
# The patches in eco/ change a copy of the project under build/eco/src, whose RTL is
# synthesized and brought into the routed top of release 1.0 by flow/top/eco.tcl. The
# copy's test cases come from its own model. The changed top has its own results folder,
# GDS and views.

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCE = build/eco/src
ECO_SYNTH = build/eco/synth
ECO_RESULTS = build/ixr_eco
ECO_COPIED = rtl tb model tests scripts designs
ECO_ENV = FLOW_DIR=flow BASE_RESULTS=$(TOP_RESULTS) RESULTS_DIR=$(ECO_RESULTS) SDC_FILE=$(TOP_SDC) \
  LANE_VIEWS=$(LANE) LEVEL=ixr

.PHONY: eco-copy synth-eco route-eco gds-eco views-eco eco-picture do-eco-copy do-synth-eco do-route-eco

eco-copy:
	$(TOP_STAMP) build/eco/copy.stamp $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' | sort) \
	  -- $(MAKE) --no-print-directory do-eco-copy

synth-eco: eco-copy
	$(TOP_STAMP) $(ECO_SYNTH)/synth.stamp build/eco/copy.stamp $(TOP_SDC) $(TOOL_FILES) \
	  -- $(MAKE) --no-print-directory do-synth-eco

route-eco: synth-eco route-top
	$(TOP_STAMP) $(ECO_RESULTS)/8_route.stamp $(ECO_SYNTH)/synth.stamp $(TOP_RESULTS)/8_route.stamp \
	  flow/top/eco.tcl flow/top/eco_cones.py flow/top/routing.tcl flow/common/corner_spef.tcl $(TOP_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-route-eco

gds-eco: route-eco
	$(TOP_STAMP) $(ECO_RESULTS)/gds.stamp $(ECO_RESULTS)/8_route.stamp $(LANE)/final.gds flow/top/gds.py \
	  -- $(MAKE) --no-print-directory do-gds-top TOP_RESULTS=$(ECO_RESULTS)

views-eco: route-eco
	$(TOP_STAMP) $(ECO_RESULTS)/9_views.stamp $(ECO_RESULTS)/8_route.stamp $(TOP_LANE_VIEWS) \
	  $(LANE)/ixr_lane_typ.lib $(LANE)/ixr_lane_fast.lib flow/top/views.tcl flow/common/corner_spef.tcl \
	  flow/common/mode_sdc.tcl $(TOP_BACK_FLOW) \
	  -- $(MAKE) --no-print-directory do-views-top TOP_RESULTS=$(ECO_RESULTS)

do-eco-copy:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py --out tests/cases > gen_cases.log
	$(PYTHON) $(ECO_SOURCE)/scripts/write_designs.py --prefix $(ECO_SOURCE)

do-synth-eco:
	$(call synthesize,ixr,$(ECO_SYNTH),$(TOP_SDC),$(addprefix $(ECO_SOURCE)/,$(TOP_RTL)))

do-route-eco:
	mkdir -p $(ECO_RESULTS)
	$(PYTHON) flow/top/eco_cones.py --base $(TOP_RESULTS)/final.v --patched $(ECO_SYNTH)/ixr.v \
	  --out $(ECO_RESULTS)/eco_cells.tcl
	$(ECO_ENV) $(call place_and_route,flow/top/eco.tcl,$(ECO_RESULTS)/8_route.log)
	cat $(ECO_RESULTS)/eco.rpt
	head -4 $(ECO_RESULTS)/route_timing.rpt

# The changed area of the top for the records: the new cells in red over the routed
# layout, in the window that holds them all.
eco-picture: route-eco
	mkdir -p doc/images
	window=$$(awk '{ if (NR == 1 || $$3 < x0) x0 = $$3; if (NR == 1 || $$4 < y0) y0 = $$4; \
	  if ($$5 > x1) x1 = $$5; if ($$6 > y1) y1 = $$6 } END { print x0 - 40, y0 - 40, x1 + 40, y1 + 40 }' \
	  $(ECO_RESULTS)/eco_cells.txt); \
	DEF_FILE=$(ECO_RESULTS)/final.def MACROS="RM_IHPSG13 ixr_lane" IMAGE_FILE=doc/images/ixr_eco.png \
	  IMAGE_WIDTH=1400 WINDOW="$$window" HIGHLIGHT_FILE=$(ECO_RESULTS)/eco_cells.txt \
	  LEF_FILES="$(PICTURE_LEFS) $(PICTURE_SRAMS)_512x32_c2_bm_bist.lef $(LANE)/ixr_lane.lef" \
	  $(PYTHON_EXE) flow/common/routed_picture.py > $(ECO_RESULTS)/eco_picture.log 2>&1
	grep -h "^routed picture" $(ECO_RESULTS)/eco_picture.log
