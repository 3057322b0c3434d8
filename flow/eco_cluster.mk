# top respin: the sticky flag on the signed-off top
# The base and the engines' layout are named by their real paths, so that make
# takes them as finished inputs and never runs their own rules.
ECO_CLUSTER_BASE := $(shell readlink -f build)/sequencer_cluster
ECO_CLUSTER_DIR := $(CURDIR)/build/sequencer_cluster_eco
ECO_DESIGN ?= $(ECO_SOURCES_DIR)/design.json
ENGINE_GDS_ECO ?= $(shell readlink -f build)/sequencer_engine_eco/final.gds
ECO_CLUSTER_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=sequencer_cluster

.PHONY: eco-cluster gds-cluster-eco synth-cluster-eco
eco-cluster:
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/final.odb

gds-cluster-eco:
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/final.gds

synth-cluster-eco:
	$(ECO_CLUSTER_MAKE) $(ECO_CLUSTER_DIR)/1_synth.v

ifeq ($(LEVEL),sequencer_cluster)

# each step is redone when the content of its inputs changes
$(ECO_CLUSTER_DIR)/%: STAMPS := $(ECO_CLUSTER_DIR)/stamps
$(ECO_CLUSTER_DIR)/%: LOGS := $(ECO_CLUSTER_DIR)/logs
$(ECO_CLUSTER_DIR)/%: REPORT_DIR := $(ECO_CLUSTER_DIR)/reports
VARIABLES.eco_cluster := TIMING_CORNERS ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ECO_GATE_LIMIT

# spare cells and metal on the routed base
ECO_CLUSTER_INPUTS = $(ECO_CLUSTER_BASE)/final.odb $(ECO_CLUSTER_BASE)/final.spef flow/eco/cluster.tcl flow/cluster/corners.tcl $(SDC_FILES) $(COMMON_FILES)

$(ECO_CLUSTER_DIR)/stamps/eco.inputs: $(ECO_CLUSTER_INPUTS) FORCE
	$(call record_inputs,$@,FLOW_SDC $(VARIABLES.eco_cluster),$(ECO_CLUSTER_INPUTS))

$(ECO_CLUSTER_DIR)/final.odb: $(ECO_CLUSTER_DIR)/stamps/eco.inputs
	$(call timed,INPUT_DB=$(ECO_CLUSTER_BASE)/final.odb OUTPUT_DB=$@.new OUTPUT_DEF=$(@D)/final.def \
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
	$(call record_inputs,$@,LEVEL FLOW_SDC $(VARIABLES.synth),$(ECO_CLUSTER_RTL) $(SDC_FILES) tools/synthesize.tcl $(COMMON_FILES))

$(ECO_CLUSTER_DIR)/synth/netlist.v: BUILD_DIR := $(ECO_CLUSTER_DIR)
$(ECO_CLUSTER_DIR)/synth/netlist.v: $(ECO_CLUSTER_DIR)/stamps/synth.inputs
	@mkdir -p $(@D)
	$(call timed,$(foreach name,$(VARIABLES.synth),$(name)="$($(name))") \
	  RTL_FILES="$(abspath $(ECO_CLUSTER_RTL))" SYNTH_DIR=$(@D) $(SYNTHESIZE),synth)
	@cat $(@D)/cell_count.txt

$(ECO_CLUSTER_DIR)/1_synth.v: $(ECO_CLUSTER_DIR)/synth/netlist.v
	cp $< $@

endif
