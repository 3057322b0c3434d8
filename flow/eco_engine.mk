# engine respin: the all-ones compare on the signed-off engine, or on a speed
# grade's engine with LEVEL set to the grade's
# The respin's rules stand only with the engine's LEVEL, where the base's own
# stage rules see the same constraints. Under the top they would take the top's
# constraints and redo the respin, so there its files are plain inputs.
ENGINE_ECO_BASE := $(CURDIR)/build/$(ENGINE_LEVEL)
ENGINE_ECO_DIR := $(CURDIR)/build/$(ENGINE_LEVEL)_eco
ENGINE_ECO_STAMPS := $(ENGINE_ECO_DIR)/stamps
ENGINE_ECO_HANDOFF := $(ENGINE_ECO_DIR)/handoff
ENGINE_ECO_CORNERS := slow typical fast
ECO_GATE_LIMIT := 30
ECO_TAP_SLACK := 150
# Each field bit tapped on a QN that feeds the adder costs its endpoints the
# figure measured on revision B at 900 MHz (eco-engine-01): bit 0 alone 28.7 ps,
# bit 1 alone 17 ps, and the rest of bits 0 to 7, 8 to 15 and 16 to 31 their
# group's 55, 1 and 37 ps shared evenly.
ECO_TAP_COST := 0:28.7 1:17.0 2-7:6.9 8-15:0.2 16-31:2.4
ECO_TRUE_COPIES := 16
# a true copy under its tap's cost and this reserve is tapped through a spare pair
ECO_TAP_RESERVE := 20
# what the same tree took from each slot's compare path at 900 MHz (eco-engine-01)
ECO_COMPARE_COST := 32.6 81.2
VARIABLES.eco_engine := TIMING_CORNERS ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS SPARE_SLOTS LATE_CHANGE_SLACK \
  ECO_GATE_LIMIT ECO_TAP_SLACK ECO_TAP_COST ECO_TRUE_COPIES ECO_TAP_RESERVE ECO_COMPARE_COST SETUP_MARGIN

.PHONY: eco-engine gds-engine-eco engine-eco-views synth-engine-eco equivalence-engine-eco

ENGINE_ECO_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) LEVEL=$(ENGINE_LEVEL)
eco-engine:
	$(ENGINE_ECO_MAKE) $(ENGINE_ECO_DIR)/final.odb
gds-engine-eco:
	$(ENGINE_ECO_MAKE) $(ENGINE_ECO_DIR)/final.gds $(ENGINE_ECO_DIR)/1_synth.v
engine-eco-views:
	$(ENGINE_ECO_MAKE) $(ENGINE_ECO_HANDOFF)/sequencer_engine.lef
synth-engine-eco:
	$(ENGINE_ECO_MAKE) $(ENGINE_ECO_DIR)/1_synth.v
equivalence-engine-eco:
	$(ENGINE_ECO_MAKE) $(ENGINE_ECO_DIR)/equivalence/passed

ifeq ($(LEVEL),$(ENGINE_LEVEL))

$(ENGINE_ECO_DIR)/%: STAMPS := $(ENGINE_ECO_STAMPS)
$(ENGINE_ECO_DIR)/%: LOGS := $(ENGINE_ECO_DIR)/logs
$(ENGINE_ECO_DIR)/%: REPORT_DIR := $(ENGINE_ECO_DIR)/reports
$(ENGINE_ECO_DIR)/%: BUILD_DIR := $(ENGINE_ECO_DIR)

# patched rtl, from the respin's copy of the sources
ENGINE_ECO_RTL := $(addprefix $(ECO_SOURCES_DIR)/src/,$(RTL_FILES))

$(ENGINE_ECO_RTL): $(ECO_SOURCES_DIR)/design.json

# synthesis of the patched rtl
$(ENGINE_ECO_STAMPS)/synth.inputs: $(ENGINE_ECO_RTL) $(SDC_FILES) tools/synthesize.tcl $(COMMON_FILES) FORCE
	$(call record_inputs,$@,LEVEL FLOW_SDC $(GRADE_VARIABLES) $(VARIABLES.synth),$(ENGINE_ECO_RTL) $(SDC_FILES) tools/synthesize.tcl $(COMMON_FILES))

$(ENGINE_ECO_DIR)/synth/netlist.v: $(ENGINE_ECO_STAMPS)/synth.inputs
	@mkdir -p $(@D)
	$(call timed,$(foreach name,$(VARIABLES.synth),$(name)="$($(name))") RTL_FILES="$(abspath $(ENGINE_ECO_RTL))" SYNTH_DIR=$(@D) $(SYNTHESIZE),synth)
	@cat $(@D)/cell_count.txt

$(ENGINE_ECO_DIR)/1_synth.v: $(ENGINE_ECO_DIR)/synth/netlist.v
	cp $< $@

# spare cells and metal on the routed base
$(ENGINE_ECO_STAMPS)/eco.inputs: $(ENGINE_ECO_BASE)/final.odb $(ENGINE_ECO_BASE)/final.spef flow/eco/engine.tcl \
    $(SDC_FILES) $(COMMON_FILES) FORCE
	$(call record_inputs,$@,FLOW_SDC $(GRADE_VARIABLES) $(VARIABLES.eco_engine),$(ENGINE_ECO_BASE)/final.odb $(ENGINE_ECO_BASE)/final.spef \
	  flow/eco/engine.tcl $(SDC_FILES) $(COMMON_FILES))

$(ENGINE_ECO_DIR)/final.odb: $(ENGINE_ECO_STAMPS)/eco.inputs
	$(call timed,$(foreach name,$(VARIABLES.eco_engine),$(name)="$($(name))") INPUT_DB=$(ENGINE_ECO_BASE)/final.odb \
	  BASE_SPEF=$(ENGINE_ECO_BASE)/final.spef OUTPUT_DB=$@.new OUTPUT_DEF=$(@D)/final.def \
	  OUTPUT_NETLIST=$(@D)/final.v $(call LAYOUT,flow/eco/engine.tcl),eco)
	@mv $@.new $@
	@cat $(REPORT_DIR)/final_timing.rpt

$(ENGINE_ECO_DIR)/final.def $(ENGINE_ECO_DIR)/final.v $(ENGINE_ECO_DIR)/final.spef: $(ENGINE_ECO_DIR)/final.odb

$(ENGINE_ECO_STAMPS)/stream.inputs: $(ENGINE_ECO_DIR)/final.def FORCE
	$(call record_inputs,$@,,$(ENGINE_ECO_DIR)/final.def flow/common/stream.py)

$(ENGINE_ECO_DIR)/final.gds: $(ENGINE_ECO_STAMPS)/stream.inputs
	$(call timed,$(STREAM) --def $(ENGINE_ECO_DIR)/final.def --output $@.new,stream)
	@mv $@.new $@

# equivalence of the routed netlist with the patched rtl, scan outputs removed
$(ENGINE_ECO_STAMPS)/equivalence.inputs: $(ENGINE_ECO_DIR)/final.v $(ENGINE_ECO_DIR)/synth/netlist.v $(ENGINE_ECO_RTL) \
    $(EQUIVALENCE_FILES) FORCE
	$(call record_inputs,$@,LEVEL SCAN_OUTPUTS,$(ENGINE_ECO_DIR)/final.v $(ENGINE_ECO_RTL) $(EQUIVALENCE_FILES))

$(ENGINE_ECO_DIR)/equivalence/passed: $(ENGINE_ECO_STAMPS)/equivalence.inputs
	@mkdir -p $(@D)
	$(call timed,RTL_FILES="$(abspath $(ENGINE_ECO_RTL))" CHECKED_NETLIST=$(ENGINE_ECO_DIR)/final.v \
	  REMOVED_PORTS="$(SCAN_OUTPUTS)" WORK_DIR=$(@D) $(EQUIVALENCE),equivalence)
	@touch $@

# hand-off views, one session a corner, from constraints without the driving cells
$(ENGINE_ECO_STAMPS)/views.inputs: $(ENGINE_ECO_DIR)/final.odb FORCE
	$(call record_inputs,$@,ENGINE_ECO_CORNERS $(GRADE_VARIABLES),$(ENGINE_ECO_DIR)/final.odb flow/engine/abstract.tcl $(SDC_FILES) $(COMMON_FILES))

$(ENGINE_ECO_HANDOFF)/sequencer_engine.lef: $(ENGINE_ECO_STAMPS)/views.inputs
	@mkdir -p $(ENGINE_ECO_HANDOFF) $(ENGINE_ECO_DIR)/view_constraints $(LOGS)
	@for file in $(SDC_FILES); do \
	  grep -v '^ *set_driving_cell' $$file > $(ENGINE_ECO_DIR)/view_constraints/$$(basename $$file); \
	done
	@for corner in $(ENGINE_ECO_CORNERS); do \
	  start=$$(date +%s); \
	  CORNER=$$corner INPUT_DB=$(ENGINE_ECO_DIR)/final.odb FLOW_SDC=$(ENGINE_ECO_DIR)/view_constraints/flow.sdc \
	  VIEW_DIR=$(ENGINE_ECO_HANDOFF) VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(call LAYOUT,flow/engine/abstract.tcl) > $(LOGS)/abstract_$$corner.log 2>&1 || \
	  { tail -20 $(LOGS)/abstract_$$corner.log; exit 1; }; \
	  echo "abstract_$$corner $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt; \
	done
	@ls -l $(ENGINE_ECO_HANDOFF)/sequencer_engine*

endif
