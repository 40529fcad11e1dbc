# PROJECT CHECKS ON THE NETLISTS AND THE GRID
# The final netlists are used once the flow writes them, the placed ones
# until then. Every run writes under build/checks.

CHECKS = build/checks
CHECK_LANE_NETLIST ?= $(firstword $(wildcard $(LANE)/final.v) $(LANE)/placed.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/final.v) $(TOP_RESULTS)/placed.v)
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS = $(foreach model,core_behavioral_bm_bist 512x64_c2_bm_bist 512x32_c2_bm_bist,\
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(model).v)
CHECK_CELLS = $(CHECKS)/cells/sg13g2_cells.v

.PHONY: checks scan-sim bist-sim xcheck flat-timing hold-cells em em-tables em-cases check-cells peak-report power-census loads-planted

checks: scan-sim bist-sim xcheck flat-timing em-cases

# CELL MODELS
# The kit's Verilog cell library does not build in the simulator, so the
# cells are modelled from the typical Liberty functions. The clock gate has
# no function there and comes from tb/cells.
check-cells: $(CHECK_CELLS)

$(CHECK_CELLS): scripts/checks.mk
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_redef \
	  $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; proc; write_verilog -noattr $@.body"
	grep -q "^module sg13g2_sdfrbpq_1" $@.body
	{ printf '`timescale 1ns/1ps\n'; cat $@.body; } > $@
	rm -f $@.body

# $(call check_files,FILELIST,DEFINES,NETLISTS,HARNESS)
check_files = mkdir -p $(dir $(1)) && printf '%s\n' +define+FUNCTIONAL $(2) $(CHECK_CELLS) \
  tb/cells/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS) rtl/ixr_pkg.sv $(3) $(4) > $(1)

# SCAN SHIFT
# Chain lengths are traced from the netlists, the lane's own chains through
# every u_laneN of the top.
scan-sim: $(CHECK_CELLS)
	@echo "scan-sim: lane $(CHECK_LANE_NETLIST), top $(CHECK_TOP_NETLIST)"
	mkdir -p $(CHECKS)/scan_lane $(CHECKS)/scan_top
	$(PYTHON) scripts/scan_chains.py $(CHECK_LANE_NETLIST) --top ixr_lane \
	  --lengths $(CHECKS)/scan_lane/lengths.hex --report $(CHECKS)/scan_lane/chains.txt > /dev/null
	$(PYTHON) scripts/scan_chains.py $(CHECK_TOP_NETLIST) --top ixr --block ixr_lane=$(CHECK_LANE_NETLIST) \
	  --lengths $(CHECKS)/scan_top/lengths.hex --report $(CHECKS)/scan_top/chains.txt > /dev/null
	$(call check_files,$(CHECKS)/scan_lane/files.f,+define+LANE_ALONE,$(CHECK_LANE_NETLIST),tb/scan_shift_tb.sv)
	$(call check_files,$(CHECKS)/scan_top/files.f,,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),tb/scan_shift_tb.sv)
	$(call netlist_sim,$(CHECKS)/scan_lane/files.f,scan_shift_tb,$(CHECKS)/scan_lane/sim.log,\
	  +lengths=$(CHECKS)/scan_lane/lengths.hex,SCAN PASS)
	$(call netlist_sim,$(CHECKS)/scan_top/files.f,scan_shift_tb,$(CHECKS)/scan_top/sim.log,\
	  +lengths=$(CHECKS)/scan_top/lengths.hex,SCAN PASS)
	grep -h "^SCAN" $(CHECKS)/scan_lane/sim.log $(CHECKS)/scan_top/sim.log

# MEMORY BIST
# One run on good memories, then one for each planted fault: a stuck bit in
# lane 2's estimate SRAM (fail bit 8) and one in history slot 1 (fail bit 13).
BIST_FAULTS ?= u_lane2/u_estimate.u_macro:0:0100 u_detect.u_history1.u_macro:1:2000

bist-sim: $(CHECK_CELLS)
	@echo "bist-sim: lane $(CHECK_LANE_NETLIST), top $(CHECK_TOP_NETLIST)"
	$(call check_files,$(CHECKS)/bist_good/files.f,,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),tb/bist_tb.sv)
	$(call netlist_sim,$(CHECKS)/bist_good/files.f,bist_tb,$(CHECKS)/bist_good/sim.log,,BIST PASS)
	grep -h "^BIST" $(CHECKS)/bist_good/sim.log
	index=0; for fault in $(BIST_FAULTS); do \
	  index=$$((index + 1)); folder=$(CHECKS)/bist_fault$$index; \
	  instance=$${fault%%:*}; rest=$${fault#*:}; value=$${rest%%:*}; expected=$${rest#*:}; \
	  $(PYTHON) scripts/plant_sram_fault.py --kit $(CHECK_KIT)/sg13g2_sram/verilog --top $(CHECK_TOP_NETLIST) \
	    --lane $(CHECK_LANE_NETLIST) --instance $$instance --value $$value --out $$folder || exit 1; \
	  $(call check_files,$$folder/files.f,,$(CHECK_LANE_NETLIST) $$folder/lane_stuck.v $$folder/top_stuck.v \
	    $$folder/sram_stuck.v,tb/bist_tb.sv); \
	  $(call netlist_sim,$$folder/files.f,bist_tb,$$folder/sim.log,+expect_fail=$$expected,BIST PASS); \
	  grep -h "^BIST" $$folder/sim.log; \
	done

# RESET FROM X
xcheck: $(CHECK_CELLS)
	@echo "xcheck: lane $(CHECK_LANE_NETLIST), top $(CHECK_TOP_NETLIST)"
	$(call check_files,$(CHECKS)/xcheck_top/files.f,,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST),tb/xcheck_tb.sv)
	$(call check_files,$(CHECKS)/xcheck_lane/files.f,+define+LANE_ALONE,$(CHECK_LANE_NETLIST),tb/xcheck_tb.sv)
	$(call netlist_sim,$(CHECKS)/xcheck_top/files.f,xcheck_tb,$(CHECKS)/xcheck_top/sim.log,,XCHECK PASS)
	$(call netlist_sim,$(CHECKS)/xcheck_lane/files.f,xcheck_tb,$(CHECKS)/xcheck_lane/sim.log,,XCHECK PASS)
	grep -h "^XCHECK" $(CHECKS)/xcheck_top/sim.log $(CHECKS)/xcheck_lane/sim.log

# FLAT TIMING
# Each level's parasitics come from its sign-off run where it has one. A
# level without one is estimated from its layout once, which serves both
# corners, and the report says so.
FLAT = $(CHECKS)/flat_timing
FLAT_SIGNOFF_LANE ?= build/signoff/ixr_lane/parasitics
FLAT_SIGNOFF_TOP ?= build/signoff/ixr/parasitics
# With FLAT_EXTRACTED_ONLY=1 a level without sign-off parasitics fails the check.
FLAT_EXTRACTED_ONLY ?= 0
# Clocks are propagated on estimates too, unless a netlist is a placed one without a tree.
# The skew bars then fail, since ideal clocks have no skew to judge.
FLAT_CLOCK_TREE ?= $(if $(filter %/placed.v,$(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)),0,1)
# FLAT_SKEW_BAR and FLAT_GATED_BAR tighten the link skew and gated branch bars for a trial.
FLAT_SKEW_BAR ?=
FLAT_GATED_BAR ?=
FLAT_SLOW ?= slow_1p08V_125C
FLAT_FAST ?= fast_1p32V_m40C
FLAT_ENV = FLOW_DIR=flow LANE_VIEWS=$(LANE) SDC_FILE=constraints/ixr.sdc OUT_DIR=$(FLAT) \
  FLAT_SKEW_BAR=$(FLAT_SKEW_BAR) FLAT_GATED_BAR=$(FLAT_GATED_BAR) \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) LANE_NETLIST=$(CHECK_LANE_NETLIST)

flat-timing:
	@echo "flat-timing: lane $(CHECK_LANE_NETLIST), top $(CHECK_TOP_NETLIST)"
	mkdir -p $(FLAT)/estimate
	for level in ixr_lane ixr; do \
	  case $$level in ixr_lane) folder=$(FLAT_SIGNOFF_LANE); netlist=$(CHECK_LANE_NETLIST);; \
	    *) folder=$(FLAT_SIGNOFF_TOP); netlist=$(CHECK_TOP_NETLIST);; esac; \
	  [ -s $$folder/$(FLAT_SLOW).spef ] && [ -s $$folder/$(FLAT_FAST).spef ] && continue; \
	  [ $(FLAT_EXTRACTED_ONLY) = 1 ] && { echo "flat-timing: no sign-off parasitics in $$folder"; exit 1; }; \
	  LEVEL=$$level DEF_FILE=$${netlist%.v}.def SPEF_FILE=$(FLAT)/estimate/$$level.spef $(FLAT_ENV) \
	    $(call timing_session,scripts/estimate_parasitics.tcl,$(FLAT)/estimate/$$level.log); \
	done
	status=0; for corner in slow fast; do \
	  name=$$([ $$corner = slow ] && echo $(FLAT_SLOW) || echo $(FLAT_FAST)); \
	  top=$(FLAT_SIGNOFF_TOP)/$$name.spef; lane=$(FLAT_SIGNOFF_LANE)/$$name.spef; \
	  [ -s $$top ] || top=$(FLAT)/estimate/ixr.spef; \
	  [ -s $$lane ] || lane=$(FLAT)/estimate/ixr_lane.spef; \
	  ( CORNER=$$corner TOP_SPEF=$$top LANE_SPEF=$$lane CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE) $(FLAT_ENV) \
	    PARASITICS="top $$([ $$top = $(FLAT)/estimate/ixr.spef ] && echo placement estimates || echo sign-off extraction), lane $$([ $$lane = $(FLAT)/estimate/ixr_lane.spef ] && echo placement estimates || echo sign-off extraction)" \
	    $(call timing_session,scripts/flat_timing.tcl,$(FLAT)/$$corner.log) ) > /dev/null || status=1; \
	  grep -h "^flat timing" $(FLAT)/$$corner.log; \
	done; exit $$status

# HOLD CELLS
# Both levels' hold cells by region, after the clock tree, global route and detailed route. The top's
# strip's east end is its last 520 um before lane 1, as run T15 counted it. After route a level may
# keep at most release 2.1's count, since hold does not depend on the core clock.
HOLD_CELL_DBS ?= $(foreach level,$(LANE) $(TOP_RESULTS),$(level)/6_cts.odb $(level)/7_grt.odb $(level)/8_route.odb)
HOLD_CELLS = $(CHECKS)/hold_cells

hold-cells:
	mkdir -p $(HOLD_CELLS)
	for db in $(HOLD_CELL_DBS); do \
	  name=$$(basename $$(dirname $$db))_$$(basename $$db .odb); \
	  case $$name in *_8_route) bar=$$(case $$name in ixr_lane_*) echo 2987;; *) echo 1775;; esac);; *) bar=;; esac; \
	  DB_FILE=$$db REPORT_FILE=$(HOLD_CELLS)/$$name.txt EAST_END=520 HOLD_CELL_BAR=$$bar \
	    $(call timing_session,scripts/hold_cells.tcl,$(HOLD_CELLS)/$$name.log) || exit 1; \
	  cat $(HOLD_CELLS)/$$name.txt; \
	done

# ELECTROMIGRATION
# The current tables come from a sign-off power and IR run of one level.
EM_LEVEL ?= lane
EM_RUN ?= build/so_em_$(EM_LEVEL)
EM_DEF ?= $(if $(filter top,$(EM_LEVEL)),$(TOP_RESULTS),$(LANE))/final.def
EM_CONFIG = signoff/$(if $(filter top,$(EM_LEVEL)),ixr,ixr_lane).toml
EM_LEFS = --tech-lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  --lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,512x64 512x32,--lef $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef) \
  --lef $(LANE)/ixr_lane.lef

em-tables:
	signoff run $(EM_CONFIG) --only power,ir --out $(EM_RUN)

em:
	@ls $(EM_RUN)/ir/*.current.csv > /dev/null 2>&1 || { echo "em: no current tables in $(EM_RUN)/ir (make em-tables)"; exit 1; }
	mkdir -p $(CHECKS)/em
	$(PYTHON) scripts/em_check.py $(EM_RUN)/ir/*.current.csv --def $(EM_DEF) $(EM_LEFS) \
	  --report $(CHECKS)/em/$(EM_LEVEL).txt

# The hand-made tables on a hand-made grid that tests/layouts.py writes: one within the bar, and one with items over it and
# segments that cannot be mapped, which must fail.
em-cases:
	mkdir -p $(CHECKS)/em
	$(PYTHON) tests/layouts.py em_grid $(CHECKS)/em/em_grid.def
	$(PYTHON) scripts/em_check.py tests/cases/em_good.current.csv --net VDD --def $(CHECKS)/em/em_grid.def \
	  --tech-lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef > $(CHECKS)/em/cases_good.txt
	! $(PYTHON) scripts/em_check.py tests/cases/em_bad.current.csv --net VDD --def $(CHECKS)/em/em_grid.def \
	  --tech-lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef > $(CHECKS)/em/cases_bad.txt
	grep -q "2 items over the bar" $(CHECKS)/em/cases_bad.txt
	grep -q "2 segments cannot be mapped" $(CHECKS)/em/cases_bad.txt
	@echo "em-cases: the good table passes, the bad one fails with 2 items over the bar and 2 unmapped segments"

# PEAK-LOAD REPORT
# Drop and EM of both levels at peak load, from their sign-off runs and the
# EM reports above. The drop maps need KLayout's Python.
PEAK_LANE_RUN ?= build/signoff/ixr_lane
PEAK_TOP_RUN ?= build/signoff/ixr
PEAK_LANE_EM ?= $(CHECKS)/em/lane.txt
PEAK_TOP_EM ?= $(CHECKS)/em/top.txt
PEAK_IMAGES ?= doc/images

peak-report:
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/peak_report.py --lane-run $(PEAK_LANE_RUN) --top-run $(PEAK_TOP_RUN) \
	  --lane-em $(PEAK_LANE_EM) --top-em $(PEAK_TOP_EM) --images $(PEAK_IMAGES) --report $(CHECKS)/peak_report.txt

# POWER CENSUS
# Power by class and the idle free-running flops of one level, from its sign-off run.
POWER_CENSUS_RUN ?= build/signoff/ixr_lane
POWER_CENSUS_REPORT = $(CHECKS)/power/$(notdir $(patsubst %/,%,$(POWER_CENSUS_RUN))).txt

power-census:
	mkdir -p $(CHECKS)/power
	rm -f $(POWER_CENSUS_REPORT)
	$(PYTHON) scripts/power_census.py $(POWER_CENSUS_RUN) --report $(POWER_CENSUS_REPORT)

# DRIVERS WITHOUT LOAD
# The check of the flow's report stages, on the lane's database as built and on a
# copy with a buffer planted that drives nothing, which must fail.
LOADS_DB ?= $(firstword $(wildcard $(LANE)/8_route.odb) $(LANE)/3_gpl.odb)

loads-planted:
	@echo "loads-planted: $(LOADS_DB)"
	mkdir -p $(CHECKS)/loads
	DB_FILE=$(LOADS_DB) OUT_DIR=$(CHECKS)/loads FLOW_DIR=flow \
	  $(call timing_session,scripts/plant_loadless.tcl,$(CHECKS)/loads/plant.log)
	grep -h "^loads:\|^planted buffer" $(CHECKS)/loads/plant.log
