# top respin: the sticky flag on the signed-off top, or on a speed grade's top
# The engines' layout of revision B is a plain input here, built by its own
# rules under the engine's LEVEL.
ECO_CLUSTER_BASE := $(CURDIR)/build/$(CLUSTER_LEVEL)
ECO_CLUSTER_DIR := $(CURDIR)/build/$(CLUSTER_LEVEL)_eco
ECO_DESIGN ?= $(if $(GRADE),build/eco_$(GRADE),$(ECO_SOURCES_DIR))/design.json
ENGINE_GDS_ECO ?= $(ENGINE_ECO_DIR)/final.gds
ECO_CLUSTER_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(CLUSTER_LEVEL)

.PHONY: eco-cluster gds-cluster-eco synth-cluster-eco cluster-eco-views equivalence-cluster-eco
eco-cluster: $(if $(GRADE),engine-eco-views)
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/final.odb

gds-cluster-eco: $(if $(GRADE),engine-eco-views)
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/final.gds

cluster-eco-views: engine-eco-views cluster-views
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/handoff/sequencer_cluster.lef

synth-cluster-eco:
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/1_synth.v

equivalence-cluster-eco:
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/equivalence/passed

ifeq ($(LEVEL),$(CLUSTER_LEVEL))

# each step is redone when the content of its inputs changes
$(ECO_CLUSTER_DIR)/%: STAMPS := $(ECO_CLUSTER_DIR)/stamps
$(ECO_CLUSTER_DIR)/%: LOGS := $(ECO_CLUSTER_DIR)/logs
$(ECO_CLUSTER_DIR)/%: REPORT_DIR := $(ECO_CLUSTER_DIR)/reports
VARIABLES.eco_cluster := TIMING_CORNERS ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ECO_GATE_LIMIT

# spare cells and metal on the routed base
ECO_CLUSTER_INPUTS = $(ECO_CLUSTER_BASE)/final.odb $(ECO_CLUSTER_BASE)/final.spef flow/eco/cluster.tcl flow/cluster/corners.tcl $(SDC_FILES) $(COMMON_FILES)

# A grade's respin is timed on the respun engine's views, which the engine's
# rules write first.
ifneq ($(GRADE),)
ECO_ENGINE_VIEWS := $(ENGINE_ECO_HANDOFF)
ECO_ENGINE_VIEW_HASH := $(firstword $(shell cat $(sort $(wildcard $(ECO_ENGINE_VIEWS)/$(ENGINE_MASTER)*.l*)) /dev/null | sha256sum))
VARIABLES.eco_cluster += ECO_ENGINE_VIEWS ECO_ENGINE_VIEW_HASH
endif

$(ECO_CLUSTER_DIR)/stamps/eco.inputs: $(ECO_CLUSTER_INPUTS) FORCE
	$(call record_inputs,$@,FLOW_SDC $(GRADE_VARIABLES) $(VARIABLES.eco_cluster),$(ECO_CLUSTER_INPUTS))

# the planning run: the read of the flag in mission mode, before any routing
$(ECO_CLUSTER_DIR)/plan/read_path.rpt: $(ECO_CLUSTER_DIR)/stamps/eco.inputs
	@mkdir -p $(@D)
	$(call timed,$(if $(ECO_ENGINE_VIEWS),ENGINE_VIEWS=$(ECO_ENGINE_VIEWS)) ECO_PLAN=1 FLOW_SDC=$(CURDIR)/constraints/sequencer_cluster/func.sdc REPORT_DIR=$(@D) \
	  INPUT_DB=$(ECO_CLUSTER_BASE)/final.odb TIMING_CORNERS="$(TIMING_CORNERS)" ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)" \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_GATE_LIMIT=$(ECO_GATE_LIMIT) $(call LAYOUT,flow/eco/cluster.tcl),eco_plan)
	@head -1 $@

$(ECO_CLUSTER_DIR)/final.odb: $(ECO_CLUSTER_DIR)/stamps/eco.inputs $(ECO_CLUSTER_DIR)/plan/read_path.rpt
	$(call timed,$(if $(ECO_ENGINE_VIEWS),ENGINE_VIEWS=$(ECO_ENGINE_VIEWS)) INPUT_DB=$(ECO_CLUSTER_BASE)/final.odb OUTPUT_DB=$@.new OUTPUT_DEF=$(@D)/final.def \
	  OUTPUT_NETLIST=$(@D)/final.v TIMING_CORNERS="$(TIMING_CORNERS)" ROUTE_LAYER_ADJUSTMENT="$(ROUTE_LAYER_ADJUSTMENT)" \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ECO_GATE_LIMIT=$(ECO_GATE_LIMIT) $(call LAYOUT,flow/eco/cluster.tcl),eco)
	@mv $@.new $@
	@grep "^eco: .* gates and" $(LOGS)/eco.log
	@cat $(REPORT_DIR)/final_timing.rpt

$(ECO_CLUSTER_DIR)/final.def $(ECO_CLUSTER_DIR)/final.v $(ECO_CLUSTER_DIR)/final.spef: $(ECO_CLUSTER_DIR)/final.odb

# layout stream, with the engines of the respin in the eight places
ECO_CLUSTER_STREAM_INPUTS = $(ECO_CLUSTER_DIR)/final.def $(ENGINE_GDS_ECO) flow/cluster/stream.py flow/common/stream.py

$(ECO_CLUSTER_DIR)/stamps/stream.inputs: $(ECO_CLUSTER_STREAM_INPUTS) FORCE
	$(call record_inputs,$@,,$(ECO_CLUSTER_STREAM_INPUTS))

$(ECO_CLUSTER_DIR)/final.gds: ENGINE_GDS := $(ENGINE_GDS_ECO)
$(ECO_CLUSTER_DIR)/final.gds: $(ECO_CLUSTER_DIR)/stamps/stream.inputs
	$(call timed,$(STREAM) --def $(ECO_CLUSTER_DIR)/final.def --output $@.new,stream)
	@mv $@.new $@

# synthesis of the patched sources
ECO_CLUSTER_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_DESIGN) 2> /dev/null)

$(ECO_CLUSTER_DIR)/stamps/synth.inputs: $(ECO_DESIGN) $(ECO_CLUSTER_RTL) $(SDC_FILES) tools/synthesize.tcl $(COMMON_FILES) FORCE
	$(call record_inputs,$@,LEVEL FLOW_SDC $(GRADE_VARIABLES) $(VARIABLES.synth),$(ECO_CLUSTER_RTL) $(SDC_FILES) tools/synthesize.tcl $(COMMON_FILES))

$(ECO_CLUSTER_DIR)/synth/netlist.v: BUILD_DIR := $(ECO_CLUSTER_DIR)
$(ECO_CLUSTER_DIR)/synth/netlist.v: $(ECO_CLUSTER_DIR)/stamps/synth.inputs
	@mkdir -p $(@D)
	$(call timed,$(foreach name,$(VARIABLES.synth),$(name)="$($(name))") \
	  RTL_FILES="$(abspath $(ECO_CLUSTER_RTL))" SYNTH_DIR=$(@D) $(SYNTHESIZE),synth)
	@cat $(@D)/cell_count.txt

$(ECO_CLUSTER_DIR)/1_synth.v: $(ECO_CLUSTER_DIR)/synth/netlist.v
	cp $< $@

# equivalence of the routed top with the patched rtl, the engines as boxes
$(ECO_CLUSTER_DIR)/stamps/equivalence.inputs: $(ECO_CLUSTER_DIR)/final.v $(ECO_CLUSTER_RTL) $(EQUIVALENCE_FILES) FORCE
	$(call record_inputs,$@,LEVEL SCAN_OUTPUTS SYNTH_BLACKBOXES TIED_BOX_INPUTS CLOCK_PORTS,$(ECO_CLUSTER_DIR)/final.v \
	  $(ECO_CLUSTER_DIR)/reports/register_names.txt $(ECO_CLUSTER_RTL) $(EQUIVALENCE_FILES))

$(ECO_CLUSTER_DIR)/equivalence/passed: $(ECO_CLUSTER_DIR)/stamps/equivalence.inputs
	@mkdir -p $(@D)
	$(call timed,RTL_FILES="$(abspath $(ECO_CLUSTER_RTL))" CHECKED_NETLIST=$(ECO_CLUSTER_DIR)/final.v \
	  REMOVED_PORTS="$(SCAN_OUTPUTS)" BLACKBOXES="$(SYNTH_BLACKBOXES)" TIED_BOX_INPUTS="$(TIED_BOX_INPUTS)" \
	  RENAMED_INSTANCES="$$(cat $(ECO_CLUSTER_DIR)/reports/register_names.txt)" \
	  CLOCK_PORTS="$(CLOCK_PORTS)" WORK_DIR=$(@D) $(EQUIVALENCE),equivalence)
	@touch $@

# the top's views for the chip on the engine views of revision B, written as
# the base's, with the abstract compared to the base's
ECO_CLUSTER_HANDOFF := $(ECO_CLUSTER_DIR)/handoff
ENGINE_ECO_VIEW_HASH := $(firstword $(shell cat $(sort $(wildcard $(ENGINE_ECO_HANDOFF)/$(ENGINE_MASTER)*.l*)) /dev/null | sha256sum))
ECO_CLUSTER_VIEW_INPUTS = $(ECO_CLUSTER_DIR)/final.odb $(ECO_CLUSTER_BASE)/handoff/sequencer_cluster.lef \
  flow/cluster/abstract.tcl flow/cluster/open.tcl $(SDC_FILES) $(COMMON_FILES)

$(ECO_CLUSTER_DIR)/stamps/views.inputs: $(ECO_CLUSTER_DIR)/final.odb FORCE
	$(call record_inputs,$@,CLUSTER_VIEW_CORNERS ENGINE_ECO_VIEW_HASH $(GRADE_VARIABLES),$(ECO_CLUSTER_VIEW_INPUTS))

$(ECO_CLUSTER_HANDOFF)/sequencer_cluster.lef: $(ECO_CLUSTER_DIR)/stamps/views.inputs
	@mkdir -p $(ECO_CLUSTER_HANDOFF) $(ECO_CLUSTER_DIR)/view_constraints
	@for file in $(SDC_FILES); do \
	  grep -v '^ *set_driving_cell' $$file > $(ECO_CLUSTER_DIR)/view_constraints/$$(basename $$file); \
	done
	@for corner in $(CLUSTER_VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  DESIGN=sequencer_cluster CORNER=$$corner INPUT_DB=$(ECO_CLUSTER_DIR)/final.odb \
	  FLOW_SDC=$(ECO_CLUSTER_DIR)/view_constraints/flow.sdc ENGINE_VIEWS=$(ENGINE_ECO_HANDOFF) \
	  VIEW_DIR=$(ECO_CLUSTER_HANDOFF) VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(call LAYOUT,flow/cluster/abstract.tcl) > $(LOGS)/abstract_$$corner.log 2>&1 || \
	  { tail -20 $(LOGS)/abstract_$$corner.log; exit 1; }; \
	  echo "abstract_$$corner $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt; \
	done
	@if cmp -s $(ECO_CLUSTER_BASE)/handoff/sequencer_cluster.lef $@; then \
	  echo "abstract: equal to the base's" > $(REPORT_DIR)/abstract_compare.rpt; \
	else \
	  { echo "abstract: differs from the base's"; diff $(ECO_CLUSTER_BASE)/handoff/sequencer_cluster.lef $@ || true; } \
	    > $(REPORT_DIR)/abstract_compare.rpt; \
	fi
	@head -1 $(REPORT_DIR)/abstract_compare.rpt
	@ls -l $(ECO_CLUSTER_HANDOFF)/sequencer_cluster*

endif
