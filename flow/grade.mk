GRADES := 1ghz
GRADE := $(strip $(foreach grade,$(GRADES),$(if $(filter %_$(grade),$(LEVEL)),$(grade))))
DESIGN_LEVEL := $(if $(GRADE),$(patsubst %_$(GRADE),%,$(LEVEL)),$(LEVEL))
ENGINE_LEVEL := sequencer_engine$(if $(GRADE),_$(GRADE))
CLUSTER_LEVEL := sequencer_cluster$(if $(GRADE),_$(GRADE))

# the 1 GHz grade
# Crossings between clk and hclk stay bounded below one core period. The top's
# flow keeps 25 ps of setup on the scan inputs and out_ready, since sign-off took
# their reference register 20.3 ps later at SS (grade-cluster-03).
grade_settings.1ghz := CORE_PERIOD_PS=1000 CROSSING_BOUND_PS=900 FLOW_INPUT_SETUP_MARGIN_PS=25

# the constraints read the grade's settings from the environment
ifneq ($(GRADE),)
GRADE_VARIABLES := $(foreach setting,$(grade_settings.$(GRADE)),$(firstword $(subst =, ,$(setting))))
$(foreach setting,$(grade_settings.$(GRADE)),$(eval export $(setting)))
endif

# The grade's design files are the base's with clk's period and target changed,
# so that the bench and its workload run at the grade's clock.
define GRADE_DESIGN_SCRIPT
import json, sys

source, target, period = sys.argv[1], sys.argv[2], float(sys.argv[3]) / 1000
design = json.load(open(source))
for clock in design["clocks"]:
    if clock["port"] == "clk":
        clock["period_ns"] = period
        clock["target_ns"] = period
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

grade_period = $(patsubst CORE_PERIOD_PS=%,%,$(filter CORE_PERIOD_PS=%,$(grade_settings.$(1))))

.PHONY: $(addprefix grade-design-,$(GRADES))
define grade_design
grade-design-$(1):
	@mkdir -p build/grade_$(1)/designs
	@python3 -c "$$$$GRADE_DESIGN_SCRIPT" design.json build/grade_$(1)/design.json $(call grade_period,$(1))
	@python3 -c "$$$$GRADE_DESIGN_SCRIPT" designs/sequencer_engine.json build/grade_$(1)/designs/sequencer_engine.json \
	  $(call grade_period,$(1))
endef
$(foreach grade,$(GRADES),$(eval $(call grade_design,$(grade))))
