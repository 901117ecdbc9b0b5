SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8
export THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := models/fakeram_256x128.sv models/fakeregfile_128x64.sv
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

help:
	@echo "targets: lint bench bench-four model test-model signoff-fast early check-floorplan ci signoff"

lint:
	verilator --lint-only -Wall --top-module llr rtl/lint.vlt $(RTL_FILES) $(MACRO_MODELS)

# bench runs, as sign-off builds them
$(BUILD)/bench/Vllr_tb: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module llr_tb \
	  --Mdir $(BUILD)/bench/obj $(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) -o ../Vllr_tb >$(BUILD)/bench/build.log 2>&1 \
	  || { tail -30 $(BUILD)/bench/build.log; exit 1; }

bench: $(BUILD)/bench/Vllr_tb
	@fail=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BUILD)/bench/Vllr_tb $$args +period_ns=0.941176 >$(BUILD)/bench/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(BUILD)/bench/$$run.log | tail -1); \
	  printf "%-40s %-12s %6.1f s\n" "$$run" "$$last" "$$(echo "$$end - $$start" | bc)"; \
	  [ "$$last" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/gen_vectors.py --check

signoff-fast:
	signoff run signoff/llr.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/fast

-include flow/flow.mk
-include model/model.mk
-include checks/checks.mk

ci:
	bash .ci/run

# Full sign-off from the sources: the flow to GDS and the hand-off views, the project's own checks, then the
# sign-off tool. Every step runs even when an earlier one fails, and any failure fails the target. The
# four-state and divided-clock reset simulations read the RTL; the other own checks read the final layout.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which the record check compares every later run with.
SIGNOFF_ARGS ?=
SIGNOFF_LAYOUT_CHECKS := check-floorplan check-clocks check-scan-shift check-slvt
SIGNOFF_RTL_CHECKS := check-reset-clocks check-xprop bench-four
signoff: views
	@status=0; \
	for check in $(SIGNOFF_LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECKS_NETLIST=$(FLOW_BUILD)/views/llr.v \
	    CHECKS_SCAN_DB=$(FLOW_BUILD)/final.odb CHECKS_CLOCK_DB=$(FLOW_BUILD)/final.odb \
	    CHECKS_CLOCK_SPEF=$(FLOW_BUILD)/final.spef \
	    || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	for check in $(SIGNOFF_RTL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	signoff run signoff/llr.toml $(SIGNOFF_ARGS) || status=1; \
	exit $$status

.PHONY: help lint bench test-model signoff-fast ci signoff

# layout picture of the placed design for the README
picture: place
	mkdir -p $(BUILD)/picture
	echo "read_db $(FLOW_BUILD)/place.odb; write_def $(BUILD)/picture/place.def" > $(BUILD)/picture/def.tcl
	openroad -exit -no_init $(BUILD)/picture/def.tcl > $(BUILD)/picture/def.log
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/place.def doc/layout_placed.png 900

.PHONY: picture

# Pictures and figures of a finished run are read from FLOW_BUILD and never start the flow, so that a
# run can be drawn after the scripts have moved on. PICTURE_LABEL names the run in the pictures' titles.
PICTURE_LABEL ?= $(notdir $(abspath $(FLOW_BUILD)))

# routed layout, clock trees and global-route usage
pictures:
	$(FLOW_OPENROAD) scripts/picture_data.tcl
	$(PYTHON_EXE) scripts/pictures.py $(FLOW_BUILD) "$(PICTURE_LABEL)" doc

release-figures:
	$(FLOW_OPENROAD) scripts/release_figures.tcl

release-figures-fails:
	@$(call checks_expect_fail,RELEASE_DAMAGE=tests/cases/checks/release_no_cells.tcl $(FLOW_OPENROAD) scripts/release_figures.tcl,FIGURES FAIL: no standard cells)

hold-classes:
	$(FLOW_OPENROAD) scripts/hold_classes.tcl

# the shift-mode hold sessions' cells, at the clock tree and in the ECO
hold-classes-shift:
	HOLD_CLASSES_NAMES=$(FLOW_BUILD)/cts_shift_changes.txt $(FLOW_OPENROAD) scripts/hold_classes.tcl
	HOLD_CLASSES_NAMES=$(FLOW_BUILD)/eco_hold_shift_changes.txt $(FLOW_OPENROAD) scripts/hold_classes.tcl

.PHONY: pictures release-figures release-figures-fails hold-classes hold-classes-shift
