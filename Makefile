PYTHON ?= python3
LANE = build/ixr_lane

include tools/tools.mk
include flow/top/top.mk
-include flow/lane/back.mk
-include scripts/checks.mk
include tests/assertions/assertions.mk

# DESIGN FILES
LANE_RTL = rtl/ixr_pkg.sv rtl/ixr_lane.sv $(sort $(filter-out rtl/ixr_lane.sv,$(wildcard rtl/ixr_lane_*.sv))) \
  rtl/ixr_engine.sv rtl/ixr_link_fifo.sv rtl/ixr_sram_512x64.sv rtl/ixr_clock_gate.sv \
  rtl/ixr_reset_sync.sv rtl/ixr_sync.sv
LANE_SDC = constraints/ixr_lane.sdc

# Testbench runs in Verilator: the unit's runs, then the lane-level test at
# P = 12 and at a second value, 16.
BENCH_RUNS ?= sh tb/run_bench.sh
# The four-state runs take the core clock of the design files.
CORE_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('designs/ixr.json'))['clocks'][0]['period_ns'])")
LANE_TEST ?= sh tb/run_lane.sh 12 && sh tb/run_lane.sh 16

# STAGES
# Each stage runs again only when the content of its inputs, scripts or
# command changes, whatever the files' dates.
STAMP = $(PYTHON) flow/common/stamp.py
LANE_FLOW = flow/common/libraries.tcl flow/common/parasitics.tcl flow/common/vias.tcl flow/common/tracks.tcl \
  flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/modes.tcl flow/common/clock_gates.tcl $(LANE_SDC) $(TOOL_FILES)
LANE_ENV = FLOW_DIR=flow RESULTS_DIR=$(LANE) NETLIST=$(LANE)/synth/ixr_lane.v SDC_FILE=$(LANE_SDC) LEVEL=ixr_lane

.PHONY: cases model-test tests bench bench-4state lane-test lane-timing lane-phases designs-check monitor-bench monitor-bench-4state slow-source interface-cases \
  lane-p12 synth-lane floorplan-lane pdn-lane gpl-lane place-lane \
  equiv-lane early early-lane early-top check-floorplan ci signoff drc-extra drc-extra-lane views reset-report
.PHONY: do-synth-lane do-lane-p12 do-floorplan-lane do-pdn-lane do-gpl-lane do-place-lane do-views-lane \
  do-equiv-lane

# MODEL AND TESTBENCH
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

tests:
	$(PYTHON) -m pytest -q tests

bench:
	$(BENCH_RUNS)

lane-test:
	$(LANE_TEST)

# LANE TIMING
# The lane alone at every even P from 12 to 24, against ceil(1024/P) x 32 + 47 cycles for
# the first compression and the iteration bound, with its cycles from the interval list
# to the refill.
lane-timing:
	sh tests/lane_timing.sh

# Every lane's phases at its ports in the workload, ridges and slow_source runs, the last
# at the longest offering time. Reported only.
LANE_PHASES = build/tb/lane_phases
lane-phases:
	sh tests/lane_phases.sh build
	sh tests/lane_phases.sh run workload $(LANE_PHASES)/workload.log
	sh tests/lane_phases.sh run ridges $(LANE_PHASES)/ridges.log
	sh tests/lane_phases.sh run slow_source $(LANE_PHASES)/slow_source.log +offer_cycles=8812

# Every testbench run in the four-state simulator.
FOUR_STATE = build/tb/four_state
bench-4state:
	mkdir -p $(FOUR_STATE)
	{ echo +define+FUNCTIONAL; \
	  echo $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo tb/ixr_sram_models.sv; \
	  echo tb/cells/sg13g2_slgcp_1.v; \
	  $(PYTHON) -c "import json; d = json.load(open('designs/ixr.json')); print('\n'.join(d['files'] + d['bench']['files']))"; \
	  echo tb/ixr_link_monitor.sv; \
	} > $(FOUR_STATE)/files.f
	for run in $$($(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/ixr.json'))['bench']['plusargs']))"); do \
	  $(call four_state_run,$(FOUR_STATE)/files.f,$$run,$(FOUR_STATE)/$$run.log) && echo "pass  $$run" || { echo "FAIL  $$run"; exit 1; }; \
	done

designs-check:
	$(PYTHON) scripts/write_designs.py --check

# MONITOR REGISTERS
# WINDOW_MAX, ITERATION_MAX and ITERATIONS_LAST read over AHB against their definitions,
# on the RTL and on a copy with wrong gate enables in the monitor, each of which must fail.
MONITOR_PERIOD_NS ?= $(CORE_PERIOD_NS)
monitor-bench:
	$(PYTHON) tests/monitor_mutants.py --period-ns $(MONITOR_PERIOD_NS)

# The same runs on the RTL in the four-state simulator, from X.
MONITOR_4STATE = build/tb/monitor_4state
MONITOR_FILES = tb/cells/sg13g2_slgcp_1.v rtl/ixr_pkg.sv rtl/ixr_clock_gate.sv rtl/ixr_sync.sv rtl/ixr_monitor.sv \
  rtl/ixr_regs.sv tests/ixr_monitor_tb.sv
monitor-bench-4state:
	mkdir -p $(MONITOR_4STATE)
	printf '%s\n' $(MONITOR_FILES) > $(MONITOR_4STATE)/files.f
	for run in window iteration mixed; do \
	  $(call netlist_sim,$(MONITOR_4STATE)/files.f,ixr_monitor_tb,$(MONITOR_4STATE)/$$run.log,\
	    +test=$$run +period_ns=$(MONITOR_PERIOD_NS),BENCH PASS); \
	  grep -h "checks" $(MONITOR_4STATE)/$$run.log; \
	done

# SLOW SOURCE AT THE CORE CLOCK
# The slow_source run of the testbench at 7.143 ns with the longest offering time of
# 8,812 cycles and the remainder held to its bound of 106,064 cycles, then with 10,727
# cycles, the 115 MHz grade's 76.6 us at 7.143 ns, whose WINDOW_MAX must exceed 115,000.
# The bench is built apart from make bench, which runs at 8.695 ns.
SLOW_SOURCE = build/tb/slow_source
SLOW_SOURCE_PERIOD_NS = $(CORE_PERIOD_NS)
SLOW_SOURCE_INPUTS = designs/ixr.json $(shell $(PYTHON) -c "import json; d = json.load(open('designs/ixr.json')); \
  print(' '.join(d['files'] + d['bench']['files']))") tb/ixr_sram_models.sv tb/cells/sg13g2_slgcp_1.v \
  tb/ixr_link_monitor.sv $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
slow-source:
	$(STAMP) $(SLOW_SOURCE)/stamp $(SLOW_SOURCE_INPUTS) tests/slow_source.sh -- sh tests/slow_source.sh build
	sh tests/slow_source.sh run $(SLOW_SOURCE_PERIOD_NS) 8812 $(SLOW_SOURCE)/offer_8812.log 106064
	if sh tests/slow_source.sh run $(SLOW_SOURCE_PERIOD_NS) 10727 $(SLOW_SOURCE)/offer_10727.log; then \
	  echo "slow-source: an offering of 10,727 cycles passed the window check"; exit 1; fi
	grep -q "slow source over budget: window" $(SLOW_SOURCE)/offer_10727.log
	awk '/^FIGURE slow_window_cycles/ { over = $$3 > 115000 } END { exit !over }' $(SLOW_SOURCE)/offer_10727.log
	@echo "slow-source: 8,812 cycles pass, 10,727 cycles fail on the window"

# INTERFACE CASES
# The MBIST_CTRL request after a Test-Logic-Reset through tms, the lane's first
# compression at P = 12 and 16 against the lane window table, and each lane's ACTIVITY
# phase through its refills, each on a Verilator bench of its own.
interface-cases:
	sh tb/run_interface_cases.sh

# LANE SYNTHESIS
synth-lane:
	$(STAMP) $(LANE)/synth/stamp $(LANE_RTL) $(LANE_SDC) $(TOOL_FILES) -- $(MAKE) --no-print-directory do-synth-lane

# The lane at the smallest accepted correlator width, for the choice of P.
lane-p12:
	$(STAMP) $(LANE)/synth_p12/stamp $(LANE_RTL) $(LANE_SDC) $(TOOL_FILES) -- $(MAKE) --no-print-directory do-lane-p12

do-synth-lane:
	$(call synthesize,ixr_lane,$(LANE)/synth,$(LANE_SDC),$(LANE_RTL))

do-lane-p12:
	SYNTH_PARAMETERS=ACCUMULATORS=12 $(call synthesize,ixr_lane,$(LANE)/synth_p12,$(LANE_SDC),$(LANE_RTL))

# LANE LAYOUT
floorplan-lane: synth-lane
	$(STAMP) $(LANE)/1_floorplan.stamp $(LANE)/synth/stamp flow/lane/floorplan.tcl flow/lane/pin_positions.tcl $(LANE_FLOW) \
	  -- $(MAKE) --no-print-directory do-floorplan-lane

pdn-lane: floorplan-lane
	$(STAMP) $(LANE)/2_pdn.stamp $(LANE)/1_floorplan.stamp flow/lane/pdn.tcl flow/lane/bands.tcl $(LANE_FLOW) \
	  -- $(MAKE) --no-print-directory do-pdn-lane

gpl-lane: pdn-lane
	$(STAMP) $(LANE)/3_gpl.stamp $(LANE)/2_pdn.stamp flow/lane/gpl.tcl $(LANE_FLOW) \
	  -- $(MAKE) --no-print-directory do-gpl-lane

place-lane: gpl-lane
	$(STAMP) $(LANE)/4_place.stamp $(LANE)/3_gpl.stamp flow/lane/place.tcl flow/common/reset_tree.tcl \
	  flow/common/reset_report.tcl flow/lane/corners.tcl flow/common/picture.tcl $(LANE_FLOW) \
	  -- $(MAKE) --no-print-directory do-place-lane
	$(STAMP) $(LANE)/5_views.stamp $(LANE)/4_place.stamp flow/common/views.tcl $(LANE_FLOW) \
	  -- $(MAKE) --no-print-directory do-views-lane

do-floorplan-lane:
	$(LANE_ENV) $(call place_and_route,flow/lane/floorplan.tcl,$(LANE)/1_floorplan.log)

do-pdn-lane:
	$(LANE_ENV) $(call place_and_route,flow/lane/pdn.tcl,$(LANE)/2_pdn.log)

do-gpl-lane:
	$(LANE_ENV) $(call place_and_route,flow/lane/gpl.tcl,$(LANE)/3_gpl.log)

do-place-lane:
	$(LANE_ENV) $(call place_and_route,flow/lane/place.tcl,$(LANE)/4_place.log)
	STAGE=place $(LANE_ENV) $(call place_and_route,flow/common/reset_report.tcl,$(LANE)/4_reset.log)
	cat $(LANE)/place_reset.rpt
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(LANE)/placed.def IMAGE_FILE=$(CURDIR)/$(LANE)/placed.png \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(LANE)/placed_picture.log 2>&1
	test -s $(LANE)/placed.png
	head -3 $(LANE)/place_timing.rpt

# One session for each corner of the timing views.
do-views-lane:
	for corner in slow typ fast; do \
	  CORNER=$$corner $(LANE_ENV) $(call place_and_route,flow/common/views.tcl,$(LANE)/5_views_$$corner.log) || exit 1; \
	done

# EQUIVALENCE
equiv-lane: gpl-lane
	$(STAMP) $(LANE)/equiv.stamp $(LANE)/3_gpl.stamp $(LANE_RTL) $(EQUIV_LANE_JOB) $(TOOL_FILES) \
	  -- $(MAKE) --no-print-directory do-equiv-lane

do-equiv-lane:
	rm -rf $(LANE)/equiv
	mkdir -p $(LANE)/equiv/in
	cp $(LANE)/3_gpl_functional.v $(LANE)/equiv/in/net.v
	cp -r $(LANE)/synth/stages $(LANE)/equiv/in/stages
	$(call reference,ixr_lane,$(LANE)/equiv/in/ref.v,$(LANE_RTL)) > $(LANE)/equiv/reference.log 2>&1
	$(call equivalence_job,$(EQUIV_LANE_JOB),$(LANE)/equiv/job.yaml)
	$(call equivalence,job.yaml,$(LANE)/equiv)

# RESET TREES
# Depth and arrival of both levels' core reset trees on the routed layouts, at both corners
# with the corner parasitics of the routed views.
reset-report: views
	STAGE=route $(LANE_ENV) $(call place_and_route,flow/common/reset_report.tcl,$(LANE)/9_reset.log)
	STAGE=route $(TOP_ENV) $(call place_and_route,flow/common/reset_report.tcl,$(TOP_RESULTS)/9_reset.log)
	cat $(LANE)/route_reset.rpt $(TOP_RESULTS)/route_reset.rpt

# CHECKS ON THE LAYOUT
LANE_EARLY_DEF ?= $(LANE)/placed.def
TOP_EARLY_INPUT ?= $(TOP_RESULTS)/ixr.v

early: early-lane early-top

early-lane:
	signoff run signoff/ixr_lane.toml --early $(LANE_EARLY_DEF)

early-top:
	signoff run signoff/ixr.toml --early $(TOP_EARLY_INPUT)

# The lane is checked after detailed placement, whose repairs build the scan_en and tie
# trees: with the gated lane's smaller netlist, global placement alone reads 49.9%
# utilization against the band's 50%, the placed lane 50.3% and the routed one 53.9%.
LANE_CHECK_DEF ?= $(LANE)/placed.def
TOP_CHECK_DEF ?=

check-floorplan: place-lane
	$(PYTHON) scripts/check_floorplan.py $(LANE_CHECK_DEF) --scan --settings flow/common/parasitics.tcl --bands flow/lane/bands.tcl
	$(if $(TOP_CHECK_DEF),$(PYTHON) scripts/check_floorplan.py $(TOP_CHECK_DEF) --scan --settings flow/top/parasitics.tcl)

# CI
SIGNOFF_CORES ?= 12
# Model, bench and lock at both levels, the lane through
# detailed placement with its checks, the equivalence of the placed netlist, the early sign-off
# of both levels, the floorplan check and the no-load check on a planted buffer.
ci: model-test tests designs-check lane-test lane-timing monitor-bench interface-cases slow-source gpl-lane equiv-lane check-floorplan loads-planted synth-top assertion-check
	signoff run signoff/ixr_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_lane
	signoff run signoff/ixr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top
	$(MAKE) --no-print-directory early LANE_EARLY_DEF=$(LANE)/3_gpl.def

# HAND-OFF VIEWS
# Both levels' views are gathered under build/views from the routed results. Each
# Liberty view comes from a session of its own, read without the driving cells.
VIEWS = build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
# $(call view_pairs,LEVEL,RESULTS): each view's source and name
view_pairs = $(2)/final.gds:$(1).gds $(2)/$(1).lef:$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib:$(1)_$(corner).lib) \
  $(2)/final.v:$(1).v $(2)/final_pg.v:$(1)_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(2)/final_$(corner).spef:$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(2)/$(1)_$(mode).sdc:$(1)_$(mode).sdc)

views: lane-final gds-top views-top
	rm -rf $(VIEWS)
	status=0; \
	for level in ixr_lane ixr; do \
	  case $$level in ixr_lane) pairs="$(call view_pairs,ixr_lane,$(LANE))";; \
	    *) pairs="$(call view_pairs,ixr,$(TOP_RESULTS))";; esac; \
	  mkdir -p $(VIEWS)/$$level; \
	  for pair in $$pairs; do \
	    source=$${pair%%:*}; view=$(VIEWS)/$$level/$${pair#*:}; \
	    if [ -s $$source ]; then cp $$source $$view && printf '%12d  %s\n' $$(stat -c %s $$view) $$view; \
	    else echo "views: $$view is missing or empty (from $$source)"; status=1; fi; \
	  done; \
	done; exit $$status

# SIGN-OFF
# Rebuilds both levels, writes the views, runs the sign-off command whole on each
# level and the project's checks, and ends with a summary. Thread counts are fixed,
# so that a run repeats exactly: the layout at 4, the sign-off command's checks at 12.
# SIGNOFF_RECORD=1 records the figures, SIGNOFF_RELEASE=1 applies the release bars.
SIGNOFF_THREADS = 4
SIGNOFF_JOBS = 12
SIGNOFF_RECORD ?= 0
SIGNOFF_RELEASE ?= 0
signoff:
	MAKE="$(MAKE)" TOOL_THREADS=$(SIGNOFF_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) \
	  SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) bash scripts/signoff.sh

# The top's DRC with the kit's extra rules, which the routine and release runs leave out
# for time, on the GDS that make gds-top wrote. The configuration is the committed one
# with the extra rules turned on. It runs after make signoff on the same build: the
# sign-off command takes a lane whose own run passed DRC and LVS on the same GDS as a
# black box, and without that run it checks the lanes flat, with the kit's SRAMs inside
# them (run R9D).
DRC_EXTRA_CONFIG ?= signoff/ixr.toml
drc-extra:
	@test -s build/signoff/ixr_lane/report.json || { echo "drc-extra: no sign-off run of the lane in build/signoff/ixr_lane; run make signoff first"; exit 1; }
	mkdir -p build/signoff/config
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/ixr_top.toml > build/signoff/config/ixr_top_extra.toml
	grep -qx "extra_rules = true" build/signoff/config/ixr_top_extra.toml
	sed 's|"signoff/ixr_top.toml"|"build/signoff/config/ixr_top_extra.toml"|' $(DRC_EXTRA_CONFIG) > build/signoff/config/ixr_extra.toml
	grep -q "ixr_top_extra.toml" build/signoff/config/ixr_extra.toml
	signoff run build/signoff/config/ixr_extra.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/ixr_extra

# The lane's DRC with the kit's extra rules, on the GDS that make lane-final wrote. The
# sign-off command's release run of the lane leaves them out (590 rules, against 862).
drc-extra-lane:
	mkdir -p build/signoff/config
	{ cat signoff/ixr_lane.toml; printf '\n[decks]\nextra_rules = true\n'; } > build/signoff/config/ixr_lane_extra.toml
	grep -qx "extra_rules = true" build/signoff/config/ixr_lane_extra.toml
	signoff run build/signoff/config/ixr_lane_extra.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/ixr_lane_extra
