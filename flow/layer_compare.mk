# layer comparison of two revisions' streams, which must agree below M1
PYTHON_EXE ?= python3
CHECK_THREADS ?= 4
LAYER_COMPARE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

TOP_CELL ?= sequencer_engine
BASE_GDS ?= $(CURDIR)/build/$(TOP_CELL)/final.gds
REVISED_GDS ?=
LAYER_COMPARE_DIR ?= $(CURDIR)/build/checks/layer_compare

.PHONY: layer-compare check-layer-compare-cases

layer-compare:
	@test -n "$(REVISED_GDS)" || { echo "layer-compare needs REVISED_GDS"; exit 1; }
	@mkdir -p $(LAYER_COMPARE_DIR)
	$(PYTHON_EXE) scripts/layer_compare.py $(BASE_GDS) $(REVISED_GDS) $(TOP_CELL) --threads $(CHECK_THREADS) \
	  --report $(LAYER_COMPARE_DIR)/$(TOP_CELL).rpt

# a cell moved by one site must fail, an added M2 strip must pass, and a missing top cannot run
LAYER_CASES_DIR := $(CURDIR)/build/checks/layer_compare_cases
LAYER_CASE_BASE := $(CURDIR)/build/sequencer_engine/final.gds
layer_case = $(LAYER_COMPARE_MAKE) layer-compare BASE_GDS=$(LAYER_CASE_BASE) REVISED_GDS=$(LAYER_CASES_DIR)/$(1).gds \
  TOP_CELL=$(2) LAYER_COMPARE_DIR=$(LAYER_CASES_DIR)/$(1) > $(LAYER_CASES_DIR)/$(1).log 2>&1

check-layer-compare-cases:
	@mkdir -p $(LAYER_CASES_DIR)
	$(PYTHON_EXE) tests/cases/layer_compare_moved_cell.py $(LAYER_CASE_BASE) sequencer_engine $(LAYER_CASES_DIR)

	@if $(call layer_case,moved_cell,sequencer_engine); then echo "the moved cell was not caught"; exit 1; fi
	@tail -3 $(LAYER_CASES_DIR)/moved_cell/sequencer_engine.rpt
	@tail -1 $(LAYER_CASES_DIR)/moved_cell/sequencer_engine.rpt | grep -qx FAIL
	@grep -q "^layers below M1 changed: .*7/0 Gate drawing.*11/0 Active drawing" \
	  $(LAYER_CASES_DIR)/moved_cell/sequencer_engine.rpt
	@echo "ok: the cell moved by one site changes the gate and active layers"

	@$(call layer_case,added_metal,sequencer_engine) || { echo "the added M2 strip failed the comparison"; exit 1; }
	@tail -3 $(LAYER_CASES_DIR)/added_metal/sequencer_engine.rpt
	@grep -qx "metal layers changed: 20/0 M2 drawing" $(LAYER_CASES_DIR)/added_metal/sequencer_engine.rpt
	@echo "ok: the added M2 strip passes"

	@if $(call layer_case,added_metal,no_such_top); then echo "a missing top cell passed"; exit 1; fi
	@grep -q "^FAIL: cannot compare: .* has no cell no_such_top" $(LAYER_CASES_DIR)/added_metal/no_such_top.rpt
	@echo "ok: a missing top cell fails"
