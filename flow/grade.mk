GRADES := 1ghz ram128
GRADE := $(strip $(foreach grade,$(GRADES),$(if $(filter %_$(grade),$(LEVEL)),$(grade))))
DESIGN_LEVEL := $(if $(GRADE),$(patsubst %_$(GRADE),%,$(LEVEL)),$(LEVEL))
ENGINE_LEVEL := sequencer_engine$(if $(GRADE),_$(GRADE))
CLUSTER_LEVEL := sequencer_cluster$(if $(GRADE),_$(GRADE))

# the 1 GHz grade
# Crossings between clk and hclk stay bounded below one core period. The top's
# flow keeps 25 ps of setup on the scan inputs and out_ready, since sign-off took
# their reference register 20.3 ps later at SS (grade-cluster-03).
grade_settings.1ghz := CORE_PERIOD_PS=1000 CROSSING_BOUND_PS=900 FLOW_INPUT_SETUP_MARGIN_PS=25

# the 128-word action-store derivative
# Each action-store bank is two 128-word macros behind a wrapper of its own,
# which takes the place of the base's wrapper in the file lists. The clock and
# every budget stay the base's.
# The top's flow keeps the grade's 25 ps of setup on the scan inputs and
# out_ready, against sign-off's later port reference.
grade_settings.ram128 := FLOW_INPUT_SETUP_MARGIN_PS=25
grade_files.ram128 := rtl/action_store_bank.sv=rtl_ram128/action_store_bank.sv
grade_macros.ram128 := fakeram_256x64=fakeram7_128x64

# the constraints read the grade's settings from the environment
ifneq ($(GRADE),)
GRADE_VARIABLES := $(foreach setting,$(grade_settings.$(GRADE)),$(firstword $(subst =, ,$(setting))))
$(foreach setting,$(grade_settings.$(GRADE)),$(eval export $(setting)))
endif

# A grade's design files are the base's with clk's period and target changed,
# so that the bench and its workload run at the grade's clock. A derivative's
# have its own files and macros in place of the base's.
define GRADE_DESIGN_SCRIPT
import json, sys

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
for setting in sys.argv[3:]:
    kind, value = setting.split("=", 1)
    if kind == "period":
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = float(value) / 1000
                clock["target_ns"] = float(value) / 1000
    else:
        old, new = value.split("=")
        key = {"file": "files", "macro": "macros"}[kind]
        if old not in design[key]:
            sys.exit(f"{source}: no {old} in {key}")
        design[key] = [new if name == old else name for name in design[key]]
text = json.dumps(design, indent=2) + "\n"
try:
    unchanged = open(target).read() == text
except FileNotFoundError:
    unchanged = False
if not unchanged:
    with open(target, "w") as stream:
        stream.write(text)
endef
export GRADE_DESIGN_SCRIPT

grade_edits = $(addprefix period=,$(patsubst CORE_PERIOD_PS=%,%,$(filter CORE_PERIOD_PS=%,$(grade_settings.$(1))))) \
  $(addprefix file=,$(grade_files.$(1))) $(addprefix macro=,$(grade_macros.$(1)))

.PHONY: $(addprefix grade-design-,$(GRADES))
define grade_design
grade-design-$(1):
	@mkdir -p build/grade_$(1)/designs
	@python3 -c "$$$$GRADE_DESIGN_SCRIPT" design.json build/grade_$(1)/design.json $(call grade_edits,$(1))
	@python3 -c "$$$$GRADE_DESIGN_SCRIPT" designs/sequencer_engine.json build/grade_$(1)/designs/sequencer_engine.json \
	  $(call grade_edits,$(1))
endef
$(foreach grade,$(GRADES),$(eval $(call grade_design,$(grade))))
