# engine views for the cluster: the abstract, and a timing view for each corner,
# each corner in a session of its own so that no view takes another's delays
ENGINE_BUILD := $(CURDIR)/build/$(ENGINE_LEVEL)
ENGINE_HANDOFF := $(ENGINE_BUILD)/handoff
ENGINE_VIEW_STAGE ?= final
ENGINE_VIEW_CORNERS := slow typical fast
ENGINE_SDC_FILES := $(wildcard constraints/sequencer_engine/*.sdc)

# the views are written from constraints without the driving cells, which the
# timing model would count into every arc
ENGINE_VIEW_INPUTS = $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE).odb flow/engine/abstract.tcl $(ENGINE_SDC_FILES) $(COMMON_FILES)
$(ENGINE_BUILD)/stamps/views.inputs: $(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE).odb FORCE
	$(call record_inputs,$@,ENGINE_VIEW_STAGE ENGINE_VIEW_CORNERS $(GRADE_VARIABLES),$(ENGINE_VIEW_INPUTS))

$(ENGINE_HANDOFF)/sequencer_engine.lef: $(ENGINE_BUILD)/stamps/views.inputs
	@mkdir -p $(ENGINE_HANDOFF) $(ENGINE_BUILD)/view_constraints $(ENGINE_BUILD)/logs
	@for file in $(ENGINE_SDC_FILES); do \
	  grep -v '^ *set_driving_cell' $$file > $(ENGINE_BUILD)/view_constraints/$$(basename $$file); \
	done
	@for corner in $(ENGINE_VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  DESIGN=sequencer_engine CORNER=$$corner INPUT_DB=$(ENGINE_BUILD)/$(ENGINE_VIEW_STAGE).odb \
	  FLOW_SDC=$(ENGINE_BUILD)/view_constraints/flow.sdc \
	  VIEW_DIR=$(ENGINE_HANDOFF) VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(call LAYOUT,flow/engine/abstract.tcl) > $(ENGINE_BUILD)/logs/abstract_$$corner.log 2>&1 || \
	  { tail -20 $(ENGINE_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	  echo "abstract_$$corner $$(( $$(date +%s) - start )) s" >> $(ENGINE_BUILD)/logs/runtimes.txt; \
	done
	@ls -l $(ENGINE_HANDOFF)/sequencer_engine*

.PHONY: engine-views synth-cluster place-cluster checks-cluster equivalence-cluster equivalence-placed-cluster \
  equivalence-final-cluster route-cluster gds-cluster
engine-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(ENGINE_HANDOFF)/sequencer_engine.lef LEVEL=$(ENGINE_LEVEL)

# the top's own views for the chip, written the same way from the routed top
# with the engine views of each corner
CLUSTER_BUILD := $(CURDIR)/build/$(CLUSTER_LEVEL)
CLUSTER_HANDOFF := $(CLUSTER_BUILD)/handoff
CLUSTER_VIEW_CORNERS := slow typical fast
CLUSTER_SDC_FILES := $(wildcard constraints/sequencer_cluster/*.sdc)

CLUSTER_VIEW_INPUTS = $(CLUSTER_BUILD)/final.odb flow/cluster/abstract.tcl flow/cluster/open.tcl $(CLUSTER_SDC_FILES) \
  $(COMMON_FILES)
$(CLUSTER_BUILD)/stamps/views.inputs: $(CLUSTER_BUILD)/final.odb FORCE
	$(call record_inputs,$@,CLUSTER_VIEW_CORNERS ENGINE_VIEW_HASH $(GRADE_VARIABLES),$(CLUSTER_VIEW_INPUTS))

$(CLUSTER_HANDOFF)/sequencer_cluster.lef: $(CLUSTER_BUILD)/stamps/views.inputs
	@mkdir -p $(CLUSTER_HANDOFF) $(CLUSTER_BUILD)/view_constraints $(CLUSTER_BUILD)/logs
	@for file in $(CLUSTER_SDC_FILES); do \
	  grep -v '^ *set_driving_cell' $$file > $(CLUSTER_BUILD)/view_constraints/$$(basename $$file); \
	done
	@for corner in $(CLUSTER_VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  DESIGN=sequencer_cluster CORNER=$$corner INPUT_DB=$(CLUSTER_BUILD)/final.odb \
	  FLOW_SDC=$(CLUSTER_BUILD)/view_constraints/flow.sdc \
	  VIEW_DIR=$(CLUSTER_HANDOFF) VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(call LAYOUT,flow/cluster/abstract.tcl) > $(CLUSTER_BUILD)/logs/abstract_$$corner.log 2>&1 || \
	  { tail -20 $(CLUSTER_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	  echo "abstract_$$corner $$(( $$(date +%s) - start )) s" >> $(CLUSTER_BUILD)/logs/runtimes.txt; \
	done
	@ls -l $(CLUSTER_HANDOFF)/sequencer_cluster*

# clock insertion at each corner for the chip's balancing, each corner in a
# session of its own, and the slew at every input of the clock network
CLOCK_CORNERS := slow typical fast
CLOCK_TREE_SLEW_LIMIT := 60
CLOCK_TREE_SLEW_CORNER := typical
CLOCK_CORNER_INPUTS = $(CLUSTER_BUILD)/final.odb flow/cluster/clock_corner.tcl flow/cluster/corners.tcl \
  flow/cluster/clock_report.tcl $(CLUSTER_SDC_FILES) $(COMMON_FILES)
$(CLUSTER_BUILD)/stamps/clock.inputs: $(CLUSTER_BUILD)/final.odb FORCE
	$(call record_inputs,$@,CLOCK_CORNERS CLOCK_TREE_SLEW_LIMIT CLOCK_TREE_SLEW_CORNER ENGINE_VIEW_HASH $(GRADE_VARIABLES),$(CLOCK_CORNER_INPUTS))

$(CLUSTER_BUILD)/reports/clock_corners.rpt: $(CLUSTER_BUILD)/stamps/clock.inputs
	@rm -f $@
	@for corner in $(CLOCK_CORNERS); do \
	  TIMING_CORNERS=$$corner INPUT_DB=$(CLUSTER_BUILD)/final.odb CLOCK_TREE_SLEW_LIMIT=$(CLOCK_TREE_SLEW_LIMIT) \
	  CLOCK_TREE_SLEW_CORNER=$(CLOCK_TREE_SLEW_CORNER) CLOCK_CORNER_REPORT=$(CLUSTER_BUILD)/reports/clock_$$corner.rpt \
	  $(call LAYOUT,flow/cluster/clock_corner.tcl) > $(CLUSTER_BUILD)/logs/clock_$$corner.log 2>&1 || \
	  { tail -5 $(CLUSTER_BUILD)/logs/clock_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,$(CLOCK_CORNERS),$(CLUSTER_BUILD)/reports/clock_$(corner).rpt) > $@
	@cat $@

.PHONY: clock-corners-cluster
clock-corners-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CLUSTER_BUILD)/reports/clock_corners.rpt LEVEL=$(CLUSTER_LEVEL)

.PHONY: cluster-views
cluster-views: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CLUSTER_HANDOFF)/sequencer_cluster.lef LEVEL=$(CLUSTER_LEVEL)

# cluster shortcuts, each after the engine views
synth-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth LEVEL=$(CLUSTER_LEVEL)
place-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place LEVEL=$(CLUSTER_LEVEL)
checks-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) checks LEVEL=$(CLUSTER_LEVEL)
equivalence-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equivalence LEVEL=$(CLUSTER_LEVEL)
equivalence-placed-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equivalence-placed LEVEL=$(CLUSTER_LEVEL)
equivalence-final-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equivalence-final LEVEL=$(CLUSTER_LEVEL)
route-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) final LEVEL=$(CLUSTER_LEVEL)
gds-cluster: engine-views
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) gds LEVEL=$(CLUSTER_LEVEL)

# the cluster's stream also reads the engine's layout
ifeq ($(DESIGN_LEVEL),sequencer_cluster)
LEVEL_STREAM_INPUTS = flow/cluster/stream.py $(ENGINE_GDS)
$(STAMPS)/stream.inputs: $(ENGINE_GDS)
endif
