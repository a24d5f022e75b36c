PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/usrx.toml

# The layout of record is run VARIANT, mended by two ECO rounds and the final ECO
# stage into VARIANT_final, which signoff/usrx.toml names. Runs repeat exactly only
# at one thread count.
VARIANT ?= verdict
NUM_CORES ?= 12
FLOW := $(MAKE) -C flow VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
PLACED_ODB := build/flow/results/ihp-sg13g2/usrx/ci/3_3_place_gp.odb
FINAL_VARIANT := $(VARIANT)_final
FINAL_RESULTS := build/flow/results/ihp-sg13g2/usrx/$(FINAL_VARIANT)
SIGNOFF_OUT := build/signoff/usrx

.PHONY: drc-extra views current-density port-registers scan-shift four-state cases bench mutants coverage synth floorplan place cts route final early ci floorplan-bad layout signoff checks release clean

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
	$(OPENROAD) -python -no_init -no_splash -exit scripts/current_density.py --ir $(SIGNOFF_OUT)/ir \
	  --odb $(FINAL_RESULTS)/6_final.odb

# clock arrival at the port registers, and utilization, on the routed layout
port-registers:
	$(PYTHON) scripts/port_registers.py --odb $(FINAL_RESULTS)/6_final.odb --spef $(FINAL_RESULTS)/6_final.spef \
	  --floorplan build/flow/floorplan/$(VARIANT)/floorplan.json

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
	$(MAKE) -C flow ci
	$(MAKE) --no-print-directory floorplan-bad
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# The floorplan check of CI on bad inputs beside the placed database. Each run
# must fail, and on the items named after its case.
CI_RESULTS := $(dir $(PLACED_ODB))
FLOORPLAN_BAD := build/ci/floorplan_bad
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk \
  --limits signoff/usrx.limits.toml --global-placement

# case, checker options, then the items it must fail
floorplan_fail = \
  if $(CHECK_FLOORPLAN) $(2) > $(FLOORPLAN_BAD)/$(1).log; then \
    echo "FAIL  floorplan check passed on $(1)"; \
    status=1; \
  fi; \
  $(foreach item,3 4 5,$(if $($(item)),grep -F "FAIL  $(strip $($(item)))" $(FLOORPLAN_BAD)/$(1).log \
    || { echo "FAIL  floorplan check on $(1) did not fail '$(strip $($(item)))'"; status=1; };))

floorplan-bad:
	rm -rf $(FLOORPLAN_BAD)
	mkdir -p $(FLOORPLAN_BAD)
	$(PYTHON) tests/cases/floorplan_bad_chains/make_reports.py $(CI_RESULTS)scan_chains.txt --out $(FLOORPLAN_BAD)
	status=0; \
	$(call floorplan_fail,settings,--config tests/cases/floorplan_bad/config.mk \
	  --limits tests/cases/floorplan_bad/limits.toml,MAX_ROUTING_LAYER is Metal5,die area within the goal, \
	  supply pins are the) \
	$(call floorplan_fail,long,--chains $(FLOORPLAN_BAD)/long.txt,chains at most, \
	  every scan flip-flop in exactly one chain) \
	$(call floorplan_fail,unbalanced,--chains $(FLOORPLAN_BAD)/unbalanced.txt, \
	  clk chains within one flip-flop of each other) \
	$(call floorplan_fail,mixed,--chains $(FLOORPLAN_BAD)/mixed.txt,every chain on its own clock alone) \
	$(call floorplan_fail,missing,--chains $(FLOORPLAN_BAD)/missing.txt,chains 0 to) \
	$(call floorplan_fail,crowded,--floorplan tests/cases/floorplan_crowded/floorplan.json, \
	  starting utilization at most) \
	exit $$status

# the routed layout of record
# Two ECO rounds repair the routed layout on sign-off's own parasitics. The second
# round reads the extraction of the first round's layout and mends the few nets
# that the first round's rerouting left over a limit. The third stage
# (eco_final.tcl) mends what the second round leaves: clock nets that its port
# register moves took over the fanout limit, and clock pins that its rerouting
# slowed. The closing stage (eco_close.tcl) clones clock drivers over the fanout
# limit and sizes cells on the setup endpoints that the third stage's extraction
# puts within a margin.
ECO_VARS = FLOORPLAN_DIR=$(CURDIR)/build/flow/floorplan/$(VARIANT)
RESULTS_OF = build/flow/results/ihp-sg13g2/usrx/$(1)

# sign-off's extraction of layout $(1) into build/signoff/$(2), kept while the
# layout, the limits' corners and the sign-off command are those it was made from
define extraction
	{ $(SIGNOFF) --version; md5sum $(call RESULTS_OF,$(1))/6_final.odb signoff/usrx.limits.toml; } \
	  > build/signoff/$(2).md5.new
	if [ -e build/signoff/$(2)/parasitics/slow_1p08V_125C.spef ] && cmp -s build/signoff/$(2).md5 build/signoff/$(2).md5.new; then \
	  echo "build/signoff/$(2) is kept, since its layout is unchanged"; \
	  rm build/signoff/$(2).md5.new; \
	else \
	  rm -f build/signoff/$(2).md5 && \
	  $(SIGNOFF) run $(CONFIG) -D variant=$(1) --only parasitics --out build/signoff/$(2) && \
	  mv build/signoff/$(2).md5.new build/signoff/$(2).md5; \
	fi
endef

layout: final
	mkdir -p build/signoff
	$(call extraction,$(VARIANT),extraction)
	$(FLOW) eco $(ECO_VARS) ECO_VARIANT=$(VARIANT)_eco \
	  ECO_SPEF_SLOW=$(CURDIR)/build/signoff/extraction/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/build/signoff/extraction/parasitics/fast_1p32V_m40C.spef
	$(call extraction,$(VARIANT)_eco,extraction_eco)
	$(FLOW) eco $(ECO_VARS) VARIANT=$(VARIANT)_eco ECO_VARIANT=$(VARIANT)_eco2 \
	  ECO_SPEF_SLOW=$(CURDIR)/build/signoff/extraction_eco/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/build/signoff/extraction_eco/parasitics/fast_1p32V_m40C.spef
	$(call extraction,$(VARIANT)_eco2,extraction_eco2)
	$(FLOW) eco $(ECO_VARS) VARIANT=$(VARIANT)_eco2 ECO_VARIANT=$(VARIANT)_eco3 ECO_SCRIPT=eco_final.tcl \
	  ECO_SPEF_SLOW=$(CURDIR)/build/signoff/extraction_eco2/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/build/signoff/extraction_eco2/parasitics/fast_1p32V_m40C.spef
	$(call extraction,$(VARIANT)_eco3,extraction_eco3)
	$(FLOW) eco $(ECO_VARS) VARIANT=$(VARIANT)_eco3 ECO_VARIANT=$(FINAL_VARIANT) ECO_SCRIPT=eco_close.tcl \
	  ECO_SPEF_SLOW=$(CURDIR)/build/signoff/extraction_eco3/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(CURDIR)/build/signoff/extraction_eco3/parasitics/fast_1p32V_m40C.spef
	$(call extraction,$(FINAL_VARIANT),extraction_final)

# the project's own checks on the layout of record; each runs, and any failure fails the target
checks:
	status=0; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory power-report || status=1; \
	$(MAKE) --no-print-directory port-registers || status=1; \
	$(MAKE) --no-print-directory latency-table || status=1; \
	exit $$status

# The hand-off views are built before the sign-off run, whose [[rebuilt]] entries
# hold the committed LEF and Liberty files in views/ to them.
views: handoff
	mkdir -p views
	cp $(HANDOFF_OUT)/usrx.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/usrx_$(corner).lib) views/

# the whole sign-off, then the project's own checks
signoff: layout
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# the release: sign-off's release bars on the views just built, the project's
# checks, MBIST with a planted fault on the final netlist, and the checks of the
# hand-off views. A release compares its figures with runs/signoff.csv and cannot
# write it; a sign-off run of its own with --record does.
release: layout
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(SIGNOFF) run $(CONFIG) --release --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory mbist-fault || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# the kit's extra DRC rules and its density rules, which sign-off leaves out above
# 10,000 cells, on the layout of record in a run of their own (about four hours)
drc-extra:
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false/extra_rules = true\ndensity = true/' $(CONFIG) > build/signoff/usrx_extra.toml
	$(SIGNOFF) run build/signoff/usrx_extra.toml --only drc --out build/signoff/drc_extra

clean:
	rm -rf build/flow build/signoff

# the layout of record and its sign-off run, for the included rules
HANDOFF_VARIANT ?= $(FINAL_VARIANT)
HANDOFF_SPEF ?= build/signoff/extraction_final/parasitics
SIGNOFF_RUN ?= $(SIGNOFF_OUT)
MBIST_VARIANT ?= $(FINAL_VARIANT)
include mk/verification.mk mk/handoff.mk
