PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/usrx.toml
FLOW := $(MAKE) -C flow

.PHONY: four-state cases bench mutants coverage synth floorplan place cts route final early check-floorplan ci signoff clean

# bench cases from the reference model
cases:
	$(PYTHON) model/generate.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# four-state reset check in Icarus
four-state:
	$(PYTHON) scripts/four_state_check.py

# implementation stages
synth floorplan place cts route final:
	$(FLOW) $@

early: place
	$(SIGNOFF) run $(CONFIG) --early $(shell $(FLOW) --no-print-directory placed-odb) --out build/signoff/early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py

ci:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench
	$(FLOW) ci
	$(SIGNOFF) run $(CONFIG) --early $(shell $(FLOW) --no-print-directory placed-odb) --out build/signoff/early
	$(PYTHON) scripts/check_floorplan.py

signoff: final
	$(SIGNOFF) run $(CONFIG) --out build/signoff/usrx

clean:
	rm -rf build/flow build/signoff
