BANK_DIR ?= build/checks/ram128
BANK_WORK = $(abspath $(BANK_DIR))
BANK_WRAPPER := rtl_ram128/action_store_bank.sv
BANK_FAULT := tests/cases/bank_upper_write_alias.patch
BANK_MODELS := model/ICGx1_ASAP7_75t_R.v model/fakeram7_128x64.v model/fakeregfile_128x64.v
BANK_LOCKSTEP_FILES := rtl/sequencer_clock_gate.sv model/ICGx1_ASAP7_75t_R.v model/fakeram7_128x64.v \
  model/fakeram_256x64.v tests/bank_lockstep_tb.sv

.PHONY: bank-lockstep check-bank-lockstep-case priming-ram128 check-priming-case bank-fault

# file lists with the wrapper given
bank_lockstep_list = for file in $(abspath $(1) $(BANK_LOCKSTEP_FILES)); do echo $$file; done

priming_list = python3 -c 'import json, os, sys; design = json.load(open("build/grade_ram128/design.json")); \
  print("\n".join(sys.argv[1] if name == "$(BANK_WRAPPER)" else os.path.abspath(name) \
  for name in design["files"] + design["bench"]["files"]))' $(abspath $(1)); \
  for file in $(abspath $(BANK_MODELS)); do echo $$file; done; echo +test=priming

# the derivative's bank wrapper in lockstep with the 256-word macro's model
bank-lockstep:
	@mkdir -p $(BANK_WORK)/lockstep
	@$(call bank_lockstep_list,$(BANK_WRAPPER)) > $(BANK_WORK)/lockstep/files.f
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) bank_lockstep_tb $(BANK_WORK)/lockstep/sim.log $(BANK_WORK)/lockstep/files.f
	@grep -q "^LOCKSTEP PASS" $(BANK_WORK)/lockstep/sim.log

# a copy of the wrapper with the fault applied
bank-fault:
	@rm -rf $(BANK_WORK)/fault && mkdir -p $(BANK_WORK)/fault/rtl_ram128
	@cp $(BANK_WRAPPER) $(BANK_WORK)/fault/rtl_ram128/
	patch -s -p1 -d $(BANK_WORK)/fault < $(BANK_FAULT)

check-bank-lockstep-case: bank-fault
	@mkdir -p $(BANK_WORK)/lockstep_case
	@$(call bank_lockstep_list,$(BANK_WORK)/fault/$(BANK_WRAPPER)) > $(BANK_WORK)/lockstep_case/files.f
	@if SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) bank_lockstep_tb $(BANK_WORK)/lockstep_case/sim.log \
	  $(BANK_WORK)/lockstep_case/files.f; then echo "the aliased upper write was not caught"; exit 1; fi
	@grep -q "^ERROR cycle [0-9]*: row [0-9]* (upper half) read" $(BANK_WORK)/lockstep_case/sim.log
	@! grep -q "^LOCKSTEP PASS" $(BANK_WORK)/lockstep_case/sim.log
	@echo "ok: upper macro writes without row bit 7 fail the lockstep test"

# the bench's priming run on the derivative's design files
priming-ram128: grade-design-ram128
	@mkdir -p $(BANK_WORK)/priming
	@{ $(call priming_list,$(BANK_WRAPPER)); } > $(BANK_WORK)/priming/files.f
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) sequencer_cluster_tb $(BANK_WORK)/priming/sim.log $(BANK_WORK)/priming/files.f
	@grep -q "^BENCH PASS" $(BANK_WORK)/priming/sim.log && ! grep -q "BENCH FAIL" $(BANK_WORK)/priming/sim.log

check-priming-case: grade-design-ram128 bank-fault
	@mkdir -p $(BANK_WORK)/priming_case
	@{ $(call priming_list,$(BANK_WORK)/fault/$(BANK_WRAPPER)); } > $(BANK_WORK)/priming_case/files.f
	@SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) sequencer_cluster_tb $(BANK_WORK)/priming_case/sim.log \
	  $(BANK_WORK)/priming_case/files.f > /dev/null || true
	@if grep -q "BENCH PASS" $(BANK_WORK)/priming_case/sim.log; then echo "the aliased upper write was not caught"; exit 1; fi
	@grep -q "^BENCH FAIL" $(BANK_WORK)/priming_case/sim.log
	@grep -q "^ERROR cycle [0-9]*: tag [0-9a-f]* word [0-9]*: expected" $(BANK_WORK)/priming_case/sim.log
	@echo "ok: upper macro writes without row bit 7 fail the priming run on the derivative"
