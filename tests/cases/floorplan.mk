FLOORPLAN_CASES ?= build/floorplan_cases

# every good case passes, and every bad one fails on its own check
.PHONY: check-floorplan-cases
check-floorplan-cases:
	python3 tests/cases/floorplan_cases.py $(FLOORPLAN_CASES)
	@passed=0; failed=0; \
	while read name level failing config; do \
	  options=""; \
	  if [ $$level = sequencer_cluster ]; then options="--lef $(FLOORPLAN_CASES)/sequencer_engine.lef --engine-chain 1235"; fi; \
	  if [ $$config != - ]; then options="$$options --config $(FLOORPLAN_CASES)/$$config"; fi; \
	  openroad -python -exit scripts/check_floorplan.py $$level $(FLOORPLAN_CASES)/$$name.def $$options \
	    > $(FLOORPLAN_CASES)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$failing = none ] && [ $$status = 0 ]; then result=ok; \
	  elif [ $$failing != none ] && [ $$status = 1 ] && grep -q "^FAIL $$failing:" $(FLOORPLAN_CASES)/$$name.log; then result=ok; \
	  else result=wrong; fi; \
	  echo "$$result $$name (exit $$status, expected failure: $$failing)"; \
	  if [ $$result = ok ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done < $(FLOORPLAN_CASES)/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
