PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# the signed-off layout, and the sign-off run whose extraction goes with it
HANDOFF_VARIANT ?= verdict_final
HANDOFF_SPEF ?= build/signoff/extraction_final/parasitics
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 1
# The models' output tables take the net inside the block as a lumped load, so
# a long net's resistance to the load outside is missing: up to 9 ps on the scan
# outputs of layout base_eco2, whose nets inside hold 0.2 to 0.42 pF.
HANDOFF_TOLERANCE_PS ?= 10

HANDOFF_RESULTS = build/flow/results/ihp-sg13g2/usrx/$(HANDOFF_VARIANT)
HANDOFF_ODB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast
HANDOFF_PVT.slow = slow_1p08V_125C
HANDOFF_PVT.typ = typ_1p20V_25C
HANDOFF_PVT.fast = fast_1p32V_m40C
# the SRAMs have no -40 C view
HANDOFF_SRAM_PVT.slow = slow_1p08V_125C
HANDOFF_SRAM_PVT.typ = typ_1p20V_25C
HANDOFF_SRAM_PVT.fast = fast_1p32V_m55C
HANDOFF_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
HANDOFF_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(HANDOFF_PVT.$(1)).lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_$(HANDOFF_SRAM_PVT.$(1)).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(HANDOFF_PVT.$(corner)).spef)
HANDOFF_SESSION = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_VIEWS = $(HANDOFF_OUT)/usrx.gds $(HANDOFF_OUT)/usrx.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/usrx_$(corner).lib) \
  $(HANDOFF_OUT)/usrx.v $(HANDOFF_OUT)/usrx_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/usrx_$(HANDOFF_PVT.$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/usrx_$(mode).sdc)
HANDOFF_TABLES = $(HANDOFF_OUT)/integration_layout.inc $(HANDOFF_OUT)/integration_clocks.inc
HANDOFF_MEASURED = $(foreach corner,$(HANDOFF_CORNERS),$(foreach file,model_$(corner).lib timing_$(corner).tsv \
  clocks_$(corner).tsv,$(HANDOFF_WORK)/$(file)))

.PHONY: handoff handoff-check handoff-doc handoff-force
.SECONDARY: $(HANDOFF_MEASURED)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_TABLES)

# sources
# The stamp changes only with the variables, so that a new variant or sign-off
# run rebuilds every view. The manifest checks that the run read this variant's
# database and keeps the mode SDCs as the run read them.
$(HANDOFF_WORK)/variables: handoff-force
	@mkdir -p $(@D)
	@echo "$(HANDOFF_VARIANT) $(HANDOFF_SPEF)" | cmp -s - $@ || echo "$(HANDOFF_VARIANT) $(HANDOFF_SPEF)" > $@

handoff-force:

$(HANDOFF_OUT)/manifest.json: $(HANDOFF_WORK)/variables $(HANDOFF_ODB) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_SPEFS) \
    $(foreach mode,$(HANDOFF_MODES),flow/constraints/usrx_$(mode).sdc) scripts/handoff/sources.py
	$(PYTHON) scripts/handoff/sources.py --results $(HANDOFF_RESULTS) --spef $(HANDOFF_SPEF) \
	  --corners $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PVT.$(corner))) \
	  --sdc $(foreach mode,$(HANDOFF_MODES),flow/constraints/usrx_$(mode).sdc) \
	  --sdc-out $(HANDOFF_WORK)/signed_off --out $@

$(HANDOFF_WORK)/signed_off/usrx_%.sdc: | $(HANDOFF_OUT)/manifest.json
	@test -f $@

# layout, netlists and parasitics
$(HANDOFF_OUT)/usrx.gds: $(HANDOFF_WORK)/variables $(HANDOFF_RESULTS)/6_final.gds | $(HANDOFF_OUT)/manifest.json
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF_OUT)/usrx.lef: $(HANDOFF_WORK)/variables $(HANDOFF_ODB) scripts/handoff/abstract.py | $(HANDOFF_OUT)/manifest.json
	$(OPENROAD) -python -no_init -no_splash -exit scripts/handoff/abstract.py --odb $(HANDOFF_ODB) --out $@

$(HANDOFF_OUT)/usrx.v $(HANDOFF_OUT)/usrx_pg.v &: $(HANDOFF_WORK)/variables $(HANDOFF_ODB) scripts/handoff/netlist.tcl \
    | $(HANDOFF_OUT)/manifest.json
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NETLIST=$(HANDOFF_OUT)/usrx.v HANDOFF_NETLIST_PG=$(HANDOFF_OUT)/usrx_pg.v \
	  $(HANDOFF_SESSION) scripts/handoff/netlist.tcl

$(HANDOFF_OUT)/usrx_%.spef: $(HANDOFF_WORK)/variables $(HANDOFF_SPEFS) | $(HANDOFF_OUT)/manifest.json
	cp $(HANDOFF_SPEF)/$*.spef $@

# constraints on the built tree, one session a mode with every corner loaded
$(HANDOFF_OUT)/usrx_%.sdc: $(HANDOFF_WORK)/signed_off/usrx_%.sdc $(HANDOFF_WORK)/variables $(HANDOFF_ODB) \
    $(HANDOFF_SPEFS) scripts/handoff/constraints.tcl | $(HANDOFF_OUT)/manifest.json
	HANDOFF_ROOT=$(CURDIR) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call HANDOFF_LIBS,$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(HANDOFF_SPEF)/$(HANDOFF_PVT.$(corner)).spef) \
	  HANDOFF_MODE_SDC=$< HANDOFF_OUT=$@ HANDOFF_REFERENCES=$(HANDOFF_WORK)/references_$*.tsv \
	  $(HANDOFF_SESSION) scripts/handoff/constraints.tcl > $(HANDOFF_WORK)/constraints_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/constraints_$*.log; rm -f $@; exit 1; }

# The timing models take the functional constraints without the port environment.
$(HANDOFF_WORK)/view.sdc $(HANDOFF_WORK)/ports.sdc &: $(HANDOFF_OUT)/usrx_func.sdc scripts/handoff/view_sdc.py
	$(PYTHON) scripts/handoff/view_sdc.py $< --view $(HANDOFF_WORK)/view.sdc --ports $(HANDOFF_WORK)/ports.sdc

# timing models, one session a corner
$(HANDOFF_WORK)/model_%.lib $(HANDOFF_WORK)/timing_%.tsv $(HANDOFF_WORK)/clocks_%.tsv &: $(HANDOFF_WORK)/view.sdc \
    $(HANDOFF_WORK)/ports.sdc $(HANDOFF_ODB) $(HANDOFF_SPEFS) scripts/handoff/views.tcl scripts/handoff/port_timing.tcl
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call HANDOFF_LIBS,$*)" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF)/$(HANDOFF_PVT.$*).spef HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/view.sdc \
	  HANDOFF_PORTS_SDC=$(HANDOFF_WORK)/ports.sdc HANDOFF_LIB_OUT=$(HANDOFF_WORK)/model_$*.lib \
	  HANDOFF_TIMING_OUT=$(HANDOFF_WORK)/timing_$*.tsv HANDOFF_CLOCKS_OUT=$(HANDOFF_WORK)/clocks_$*.tsv \
	  $(HANDOFF_SESSION) scripts/handoff/views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/views_$*.log; rm -f $(HANDOFF_WORK)/*_$*.lib $(HANDOFF_WORK)/*_$*.tsv; exit 1; }

$(HANDOFF_OUT)/usrx_%.lib: $(HANDOFF_WORK)/model_%.lib $(HANDOFF_OUT)/usrx.lef scripts/handoff/model.py
	$(PYTHON) scripts/handoff/model.py $< --lef $(HANDOFF_OUT)/usrx.lef --out $@

# tables for the integration manual
$(HANDOFF_TABLES) &: $(HANDOFF_OUT)/usrx.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/usrx_$(corner).lib) \
    scripts/handoff/integration_tables.py
	$(PYTHON) scripts/handoff/integration_tables.py --manifest $(HANDOFF_OUT)/manifest.json \
	  --lef $(HANDOFF_OUT)/usrx.lef --work $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS) \
	  --libs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/usrx_$(corner).lib) \
	  --layout-out $(HANDOFF_OUT)/integration_layout.inc --clocks-out $(HANDOFF_OUT)/integration_clocks.inc

handoff-doc: $(HANDOFF_TABLES)
	cp $^ doc/

# checks of the views; each runs, and any failure fails the target
handoff-check: handoff $(HANDOFF_MEASURED)
	status=0; \
	$(PYTHON) scripts/handoff/check_sdc.py $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/usrx_$(mode).sdc) \
	  --odb $(HANDOFF_ODB) --libs $(call HANDOFF_LIBS,typ) --work $(HANDOFF_WORK)/readback \
	  --openroad $(OPENROAD) || status=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/handoff/harness.py --corner $$corner --lef $(HANDOFF_OUT)/usrx.lef \
	    --lib $(HANDOFF_OUT)/usrx_$$corner.lib --reference $(HANDOFF_WORK)/timing_$$corner.tsv \
	    --view-sdc $(HANDOFF_WORK)/view.sdc --ports-sdc $(HANDOFF_WORK)/ports.sdc \
	    --work $(HANDOFF_WORK)/harness_$$corner --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	    --openroad $(OPENROAD) || status=1; \
	done; \
	$${PYTHON_EXE:?names no Python with the klayout module} scripts/handoff/check_gds.py \
	  --gds $(HANDOFF_OUT)/usrx.gds --lef $(HANDOFF_OUT)/usrx.lef --limits signoff/usrx.limits.toml || status=1; \
	for table in $(notdir $(HANDOFF_TABLES)); do \
	  cmp -s $(HANDOFF_OUT)/$$table doc/$$table \
	    || { echo "doc/$$table differs from the tables of $(HANDOFF_VARIANT): make handoff-doc"; status=1; }; \
	done; \
	exit $$status
