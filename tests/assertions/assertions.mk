# ASSERTION MUTANTS
# Each patch in tests/assertions plants one bug in a copy of the RTL under
# build/assertions/NAME. Its header names the bug, the message that the bug must
# raise, the testbench run that shows it and, where it is not the project itself,
# the source that is copied (source: FOLDER). Where two assertions
# share a message, the header also names the file that must raise it. A mutant
# passes when its run fails with that message in the log and the same run passes
# on the unchanged source. Where the header names a testbench message too
# (bench: MESSAGE), the run is made again with the design's assertions switched
# off, and it must fail with that message and without the assertion's. Runs go one
# after another, each at TOOL_THREADS threads.

ASSERTION_MUTANTS ?= $(sort $(wildcard tests/assertions/*.patch))
ASSERTIONS = build/assertions
ASSERTION_KIT_MODEL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ASSERTION_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ixr.json'))['files']))")

.PHONY: assertion-check

# $(call assertion_files,RTL FOLDER,SOURCE,FILELIST)
assertion_files = { echo +define+FUNCTIONAL; echo $(ASSERTION_KIT_MODEL); \
  echo $(2)/tb/ixr_sram_models.sv; echo $(2)/tb/cells/sg13g2_slgcp_1.v; \
  for file in $(ASSERTION_RTL); do echo $(1)/$$file; done; echo $(2)/tb/ixr_tb.sv; \
  echo $(2)/tb/ixr_link_monitor.sv; } > $(3)

assertion-check:
	rm -rf $(ASSERTIONS)
	mkdir -p $(ASSERTIONS)
	@passed=0; failed=0; \
	for patch in $(ASSERTION_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  run=$$(sed -n 's/^# run: //p' $$patch); \
	  message=$$(sed -n 's/^# message: //p' $$patch); \
	  source=$$(sed -n 's/^# source: //p' $$patch); \
	  raiser=$$(sed -n 's/^# file: //p' $$patch); \
	  bench=$$(sed -n 's/^# bench: //p' $$patch); \
	  source=$${source:-.}; \
	  unchanged=$(ASSERTIONS)/unchanged$$(echo /$$source | sed 's|/\.$$||; s|/|_|g'); \
	  folder=$(ASSERTIONS)/$$name; \
	  verdict=""; \
	  if [ -z "$$run" ] || [ -z "$$message" ]; then verdict="no run or message in the header"; fi; \
	\
	  if [ -z "$$verdict" ] && [ ! -f $$unchanged/$$run.log ]; then \
	    mkdir -p $$unchanged; \
	    $(call assertion_files,$$source,$$source,$$unchanged/files.f); \
	    if $(call four_state_run_at,$$unchanged/files.f,$$run,$$unchanged/$$run.log,$(TOOL_THREADS)); then \
	      echo pass > $$unchanged/$$run.verdict; else echo FAIL > $$unchanged/$$run.verdict; fi; \
	    echo "unchanged  $$source  $$run  $$(cat $$unchanged/$$run.verdict)"; \
	  fi; \
	  if [ -z "$$verdict" ] && [ "$$(cat $$unchanged/$$run.verdict)" != pass ]; then \
	    verdict="unchanged source fails $$run ($$unchanged/$$run.log)"; fi; \
	\
	  if [ -z "$$verdict" ]; then \
	    mkdir -p $$folder; \
	    cp -r $$source/rtl $$folder/; \
	    patch -p1 --no-backup-if-mismatch -d $$folder < $$patch > $$folder/patch.log 2>&1 \
	      || verdict="patch does not apply ($$folder/patch.log)"; \
	  fi; \
	  if [ -z "$$verdict" ]; then \
	    $(call assertion_files,$$folder,$$source,$$folder/files.f); \
	    if $(call four_state_run_at,$$folder/files.f,$$run,$$folder/$$run.log,$(TOOL_THREADS)); then \
	      verdict="$$run passed on the mutant"; \
	    elif ! grep -F -- "$$message" $$folder/$$run.log | grep -q -F -- "$$raiser"; then \
	      verdict="$$run failed without the message$${raiser:+ from $$raiser}: $$(grep -m 1 -E '^ERROR|BENCH FAIL' $$folder/$$run.log)"; \
	    fi; \
	  fi; \
	  if [ -z "$$verdict" ] && [ -n "$$bench" ]; then \
	    if $(call four_state_run_at,$$folder/files.f,$$run +assertions_off,$$folder/$$run.bench.log,$(TOOL_THREADS)); then \
	      verdict="$$run passed on the mutant with the assertions off"; \
	    elif ! grep -q -x "assertions of the design switched off" $$folder/$$run.bench.log; then \
	      verdict="$$run did not switch the assertions off ($$folder/$$run.bench.log)"; \
	    elif grep -q -F -- "$$message" $$folder/$$run.bench.log; then \
	      verdict="$$run raised the assertion with the assertions off"; \
	    elif ! grep -q -F -- "$$bench" $$folder/$$run.bench.log; then \
	      verdict="$$run failed without the bench message, assertions off: $$(grep -m 1 -E '^ERROR|BENCH FAIL' $$folder/$$run.bench.log)"; \
	    fi; \
	  fi; \
	\
	  if [ -z "$$verdict" ]; then \
	    passed=$$((passed + 1)); \
	    echo "pass  $$name  $$run  $$(grep -F -- "$$message" $$folder/$$run.log | grep -m 1 -F -- "$$raiser")"; \
	    if [ -n "$$bench" ]; then echo "      assertions off: $$(grep -m 1 -F -- "$$bench" $$folder/$$run.bench.log)"; fi; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL  $$name  $${run:-?}  $$verdict"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
