PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/usrx.toml
FLOW := $(MAKE) -C flow
PLACED_ODB := build/flow/results/ihp-sg13g2/usrx/ci/3_3_place_gp.odb
FINAL_RESULTS := build/flow/results/ihp-sg13g2/usrx/base_eco2

.PHONY: current-density port-registers scan-shift four-state cases bench mutants coverage synth floorplan place cts route final early ci signoff clean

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

OPENROAD ?= openroad

# supply current density from the sign-off IR currents
current-density:
	$(OPENROAD) -python -no_init -no_splash -exit scripts/current_density.py --ir build/signoff/usrx/ir \
	  --odb $(FINAL_RESULTS)/6_final.odb

# clock arrival at the port registers, and utilization, on the routed layout
port-registers:
	$(PYTHON) scripts/port_registers.py --odb $(FINAL_RESULTS)/6_final.odb --spef $(FINAL_RESULTS)/6_final.spef

# shift through every scan chain of the stitched netlist
scan-shift:
	$(PYTHON) scripts/scan_shift_check.py --results $(FINAL_RESULTS)

# implementation stages
synth floorplan place cts route final:
	$(FLOW) $@

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

ci:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(FLOW) ci
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# the whole sign-off, then the project's own checks; each runs, and any failure fails the target
# Two ECO rounds repair the routed layout on sign-off's own parasitics, which are
# about 12% heavier than the flow's at the slow corner. The second round reads the
# extraction of the first round's layout and mends the few nets that the first
# round's rerouting left over a limit.
ECO_VARS = NUM_CORES=8 FLOORPLAN_DIR=$(CURDIR)/build/flow/floorplan/base
signoff: final
	$(SIGNOFF) run $(CONFIG) -D variant=base --only parasitics --out build/signoff/extraction
	$(FLOW) eco $(ECO_VARS) VARIANT=base ECO_VARIANT=base_eco \
	  ECO_SPEF_SLOW=$(CURDIR)/build/signoff/extraction/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/build/signoff/extraction/parasitics/fast_1p32V_m40C.spef
	$(SIGNOFF) run $(CONFIG) -D variant=base_eco --only parasitics --out build/signoff/extraction_eco
	$(FLOW) eco $(ECO_VARS) VARIANT=base_eco ECO_VARIANT=base_eco2 \
	  ECO_SPEF_SLOW=$(CURDIR)/build/signoff/extraction_eco/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/build/signoff/extraction_eco/parasitics/fast_1p32V_m40C.spef
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/usrx || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory current-density || status=1; \
	$(MAKE) --no-print-directory port-registers || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
