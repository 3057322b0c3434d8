# the project's own checks beside sign-off, on the netlists and layouts named here
include tools/checks.mk
export FLOW_HOME ?= /opt/orfs/flow
export PYTHONDONTWRITEBYTECODE := 1
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS_DIR := $(CURDIR)/build/checks$(if $(GRADE),/$(GRADE))
CHECK_THREADS := 4
ENGINE_NETLIST ?= $(CURDIR)/build/$(ENGINE_LEVEL)/place.v
CLUSTER_NETLIST ?= $(CURDIR)/build/$(CLUSTER_LEVEL)/place.v
ENGINE_DEF ?= $(CURDIR)/build/$(ENGINE_LEVEL)/place.def
CLUSTER_DEF ?= $(CURDIR)/build/$(CLUSTER_LEVEL)/place.def
ENGINE_LEF ?= $(CURDIR)/build/$(ENGINE_LEVEL)/handoff/sequencer_engine.lef

# flat timing; without both SPEFs the wires count zero
ENGINE_SPEF ?=
CLUSTER_SPEF ?=
FLAT_CLOCKS ?= ideal
FLAT_CORNERS := slow typical fast
FLAT_SDC := $(CURDIR)/constraints/sequencer_cluster/func.sdc
# the engines' minimum input delays, data and scan
FLAT_INPUT_BUDGETS := 45 40

.PHONY: scripted-checks scan-shift scan-shift-engine scan-shift-cluster
.PHONY: four-state four-state-engine four-state-cluster four-state-netlists
.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CORNERS)) cell-targets cell-targets-engine cell-targets-cluster
.PHONY: floorplan-targets crossing-check check-cases check-scan-cases check-four-state-cases check-flat-timing-cases check-cell-cases \
  check-crossing-cases hold-buffers check-hold-buffers-cases check-egress-cases

scripted-checks: scan-shift four-state flat-timing cell-targets crossing-check floorplan-targets

# floorplan and scan targets of the layouts named here, placed or routed
floorplan-targets:
	@mkdir -p $(CHECKS_DIR)
	@openroad -python -exit scripts/check_floorplan.py sequencer_engine $(ENGINE_DEF) > $(CHECKS_DIR)/floorplan_engine.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|note)|passed, ' $(CHECKS_DIR)/floorplan_engine.txt; exit $$status
	@openroad -python -exit scripts/check_floorplan.py sequencer_cluster $(CLUSTER_DEF) --lef $(ENGINE_LEF) \
	  --engine-chain $(ENGINE_CHAIN_LENGTH) > $(CHECKS_DIR)/floorplan_cluster.txt 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|note)|passed, ' $(CHECKS_DIR)/floorplan_cluster.txt; exit $$status

# scan shift through every chain
scan-shift: scan-shift-engine scan-shift-cluster

scan-shift-engine:
	@mkdir -p $(CHECKS_DIR)/scan_engine
	python3 scripts/scan_shift.py $(ENGINE_NETLIST) --work $(CHECKS_DIR)/scan_engine
	python3 scripts/sim_files.py $(ENGINE_NETLIST) --work $(CHECKS_DIR)/scan_engine --bench scripts/scan_shift_tb.sv
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) scan_shift_tb $(CHECKS_DIR)/scan_engine/sim.log \
	  $(CHECKS_DIR)/scan_engine/files.f $(CHECKS_DIR)/scan_engine/scan_defines.f

scan-shift-cluster:
	@mkdir -p $(CHECKS_DIR)/scan_cluster
	python3 scripts/scan_shift.py $(CLUSTER_NETLIST) --block $(ENGINE_NETLIST) --work $(CHECKS_DIR)/scan_cluster
	python3 scripts/sim_files.py $(ENGINE_NETLIST) $(CLUSTER_NETLIST) --work $(CHECKS_DIR)/scan_cluster \
	  --bench scripts/scan_shift_tb.sv
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) scan_shift_tb $(CHECKS_DIR)/scan_cluster/sim.log \
	  $(CHECKS_DIR)/scan_cluster/files.f $(CHECKS_DIR)/scan_cluster/scan_defines.f

# four-state runs: rtl of each level, then the netlists
RTL_MODELS := model/ICGx1_ASAP7_75t_R.v model/fakeram_256x64.v model/fakeram7_128x64.v model/fakeregfile_128x64.v
# a grade's or derivative's own design files, whose wrapper may lie outside rtl/
ENGINE_DESIGN_FILE := $(if $(GRADE),build/grade_$(GRADE)/designs/sequencer_engine.json,designs/sequencer_engine.json)
CLUSTER_DESIGN_FILE := $(if $(GRADE),build/grade_$(GRADE)/design.json,design.json)
rtl_list = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) | \
  sed -e 's|^rtl/|$(2)/|' -e 's|^rtl_|$(CURDIR)/rtl_|'; for file in $(RTL_MODELS) $(3); do echo $(CURDIR)/$$file; done

four-state: four-state-engine four-state-cluster four-state-netlists

four-state-engine:
	@mkdir -p $(CHECKS_DIR)/four_state_engine
	@{ $(call rtl_list,$(ENGINE_DESIGN_FILE),$(CURDIR)/rtl,scripts/four_state_engine_tb.sv); } \
	  > $(CHECKS_DIR)/four_state_engine/files.f
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) four_state_engine_tb $(CHECKS_DIR)/four_state_engine/sim.log \
	  $(CHECKS_DIR)/four_state_engine/files.f

four-state-cluster:
	@mkdir -p $(CHECKS_DIR)/four_state_cluster
	@{ $(call rtl_list,$(CLUSTER_DESIGN_FILE),$(CURDIR)/rtl,scripts/four_state_cluster_tb.sv); } \
	  > $(CHECKS_DIR)/four_state_cluster/files.f
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) four_state_cluster_tb $(CHECKS_DIR)/four_state_cluster/sim.log \
	  $(CHECKS_DIR)/four_state_cluster/files.f

four-state-netlists:
	@mkdir -p $(CHECKS_DIR)/four_state_engine_netlist $(CHECKS_DIR)/four_state_cluster_netlist
	python3 scripts/sim_files.py $(ENGINE_NETLIST) --work $(CHECKS_DIR)/four_state_engine_netlist \
	  --bench scripts/four_state_engine_tb.sv
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) four_state_engine_tb \
	  $(CHECKS_DIR)/four_state_engine_netlist/sim.log $(CHECKS_DIR)/four_state_engine_netlist/files.f
	python3 scripts/sim_files.py $(ENGINE_NETLIST) $(CLUSTER_NETLIST) --work $(CHECKS_DIR)/four_state_cluster_netlist \
	  --bench scripts/four_state_cluster_tb.sv
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) four_state_cluster_tb \
	  $(CHECKS_DIR)/four_state_cluster_netlist/sim.log $(CHECKS_DIR)/four_state_cluster_netlist/files.f

# flat timing across the engine boundary, one corner a session
define flat_timing_corner
flat-timing-$(1)$(2):
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@FLOW_DIR=$(CURDIR)/flow THREADS=$(CHECK_THREADS) CORNER=$(1) FLAT_REPORT=$(CHECKS_DIR)/flat_timing/$(1)$(2).rpt \
	  ENGINE_NETLIST=$(ENGINE_NETLIST) CLUSTER_NETLIST=$(CLUSTER_NETLIST) ENGINE_SPEF="$(ENGINE_SPEF)" \
	  CLUSTER_SPEF="$(CLUSTER_SPEF)" FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(FLAT_SDC) FLAT_EXTRA_SDC="$(3)" FLAT_INPUT_BUDGETS="$(FLAT_INPUT_BUDGETS)" \
	  $(call FLAT_TIMER,$(CURDIR)/scripts/flat_timing.tcl) > $(CHECKS_DIR)/flat_timing/$(1)$(2).log 2>&1 || \
	  { tail -20 $(CHECKS_DIR)/flat_timing/$(1)$(2).log; exit 1; }
	@cat $(CHECKS_DIR)/flat_timing/$(1)$(2).rpt
	@tail -1 $(CHECKS_DIR)/flat_timing/$(1)$(2).rpt | grep -q PASS
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_corner,$(corner),,)))

# every corner runs, and the target fails if one did
flat-timing:
	@failed=""; for corner in $(FLAT_CORNERS); do \
	  $(CHECKS_MAKE) flat-timing-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing fails at:$$failed"; exit 1; fi

# the assertion on the AHB crossing registers, bound into the front end, in the AHB reset run
bench_list = python3 -c 'import json, sys; d = json.load(open("$(CLUSTER_DESIGN_FILE)")); \
  print("\n".join(f.replace("rtl", sys.argv[1], 1) if f.startswith("rtl/") else sys.argv[2] + "/" + f \
  for f in d["files"] + d["bench"]["files"]))' $(1) $(CURDIR); \
  for file in $(RTL_MODELS); do echo $(CURDIR)/$$file; done; echo +define+CROSSING_CHECK; echo +test=ahb_reset

crossing-check:
	@mkdir -p $(CHECKS_DIR)/crossing
	@{ $(call bench_list,$(CURDIR)/rtl); } > $(CHECKS_DIR)/crossing/files.f
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) sequencer_cluster_tb $(CHECKS_DIR)/crossing/sim.log \
	  $(CHECKS_DIR)/crossing/files.f
	@grep -q "BENCH PASS" $(CHECKS_DIR)/crossing/sim.log

# threshold mix and spare cells at each level
cell-targets: cell-targets-engine cell-targets-cluster

cell-targets-engine:
	openroad -python -exit scripts/check_cells.py $(ENGINE_DEF)

cell-targets-cluster:
	openroad -python -exit scripts/check_cells.py $(CLUSTER_DEF) --lef $(ENGINE_LEF)

# hold buffers of the routed levels by class
HOLD_ENGINE_DEF ?= $(CURDIR)/build/$(ENGINE_LEVEL)/final.def
HOLD_CLUSTER_DEF ?= $(CURDIR)/build/$(CLUSTER_LEVEL)/final.def

hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/hold_buffers.py $(HOLD_ENGINE_DEF) > $(CHECKS_DIR)/hold_buffers_engine.txt
	python3 scripts/hold_buffers.py $(HOLD_CLUSTER_DEF) > $(CHECKS_DIR)/hold_buffers_cluster.txt
	@cat $(CHECKS_DIR)/hold_buffers_engine.txt $(CHECKS_DIR)/hold_buffers_cluster.txt

# each check fails on its bad input
check-cases: check-scan-cases check-four-state-cases check-flat-timing-cases check-cell-cases check-crossing-cases check-dropin-cases \
  check-hold-buffers-cases check-egress-cases

check-scan-cases:
	@mkdir -p $(CHECKS_DIR)/scan_broken
	python3 tests/cases/scan_broken_link.py $(ENGINE_NETLIST) $(CHECKS_DIR)/scan_broken/engine.v
	@if $(CHECKS_MAKE) scan-shift-engine ENGINE_NETLIST=$(CHECKS_DIR)/scan_broken/engine.v \
	  CHECKS_DIR=$(CHECKS_DIR)/scan_broken; then echo "the broken link was not caught"; exit 1; fi
	@grep -q "SCAN FAIL" $(CHECKS_DIR)/scan_broken/scan_engine/sim.log
	@echo "ok: the broken scan link fails the shift"

check-four-state-cases:
	@rm -rf $(CHECKS_DIR)/four_state_case && mkdir -p $(CHECKS_DIR)/four_state_case
	@cp -r rtl $(CHECKS_DIR)/four_state_case/rtl
	patch -s -p1 -d $(CHECKS_DIR)/four_state_case < tests/cases/four_state_dropped_reset.patch
	@{ $(call rtl_list,design.json,$(CHECKS_DIR)/four_state_case/rtl,scripts/four_state_cluster_tb.sv); } \
	  > $(CHECKS_DIR)/four_state_case/files.f
	@if SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) four_state_cluster_tb $(CHECKS_DIR)/four_state_case/sim.log \
	  $(CHECKS_DIR)/four_state_case/files.f; then echo "the dropped reset was not caught"; exit 1; fi
	@grep -q "unknown control output: in_ready x" $(CHECKS_DIR)/four_state_case/sim.log
	@echo "ok: the dropped reset leaves in_ready unknown"

check-crossing-cases:
	@rm -rf $(CHECKS_DIR)/crossing_case && mkdir -p $(CHECKS_DIR)/crossing_case
	@cp -r rtl $(CHECKS_DIR)/crossing_case/rtl
	patch -s -p1 -d $(CHECKS_DIR)/crossing_case < tests/cases/crossing_reset.patch
	@{ $(call bench_list,$(CHECKS_DIR)/crossing_case/rtl); } > $(CHECKS_DIR)/crossing_case/files.f
	@SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) sequencer_cluster_tb $(CHECKS_DIR)/crossing_case/sim.log \
	  $(CHECKS_DIR)/crossing_case/files.f > /dev/null || true
	@if grep -q "BENCH PASS" $(CHECKS_DIR)/crossing_case/sim.log; then echo "the reset crossing was not caught"; exit 1; fi
	@grep -q "crossing registers changed while hresetn was low" $(CHECKS_DIR)/crossing_case/sim.log
	@echo "ok: crossing registers that take hresetn fail the assertion"

# The bench's program run on a copy whose egress buffer counts a departure at
# the first beat of a vector: busy and VECTORS_OUT must show it while the rest
# of a held vector waits at out_*.
program_list = python3 -c 'import json, sys; d = json.load(open("$(CLUSTER_DESIGN_FILE)")); \
  print("\n".join(f.replace("rtl", sys.argv[1], 1) if f.startswith("rtl/") else sys.argv[2] + "/" + f \
  for f in d["files"] + d["bench"]["files"]))' $(1) $(CURDIR); \
  for file in $(RTL_MODELS); do echo $(CURDIR)/$$file; done; echo +test=program

check-egress-cases:
	@rm -rf $(CHECKS_DIR)/egress_case && mkdir -p $(CHECKS_DIR)/egress_case
	@cp -r rtl $(CHECKS_DIR)/egress_case/rtl
	patch -s -p1 -d $(CHECKS_DIR)/egress_case < tests/cases/egress_last_beat.patch
	@{ $(call program_list,$(CHECKS_DIR)/egress_case/rtl); } > $(CHECKS_DIR)/egress_case/files.f
	@SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) sequencer_cluster_tb $(CHECKS_DIR)/egress_case/sim.log \
	  $(CHECKS_DIR)/egress_case/files.f > /dev/null || true
	@if grep -q "BENCH PASS" $(CHECKS_DIR)/egress_case/sim.log; then echo "the early departure was not caught"; exit 1; fi
	@grep -q "VECTORS_OUT with 1 of the held vector's four beats sent" $(CHECKS_DIR)/egress_case/sim.log
	@echo "ok: a departure counted at the first beat fails the program run"

# the top's equivalence proof on its placed netlist with the buffer on out_valid inverted
EQUIVALENCE_CASE_DIR := $(CURDIR)/build/checks/equivalence_case
.PHONY: check-equivalence-cases equivalence-case
check-equivalence-cases: engine-views
	$(MAKE) --no-print-directory equivalence-case LEVEL=sequencer_cluster

equivalence-case: $(PLACED:.odb=.v)
	@rm -rf $(EQUIVALENCE_CASE_DIR) && mkdir -p $(EQUIVALENCE_CASE_DIR)/work
	python3 tests/cases/equivalence_inverted_port.py $(PLACED:.odb=.v) $(EQUIVALENCE_CASE_DIR)/netlist.v
	@if RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" CHECKED_NETLIST=$(EQUIVALENCE_CASE_DIR)/netlist.v \
	  REMOVED_PORTS="$(SCAN_OUTPUTS)" BLACKBOXES="$(SYNTH_BLACKBOXES)" TIED_BOX_INPUTS="$(TIED_BOX_INPUTS)" \
	  CLOCK_PORTS="$(CLOCK_PORTS)" WORK_DIR=$(EQUIVALENCE_CASE_DIR)/work $(EQUIVALENCE) > $(EQUIVALENCE_CASE_DIR)/run.log 2>&1; \
	  then echo "the inverted port buffer was not caught"; exit 1; fi
	@grep -q "$(EQUIVALENCE_DIFFERENCE)" $(EQUIVALENCE_CASE_DIR)/run.log || { tail -5 $(EQUIVALENCE_CASE_DIR)/run.log; exit 1; }
	@echo "ok: the inverted buffer on out_valid fails the top's equivalence"

$(eval $(call flat_timing_corner,slow,_slowed,$(CURDIR)/tests/cases/flat_timing_slow_boundary.sdc))
check-flat-timing-cases:
	@if $(CHECKS_MAKE) flat-timing-slow_slowed; then echo "the slowed path was not caught"; exit 1; fi
	@grep -q "^top to engine  setup *-.*u_engine_3/unload_grant" $(CHECKS_DIR)/flat_timing/slow_slowed.rpt
	@echo "ok: the slowed grant into u_engine_3 fails setup across the boundary"

# On a routed top, budgets above the arrival into the engines fail. Ideal clocks
# leave that section unjudged, so this case runs with the routed checks.
$(eval $(call flat_timing_corner,fast,_budgets,))
.PHONY: check-engine-arrival-case
check-engine-arrival-case:
	@if $(CHECKS_MAKE) flat-timing-fast_budgets FLAT_INPUT_BUDGETS="500 500"; then \
	  echo "budgets above the arrival into the engines were not caught"; exit 1; fi
	@grep -q "^into engines   data .*budget 500 ps" $(CHECKS_DIR)/flat_timing/fast_budgets.rpt
	@grep -q "^into engines   scan .*budget 500 ps" $(CHECKS_DIR)/flat_timing/fast_budgets.rpt
	@echo "ok: budgets of 500 ps fail the arrival into the engines at FF"

# a placed engine with one hold buffer added, good and damaged copies of it
check-hold-buffers-cases:
	@rm -rf $(CHECKS_DIR)/hold_buffers_cases
	python3 tests/cases/hold_buffers_bad_def.py $(ENGINE_DEF) $(CHECKS_DIR)/hold_buffers_cases
	@passed=0; failed=0; \
	while read -r name expected pattern; do \
	  python3 scripts/hold_buffers.py $(CHECKS_DIR)/hold_buffers_cases/$$name.def \
	    > $(CHECKS_DIR)/hold_buffers_cases/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status = $$expected ] && grep -Eq "$$pattern" $(CHECKS_DIR)/hold_buffers_cases/$$name.log; then result=ok; \
	  else result=wrong; fi; \
	  echo "$$result $$name (exit $$status, expected $$expected)"; \
	  if [ $$result = ok ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(CHECKS_DIR)/hold_buffers_cases/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

check-cell-cases:
	python3 tests/cases/cells_cases.py $(CHECKS_DIR)/cells_cases
	@passed=0; failed=0; \
	while read name failing; do \
	  openroad -python -exit scripts/check_cells.py $(CHECKS_DIR)/cells_cases/$$name.def \
	    > $(CHECKS_DIR)/cells_cases/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$failing = none ] && [ $$status = 0 ]; then result=ok; \
	  elif [ $$failing != none ] && [ $$status = 1 ] && grep -q "^FAIL $$failing:" $(CHECKS_DIR)/cells_cases/$$name.log; then result=ok; \
	  else result=wrong; fi; \
	  echo "$$result $$name (exit $$status, expected failure: $$failing)"; \
	  if [ $$result = ok ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(CHECKS_DIR)/cells_cases/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# a speed grade's footprint against the base's, from the same run
DROPIN_GRADE ?= 1ghz
ENGINE_LEF_BASE ?= $(CURDIR)/build/sequencer_engine/handoff/sequencer_engine.lef
ENGINE_LEF_GRADE ?= $(CURDIR)/build/sequencer_engine_$(DROPIN_GRADE)/handoff/sequencer_engine.lef
CLUSTER_DEF_BASE ?= $(CURDIR)/build/sequencer_cluster/final.def
CLUSTER_DEF_GRADE ?= $(CURDIR)/build/sequencer_cluster_$(DROPIN_GRADE)/final.def
BUMPS_BASE ?= $(CURDIR)/signoff/sequencer_cluster.bumps.toml
BUMPS_GRADE ?= $(BUMPS_BASE)
DROPIN_DIR := $(CURDIR)/build/checks/dropin_$(DROPIN_GRADE)
DROPIN_COMPARE = openroad -python -exit -no_splash scripts/dropin_compare.py
DROPIN_LINES := '^(base|grade|PASS|FAIL|note)|passed, |ERROR|Error'

.PHONY: dropin-check check-dropin-cases
dropin-check:
	@mkdir -p $(DROPIN_DIR)
	@status=0; \
	$(DROPIN_COMPARE) engine $(ENGINE_LEF_BASE) $(ENGINE_LEF_GRADE) > $(DROPIN_DIR)/engine.txt 2>&1 || status=1; \
	$(DROPIN_COMPARE) cluster $(CLUSTER_DEF_BASE) $(CLUSTER_DEF_GRADE) --lef-base $(ENGINE_LEF_BASE) \
	  --lef-grade $(ENGINE_LEF_GRADE) --bumps-base $(BUMPS_BASE) --bumps-grade $(BUMPS_GRADE) \
	  > $(DROPIN_DIR)/cluster.txt 2>&1 || status=1; \
	grep -Eh $(DROPIN_LINES) $(DROPIN_DIR)/engine.txt $(DROPIN_DIR)/cluster.txt; exit $$status

# a pin moved by one track in each view fails, an untouched copy passes, and a copy cut short is unreadable
DROPIN_CASES_DIR := $(CURDIR)/build/checks/dropin_cases
DROPIN_ENGINE_PIN := unload_valid
DROPIN_CLUSTER_PIN := in_valid
dropin_engine_case = $(DROPIN_COMPARE) engine $(ENGINE_LEF_BASE) $(DROPIN_CASES_DIR)/$(1).lef \
  > $(DROPIN_CASES_DIR)/$(1)_engine.log 2>&1
dropin_cluster_case = $(DROPIN_COMPARE) cluster $(CLUSTER_DEF_BASE) $(DROPIN_CASES_DIR)/$(1).def \
  --lef-base $(ENGINE_LEF_BASE) --lef-grade $(ENGINE_LEF_BASE) --bumps-base $(BUMPS_BASE) --bumps-grade $(BUMPS_BASE) \
  > $(DROPIN_CASES_DIR)/$(1)_cluster.log 2>&1
# view, case, exit status and a line that its log must hold
dropin_expect = status=0; $(call dropin_$(1)_case,$(2)) || status=$$?; \
  if [ $$status != $(3) ] || ! grep -Eq $(4) $(DROPIN_CASES_DIR)/$(2)_$(1).log; then \
  tail -3 $(DROPIN_CASES_DIR)/$(2)_$(1).log; echo "the $(1) case $(2) exits $$status, not $(3)"; exit 1; fi

check-dropin-cases:
	@rm -rf $(DROPIN_CASES_DIR) && mkdir -p $(DROPIN_CASES_DIR)
	python3 tests/cases/dropin_moved_pin.py engine $(DROPIN_CASES_DIR)/moved_pin.lef --lef $(ENGINE_LEF_BASE) \
	  --pin $(DROPIN_ENGINE_PIN)
	python3 tests/cases/dropin_moved_pin.py cluster $(DROPIN_CASES_DIR)/moved_pin.def --def $(CLUSTER_DEF_BASE) \
	  --pin $(DROPIN_CLUSTER_PIN)
	@cp $(ENGINE_LEF_BASE) $(DROPIN_CASES_DIR)/untouched.lef
	@cp $(CLUSTER_DEF_BASE) $(DROPIN_CASES_DIR)/untouched.def
	@sed '/^END sequencer_engine/,$$d' $(ENGINE_LEF_BASE) > $(DROPIN_CASES_DIR)/cut_short.lef
	@sed '/^END DESIGN/d' $(CLUSTER_DEF_BASE) > $(DROPIN_CASES_DIR)/cut_short.def
	@$(call dropin_expect,engine,untouched,0,'^engine drop-in: .* 0 failed')
	@$(call dropin_expect,engine,moved_pin,1,'^FAIL pin shapes: pin $(DROPIN_ENGINE_PIN): base M3 RECT ')
	@grep -q ", 1 failed, 1 difference$$" $(DROPIN_CASES_DIR)/moved_pin_engine.log
	@$(call dropin_expect,engine,cut_short,2,'^FAIL cannot compare: ')
	@echo "ok: $(DROPIN_ENGINE_PIN) moved by one track fails the engine comparison, an untouched copy passes," \
	  "a copy without its END is unreadable"
	@$(call dropin_expect,cluster,untouched,0,'^cluster drop-in: .* 0 failed')
	@$(call dropin_expect,cluster,moved_pin,1,'^FAIL pin placement: pin $(DROPIN_CLUSTER_PIN): base PLACED ')
	@grep -q ", 1 failed, 1 difference$$" $(DROPIN_CASES_DIR)/moved_pin_cluster.log
	@$(call dropin_expect,cluster,cut_short,2,'^FAIL cannot compare: ')
	@echo "ok: $(DROPIN_CLUSTER_PIN) moved by one track fails the cluster comparison, an untouched copy passes," \
	  "a copy without END DESIGN is unreadable"
