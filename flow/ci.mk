# continuous integration: function at both levels, the engine through placement
# with equivalence, early sign-off at both levels, the project's own checks, the
# 1 GHz grade's files, engine flow and early sign-off, revision B's files at the
# grade, and the 128-word derivative's files, bank tests, bench, engine flow and
# early sign-off
SIGNOFF ?= signoff
CI_DIR := $(CURDIR)/build/ci

.PHONY: ci ci-layout ci-function ci-function-engine ci-function-cluster ci-flow ci-early ci-early-engine ci-early-cluster ci-own-checks
.PHONY: ci-grade ci-grade-flow ci-grade-early-engine ci-grade-early-cluster
.PHONY: ci-ram128 ci-ram128-files ci-ram128-bench ci-ram128-bank ci-ram128-flow ci-ram128-early-engine ci-ram128-early-cluster

ci:
	$(MAKE) --no-print-directory -j 4 ci-function-engine ci-function-cluster ci-layout ci-grade ci-grade-eco ci-ram128

ci-layout: ci-flow ci-early ci-own-checks

# testbench, lock, design and mutants at each level
ci-function: ci-function-engine ci-function-cluster

ci-function-engine:
	$(SIGNOFF) run -j 5 signoff/sequencer_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_engine

ci-function-cluster:
	$(SIGNOFF) run -j 5 signoff/sequencer_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_cluster

# the engine through placement, its flow checks and equivalence of its last netlist
ci-flow:
	$(MAKE) --no-print-directory ci-engine equivalence-placed-engine

# constraints and taps of each level before routing; the top reads the placed engine's views
ci-early: ci-early-engine ci-early-cluster

ci-early-engine: ci-flow
	$(SIGNOFF) run -j 8 signoff/sequencer_engine.toml --early build/sequencer_engine/place.def --out $(CI_DIR)/early_engine

ci-early-cluster: ci-flow
	$(MAKE) --no-print-directory place-cluster ENGINE_VIEW_STAGE=place
	$(SIGNOFF) run -j 8 signoff/sequencer_cluster.toml --early build/sequencer_cluster/place.def --out $(CI_DIR)/early_cluster

# floorplan and scan targets on both placed levels, four-state runs, and the cases each check must fail
ci-own-checks: ci-early-cluster
	$(MAKE) --no-print-directory floorplan-checks check-floorplan-cases four-state-engine four-state-cluster crossing-check cell-targets check-cases \
	  CLUSTER_DEF_BASE=$(CURDIR)/build/sequencer_cluster/place.def
	$(MAKE) --no-print-directory equivalence-placed-cluster ENGINE_VIEW_STAGE=place
	$(MAKE) --no-print-directory check-equivalence-cases ENGINE_VIEW_STAGE=place

# The 1 GHz grade: its configurations and design files, the engine through
# global placement with its flow checks, and early sign-off at both levels. The
# top is placed on views of the placed engine, since the engine's chains are
# stitched after its global placement. The grade's whole flow and sign-off run
# in make signoff-1ghz.
GRADE_CI = $(MAKE) --no-print-directory LEVEL=sequencer_engine_1ghz
ci-grade: ci-grade-early-engine ci-grade-early-cluster

ci-grade-flow:
	$(GRADE_CI) grade-design-1ghz
	$(SIGNOFF) validate signoff/sequencer_engine_1ghz.toml
	$(SIGNOFF) validate signoff/sequencer_cluster_1ghz.toml
	$(SIGNOFF) run signoff/sequencer_engine_1ghz.toml --only lock,design --out $(CI_DIR)/files_engine_1ghz
	$(SIGNOFF) run signoff/sequencer_cluster_1ghz.toml --only lock,design --out $(CI_DIR)/files_cluster_1ghz
	$(GRADE_CI) checks

# sign-off reads a DEF, which the engine's global placement does not write
ci-grade-early-engine: ci-grade-flow
	INPUT_DB=$(CURDIR)/build/sequencer_engine_1ghz/global_place.odb \
	  OUTPUT_DEF=$(CI_DIR)/engine_1ghz_global_place.def $(call LAYOUT,$(CURDIR)/scripts/write_def.tcl) \
	  > $(CI_DIR)/engine_1ghz_global_place.log 2>&1
	$(SIGNOFF) run -j 4 signoff/sequencer_engine_1ghz.toml --early $(CI_DIR)/engine_1ghz_global_place.def \
	  --out $(CI_DIR)/early_engine_1ghz

ci-grade-early-cluster: ci-grade-flow
	$(GRADE_CI) place-cluster ENGINE_VIEW_STAGE=place
	$(SIGNOFF) run -j 4 signoff/sequencer_cluster_1ghz.toml --early build/sequencer_cluster_1ghz/place.def \
	  --out $(CI_DIR)/early_cluster_1ghz

# Revision B at the 1 GHz grade: the patched sources with the grade's design
# files, and sign-off's lock and design checks of both respun levels. The
# respin itself starts from the routed grade and runs in make signoff-1ghz-eco.
.PHONY: ci-grade-eco
ci-grade-eco:
	$(GRADE_CI) eco-sources-1ghz
	$(SIGNOFF) validate signoff/sequencer_engine_1ghz_eco.toml
	$(SIGNOFF) validate signoff/sequencer_cluster_1ghz_eco.toml
	$(SIGNOFF) run signoff/sequencer_engine_1ghz_eco.toml --only lock,design --out $(CI_DIR)/files_engine_1ghz_eco
	$(SIGNOFF) run signoff/sequencer_cluster_1ghz_eco.toml --only lock,design --out $(CI_DIR)/files_cluster_1ghz_eco

# The 128-word derivative: its configurations and design files, the bank
# wrapper's lockstep test and the priming run with their failing cases,
# sign-off's bench at its engine, the engine through placement with its flow
# checks and the equivalence proof, and early sign-off at both levels. Coverage,
# mutants and the rest of its sign-off run in make signoff-ram128.
RAM128_CI = $(MAKE) --no-print-directory LEVEL=sequencer_engine_ram128
ci-ram128: ci-ram128-bench ci-ram128-bank ci-ram128-early-engine ci-ram128-early-cluster

ci-ram128-files:
	$(RAM128_CI) grade-design-ram128
	$(SIGNOFF) validate signoff/sequencer_engine_ram128.toml
	$(SIGNOFF) validate signoff/sequencer_cluster_ram128.toml
	$(SIGNOFF) run signoff/sequencer_engine_ram128.toml --only lock,design --out $(CI_DIR)/files_engine_ram128
	$(SIGNOFF) run signoff/sequencer_cluster_ram128.toml --only lock,design --out $(CI_DIR)/files_cluster_ram128

ci-ram128-bench: ci-ram128-files
	$(SIGNOFF) run -j 4 signoff/sequencer_engine_ram128.toml --only lock,design,bench --out $(CI_DIR)/bench_engine_ram128

ci-ram128-bank: ci-ram128-files
	$(MAKE) --no-print-directory bank-lockstep check-bank-lockstep-case priming-ram128 check-priming-case

ci-ram128-flow: ci-ram128-files
	$(RAM128_CI) checks equivalence-placed

ci-ram128-early-engine: ci-ram128-flow
	INPUT_DB=$(CURDIR)/build/sequencer_engine_ram128/global_place.odb \
	  OUTPUT_DEF=$(CI_DIR)/engine_ram128_global_place.def $(call LAYOUT,$(CURDIR)/scripts/write_def.tcl) \
	  > $(CI_DIR)/engine_ram128_global_place.log 2>&1
	$(SIGNOFF) run -j 4 signoff/sequencer_engine_ram128.toml --early $(CI_DIR)/engine_ram128_global_place.def \
	  --out $(CI_DIR)/early_engine_ram128

ci-ram128-early-cluster: ci-ram128-flow
	$(RAM128_CI) place-cluster ENGINE_VIEW_STAGE=place
	$(SIGNOFF) run -j 4 signoff/sequencer_cluster_ram128.toml --early build/sequencer_cluster_ram128/place.def \
	  --out $(CI_DIR)/early_cluster_ram128

# floorplan and scan targets of both placed levels
ENGINE_CHAIN_LENGTH = $(shell awk '{ if ($$5 > longest) longest = $$5 } END { print longest }' build/sequencer_engine/reports/scan_chains.rpt)
.PHONY: floorplan-checks
floorplan-checks:
	openroad -python -exit scripts/check_floorplan.py sequencer_engine build/sequencer_engine/place.def
	openroad -python -exit scripts/check_floorplan.py sequencer_cluster build/sequencer_cluster/place.def \
	  --lef build/sequencer_engine/handoff/sequencer_engine.lef --engine-chain $(ENGINE_CHAIN_LENGTH)

include tests/cases/floorplan.mk
include tests/cases/bank.mk

# pictures of the routed top and engine, drawn from their streams
MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_128x64.lef fakeregfile_128x64.lef)
.PHONY: picture
picture:
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(CURDIR)/build/sequencer_cluster/final.gds --macro-lef $(MACRO_LEFS) \
	  --blockages $(CURDIR)/build/sequencer_cluster/final.def --image $(CURDIR)/doc/images/cluster_routed.png --width 1200
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(CURDIR)/build/sequencer_engine/final.gds --macro-lef $(MACRO_LEFS) \
	  --cell-colour 4a7fbf --image $(CURDIR)/doc/images/engine_routed.png --width 1000

# the 1 GHz grade's top, drawn as the base's
.PHONY: picture-1ghz
picture-1ghz:
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(CURDIR)/build/sequencer_cluster_1ghz/final.gds --macro-lef $(MACRO_LEFS) \
	  --blockages $(CURDIR)/build/sequencer_cluster_1ghz/final.def --image $(CURDIR)/doc/images/cluster_1ghz_routed.png --width 1200

# the derivative's top and engine, drawn as the base's
.PHONY: picture-ram128
picture-ram128:
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(CURDIR)/build/sequencer_cluster_ram128/final.gds --macro-lef $(MACRO_LEFS) \
	  --blockages $(CURDIR)/build/sequencer_cluster_ram128/final.def --image $(CURDIR)/doc/images/cluster_ram128_routed.png --width 1200
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(CURDIR)/build/sequencer_engine_ram128/final.gds --macro-lef $(MACRO_LEFS) \
	  --cell-colour 4a7fbf --image $(CURDIR)/doc/images/engine_ram128_routed.png --width 1000

# Every configuration: its levels to GDS, the whole sign-off run of each of the
# ten levels, and the project's own checks on every routed level. The
# configurations build one after another, and the runs may then go side by side
# (SIGNOFF_PARALLEL=-j5). A top's levels check reads its engine's run, and its
# configuration may take the engine's power from that run, so tops start once
# every engine's run has ended. Each run passes the start gate (flow/start_gate.sh)
# with the memory that it needs free: a run's memory peaks in its first minutes,
# where its timing runs go side by side (a top at -j 5 held 8 GB and five timing
# runs of 3 GB each), so the gate stays shut for a while after each start.
# Three tops started together ran the machine's 47 GB out.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?=
SIGNOFF_ENGINE_JOBS ?= 3
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_ENGINE_MEM ?= 14
SIGNOFF_TOP_MEM ?= 28
SIGNOFF_ENGINE_HOLD ?= 120
SIGNOFF_TOP_HOLD ?= 900
SIGNOFF_GATE = flow/start_gate.sh build/signoff/.start-gate
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
SIGNOFF_ENGINES := sequencer_engine sequencer_engine_eco sequencer_engine_1ghz_eco sequencer_engine_1ghz \
  sequencer_engine_ram128

.PHONY: signoff signoff-build signoff-build-eco signoff-runs signoff-own-checks signoff-own-checks-eco
.PHONY: signoff-run-engine signoff-run-cluster signoff-run-engine-eco signoff-run-cluster-eco signoff-eco
.PHONY: signoff-levels
signoff:
	$(MAKE) --no-print-directory signoff-build signoff-build-eco
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_1ghz signoff-build signoff-build-eco
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_ram128 signoff-build
	$(MAKE) --no-print-directory $(SIGNOFF_PARALLEL) signoff-levels
	$(MAKE) --no-print-directory signoff-own-checks signoff-own-checks-eco
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_1ghz signoff-own-checks dropin-check
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_1ghz signoff-own-checks-eco
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_ram128 signoff-own-checks

signoff-levels: $(addprefix signoff-level-,$(SIGNOFF_ENGINES) $(subst engine,cluster,$(SIGNOFF_ENGINES)))

define signoff_level_engine
.PHONY: signoff-level-$(1)
signoff-level-$(1):
	$$(SIGNOFF_GATE) $$(SIGNOFF_ENGINE_MEM) $$(SIGNOFF_ENGINE_HOLD) \
	  $$(SIGNOFF) run -j $$(SIGNOFF_ENGINE_JOBS) $$(SIGNOFF_FLAGS) signoff/$(1).toml --out build/signoff/$(1)
endef

define signoff_level_top
.PHONY: signoff-level-$(2)
signoff-level-$(2): $(addprefix signoff-level-,$(SIGNOFF_ENGINES))
	$(if $(wildcard signoff/$(2).engine_power.toml),python3 scripts/engine_power.py build/signoff/$(1)/report.json \
	  signoff/$(2).engine_power.toml --check --run $(1))
	$$(SIGNOFF_GATE) $$(SIGNOFF_TOP_MEM) $$(SIGNOFF_TOP_HOLD) \
	  $$(SIGNOFF) run -j $$(SIGNOFF_TOP_JOBS) $$(SIGNOFF_FLAGS) signoff/$(2).toml --out build/signoff/$(2)
endef
$(foreach engine,$(SIGNOFF_ENGINES),$(eval $(call signoff_level_engine,$(engine))))
$(foreach engine,$(SIGNOFF_ENGINES),$(eval $(call signoff_level_top,$(engine),$(subst engine,cluster,$(engine)))))

signoff-build: $(if $(GRADE),grade-design-$(GRADE))
	$(MAKE) --no-print-directory route-engine gds-engine engine-views
	$(MAKE) --no-print-directory route-cluster gds-cluster equivalence-final-cluster clock-corners-cluster

signoff-build-eco:
	$(MAKE) --no-print-directory eco-sources$(if $(GRADE),-$(GRADE)) gds-engine-eco engine-eco-views synth-engine-eco \
	  equivalence-engine-eco
	$(MAKE) --no-print-directory gds-cluster-eco synth-cluster-eco equivalence-cluster-eco

signoff-runs: signoff-run-cluster signoff-run-cluster-eco

signoff-run-engine:
	$(SIGNOFF_RUN) signoff/$(ENGINE_LEVEL).toml --out build/signoff/$(ENGINE_LEVEL)

signoff-run-cluster: signoff-run-engine $(if $(GRADE),signoff-engine-power)
	$(SIGNOFF_RUN) signoff/$(CLUSTER_LEVEL).toml --out build/signoff/$(CLUSTER_LEVEL)

signoff-run-engine-eco:
	$(SIGNOFF_RUN) signoff/$(ENGINE_LEVEL)_eco.toml --out build/signoff/$(ENGINE_LEVEL)_eco

signoff-run-cluster-eco: signoff-run-engine-eco $(if $(GRADE),signoff-engine-power-eco)
	$(SIGNOFF_RUN) signoff/$(CLUSTER_LEVEL)_eco.toml --out build/signoff/$(CLUSTER_LEVEL)_eco

signoff-own-checks:
	$(MAKE) --no-print-directory scripted-checks \
	  ENGINE_NETLIST=$(CURDIR)/build/$(ENGINE_LEVEL)/final.v CLUSTER_NETLIST=$(CURDIR)/build/$(CLUSTER_LEVEL)/final.v \
	  ENGINE_DEF=$(CURDIR)/build/$(ENGINE_LEVEL)/final.def CLUSTER_DEF=$(CURDIR)/build/$(CLUSTER_LEVEL)/final.def \
	  ENGINE_SPEF=$(CURDIR)/build/$(ENGINE_LEVEL)/final.spef CLUSTER_SPEF=$(CURDIR)/build/$(CLUSTER_LEVEL)/final.spef \
	  FLAT_CLOCKS=propagated
	$(MAKE) --no-print-directory check-engine-arrival-case \
	  ENGINE_NETLIST=$(CURDIR)/build/$(ENGINE_LEVEL)/final.v CLUSTER_NETLIST=$(CURDIR)/build/$(CLUSTER_LEVEL)/final.v \
	  ENGINE_SPEF=$(CURDIR)/build/$(ENGINE_LEVEL)/final.spef CLUSTER_SPEF=$(CURDIR)/build/$(CLUSTER_LEVEL)/final.spef \
	  FLAT_CLOCKS=propagated
	$(MAKE) --no-print-directory hold-buffers

# The respin's layers compared with its base's below M1, and its netlists' and
# layouts' own checks. A grade's respin is also held to release 1.1's footprint.
ECO_CHECKS_DIR := $(CURDIR)/build/checks/$(if $(GRADE),$(GRADE)_)eco
signoff-own-checks-eco:
	$(MAKE) --no-print-directory layer-compare TOP_CELL=sequencer_engine BASE_GDS=$(CURDIR)/build/$(ENGINE_LEVEL)/final.gds \
	  REVISED_GDS=$(CURDIR)/build/$(ENGINE_LEVEL)_eco/final.gds LAYER_COMPARE_DIR=$(ECO_CHECKS_DIR)/layer_compare
	$(MAKE) --no-print-directory layer-compare TOP_CELL=sequencer_cluster BASE_GDS=$(CURDIR)/build/$(CLUSTER_LEVEL)/final.gds \
	  REVISED_GDS=$(CURDIR)/build/$(CLUSTER_LEVEL)_eco/final.gds LAYER_COMPARE_DIR=$(ECO_CHECKS_DIR)/layer_compare
	$(MAKE) --no-print-directory scan-shift four-state-netlists flat-timing cell-targets CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  ENGINE_NETLIST=$(CURDIR)/build/$(ENGINE_LEVEL)_eco/final.v CLUSTER_NETLIST=$(CURDIR)/build/$(CLUSTER_LEVEL)_eco/final.v \
	  ENGINE_SPEF=$(CURDIR)/build/$(ENGINE_LEVEL)_eco/final.spef CLUSTER_SPEF=$(CURDIR)/build/$(CLUSTER_LEVEL)_eco/final.spef \
	  ENGINE_DEF=$(CURDIR)/build/$(ENGINE_LEVEL)_eco/final.def CLUSTER_DEF=$(CURDIR)/build/$(CLUSTER_LEVEL)_eco/final.def \
	  ENGINE_LEF=$(CURDIR)/build/$(ENGINE_LEVEL)_eco/handoff/sequencer_engine.lef FLAT_CLOCKS=propagated
	$(if $(GRADE),$(MAKE) --no-print-directory dropin-check DROPIN_GRADE=$(GRADE)_eco)

# the respin alone, on signed-off bases
signoff-eco:
	$(MAKE) --no-print-directory signoff-build-eco
	$(MAKE) --no-print-directory signoff-run-cluster-eco
	$(MAKE) --no-print-directory signoff-own-checks-eco

# hand-off views of both levels: layout, netlist, parasitics, constraints, abstract and timing views
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory gds-engine engine-views gds-cluster cluster-views
	@for level in sequencer_engine sequencer_cluster; do \
	  folder=build/$${level}$(if $(GRADE),_$(GRADE)); \
	  mkdir -p $$folder/handoff/constraints; \
	  cp $$folder/final.gds $$folder/handoff/$$level.gds; \
	  cp $$folder/final.v $$folder/handoff/$$level.v; \
	  cp $$folder/final.spef $$folder/handoff/$$level.spef; \
	  find $$folder/handoff/constraints -type f ! -name "$$level.*.sdc" -delete; \
	done
	$(MAKE) --no-print-directory $(foreach level,sequencer_engine sequencer_cluster,$(call handoff_sdc_files,$(level)$(if $(GRADE),_$(GRADE)),$(level)))
	@for level in $(ENGINE_LEVEL) $(CLUSTER_LEVEL); do ls -l build/$$level/handoff build/$$level/handoff/constraints; done

# the respin's views: both levels' layout, netlist, parasitics, constraints, abstract and timing views
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory gds-engine-eco engine-eco-views gds-cluster-eco cluster-eco-views
	@for level in sequencer_engine sequencer_cluster; do \
	  folder=build/$${level}$(if $(GRADE),_$(GRADE))_eco; \
	  mkdir -p $$folder/handoff/constraints; \
	  cp $$folder/final.gds $$folder/handoff/$$level.gds; \
	  cp $$folder/final.v $$folder/handoff/$$level.v; \
	  cp $$folder/final.spef $$folder/handoff/$$level.spef; \
	  find $$folder/handoff/constraints -type f ! -name "$$level.*.sdc" -delete; \
	done
	$(MAKE) --no-print-directory $(foreach level,sequencer_engine sequencer_cluster,\
	  $(call handoff_sdc_files,$(level)$(if $(GRADE),_$(GRADE))_eco,$(level)))
	@for level in $(ENGINE_LEVEL)_eco $(CLUSTER_LEVEL)_eco; do \
	  ls -l build/$$level/handoff build/$$level/handoff/constraints; \
	done

# Each mode's constraints for the chip are written by the timer from the routed
# level, so that every value is resolved and no file is sourced, and then read
# back in a session of their own with the netlist alone, which must give the
# same figures.
HANDOFF_MODES := func shift
HANDOFF_SDC_SCRIPT := flow/handoff/constraints.tcl
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(CURDIR)/build/$(1)/handoff/constraints/$(2).$(mode).sdc)

# build folder, level, and the engine views that a top reads
define handoff_constraints
$(1)/stamps/handoff_sdc.inputs: STAMPS := $(1)/stamps
$(1)/stamps/handoff_sdc.inputs: LOGS := $(1)/logs
$(1)/stamps/handoff_sdc.inputs: REPORT_DIR := $(1)/reports
$(1)/stamps/handoff_sdc.inputs: $(1)/final.odb FORCE
	$$(call record_inputs,$$@,HANDOFF_MODES,$(1)/final.odb $(1)/final.spef $(1)/final.v $(HANDOFF_SDC_SCRIPT) \
	  $(wildcard constraints/$(2)/*.sdc) $(COMMON_FILES) $(if $(3),$(wildcard $(3)/sequencer_engine*.l*)))

$(1)/handoff/constraints/$(2).%.sdc: LOGS := $(1)/logs
$(1)/handoff/constraints/$(2).%.sdc: $(1)/stamps/handoff_sdc.inputs
	@mkdir -p $$(@D)
	$$(call timed,DESIGN=$(2) ENGINE_MASTER=sequencer_engine ENGINE_VIEWS=$(3) INPUT_DB=$(1)/final.odb \
	  INPUT_SPEF=$(1)/final.spef MODE_SDC=$(CURDIR)/constraints/$(2)/$$*.sdc OUTPUT_SDC=$$@.new \
	  FIGURES=$(1)/reports/handoff_sdc_$$*_written.rpt $(call LAYOUT,$(HANDOFF_SDC_SCRIPT)),handoff_sdc_$$*_write)
	$$(call timed,DESIGN=$(2) ENGINE_MASTER=sequencer_engine ENGINE_VIEWS=$(3) NETLIST=$(1)/final.v \
	  INPUT_SPEF=$(1)/final.spef MODE_SDC=$$@.new \
	  FIGURES=$(1)/reports/handoff_sdc_$$*_read.rpt $(call LAYOUT,$(HANDOFF_SDC_SCRIPT)),handoff_sdc_$$*_read)
	@if grep -E -q "$$(UNMATCHED_CONSTRAINT)" $(1)/logs/handoff_sdc_$$*_read.log; then \
	  grep -E "$$(UNMATCHED_CONSTRAINT)" $(1)/logs/handoff_sdc_$$*_read.log; echo "a constraint matches nothing"; exit 1; fi
	@diff $(1)/reports/handoff_sdc_$$*_written.rpt $(1)/reports/handoff_sdc_$$*_read.rpt || \
	  { echo "$(2) $$*: the written constraints time the level differently"; exit 1; }
	@grep -h "^constraints:" $(1)/logs/handoff_sdc_$$*_write.log $(1)/logs/handoff_sdc_$$*_read.log
	@mv $$@.new $$@
endef

$(eval $(call handoff_constraints,$(CURDIR)/build/sequencer_engine,sequencer_engine,))
$(eval $(call handoff_constraints,$(CURDIR)/build/sequencer_cluster,sequencer_cluster,$(CURDIR)/build/sequencer_engine/handoff))
$(eval $(call handoff_constraints,$(CURDIR)/build/sequencer_engine_eco,sequencer_engine,))
$(eval $(call handoff_constraints,$(CURDIR)/build/sequencer_cluster_eco,sequencer_cluster,$(CURDIR)/build/sequencer_engine_eco/handoff))
ifneq ($(GRADE),)
$(eval $(call handoff_constraints,$(CURDIR)/build/$(ENGINE_LEVEL),sequencer_engine,))
$(eval $(call handoff_constraints,$(CURDIR)/build/$(CLUSTER_LEVEL),sequencer_cluster,$(CURDIR)/build/$(ENGINE_LEVEL)/handoff))
$(eval $(call handoff_constraints,$(CURDIR)/build/$(ENGINE_LEVEL)_eco,sequencer_engine,))
$(eval $(call handoff_constraints,$(CURDIR)/build/$(CLUSTER_LEVEL)_eco,sequencer_cluster,$(CURDIR)/build/$(ENGINE_LEVEL)_eco/handoff))
endif

# A grade or the derivative: both levels to GDS, their whole sign-off and the
# project's own checks on the routed levels. The cluster's configuration takes
# the engine's power from the engine's own run. The 1 GHz grade's footprint is
# also compared with the base's.
.PHONY: signoff-engine-power $(addprefix signoff-,$(GRADES)) $(addprefix handoff-,$(GRADES))
define grade_release
signoff-$(1):
	$$(MAKE) --no-print-directory LEVEL=sequencer_cluster_$(1) signoff-build
	$$(MAKE) --no-print-directory LEVEL=sequencer_cluster_$(1) signoff-run-cluster
	$$(MAKE) --no-print-directory LEVEL=sequencer_cluster_$(1) signoff-own-checks $(2)

handoff-$(1):
	$$(MAKE) --no-print-directory LEVEL=sequencer_cluster_$(1) handoff
endef
$(eval $(call grade_release,1ghz,dropin-check))
$(eval $(call grade_release,ram128,))

signoff-engine-power: signoff-run-engine
	python3 scripts/engine_power.py build/signoff/$(ENGINE_LEVEL)/report.json signoff/$(CLUSTER_LEVEL).engine_power.toml \
	  --check --run $(ENGINE_LEVEL)

.PHONY: signoff-engine-power-eco
signoff-engine-power-eco: signoff-run-engine-eco
	python3 scripts/engine_power.py build/signoff/$(ENGINE_LEVEL)_eco/report.json signoff/$(CLUSTER_LEVEL)_eco.engine_power.toml \
	  --check --run $(ENGINE_LEVEL)_eco

# Revision B at the 1 GHz grade: the grade to GDS, both respun levels, their
# whole sign-off and the project's own checks, and their hand-off views
.PHONY: signoff-1ghz-eco handoff-1ghz-eco
signoff-1ghz-eco:
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_1ghz signoff-build
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_1ghz signoff-eco

handoff-1ghz-eco:
	$(MAKE) --no-print-directory LEVEL=sequencer_cluster_1ghz handoff-eco
