# Darlingtonia-HIST build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

FLOW_BUILD := $(abspath build/flow)
ORFS_WORK  := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(ORFS_WORK)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
PYTHON ?= python3
export FLOW_BUILD

STAMP = $(PYTHON) scripts/content_stamp.py
FLOW_COMMON = flow/common.tcl
settings = $(foreach name,$(1),$(name)="$($(name))")

# Stage rules: each database depends on the content stamp of its input files and the settings
# that it reads, so a stage reruns only when one of them really changed.
define stage
$(FLOW_BUILD)/stamps/$(1).sum: $(2) FORCE
	@$(STAMP) $$@ $(call settings,$(4)) $(2)
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/stamps/$(1).sum
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "[flow] $(1)"
	$(OPENROAD) flow/$(3).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@test -s $$@
endef

.PHONY: FORCE flow-tcl synth floorplan padring macros scan pdn global_place place ci-flow \
        cts test_hold clock_balance global_route route fill final eco skew test_hold_routed gds timing-report \
        check-floorplan check-placed check-scan scan_stitch signoff-early clean-flow \
        route-usage route-margin

# Synthesis
SYNTH_SETTINGS = LIB_FILES SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_AREA \
                 ABC_CLOCK_PERIOD_IN_PS SYNTH_MEMORY_MAX_BITS DONT_USE_CELLS
$(FLOW_BUILD)/stamps/1_synth.sum: $(RTL_FILES) FORCE
	@$(STAMP) $@ $(call settings,$(SYNTH_SETTINGS)) $(RTL_FILES)
SYNTH_NETLIST = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
$(SYNTH_NETLIST): $(FLOW_BUILD)/stamps/1_synth.sum
	@echo "[flow] synthesis of $(words $(RTL_FILES)) files"
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/synth
	$(ORFS) clean_synth > /dev/null
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || (tail -30 $(FLOW_BUILD)/logs/1_synth.log; false)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(FLOW_BUILD)/synth/synth_stat.txt
synth: $(SYNTH_NETLIST)

# Floorplan, pad ring, macros, scan flops and power grid
$(eval $(call stage,2_1_floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),floorplan,\
  ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS ADDITIONAL_FAST_LIBS SRAM_MACRO REMOVE_ABC_BUFFERS CORE_WIDTH \
  PAD_RING_DEPTH UTILIZATION_TARGET MACRO_CHANNEL MACRO_STRIP_GAP))
$(eval $(call stage,2_2_padring,$(FLOW_BUILD)/2_1_floorplan.odb flow/padring.tcl $(FLOW_COMMON),padring))
$(eval $(call stage,2_3_macros,$(FLOW_BUILD)/2_2_padring.odb flow/macros.tcl $(FLOW_COMMON),macros,\
  MACRO_CHANNEL MACRO_GAP MACRO_STRIP_GAP MACRO_WEST_OFFSET MACRO_HALO))
$(eval $(call stage,2_4_scan,$(FLOW_BUILD)/2_3_macros.odb flow/scan.tcl $(FLOW_COMMON),scan))
$(eval $(call stage,2_5_pdn,$(FLOW_BUILD)/2_4_scan.odb flow/pdn.tcl $(FLOW_COMMON),pdn,SRAM_MACRO))
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
padring:   $(FLOW_BUILD)/2_2_padring.odb
macros:    $(FLOW_BUILD)/2_3_macros.odb
scan:      $(FLOW_BUILD)/2_4_scan.odb
pdn:       $(FLOW_BUILD)/2_5_pdn.odb

# Placement
$(eval $(call stage,3_1_global_place,$(FLOW_BUILD)/2_5_pdn.odb flow/global_place.tcl $(FLOW_COMMON) \
  $(SDC_FILE),global_place,PLACE_DENSITY DONT_USE_CELLS))
$(eval $(call stage,3_1b_scan_stitch,$(FLOW_BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),scan_stitch))
$(eval $(call stage,3_2_detail_place,$(FLOW_BUILD)/3_1b_scan_stitch.odb flow/detail_place.tcl \
  $(FLOW_COMMON) $(SDC_FILE),detail_place,SETUP_SLACK_MARGIN DONT_USE_CELLS))
global_place: $(FLOW_BUILD)/3_1_global_place.odb
scan_stitch:  $(FLOW_BUILD)/3_1b_scan_stitch.odb
place:        $(FLOW_BUILD)/3_2_detail_place.odb

# Clock trees, routing, fill and the final views
export CTS_BUF_DISTANCE     = 250
export CTS_CLUSTER_DIAMETER = 50
export HOLD_SLACK_MARGIN    = 0.1
export ROUTE_SETUP_MARGIN   = 0.3
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2
# Detailed routing may take 8 threads while nothing else heavy runs
export DETAIL_ROUTE_THREADS ?= 8
TIMING_COMMON = $(FLOW_COMMON) flow/scenes.tcl $(SDC_FILE)
$(eval $(call stage,4_1_cts,$(FLOW_BUILD)/3_2_detail_place.odb flow/4_1_cts.tcl \
  $(TIMING_COMMON),4_1_cts,CTS_BUF_DISTANCE CTS_CLUSTER_DIAMETER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS))
$(eval $(call stage,4_2_test_hold,$(FLOW_BUILD)/4_1_cts.odb flow/4_2_test_hold.tcl \
  $(TIMING_COMMON),4_2_test_hold,ROUTE_SETUP_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS))
$(eval $(call stage,5_0_clock_balance,$(FLOW_BUILD)/4_2_test_hold.odb flow/5_0_clock_balance.tcl flow/macro_diodes.tcl \
  $(TIMING_COMMON),5_0_clock_balance,DONT_USE_CELLS))
$(eval $(call stage,5_1_global_route,$(FLOW_BUILD)/5_0_clock_balance.odb flow/5_1_global_route.tcl flow/macro_diodes.tcl \
  $(TIMING_COMMON),5_1_global_route,ROUTE_SETUP_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS))
$(eval $(call stage,5_2_detail_route,$(FLOW_BUILD)/5_1_global_route.odb flow/5_2_detail_route.tcl \
  $(FLOW_COMMON),5_2_detail_route))
$(eval $(call stage,5_3_fill,$(FLOW_BUILD)/5_2_detail_route.odb flow/5_3_fill.tcl $(FLOW_COMMON),5_3_fill,FILL_CELLS))
$(eval $(call stage,6_final,$(FLOW_BUILD)/5_3_fill.odb flow/6_final.tcl $(TIMING_COMMON),6_final,FILL_CELLS))
$(eval $(call stage,7_eco,$(FLOW_BUILD)/6_final.odb flow/7_eco.tcl flow/eco.tcl flow/macro_diodes.tcl $(TIMING_COMMON),7_eco,\
  HOLD_SLACK_MARGIN FILL_CELLS))
$(eval $(call stage,7_1_useful_skew,$(FLOW_BUILD)/7_eco.odb flow/7_1_useful_skew.tcl flow/eco.tcl flow/macro_diodes.tcl flow/corner_parasitics.tcl \
  $(TIMING_COMMON),7_1_useful_skew,FILL_CELLS))
$(eval $(call stage,7_2_test_hold,$(FLOW_BUILD)/7_1_useful_skew.odb flow/7_2_test_hold.tcl flow/eco.tcl flow/macro_diodes.tcl flow/corner_parasitics.tcl \
  $(TIMING_COMMON),7_2_test_hold,FILL_CELLS))
cts:          $(FLOW_BUILD)/4_1_cts.odb
test_hold:    $(FLOW_BUILD)/4_2_test_hold.odb
clock_balance: $(FLOW_BUILD)/5_0_clock_balance.odb
global_route: $(FLOW_BUILD)/5_1_global_route.odb
route:        $(FLOW_BUILD)/5_2_detail_route.odb
fill:         $(FLOW_BUILD)/5_3_fill.odb
final:        $(FLOW_BUILD)/6_final.odb
eco:          $(FLOW_BUILD)/7_eco.odb
skew:         $(FLOW_BUILD)/7_1_useful_skew.odb
test_hold_routed: $(FLOW_BUILD)/7_2_test_hold.odb

# GDS
# The final DEF is streamed with the kit's cell, pad, bond-pad and SRAM layouts, and the kit's
# seal ring and fill and our own metal, Activ and GatPoly fill are added in the top cell.
FINAL_DIR    := $(FLOW_BUILD)/final
FINAL_GDS    := $(FINAL_DIR)/$(DESIGN_NAME).gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS  := $(KIT_KLAYOUT)/tech/scripts
KIT_KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
STREAM_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
# The SRAM's LEF names bit-cell kit cells that its GDS leaves empty
SRAM_EMPTY_CELLS = RM_IHPSG13_2P_BITKIT_16x2_.*
$(FINAL_GDS): $(FLOW_BUILD)/7_2_test_hold.odb scripts/gds_pins.py scripts/metal_fill.py scripts/activ_fill.py
	@echo "[flow] GDS"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --reference-dir $(FINAL_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL_DIR)/$(DESIGN_NAME).def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$(FINAL_DIR)/streamed.gds \
	  -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds_stream.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_gds_stream.log; exit 1; }
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(FINAL_DIR)/streamed.gds \
	  -rd output=$(FINAL_DIR)/sealed.gds $$($(PYTHON) scripts/gds_pins.py --die-size $(FINAL_DIR)/$(DESIGN_NAME).def) \
	  > $(FLOW_BUILD)/logs/6_gds_sealring.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_gds_sealring.log; exit 1; }
	$(KIT_KLAYOUT_RUN) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FINAL_DIR)/filled.gds -rd no_activ \
	  $(FINAL_DIR)/sealed.gds > $(FLOW_BUILD)/logs/6_gds_filler.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_gds_filler.log; exit 1; }
	$(PYTHON_EXE) scripts/metal_fill.py --top $(DESIGN_NAME) --threads $(NUM_CORES) $(FINAL_DIR)/filled.gds \
	  $(FINAL_DIR)/metal_filled.gds > $(FLOW_BUILD)/logs/6_gds_metal_fill.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_gds_metal_fill.log; exit 1; }
	$(PYTHON_EXE) scripts/activ_fill.py --top $(DESIGN_NAME) $(FINAL_DIR)/metal_filled.gds $(FINAL_DIR)/activ_filled.gds \
	  > $(FLOW_BUILD)/logs/6_gds_activ_fill.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_gds_activ_fill.log; exit 1; }
	$(PYTHON_EXE) scripts/gds_pins.py $(FINAL_DIR)/activ_filled.gds $@
gds: $(FINAL_GDS)

# Hand-off views
# make signoff runs first: the views come from its database, and the BIST and scan reports
# from its own checks.
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_VIEWS = $(DESIGN_NAME).gds $(DESIGN_NAME).v $(foreach mode,$(MODES),$(DESIGN_NAME).$(mode).sdc) \
  $(foreach corner,slow fast,$(DESIGN_NAME).$(corner).spef $(DESIGN_NAME).$(corner).lib) $(DESIGN_NAME).lef \
  pinout.csv bist_report.txt scan_shift_report.txt
.PHONY: handoff
handoff: $(FINAL_GDS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/logs
	@echo "[handoff] layout, netlist and simulation reports"
	cp $(FINAL_GDS) $(FINAL_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/
	cp build/checks/bist/report.txt $(HANDOFF_DIR)/bist_report.txt
	cp build/checks/scan_shift/report.txt $(HANDOFF_DIR)/scan_shift_report.txt

	@# Write each corner and each mode in a session of its own, so that no view mixes them
	@for corner in slow fast; do \
	  echo "[handoff] $$corner corner"; \
	  CORNER=$$corner SIGNOFF_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics $(OPENROAD) flow/handoff.tcl > $(FLOW_BUILD)/logs/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/handoff_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	  echo "[handoff] $$mode constraints"; \
	  SIGNOFF_MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl > $(FLOW_BUILD)/logs/handoff_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/handoff_$$mode.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory pinout

	@# Fail on a missing or empty view
	@missing=""; \
	for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || missing="$$missing $$view"; \
	done; \
	if [ -n "$$missing" ]; then echo "[handoff] FAIL: missing or empty:$$missing"; exit 1; fi
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)
	@echo "[handoff] PASS: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# Pinout for the board from the final database, held to doc/pinout.rst
.PHONY: pinout
pinout:
	@mkdir -p $(FLOW_BUILD)/handoff
	openroad -exit -no_init -python scripts/pinout.py $(FINAL_DIR)/$(DESIGN_NAME).odb \
	  --csv $(FLOW_BUILD)/handoff/pinout.csv --check doc/pinout.rst

# Timing of every mode at both corners, one session each (make timing-report STAGE=4_1_cts)
STAGE ?= 7_2_test_hold
PARASITICS ?= placement
timing-report:
	@mkdir -p $(FLOW_BUILD)/logs
	@for mode in $(MODES); do for corner in slow fast; do \
	  echo "$$mode $$corner"; done; done | xargs -P 4 -L 1 bash -c \
	  'DATABASE=$(or $(DATABASE),$(FLOW_BUILD)/$(STAGE).odb) SIGNOFF_MODE=$$0 CORNER=$$1 PARASITICS=$(PARASITICS) \
	   $(OPENROAD) scripts/mode_timing.tcl > $(FLOW_BUILD)/logs/timing_$(STAGE)_$$0_$$1.log 2>&1 \
	   || { tail -5 $(FLOW_BUILD)/logs/timing_$(STAGE)_$$0_$$1.log; exit 1; }; \
	   grep "mode_timing:" $(FLOW_BUILD)/logs/timing_$(STAGE)_$$0_$$1.log'

# Checks
FLOORPLAN_DB ?= $(FLOW_BUILD)/3_1_global_place.odb
check-floorplan:
	openroad -exit -no_init -threads $(NUM_CORES) -python scripts/check_floorplan.py $(FLOORPLAN_DB)

MODES = func scan_shift scan_capture bist
check-placed:
	@mkdir -p $(FLOW_BUILD)/logs
	@for mode in $(MODES); do \
	  DATABASE=$(FLOORPLAN_DB) SIGNOFF_MODE=$$mode $(OPENROAD) scripts/check_placed.tcl \
	    > $(FLOW_BUILD)/logs/check_placed_$$mode.log 2>&1 || { grep -v "ODB-0227\|PDN-0001" $(FLOW_BUILD)/logs/check_placed_$$mode.log | tail -40; exit 1; }; \
	  grep "check_placed\|  ok\|  FAIL" $(FLOW_BUILD)/logs/check_placed_$$mode.log; \
	done

check-scan: $(FLOW_BUILD)/3_2_detail_place.odb
	$(OPENROAD) -python scripts/scan_checks.py $<

signoff-early:
	signoff run signoff/darlingtonia.toml --early $(FLOORPLAN_DB)

ci-flow:
	bash scripts/ci_flow.sh

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/synth $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# Global-route usage in the channels, the gap and their mouths
route-usage: $(FLOW_BUILD)/5_1_global_route.odb
	DATABASE=$< REPORT=$(FLOW_BUILD)/reports/route_usage.rpt $(OPENROAD) scripts/route_usage.tcl

# Routing margin: both global-route stages again with one track less on every layer, which
# must still end without overflow
MARGIN_BUILD := $(abspath build/route_margin)
route-margin: $(FLOW_BUILD)/4_2_test_hold.odb
	@rm -rf $(MARGIN_BUILD)
	@mkdir -p $(MARGIN_BUILD)/logs $(MARGIN_BUILD)/reports
	cp $< $(MARGIN_BUILD)/
	@for stage in 5_0_clock_balance 5_1_global_route; do \
	  echo "[route-margin] $$stage"; \
	  FLOW_BUILD=$(MARGIN_BUILD) ROUTE_MARGIN=1 $(OPENROAD) flow/$$stage.tcl > $(MARGIN_BUILD)/logs/$$stage.log 2>&1 \
	    || { tail -20 $(MARGIN_BUILD)/logs/$$stage.log; echo "route-margin: FAIL in $$stage"; exit 1; }; \
	done
	DATABASE=$(MARGIN_BUILD)/5_1_global_route.odb REPORT=$(MARGIN_BUILD)/reports/route_usage.rpt \
	  $(OPENROAD) scripts/route_usage.tcl
	@grep -A8 "Final congestion report" $(MARGIN_BUILD)/logs/5_0_clock_balance.log
	@echo "route-margin: PASS, no overflow with one track less on every layer"

# Run a Tcl script in the flow's environment (make flow-tcl TCL=path)
flow-tcl:
	$(OPENROAD) $(TCL)

# Own checks of targets that sign-off does not measure
include scripts/checks.mk

# Full sign-off: rebuild to GDS, run the sign-off command on the layout, then the own checks.
# Both parts always run, and the target fails if either failed.
SIGNOFF_OUT = build/signoff/darlingtonia
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(FINAL_GDS)
	@status=0; \
	signoff run signoff/darlingtonia.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_IR_DIR=$(SIGNOFF_OUT)/ir CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  || status=1; \
	exit $$status

# Continuous integration: model tests, sign-off of the sources, the flow through global placement
SIGNOFF_CI_OUT = build/signoff/ci
.PHONY: test test-model test-signoff test-internal
test: test-model test-antenna-check test-signoff test-internal ci-flow

test-model:
	$(PYTHON) -m pytest -q tests/model tests/docs
	$(PYTHON) model/gen_ln_table.py --check
	$(PYTHON) tests/gen_cases.py --check

# The bench again, with checks bound into the RTL that no pin shows
test-internal:
	$(PYTHON) scripts/bench_internal.py

test-signoff:
	signoff run signoff/darlingtonia.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT)
