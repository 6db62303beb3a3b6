# Own checks of the targets that sign-off does not measure

FINAL_DIR       ?= build/flow/final
CHECK_NETLIST   ?= $(FINAL_DIR)/darlingtonia.v
CHECK_DATABASE  ?= $(FINAL_DIR)/darlingtonia.odb
CHECK_GDS       ?= $(FINAL_DIR)/darlingtonia.gds
CHECK_IR_DIR    ?= build/signoff/darlingtonia/ir
CHECK_SPEF_DIR  ?= build/signoff/darlingtonia/parasitics
BIST_FAULTY_BANK ?= all
BIST_JOBS       ?= 10
PYTHON          ?= python3
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
OPENROAD_PYTHON  = openroad -exit -no_init -python

CHECK_CHAINS    ?= build/flow/reports/scan_chains.tsv

OWN_CHECKS = check-scan-shift check-scan-final check-final-floorplan check-fourstate \
             check-bist-netlist check-hold-buffers check-current-density check-tm2 check-clock-slew \
             check-antenna

.PHONY: own-checks test-antenna-check $(OWN_CHECKS)

# Keep each simulation's summary for the hand-off
check-scan-shift:
	@mkdir -p build/checks/scan_shift
	$(PYTHON) scripts/scan_shift_sim.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) | tee build/checks/scan_shift/report.txt

check-scan-final:
	$(OPENROAD_PYTHON) scripts/scan_checks.py $(CHECK_DATABASE)

# The 53% target holds the synthesized netlist to the outline; on the routed database the
# utilization with repair, clock-tree and hold buffers is reported only.
check-final-floorplan:
	UTILIZATION_TARGET= $(OPENROAD_PYTHON) scripts/check_floorplan.py $(CHECK_DATABASE)

check-fourstate:
	$(PYTHON) scripts/fourstate_sim.py $(CHECK_NETLIST)

check-bist-netlist:
	@mkdir -p build/checks/bist
	$(PYTHON) scripts/bist_netlist.py $(CHECK_NETLIST) --bank $(BIST_FAULTY_BANK) --jobs $(BIST_JOBS) \
	  | tee build/checks/bist/report.txt

check-hold-buffers:
	$(OPENROAD_PYTHON) scripts/hold_buffers.py $(CHECK_DATABASE)

check-current-density:
	$(OPENROAD_PYTHON) scripts/current_density.py --odb $(CHECK_DATABASE) --ir-dir $(CHECK_IR_DIR)

check-tm2:
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py $(CHECK_GDS)

check-clock-slew:
	DATABASE=$(CHECK_DATABASE) SPEF_DIR=$(CHECK_SPEF_DIR) openroad -exit -no_init scripts/clock_tree_slew.tcl

# The kit's antenna rules with each driver and diode counted only from the metal that joins it,
# on the whole GDS with the macros' own wires and gates (about half an hour)
ANTENNA_THREADS ?= 4
check-antenna:
	$(PYTHON) scripts/antenna_strict.py $(CHECK_GDS) --threads $(ANTENNA_THREADS) --out build/checks/antenna

# The same check on two small layouts: it must pass the good one and fail the bad one
test-antenna-check:
	@mkdir -p build/checks/antenna_case
	$(KLAYOUT_PYTHON) tests/antenna_case.py build/checks/antenna_case
	$(PYTHON) scripts/antenna_strict.py build/checks/antenna_case/good.gds --top antenna_case \
	  --threads 2 --out build/checks/antenna_case/good
	@if $(PYTHON) scripts/antenna_strict.py build/checks/antenna_case/bad.gds --top antenna_case \
	  --threads 2 --out build/checks/antenna_case/bad; then \
	  echo "test-antenna-check: the check passed the bad layout"; exit 1; fi
	@grep -q "^2 gates with" build/checks/antenna_case/bad/report.txt \
	  || { echo "test-antenna-check: the check did not find both gates of the bad layout"; exit 1; }
	@echo "test-antenna-check: passed the good layout and failed both gates of the bad one"

# Run every check, then fail if any of them failed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "[checks] $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "[checks] FAIL:$$failed"; exit 1; fi; \
	echo "[checks] PASS"
