# four-state simulation of a testbench: $(SIMULATE) TOP LOG LIST...
SIMULATE = $(CURDIR)/tools/simulate.sh

# the timer for flat timing, which takes OpenROAD's commands
FLAT_TIMER = laypnr -exit $(1)

# the checker's verdict on a netlist that differs from the rtl
EQUIVALENCE_DIFFERENCE = Verdict: NOT-EQUIVALENT
