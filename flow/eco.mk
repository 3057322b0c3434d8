# revision B sources: a patched copy of rtl/, model/ and tb/ with design files that point into it
ECO_SOURCES_DIR := build/eco
ECO_PATCHES := eco/all_ones_compare.patch eco/sticky_flag.patch eco/model.patch eco/bench.patch
ECO_EXTRA_RUNS := +test=respin
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/* model/* tb/*)) $(ECO_PATCHES) design.json designs/sequencer_engine.json \
  flow/eco.mk

.PHONY: eco-sources eco-simulate

define ECO_DESIGN_SCRIPT
import json, sys

source, target, runs = sys.argv[1], sys.argv[2], sys.argv[3:]

def moved(value):
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "model", "tb"):
        return "$(ECO_SOURCES_DIR)/src/" + value
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value

design = moved(json.load(open(source)))
design["bench"]["plusargs"] += runs
with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
endef
export ECO_DESIGN_SCRIPT

# the copy is redone only when the content of an input changes
$(ECO_SOURCES_DIR)/inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCES_DIR)/design.json: $(ECO_SOURCES_DIR)/inputs
	rm -rf $(ECO_SOURCES_DIR)/src $(ECO_SOURCES_DIR)/designs $@
	mkdir -p $(ECO_SOURCES_DIR)/src $(ECO_SOURCES_DIR)/designs
	cp -r rtl model tb $(ECO_SOURCES_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -s -p1 -N -d $(ECO_SOURCES_DIR)/src < $$patch || exit 1; done
	python3 -c "$$ECO_DESIGN_SCRIPT" designs/sequencer_engine.json $(ECO_SOURCES_DIR)/designs/sequencer_engine.json \
	  $(ECO_EXTRA_RUNS)
	python3 -c "$$ECO_DESIGN_SCRIPT" design.json $@ $(ECO_EXTRA_RUNS)

eco-sources: $(ECO_SOURCES_DIR)/design.json

# revision B at a speed grade: the same patched copy, with the grade's period in
# the design files, as the grade's files are made from the base's
.PHONY: $(addprefix eco-sources-,$(GRADES))
define eco_grade_design
eco-sources-$(1): eco-sources
	@mkdir -p build/eco_$(1)/designs
	@python3 -c "$$$$GRADE_DESIGN_SCRIPT" $(ECO_SOURCES_DIR)/design.json build/eco_$(1)/design.json $(call grade_edits,$(1))
	@python3 -c "$$$$GRADE_DESIGN_SCRIPT" $(ECO_SOURCES_DIR)/designs/sequencer_engine.json \
	  build/eco_$(1)/designs/sequencer_engine.json $(call grade_edits,$(1))
endef
$(eval $(call eco_grade_design,1ghz))

# one run of the revision B bench in the simulator, in four states: make eco-simulate ECO_RUN="+test=respin"
ECO_RUN ?= +test=respin
ECO_SIMULATION_DIR := $(CURDIR)/build/eco/simulate

eco-simulate: eco-sources
	@mkdir -p $(ECO_SIMULATION_DIR)
	@python3 -c 'import json; design = json.load(open("$(ECO_SOURCES_DIR)/design.json")); \
	  print("\n".join("$(CURDIR)/" + name for name in design["files"] + design["bench"]["files"]))' \
	  > $(ECO_SIMULATION_DIR)/files.f
	@for file in $(RTL_MODELS); do echo $(CURDIR)/$$file; done >> $(ECO_SIMULATION_DIR)/files.f
	@for argument in $(ECO_RUN); do echo $$argument; done >> $(ECO_SIMULATION_DIR)/files.f
	SIMULATE_THREADS=$(CHECK_THREADS) $(SIMULATE) sequencer_cluster_tb $(ECO_SIMULATION_DIR)/sim.log \
	  $(ECO_SIMULATION_DIR)/files.f
	@grep -q "^BENCH PASS" $(ECO_SIMULATION_DIR)/sim.log && ! grep -q "BENCH FAIL" $(ECO_SIMULATION_DIR)/sim.log
