# synthesis
SYNTHESIZE = SDC_HELPER_DIR=/opt/signoff gatesyn --run-record $(BUILD_DIR)/synth/run.json $(CURDIR)/tools/synthesize.tcl

# layout, one script a stage
LAYOUT = laypnr -exit $(1)

# equivalence of a netlist with the rtl
EQUIVALENCE = $(CURDIR)/tools/equivalence.sh
EQUIVALENCE_FILES = tools/equivalence.sh tools/equivalence.yaml

# the timer's words for a constraint that finds no object or no path
UNMATCHED_CONSTRAINT = \] (port|pin|instance|net|clock|lib cell|cell|library) .* not found|does nothing

# the router's hold repair, padding only the ends that miss
HOLD_REPAIR_MISSED_ONLY = -hold_missed_only
