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
OBJECTS = $(WORK_HOME)/objects/ihp-sg13g2/usrx/$(VARIANT)
FLOORPLAN_DIR = $(WORK_HOME)/floorplan/$(VARIANT)
CI_DIR = $(WORK_HOME)/ci
LIMITS ?= $(REPO_DIR)/signoff/usrx.limits.toml

# the platform list without sg13g2_slgcp_1, which the RTL instantiates as its clock gate
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS_VARS = DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(VARIANT) \
            WORK_HOME=$(WORK_HOME) FLOORPLAN_DIR=$(FLOORPLAN_DIR) NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(DONT_USE)" $(CI_VARS)
ifdef RTL_FILES
ORFS_VARS += RTL_FILES="$(RTL_FILES)"
endif
ORFS = mkdir -p $(WORK_HOME) && cd $(WORK_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_VARS)

# ORFS results up to each target
STAGES.synth = 1_2_yosys.v 1_synth.odb
STAGES.floorplan = $(STAGES.synth) 2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
  2_4_floorplan_pdn.odb
STAGES.global_place = $(STAGES.floorplan) 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb
STAGES.place = $(STAGES.global_place) 3_4_place_resized.odb 3_5_place_dp.odb
STAGES.cts = $(STAGES.place) 4_1_cts.odb
STAGES.grt = $(STAGES.cts) 5_1_grt.odb
STAGES.route = $(STAGES.grt) 5_2_route.odb 5_3_fillcell.odb
STAGES.final = $(STAGES.route) 6_1_fill.odb

# What each stage reads besides config.mk and the result before it: the ORFS
# variables whose files config.mk names, and files that the hooks source. Since
# each stage's checksums include those of the stage before, a file listed here
# counts for every later stage too, such as the wire RC that every OpenROAD
# step loads.
STAGE_VARIABLES.1_2_yosys.v = VERILOG_FILES
STAGE_VARIABLES.1_synth.odb = SDC_FILE PRE_SYNTH_TCL POST_SYNTH_TCL LAYER_PARASITICS_FILE
STAGE_FILES.1_synth.odb = $(wildcard $(FLOW_DIR)/constraints/*.sdc)
STAGE_VARIABLES.2_1_floorplan.odb = IO_CONSTRAINTS PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL MAKE_TRACKS \
  FASTROUTE_TCL FOOTPRINT_TCL
STAGE_FILES.2_1_floorplan.odb = $(FLOORPLAN_DIR)/usrx.mk
STAGE_VARIABLES.2_2_floorplan_macro.odb = MACRO_PLACEMENT_TCL PRE_MACRO_PLACE_TCL POST_MACRO_PLACE_TCL
STAGE_VARIABLES.2_3_floorplan_tapcell.odb = TAPCELL_TCL
STAGE_VARIABLES.2_4_floorplan_pdn.odb = PDN_TCL PRE_PDN_TCL POST_PDN_TCL
STAGE_VARIABLES.3_1_place_gp_skip_io.odb = PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL
STAGE_VARIABLES.3_2_place_iop.odb = IO_CONSTRAINTS PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL
STAGE_VARIABLES.3_3_place_gp.odb = PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL
STAGE_FILES.3_3_place_gp.odb = $(FLOW_DIR)/scan_stitch.tcl
STAGE_VARIABLES.3_4_place_resized.odb = PRE_RESIZE_TCL POST_RESIZE_TCL
STAGE_VARIABLES.3_5_place_dp.odb = PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL
STAGE_VARIABLES.4_1_cts.odb = PRE_CTS_TCL POST_CTS_TCL
STAGE_FILES.4_1_cts.odb = $(wildcard $(FLOW_DIR)/constraints/*.sdc) $(FLOW_DIR)/clock_tree.tcl
STAGE_VARIABLES.5_1_grt.odb = FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL
STAGE_VARIABLES.5_2_route.odb = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL
STAGE_VARIABLES.5_3_fillcell.odb = PRE_FILLCELL_TCL POST_FILLCELL_TCL
STAGE_VARIABLES.6_1_fill.odb = PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL FILL_CONFIG \
  PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL

# Synthesis starts again from the RTL, and its clock period comes from config.mk.
STAGE_DROP.1_2_yosys.v = 1_1_yosys_canonicalize.rtlil 1_2_yosys.sdc clock_period.txt

# files that config.mk names, as VARIABLE=file, read once
CONFIG_FILES = $(eval CONFIG_FILES := $(shell $(MAKE) --no-print-directory -s -f $(FLOW_DIR)/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(VARIANT) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
  --eval='usrx-files: ; @echo $(foreach name,$(sort $(foreach stage,$(STAGES.final),$(STAGE_VARIABLES.$(stage)))),$$(addprefix $(name)=,$$($(name))))' \
  usrx-files))$(CONFIG_FILES)
config_files = $(patsubst $(1)=%,%,$(filter $(1)=%,$(CONFIG_FILES)))

comma := ,
empty :=
space := $(empty) $(empty)
stage_inputs = $(sort $(FLOW_DIR)/config.mk $(STAGE_FILES.$(1)) \
  $(foreach name,$(STAGE_VARIABLES.$(1)),$(call config_files,$(name))))
stage_specs = $(foreach stage,$(STAGES.$(1)),'$(stage) $(or $(subst $(space),$(comma),$(STAGE_DROP.$(stage))),-) $(strip $(call stage_inputs,$(stage)))')
SETTINGS = $(strip dont_use $(DONT_USE) ci $(CI_VARS))

STAGES_SH = $(OBJECTS)/stages.sh
define STAGES_SCRIPT
# written by flow/Makefile
# stages.sh check|record RESULTS SETTINGS SPEC..., each SPEC "result extra input...",
# in flow order, with the extra files that go with the result comma-separated or -
set -euo pipefail
action=$1 results=$2 settings=$3
shift 3
stamp=$results/.stages

# the checksums of a stage: the settings, the result before it with its own
# checksums, so that a change reaches every later stage, and the stage's inputs
record() {
  local previous=$1
  shift
  echo "settings $settings"
  if [ "$previous" != - ]; then
    echo "$(md5sum < "$results/$previous" | cut -c1-32)  $previous"
    echo "$(md5sum < "$results/$previous.md5" | cut -c1-32)  $previous.md5"
  fi
  md5sum "$@" | sed -e "s|  $FLOORPLAN_DIR/|  floorplan/|" -e "s|  $REPO_DIR/|  |"
}

if [ "$action" = check ]; then
  mkdir -p "$results"
  touch "$stamp"
  previous=-
  stale=
  for spec in "$@"; do
    read -r stage extra inputs <<< "$spec"
    result=$results/$stage
    if [ -z "$stale" ] && [ -e "$result" ]; then
      record "$previous" $inputs > "$result.new"
      if cmp -s "$result.md5" "$result.new"; then
        rm "$result.new"
        previous=$stage
        continue
      fi
      if [ -e "$result.md5" ]; then
        echo "$stage is built again, since these changed:"
        diff "$result.md5" "$result.new" | sed -n -e 's/^> [0-9a-f]\{32\}  /  /p' -e 's/^> /  /p' || true
      else
        echo "$stage is built again, since it has no checksums"
      fi
    fi
    stale=1
    rm -f "$result" "$result.md5" "$result.new"
    if [ "$extra" != - ]; then
      for file in ${extra//,/ }; do
        rm -f "$results/$file"
      done
    fi
    previous=$stage
  done

  # ORFS compares dates: every result kept gets one date, later than any input
  find "$results" -maxdepth 1 -type f ! -name '*.md5' -exec touch -r "$stamp" {} +
  if [ -e "$LOGS/6_report.log" ]; then
    touch -r "$stamp" "$LOGS/6_report.log"
  fi
else
  previous=-
  for spec in "$@"; do
    read -r stage extra inputs <<< "$spec"
    result=$results/$stage
    if [ -e "$result" ] && [ "$result" -nt "$stamp" ]; then
      record "$previous" $inputs > "$result.md5"
    fi
    previous=$stage
  done
fi
endef

# Each stage is rebuilt when the content of its inputs changed, whatever their dates.
# The checksums of what a result was built from are kept beside it; a stage whose
# checksums differ is removed with every stage after it, and the results left are
# dated after their inputs. ORFS then rebuilds exactly the removed stages. The
# checksums are written after ORFS also when it fails, for the stages it finished.
# ORFS copies the flow SDC at synthesis; the copy is refreshed here, so that a changed
# SDC reaches the floorplan without a new synthesis.
STAGES_RUN = REPO_DIR=$(REPO_DIR) FLOORPLAN_DIR=$(FLOORPLAN_DIR) LOGS=$(LOGS) bash $(STAGES_SH)
define orfs_stages
	@if [ -e $(RESULTS)/1_2_yosys.sdc ] && ! cmp -s $(call config_files,SDC_FILE) $(RESULTS)/1_2_yosys.sdc; then \
	  echo "$(call config_files,SDC_FILE) changed: copied to 1_2_yosys.sdc"; \
	  cp $(call config_files,SDC_FILE) $(RESULTS)/1_2_yosys.sdc; \
	fi
	@$(STAGES_RUN) check $(RESULTS) '$(SETTINGS)' $(call stage_specs,$(1))
	@echo '$(ORFS) $(2)'; status=0; $(ORFS) $(2) || status=$$?; \
	$(STAGES_RUN) record $(RESULTS) '$(SETTINGS)' $(call stage_specs,$(1)) || status=1; \
	exit $$status
endef

.PHONY: synth floorplan floorplan-files place cts grt route final eco ci ci-checks cells check clean FORCE

$(OBJECTS):
	mkdir -p $@

# written afresh on every run
$(STAGES_SH): FORCE | $(OBJECTS)
	$(file >$@,$(value STAGES_SCRIPT))

synth: $(STAGES_SH)
	$(call orfs_stages,synth,synth)

floorplan-files: synth
	$(PYTHON) $(FLOW_DIR)/floorplan.py --netlist $(RESULTS)/1_2_yosys.v --out $(FLOORPLAN_DIR) --limits $(LIMITS)

floorplan: floorplan-files
	$(call orfs_stages,floorplan,floorplan)

# global placement, resizing and detailed placement, each saved as 3_*.odb
place: floorplan
	$(call orfs_stages,place,place)

cts: place
	$(call orfs_stages,cts,cts)

# global routing alone, to judge a run before detailed routing
grt: cts
	$(call orfs_stages,grt,$(RESULTS)/5_1_grt.odb)

route: cts
	$(call orfs_stages,route,route)

final: route
	$(call orfs_stages,final,finish)

# Repair on the routed layout of VARIANT, with the parasitics of each corner, written
# to a variant of its own and finished there as usual.
ECO_VARIANT ?= $(VARIANT)_eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/usrx/$(ECO_VARIANT)
ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef
ECO_HOLD_MARGIN ?= 0.06
ECO_SETUP_MARGIN ?= 0.1
ECO_SCRIPT ?= eco.tcl
ECO_ORFS = mkdir -p $(WORK_HOME) && cd $(WORK_HOME) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  $(filter-out FLOW_VARIANT=%,$(ORFS_VARS)) FLOW_VARIANT=$(ECO_VARIANT)

# The round is kept while the checksums of its inputs are those it was built from:
# the layout before it, both parasitics files, this script and the flow's files.
# The closing stage also counts its setup margin and the shared ECO file it sources.
ECO_CLOSING = $(filter eco_close.tcl,$(ECO_SCRIPT))
ECO_SETTINGS = $(strip hold_margin $(ECO_HOLD_MARGIN) threads $(NUM_CORES) dont_use $(DONT_USE) \
  $(if $(ECO_CLOSING),setup_margin $(ECO_SETUP_MARGIN)))
ECO_INPUTS = $(RESULTS)/6_final.odb $(abspath $(ECO_SPEF_SLOW)) $(abspath $(ECO_SPEF_FAST)) $(FLOW_DIR)/$(ECO_SCRIPT) \
  $(if $(ECO_CLOSING),$(FLOW_DIR)/eco_common.tcl) \
  $(sort $(foreach stage,$(STAGES.final),$(call stage_inputs,$(stage))))

eco:
	mkdir -p $(ECO_RESULTS)
	{ echo "settings $(ECO_SETTINGS)"; md5sum $(ECO_INPUTS) | sed -e "s|  $(WORK_HOME)/|  build/flow/|" -e "s|  $(REPO_DIR)/|  |"; } \
	  > $(ECO_RESULTS)/eco.md5.new
	if [ -e $(ECO_RESULTS)/6_final.gds ] && cmp -s $(ECO_RESULTS)/eco.md5 $(ECO_RESULTS)/eco.md5.new; then \
	  echo "$(ECO_VARIANT) is kept, since its inputs are unchanged"; \
	  rm $(ECO_RESULTS)/eco.md5.new; \
	else \
	  rm -f $(ECO_RESULTS)/eco.md5 $(ECO_RESULTS)/6_* && \
	  cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/ && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco USRX_ECO_SOURCE=$(RESULTS) \
	    USRX_ECO_SPEF_slow=$(abspath $(ECO_SPEF_SLOW)) USRX_ECO_SPEF_fast=$(abspath $(ECO_SPEF_FAST)) \
	    USRX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) USRX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) && \
	  test -e $(ECO_RESULTS)/6_1_fill.odb && \
	  $(ECO_ORFS) do-6_report do-gds && \
	  mv $(ECO_RESULTS)/eco.md5.new $(ECO_RESULTS)/eco.md5; \
	fi

cells: synth
	$(PYTHON) $(REPO_DIR)/scripts/cell_report.py $(RESULTS)/1_2_yosys.v

check: place
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --config $(FLOW_DIR)/config.mk \
	  --limits $(LIMITS)

# A variant of its own, placed without timing, goes through global placement;
# then constraints, supplies, macros and pins are checked.
ci:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile VARIANT=ci CI_VARS="GPL_TIMING_DRIVEN=0" ci-checks

ci-checks: floorplan
	$(call orfs_stages,global_place,$(RESULTS)/3_3_place_gp.odb)
	mkdir -p $(CI_DIR)
	status=0; for mode in func shift flow; do \
	  USRX_MODE=$$mode USRX_ODB=$(RESULTS)/3_3_place_gp.odb USRX_CONSTRAINTS=$(FLOW_DIR)/constraints \
	    openroad -no_init -exit -threads 2 $(FLOW_DIR)/ci_check.tcl > $(CI_DIR)/ci_$$mode.log 2>&1 & \
	done; \
	for job in 1 2 3; do wait -n || status=1; done; \
	for mode in func shift flow; do grep '^ci:' $(CI_DIR)/ci_$$mode.log; done; \
	$(PYTHON) $(FLOW_DIR)/ci_logs.py $(LOGS) $(CI_DIR) || status=1; \
	$(PYTHON) $(REPO_DIR)/scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb \
	  --config $(FLOW_DIR)/config.mk --limits $(LIMITS) --pending $(REPO_DIR)/signoff/pending \
	  --global-placement || status=1; \
	exit $$status

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects \
	  $(WORK_HOME)/floorplan $(CI_DIR)
