PYTHON ?= python3
OPENROAD ?= openroad
MBIST_VARIANT ?= verdict_final
SIGNOFF_RUN ?= build/signoff/usrx
VERIFICATION_DIR ?= build/verification
BENCH_TREE ?=
IR_PICTURE ?=

.PHONY: mbist-fault power-report power-doc latency-table

# MBIST bench run on the final netlist, clean and with a stuck-at cell in each memory;
# BENCH_TREE names a copy of the repository whose bench and cases match an older netlist
mbist-fault:
	$(PYTHON) scripts/mbist_fault.py --variant $(MBIST_VARIANT) --out $(VERIFICATION_DIR) \
	  $(if $(BENCH_TREE),--tree $(BENCH_TREE))

# static drop, tap currents and supply current density at 1.25 times the workload's power
POWER_REPORT = $(OPENROAD) -python -no_init -no_splash -exit scripts/power_report.py $(SIGNOFF_RUN) \
  $(if $(IR_PICTURE),--picture $(IR_PICTURE))

power-report:
	$(POWER_REPORT)

# the same report, writing the supply tables of the integration manual
power-doc:
	$(POWER_REPORT) --doc-out doc/integration_supply.inc

# latency figure of every gate-level run on the final netlist
latency-table:
	$(PYTHON) scripts/latency_table.py $(SIGNOFF_RUN)
