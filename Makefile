LEVEL ?= sequencer_engine
export FLOW_HOME ?= /opt/orfs/flow

level_dir.sequencer_engine := engine
level_dir.sequencer_cluster := cluster
level_files.sequencer_engine := designs/sequencer_engine.json
level_files.sequencer_cluster := design.json

# a speed grade: the level's name with the grade's suffix, built from the same
# sources, scripts and constraints in a folder of its own
include flow/grade.mk

FLOW_DIR := $(CURDIR)/flow
LEVEL_DIR := $(FLOW_DIR)/$(level_dir.$(DESIGN_LEVEL))
BUILD_DIR := $(CURDIR)/build/$(LEVEL)
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports

include tools/tools.mk
PYTHON_EXE ?= python3
STREAM = $(PYTHON_EXE) $(CURDIR)/flow/common/stream.py --technology $(STREAM_TECHNOLOGY) \
  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --empty $(STREAM_EMPTY)
-include $(LEVEL_DIR)/settings.mk
ifneq ($(GRADE),)
include $(LEVEL_DIR)/settings_$(GRADE).mk
endif

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(level_files.$(DESIGN_LEVEL)))
RTL_FILES := $(foreach file,$(RTL_FILES),$(or $(patsubst $(file)=%,%,$(filter $(file)=%,$(grade_files.$(GRADE)))),$(file)))
SDC_FILES := $(wildcard constraints/$(DESIGN_LEVEL)/*.sdc)
FLOW_SDC := $(CURDIR)/constraints/$(DESIGN_LEVEL)/flow.sdc
COMMON_FILES := $(wildcard $(FLOW_DIR)/common/*.tcl) tools/tools.mk
NETLIST := $(BUILD_DIR)/synth/netlist.v

export FLOW_DIR BUILD_DIR REPORT_DIR FLOW_SDC NETLIST THREADS
export DESIGN := $(DESIGN_LEVEL)
export CORNER := slow

.PHONY: synth $(LAYOUT_STAGES) $(ROUTE_STAGES) place report gds
.PHONY: checks equivalence equivalence-placed clean-level ci FORCE
.PHONY: synth-engine place-engine ci-engine equivalence-engine equivalence-placed-engine equivalence-final-engine
.PHONY: route-engine gds-engine signoff-engine

# engine shortcuts
synth-engine:
	$(MAKE) synth LEVEL=$(ENGINE_LEVEL)
place-engine:
	$(MAKE) place LEVEL=$(ENGINE_LEVEL)
ci-engine:
	$(MAKE) checks LEVEL=$(ENGINE_LEVEL)
equivalence-engine:
	$(MAKE) equivalence LEVEL=$(ENGINE_LEVEL)
equivalence-placed-engine:
	$(MAKE) equivalence-placed LEVEL=$(ENGINE_LEVEL)
equivalence-final-engine:
	$(MAKE) equivalence-final LEVEL=$(ENGINE_LEVEL)
route-engine:
	$(MAKE) $(lastword $(ROUTE_STAGES)) LEVEL=$(ENGINE_LEVEL)
gds-engine:
	$(MAKE) gds LEVEL=$(ENGINE_LEVEL)
signoff-engine: gds-engine engine-views
	signoff run signoff/sequencer_engine.toml --out build/signoff/sequencer_engine


# Each stage reruns only when the content of its inputs changes: the stamp holds
# the values of its settings and the hashes of its scripts and of the stage before.
define record_inputs
	@mkdir -p $(STAMPS) $(LOGS) $(REPORT_DIR)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(basename $(1)))"; fi
endef

define timed
	@start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; exit $$status; fi
endef

# synthesis
$(STAMPS)/synth.inputs: $(RTL_FILES) $(SDC_FILES) tools/synthesize.tcl $(COMMON_FILES) FORCE
	$(call record_inputs,$@,LEVEL FLOW_SDC $(GRADE_VARIABLES) $(VARIABLES.synth),$(RTL_FILES) $(SDC_FILES) tools/synthesize.tcl $(COMMON_FILES))

$(NETLIST): $(STAMPS)/synth.inputs
	@mkdir -p $(BUILD_DIR)/synth
	$(call timed,$(foreach name,$(VARIABLES.synth),$(name)="$($(name))") RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" SYNTH_DIR=$(BUILD_DIR)/synth $(SYNTHESIZE),synth)
	@cp $(BUILD_DIR)/synth/cell_count.txt $(REPORT_DIR)/synth_cells.txt
	@cat $(BUILD_DIR)/synth/cell_count.txt

synth: $(NETLIST)

# layout stages, each from the database of the one before
define layout_stage
$(STAMPS)/$(1).inputs: $(2) $(LEVEL_DIR)/$(1).tcl $(SDC_FILES) $(COMMON_FILES) FORCE
	$$(call record_inputs,$$@,FLOW_SDC $(GRADE_VARIABLES) $(3),$(2) $(LEVEL_DIR)/$(1).tcl $(SDC_FILES) $(COMMON_FILES))

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1).inputs
	$$(call timed,$(foreach name,$(3),$(name)="$($(name))") $(if $(filter %.odb,$(2)),INPUT_DB=$(2)) OUTPUT_DB=$$@.new OUTPUT_DEF=$(BUILD_DIR)/$(1).def OUTPUT_NETLIST=$(BUILD_DIR)/$(1).v $(call LAYOUT,$(LEVEL_DIR)/$(1).tcl),$(1))
	@mv $$@.new $$@

$(1): $(BUILD_DIR)/$(1).odb
endef

previous := $(NETLIST)
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage),$(previous),$(VARIABLES.$(stage))))$(eval previous := $(BUILD_DIR)/$(stage).odb))
PLACED := $(BUILD_DIR)/$(lastword $(LAYOUT_STAGES)).odb

# reports on the placed design
$(STAMPS)/report.inputs: $(PLACED) $(LEVEL_DIR)/report.tcl $(SDC_FILES) $(COMMON_FILES) FORCE
	$(call record_inputs,$@,FLOW_SDC $(GRADE_VARIABLES) $(VARIABLES.report),$(PLACED) $(LEVEL_DIR)/report.tcl $(SDC_FILES) $(COMMON_FILES))

$(REPORT_DIR)/summary.rpt: $(STAMPS)/report.inputs
	$(call timed,$(foreach name,$(VARIABLES.report),$(name)="$($(name))") INPUT_DB=$(PLACED) $(call LAYOUT,$(LEVEL_DIR)/report.tcl),report)
	@cat $@

report: $(REPORT_DIR)/summary.rpt
place: report

# clock tree, routing and fill, each from the database of the one before
previous := $(PLACED)
$(foreach stage,$(ROUTE_STAGES),$(eval $(call layout_stage,$(stage),$(previous),$(VARIABLES.$(stage))))$(eval previous := $(BUILD_DIR)/$(stage).odb))
FINAL := $(BUILD_DIR)/$(lastword $(ROUTE_STAGES)).odb
$(FINAL:.odb=.def) $(FINAL:.odb=.v): $(FINAL)

# layout stream: the routed design with the cells' own drawings
STREAM_INPUTS = $(FINAL:.odb=.def) flow/common/stream.py $(LEVEL_STREAM_INPUTS)
$(STAMPS)/stream.inputs: $(FINAL) FORCE
	$(call record_inputs,$@,,$(STREAM_INPUTS))

$(BUILD_DIR)/final.gds: $(STAMPS)/stream.inputs
	$(call timed,$(STREAM) --def $(FINAL:.odb=.def) --output $@.new,stream)
	@mv $@.new $@

# the synthesized netlist under the name that sign-off reads
$(BUILD_DIR)/1_synth.v: $(NETLIST)
	cp $< $@

gds: $(BUILD_DIR)/final.gds $(BUILD_DIR)/1_synth.v

# checks that fail the build, on the stage that continuous integration reaches
CHECKED := $(BUILD_DIR)/$(CHECKED_STAGE).odb
$(STAMPS)/checks.inputs: $(CHECKED) $(LEVEL_DIR)/checks.tcl $(SDC_FILES) $(COMMON_FILES) FORCE
	$(call record_inputs,$@,FLOW_SDC $(GRADE_VARIABLES) $(VARIABLES.checks),$(CHECKED) $(LEVEL_DIR)/checks.tcl $(SDC_FILES) $(COMMON_FILES))

$(REPORT_DIR)/checks.rpt: $(STAMPS)/checks.inputs
	$(call timed,$(foreach name,$(VARIABLES.checks),$(name)="$($(name))") INPUT_DB=$(CHECKED) $(call LAYOUT,$(LEVEL_DIR)/checks.tcl),checks)
	@if grep -E -q "$(UNMATCHED_CONSTRAINT)" $(LOGS)/checks.log; then \
	  grep -E "$(UNMATCHED_CONSTRAINT)" $(LOGS)/checks.log; echo "a constraint matches nothing"; exit 1; fi
	@cat $@

checks: $(REPORT_DIR)/checks.rpt

# equivalence with the rtl: the synthesized netlist, and the placed one with its
# scan chains, whose outputs the rtl ties low
define equivalence_job
$(STAMPS)/equivalence_$(1).inputs: $(2) $(RTL_FILES) $(EQUIVALENCE_FILES) FORCE
	$$(call record_inputs,$$@,LEVEL SYNTH_BLACKBOXES TIED_BOX_INPUTS CLOCK_PORTS,$(2) $(RTL_FILES) $(EQUIVALENCE_FILES))

$(BUILD_DIR)/equivalence_$(1)/passed: $(STAMPS)/equivalence_$(1).inputs
	@mkdir -p $(BUILD_DIR)/equivalence_$(1)
	$$(call timed,RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))" CHECKED_NETLIST=$(2) REMOVED_PORTS="$(3)" \
	  BLACKBOXES="$(SYNTH_BLACKBOXES)" TIED_BOX_INPUTS="$(TIED_BOX_INPUTS)" CLOCK_PORTS="$(CLOCK_PORTS)" WORK_DIR=$(BUILD_DIR)/equivalence_$(1) $(EQUIVALENCE),equivalence_$(1))
	@touch $$@
endef

$(eval $(call equivalence_job,synth,$(NETLIST),))
$(eval $(call equivalence_job,place,$(PLACED:.odb=.v),$(SCAN_OUTPUTS)))
$(eval $(call equivalence_job,final,$(BUILD_DIR)/final.v,$(SCAN_OUTPUTS)))
$(PLACED:.odb=.v): $(PLACED)

equivalence: $(BUILD_DIR)/equivalence_synth/passed
equivalence-placed: $(BUILD_DIR)/equivalence_place/passed
equivalence-final: $(BUILD_DIR)/equivalence_final/passed

clean-level:
	rm -rf $(BUILD_DIR)

FORCE:

# cluster targets and the engine views that they read
-include $(FLOW_DIR)/cluster/cluster.mk

# the respin: patched sources, and each level's change on its routed base
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/eco_engine.mk
include $(FLOW_DIR)/eco_cluster.mk

# the project's own checks of what sign-off does not measure
include $(FLOW_DIR)/checks.mk
include $(FLOW_DIR)/layer_compare.mk

# continuous integration
include $(FLOW_DIR)/ci.mk
