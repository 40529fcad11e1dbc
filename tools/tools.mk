# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS

TOOL_THREADS ?= 4

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
# Every session gets the extraction engine's script, which the route stages source.
PNR = EXTRACTION_SETUP=tools/extraction.tcl laypnr -threads $(TOOL_THREADS) -no_splash -exit
SIM = poppy
EQUIV = eqcheck
EQUIV_LANE_JOB = tools/eqcheck_lane.yaml

TOOL_FILES = tools/tools.mk tools/synth.tcl tools/extraction.tcl

# $(call synthesize,LEVEL,OUTDIR,SDC,RTL FILES)
synthesize = mkdir -p $(2) && $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }; grep -h "cell count" $(2)/synth.log

# $(call place_and_route,SCRIPT,LOG)
# A constraint that matches nothing is only a warning to the router, so the
# log is searched for those warnings after each stage.
place_and_route = $(PNR) -log $(2) $(1) > /dev/null \
  || { tail -20 $(2); exit 1; }; \
  if grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing|no path can)' $(2); then \
    echo "$(2): a constraint matches nothing"; exit 1; fi

# $(call equivalence,JOB,FOLDER)
# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with the inputs one folder below.
equivalence = cd $$(realpath $(2)) && $(EQUIV) --config $(notdir $(1)) > eqcheck.log 2>&1 \
  || { tail -20 eqcheck.log; exit 1; }; tail -3 eqcheck.log

# $(call reference,LEVEL,FILE,RTL FILES)
# The scan outputs are left out, because the functional netlist drops them.
reference = $(SYNTH) ref --top $(1) \
  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  --remove-port scan_out --findings $(2).findings -o $(2) $(3)

# $(call equivalence_job,TEMPLATE,JOB)
equivalence_job = sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|g' $(1) > $(2)

# $(call four_state_run,FILELIST,RUN,LOG)
# One testbench run in the four-state simulator, from X with the kit's SRAM
# models; it exits 1 on an error or a failed assertion.
four_state_run = $(SIM) sim -f $(1) --top ixr_tb +test=$(2) +period_ns=$(CORE_PERIOD_NS) > $(3) 2>&1 \
  && grep -qx "BENCH PASS" $(3)

# $(call four_state_run_at,FILELIST,RUN,LOG,THREADS)
# The same run with a cap on the simulator's threads, which otherwise take
# every core of the machine.
four_state_run_at = $(SIM) sim -f $(1) --top ixr_tb --threads $(4) +test=$(2) +period_ns=$(CORE_PERIOD_NS) > $(3) 2>&1 \
  && grep -qx "BENCH PASS" $(3)

# PROJECT CHECKS
# Scan shift, memory BIST and reset harnesses on gate netlists, and the flat
# timing sessions. The netlists run from X in the four-state simulator with
# cell models derived from Liberty and without timing.

# $(call netlist_sim,FILELIST,TOP,LOG,PLUSARGS,PASS LINE)
netlist_sim = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(TOOL_THREADS) $(4) > $(3) 2>&1 \
  && grep -q "^$(5)" $(3) || { tail -20 $(3); echo "$(3): no $(5)"; exit 1; }

# $(call timing_session,SCRIPT,LOG)
timing_session = $(call place_and_route,$(1),$(2))

# LANE CLOCK TREE
# The place-and-route tool's tree builder trades skew for setup slack unless
# -max_skew bounds it. Leaf clusters stay at 8 sinks for the fanout limit.
LANE_CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15

# TOP CLOCK TREE
# Left unbounded, the tree builder spread the lanes' registers over 0.15 ns at the fast
# corner of run T7, lane 3 the earliest at 0.18 ns ahead of the hub's. The bound is now the
# flat report's on the lanes' link skew. With rules on the upper half of the tree the global
# route stage added 230 hold cells and kept 0.73 ns of setup, against 501 cells and 0.05 ns
# on the same tree without them (run C1).
TOP_CTS_ARGS = -sink_clustering_size 8 -apply_ndr half -max_skew 0.10
