# rotuman-tbc build and test targets; `make ci` is the CI entry point
SHELL := /bin/bash
BUILD ?= build
SEED ?= 1
JOBS ?= 6
STAGE := python3 flow/run_stage.py
RTL_FILES := $(shell cat flow/rtl.f)
SIM_MODELS := $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)
LINT_WAIVERS := -Wno-PROCASSINIT -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD -Irtl/output

.PHONY: ci lint pins flowcheck routed-test model-gate sim-gate sim-quick sim-host faults synth pack model pnr clean coverage

ci:
	$(MAKE) -j$(JOBS) --output-sync=target lint pins flowcheck routed-test model-gate pack sim-gate fourstate faults

# Lint of the whole RTL against the project's primitive models
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall $(LINT_WAIVERS) --timing --top-module tbc_top \
	  $(SIM_MODELS) $(RTL_FILES)
	@echo "lint: 1 passed, 0 failed"

# Pin and bank check, with its planted faults
pins:
	python3 scripts/check_pins.py
	bash scripts/test_check_pins.sh

# Device, package, speed grade and waivers in the flow itself, and the listed-miss gate's planted runs
flowcheck:
	python3 flow/check_flow.py
	bash scripts/test_known_misses.sh

# Whole-design synthesis and per-unit budget
synth: $(BUILD)/synth/.stamp
$(BUILD)/synth/.stamp: FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $@ --inputs flow/rtl.f flow/synth.ys flow/ecp5_blackboxes.sv $(RTL_FILES) -- \
	  bash -c "yosys -q -l $(BUILD)/synth/yosys.log flow/synth.ys"
	python3 flow/unit_budget.py $(BUILD)/synth/stat.json --report $(BUILD)/synth/unit_budget.txt
	python3 scripts/check_pins.py --ports $(BUILD)/synth/tbc_top.json

# Packer run for the device, no placement
pack: synth
	mkdir -p $(BUILD)/pack
	$(STAGE) --stamp $(BUILD)/pack/.stamp --inputs $(BUILD)/synth/tbc_top.json constraints/tbc_top.lpf -- \
	  bash -c "nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/synth/tbc_top.json \
	    --lpf constraints/tbc_top.lpf --pack-only --log $(BUILD)/pack/nextpnr.log > /dev/null"
	python3 flow/check_globals.py $(BUILD)/pack/nextpnr.log $(BUILD)/synth/tbc_top.json

# Top-level testbench (tb/tb.mk): the CI case list, judged against the listed misses
include tb/tb.mk
include flow/netlist.mk

sim-gate: tb-build
	python3 tb/run_cases.py --binary $(TB_DIR)/ci/Vtb --list tests/cases/tb/ci.list \
	  --logs $(TB_DIR)/logs --jobs $(TB_JOBS) --seed $(TB_SEED) > $(TB_DIR)/run.txt; \
	  cat $(TB_DIR)/run.txt
	python3 scripts/known_misses.py tb $(TB_DIR)/run.txt

# Line coverage of the RTL over the CI case list (outside CI): one coverage file per case,
# merged, and judged against the 90 % of the requirements
COVERAGE_RUNS := $(BUILD)/coverage
coverage: tb-coverage
	rm -rf $(COVERAGE_RUNS) && mkdir -p $(COVERAGE_RUNS)
	grep -v '^#' tests/cases/tb/ci.list | awk 'NF {print $$1}' > $(COVERAGE_RUNS)/cases.txt
	xargs -P $(TB_JOBS) -I{} sh -c '$(TB_DIR)/coverage/Vtb +case={} +seed=$(TB_SEED) \
	  +verilator+coverage+file+$(COVERAGE_RUNS)/{}.dat > $(COVERAGE_RUNS)/{}.log 2>&1' < $(COVERAGE_RUNS)/cases.txt
	for name in $$(cat $(COVERAGE_RUNS)/cases.txt); do \
	  test -s $(COVERAGE_RUNS)/$$name.dat || { echo "coverage: no coverage file from $$name"; exit 1; }; done
	verilator_coverage --write $(COVERAGE_RUNS)/merged.dat $(COVERAGE_RUNS)/*.dat
	python3 scripts/coverage_summary.py $(COVERAGE_RUNS)/merged.dat

# Steady case alone, the check that planted RTL faults must fail; a fault row can name other cases
QUICK_CASES ?= steady
sim-quick: tb-build
	python3 tb/run_cases.py --binary $(TB_DIR)/ci/Vtb --list tests/cases/tb/ci.list \
	  --logs $(TB_DIR)/logs-quick --jobs 1 --seed $(TB_SEED) $(QUICK_CASES)

# Lint and the register case, the check that planted host-block faults must fail
sim-host: lint tb-build
	python3 tb/run_cases.py --binary $(TB_DIR)/ci/Vtb --list tests/cases/tb/ci.list \
	  --logs $(TB_DIR)/logs-host --jobs 1 --seed $(TB_SEED) registers

# Planted faults: every row of tests/cases/faults.tsv must be caught
faults:
	FAULT_DIR=$(CURDIR)/$(BUILD)/faults python3 scripts/faults.py run --jobs 5

# Reference model unit tests (tests/model/tests.mk), judged against the listed misses
include tests/model/tests.mk

model-gate: $(MODEL_TEST_BINARY)
	-$(MODEL_TEST_BINARY) --driver $(MODEL_TEST_MODEL)/model_driver --work $(MODEL_TEST_BUILD) \
	  > $(MODEL_TEST_BUILD)/run.txt 2>&1
	cat $(MODEL_TEST_BUILD)/run.txt
	python3 scripts/known_misses.py model $(MODEL_TEST_BUILD)/run.txt

# Checks of the routed-design scripts on planted bad runs
routed-test:
	bash scripts/test_routed_checks.sh

# Protocol models, outside CI
model:
	bash scripts/run_models.sh

# Full-size place and route on one seed
pnr: synth
	bash flow/pnr.sh $(SEED)

clean:
	rm -rf $(BUILD)/*

FORCE:
