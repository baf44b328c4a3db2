# Biberach-RSM build

SHELL := /bin/bash
JOBS ?= 4
.DEFAULT_GOAL := all

include flow/flow.mk

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_DIR := build/sim
PERIOD_NS := 1.017253

.PHONY: all cases sim test lint clean xcheck base_floorplan signoff power_sources final_src final_sim

# Base floorplan for the final revision: die, pins, macros and power grid, as a database and as a DEF
base_floorplan: $(BUILD)/pdn.odb
	cp $(BUILD)/pdn.odb $(BUILD)/base_floorplan.odb
	python3 scripts/base_floorplan_def.py $(BUILD)/floorplan.def $(BUILD)/base_floorplan.def

# Feed points of the IR analysis, generated from the placed DEF
power_sources: $(BUILD)/placed.odb
	python3 scripts/feed_points.py $(BUILD)/placed.def signoff/rsm_power.toml

# Every stage of both revisions from a clean checkout to GDS, then the sign-off command, the own checks and the
# views of each. The two layouts run side by side from the base floorplan, and each level is checked as soon as its
# layout is done. Detailed routing takes turns through a lock, because one detailed route takes about 29 GB.
SIGNOFF_OUT := build/signoff_full
SIGNOFF_LOCK := build/route.lock
signoff:
	$(MAKE) --no-print-directory base_floorplan BUILD=build/rsm
	@mkdir -p $(SIGNOFF_OUT)
	@level() { \
	  name=$$1; planned=$$2; build=build/$$name; status=0; \
	  signoff run signoff/$$name.toml -j 8 --record --out $(SIGNOFF_OUT)/$$name > $(SIGNOFF_OUT)/$$name.log 2>&1 || status=1; \
	  python3 scripts/check_cells.py $$build/synth.v --planned $$planned || status=1; \
	  python3 scripts/check_cells.py $$build/final.v --no-size --planned $$planned || status=1; \
	  python3 scripts/check_floorplan.py $$build/placed.def $$build/reports/floorplan.json || status=1; \
	  python3 scripts/scan_shift.py --map $$build/reports/scan_chains.txt --netlist $$build/final.v --work $$build/scan_shift || status=1; \
	  $(MAKE) --no-print-directory clock_report BUILD=$$build || status=1; \
	  $(MAKE) --no-print-directory views BUILD=$$build || status=1; \
	  return $$status; \
	}; \
	echo "layouts of both revisions side by side, then the sign-off, cell count, Vt share, floorplan, scan shift, clock report and views of each"; \
	{ $(MAKE) --no-print-directory finish BUILD=build/rsm CONTINUE_ON_SPREAD=1 ROUTE_LOCK=$(SIGNOFF_LOCK) \
	    > $(SIGNOFF_OUT)/rsm_flow.log 2>&1 && level rsm 63300 > $(SIGNOFF_OUT)/rsm_checks.log 2>&1; } & base=$$!; \
	{ $(MAKE) --no-print-directory final_layout ROUTE_LOCK=$(SIGNOFF_LOCK) \
	    > $(SIGNOFF_OUT)/rsm_final_flow.log 2>&1 && level rsm_final 67300 > $(SIGNOFF_OUT)/rsm_final_checks.log 2>&1; } & final=$$!; \
	status=0; \
	wait $$base || { status=1; failed="$$failed layout or checks (rsm);"; }; \
	wait $$final || { status=1; failed="$$failed layout or checks (rsm_final);"; }; \
	for name in rsm rsm_final; do \
	  echo "== $$name"; tail -20 $(SIGNOFF_OUT)/$${name}_flow.log; \
	  test -f $(SIGNOFF_OUT)/$$name.log && tail -40 $(SIGNOFF_OUT)/$$name.log; \
	  test -f $(SIGNOFF_OUT)/$${name}_checks.log && cat $(SIGNOFF_OUT)/$${name}_checks.log; \
	done; \
	echo "own check: final revision's macros against the base floorplan"; \
	python3 scripts/check_frozen_macros.py build/rsm/base_floorplan.def build/rsm_final/placed.def || status=1; \
	echo "own check: four-state reset simulation"; \
	./scripts/xcheck.sh build/xcheck || status=1; \
	for name in rsm rsm_final; do \
	  echo "own check: first-RE latency of $$name"; \
	  $(MAKE) --no-print-directory first_re_$$name || { status=1; failed="$$failed first-RE latency ($$name);"; }; \
	  echo "own check: port registers within the spread at the clock stage of $$name"; \
	  $(MAKE) --no-print-directory spread_check BUILD=build/$$name || { status=1; failed="$$failed port-register spread at the clock stage ($$name);"; }; \
	done; \
	if [ $$status != 0 ]; then echo "make signoff: FAIL;$${failed:- see the sign-off and own checks above}"; fi; \
	exit $$status

# The clock stage goes on past port registers outside the spread when CONTINUE_ON_SPREAD is 1, and lists them
spread_check:
	@file=$(BUILD)/reports/port_spread.txt; \
	test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; \
	count=$$(sed -n 's/^\([0-9][0-9]*\) port registers outside the spread of .*/\1/p' $$file); \
	test -n "$$count" || { echo "FAIL $$file has no count line"; exit 1; }; \
	grep '^FAIL' $$file | head -20; \
	tail -1 $$file; \
	test "$$count" = 0

# First-RE latency: the bench with tb/rsm_first_re_check.sv bound into the mapper, every run of each revision
FIRST_RE_MODELS := $(SIM_MODELS)
.PHONY: first_re first_re_rsm first_re_rsm_final spread_check
first_re: first_re_rsm first_re_rsm_final
first_re_rsm:
	python3 scripts/first_re_check.py --design design.json --checker tb/rsm_first_re_check.sv --inc rtl \
	  --models $(FIRST_RE_MODELS) --work build/first_re/rsm --jobs $(JOBS)
first_re_rsm_final: final_src
	python3 scripts/first_re_check.py --design design_final.json --checker $(FINAL_SRC)/tb/rsm_first_re_check.sv \
	  --inc $(FINAL_SRC)/rtl --models $(FIRST_RE_MODELS) --work build/first_re/rsm_final --jobs $(JOBS)

# Four-state reset simulation in Icarus
xcheck:
	./scripts/xcheck.sh build/xcheck

CI_OUT := build/ci

all: place_timing

# Regenerate the test cases from the reference model, the final revision's after the base's
cases:
	python3 model/rsm_model.py
	python3 model/gen_cases.py
	python3 model/gen_cases.py --final

# Build the bench once and run every run of design.json
$(SIM_DIR)/Vrsm_tb: $(DESIGN_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing --assert -O2 -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Irtl --top-module rsm_tb --Mdir $(SIM_DIR)/obj -o ../Vrsm_tb \
	  $(DESIGN_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/Vrsm_tb
	@fail=0; for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; \
	  log=$(SIM_DIR)/$${run//[+=,]/_}.log; \
	  ./$(SIM_DIR)/Vrsm_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  result=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$args: $${result:-no verdict}"; \
	  grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || fail=1; \
	done; exit $$fail

# Final revision: a copy of the base sources with eco/final.patch applied and the new files of eco/rtl
FINAL_SRC ?= build/final/src
FINAL_SIM_DIR ?= build/final/sim
FINAL_FILES = $(shell python3 -c 'import json; print(" ".join(f.replace("build/final/src", "$(FINAL_SRC)", 1) for f in json.load(open("design_final.json"))["files"]))')
FINAL_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(f.replace("build/final/src", "$(FINAL_SRC)", 1) for f in json.load(open("design_final.json"))["bench"]["files"]))')
FINAL_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design_final.json"))["bench"]["plusargs"]))')

$(FINAL_SRC)/.applied: eco/final.patch $(wildcard eco/rtl/*.sv) $(wildcard rtl/*.sv) tb/rsm_tb.sv design.json
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb design.json $(FINAL_SRC)/
	cp eco/rtl/*.sv $(FINAL_SRC)/rtl/
	patch -p1 -d $(FINAL_SRC) --no-backup-if-mismatch --quiet < eco/final.patch
	touch $@

final_src: $(FINAL_SRC)/.applied

# Final revision's layout from the base floorplan, in its own build folder
FINAL_BUILD ?= build/rsm_final
FINAL_FLOW = BUILD=$(FINAL_BUILD) RTL_FILES="$(FINAL_FILES)" RTL_INC=$(FINAL_SRC)/rtl \
  BASE_FLOORPLAN=build/rsm/base_floorplan.def CONTINUE_ON_SPREAD=1
.PHONY: final_place final_layout
final_place: final_src
	$(MAKE) --no-print-directory base_floorplan BUILD=build/rsm
	$(MAKE) --no-print-directory place_timing $(FINAL_FLOW)
final_layout: final_src
	$(MAKE) --no-print-directory base_floorplan BUILD=build/rsm
	$(MAKE) --no-print-directory finish $(FINAL_FLOW)

# Build the final bench once and run every run of design_final.json
$(FINAL_SIM_DIR)/Vrsm_tb: $(FINAL_SRC)/.applied $(SIM_MODELS)
	@mkdir -p $(FINAL_SIM_DIR)
	verilator --binary --timing --assert -O2 -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -I$(FINAL_SRC)/rtl --top-module rsm_tb --Mdir $(FINAL_SIM_DIR)/obj -o ../Vrsm_tb \
	  $(FINAL_FILES) $(SIM_MODELS) $(FINAL_BENCH_FILES) > $(FINAL_SIM_DIR)/build.log 2>&1 || (tail -30 $(FINAL_SIM_DIR)/build.log; exit 1)

final_sim: $(FINAL_SIM_DIR)/Vrsm_tb
	@fail=0; for run in $(FINAL_RUNS); do \
	  args=$${run//,/ }; \
	  log=$(FINAL_SIM_DIR)/$${run//[+=,]/_}.log; \
	  ./$(FINAL_SIM_DIR)/Vrsm_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  result=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$args: $${result:-no verdict}"; \
	  grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || fail=1; \
	done; exit $$fail

# CI set: function checks of both revisions and the first-RE check in the background while the base runs to
# placement and the final revision is synthesized
test: final_src
	@mkdir -p $(CI_OUT)
	@echo "reference model self-check and case regeneration"
	python3 model/rsm_model.py > $(CI_OUT)/model.log 2>&1 || (tail -20 $(CI_OUT)/model.log; exit 1)
	python3 model/gen_cases.py > $(CI_OUT)/cases.log 2>&1 || (tail -20 $(CI_OUT)/cases.log; exit 1)
	python3 model/gen_cases.py --final > $(CI_OUT)/cases_final.log 2>&1 || (tail -20 $(CI_OUT)/cases_final.log; exit 1)
	git diff --exit-code --stat -- tests/cases tests/cases_final
	@echo "four-state reset simulation"
	./scripts/xcheck.sh build/xcheck
	@echo "base function checks: lock, design, bench, coverage, mutants"
	@echo "final revision function checks: lock, design, bench, coverage, mutants"
	@echo "first-RE latency of both revisions"
	@signoff run signoff/rsm.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_OUT)/function > $(CI_OUT)/function.log 2>&1 & \
	function_pid=$$!; \
	signoff run signoff/rsm_final.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/function_final > $(CI_OUT)/function_final.log 2>&1 & \
	final_function_pid=$$!; \
	$(MAKE) --no-print-directory first_re JOBS=2 > $(CI_OUT)/first_re.log 2>&1 & \
	first_re_pid=$$!; \
	$(MAKE) --no-print-directory synth $(FINAL_FLOW) > $(CI_OUT)/synth_final.log 2>&1 & \
	final_synth_pid=$$!; \
	status=0; failed=""; \
	echo "base flow to placement"; \
	$(MAKE) --no-print-directory place_timing BUILD=build/rsm || { status=1; failed="$$failed base flow;"; }; \
	if [ $$status = 0 ]; then \
	  echo "early sign-off on the base's placed database"; \
	  signoff run signoff/rsm.toml --early build/rsm/placed.odb --out $(CI_OUT)/early > $(CI_OUT)/early.log 2>&1 || { status=1; failed="$$failed base early sign-off;"; }; \
	  tail -4 $(CI_OUT)/early.log; \
	  echo "floorplan check"; \
	  python3 scripts/check_floorplan.py build/rsm/placed.def build/rsm/reports/floorplan.json || { status=1; failed="$$failed floorplan;"; }; \
	  echo "port register check"; \
	  python3 scripts/check_ports.py build/rsm/synth.v || { status=1; failed="$$failed port registers;"; }; \
	fi; \
	echo "final revision synthesis"; \
	if wait $$final_synth_pid; then \
	  echo "early sign-off on the final revision's synthesized netlist"; \
	  signoff run signoff/rsm_final.toml --early $(FINAL_BUILD)/synth.v --out $(CI_OUT)/early_final > $(CI_OUT)/early_final.log 2>&1 || { status=1; failed="$$failed final early sign-off;"; }; \
	  tail -4 $(CI_OUT)/early_final.log; \
	else \
	  tail -20 $(CI_OUT)/synth_final.log; status=1; failed="$$failed final synthesis;"; \
	fi; \
	wait $$first_re_pid || { status=1; failed="$$failed first-RE latency;"; }; \
	grep -E '^(first-RE check|worst|FAIL)' $(CI_OUT)/first_re.log; \
	wait $$function_pid || { status=1; failed="$$failed base function checks;"; }; \
	echo "== base function checks"; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF|fail |figures' $(CI_OUT)/function.log; \
	wait $$final_function_pid || { status=1; failed="$$failed final function checks;"; }; \
	echo "== final revision function checks"; \
	grep -E '^(PASS|FAIL|OPEN|N/A)|^SIGNOFF|fail |figures' $(CI_OUT)/function_final.log; \
	if [ $$status != 0 ]; then echo "make test: FAIL;$$failed"; fi; \
	exit $$status

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Irtl \
	  $(DESIGN_FILES) $(SIM_MODELS) --top-module rsm

clean:
	rm -rf build/*
