FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(REPO_DIR)/build/flow
NUM_CORES ?= 8
PYTHON ?= python3
SHELL := /bin/bash
export FLOW_HOME

VARIANT ?= base
RESULTS = $(WORK_HOME)/results/ihp-sg13g2/usrx/$(VARIANT)
LOGS = $(WORK_HOME)/logs/ihp-sg13g2/usrx/$(VARIANT)
FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(VARIANT)
CI_DIR = $(WORK_HOME)/ci

# the platform list without sg13g2_slgcp_1, which the RTL instantiates as its clock gate
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS_VARS = DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(VARIANT) \
            WORK_HOME=$(WORK_HOME) FLOORPLAN_DIR=$(FLOORPLAN_DIR) NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(DONT_USE)" $(CI_VARS)
ifdef RTL_FILES
ORFS_VARS += RTL_FILES="$(RTL_FILES)"
endif
ORFS = mkdir -p $(WORK_HOME) && cd $(WORK_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS)

# flow inputs that ORFS does not track, by the first result they change
STAGE_INPUTS.1_2_yosys.v = $(FLOW_DIR)/config.mk
STAGE_INPUTS.2_1_floorplan.odb = $(FLOW_DIR)/config.mk $(wildcard $(FLOW_DIR)/constraints/*.sdc) \
  $(FLOW_DIR)/hooks/post_floorplan.tcl $(FLOW_DIR)/hooks/make_tracks.tcl \
  $(FLOW_DIR)/hooks/fastroute.tcl
STAGE_INPUTS.2_2_floorplan_macro.odb = $(FLOORPLAN_DIR)/macros.tcl $(FLOORPLAN_DIR)/halos.tcl
STAGE_INPUTS.2_3_floorplan_tapcell.odb = $(FLOW_DIR)/hooks/tapcell.tcl
STAGE_INPUTS.2_4_floorplan_pdn.odb = $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/hooks/post_pdn.tcl
STAGE_INPUTS.3_3_place_gp.odb = $(FLOW_DIR)/hooks/scan_chains.tcl $(FLOW_DIR)/scan_stitch.tcl
STAGE_INPUTS.4_1_cts.odb = $(FLOW_DIR)/hooks/post_cts.tcl

define drop_stale
	@for input in $(STAGE_INPUTS.$(1)); do \
	  if [ -e $(RESULTS)/$(1) ] && [ $$input -nt $(RESULTS)/$(1) ]; then \
	    echo "$$input changed: $(1) is built again"; rm -f $(RESULTS)/$(1); break; \
	  fi; \
	done
endef

.PHONY: synth floorplan floorplan-files place cts grt route final eco ci ci-checks cells check sources clean

synth:
	$(call drop_stale,1_2_yosys.v)
	$(ORFS) synth

floorplan-files: synth
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --out $(FLOORPLAN_DIR)

floorplan: floorplan-files
	$(call drop_stale,2_1_floorplan.odb)
	$(call drop_stale,2_2_floorplan_macro.odb)
	$(call drop_stale,2_3_floorplan_tapcell.odb)
	$(call drop_stale,2_4_floorplan_pdn.odb)
	$(ORFS) floorplan

# global placement, resizing and detailed placement, each saved as 3_*.odb
place: floorplan
	$(call drop_stale,3_3_place_gp.odb)
	$(ORFS) place

cts: place
	$(call drop_stale,4_1_cts.odb)
	$(ORFS) cts

# global routing alone, to judge a run before detailed routing
grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# Repair on the routed layout of VARIANT, with the parasitics of each corner, written
# to a variant of its own and finished there as usual.
ECO_VARIANT ?= $(VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/usrx/$(ECO_VARIANT)
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef
ECO_HOLD_MARGIN ?= 0.06
ECO_ORFS = mkdir -p $(WORK_HOME) && cd $(WORK_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  $(filter-out FLOW_VARIANT=%,$(ORFS_VARS)) FLOW_VARIANT=$(ECO_VARIANT)

eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco USRX_ECO_SOURCE=$(RESULTS) \
	  USRX_ECO_SPEF_slow=$(abspath $(ECO_SPEF_SLOW)) USRX_ECO_SPEF_fast=$(abspath $(ECO_SPEF_FAST)) \
	  USRX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -e $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

cells: synth
	$(PYTHON) $(REPO_DIR)/scripts/cell_report.py $(RESULTS)/1_2_yosys.v

check: place
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --config $(FLOW_DIR)/config.mk \
	  --sources $(FLOW_DIR)/usrx.power.toml

sources: floorplan
	cp $(FLOORPLAN_DIR)/usrx.power.toml $(FLOW_DIR)/usrx.power.toml

# A variant of its own, placed without timing, goes through global placement;
# then constraints, supplies, macros and pins are checked.
ci:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile VARIANT=ci CI_VARS="GPL_TIMING_DRIVEN=0" ci-checks

ci-checks: floorplan
	$(call drop_stale,3_3_place_gp.odb)
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CI_DIR)
	status=0; for mode in func shift flow; do \
	  USRX_MODE=$$mode USRX_ODB=$(RESULTS)/3_3_place_gp.odb USRX_CONSTRAINTS=$(FLOW_DIR)/constraints \
	    openroad -no_init -exit -threads 2 $(FLOW_DIR)/ci_check.tcl > $(CI_DIR)/ci_$$mode.log 2>&1 & \
	done; \
	for job in 1 2 3; do wait -n || status=1; done; \
	for mode in func shift flow; do grep '^ci:' $(CI_DIR)/ci_$$mode.log; done; \
	$(PYTHON) $(FLOW_DIR)/ci_logs.py $(LOGS) $(CI_DIR) || status=1; \
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb \
	  --config $(FLOW_DIR)/config.mk --global-placement || status=1; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects \
	  $(WORK_HOME)/floorplan $(CI_DIR)
