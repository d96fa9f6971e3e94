FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

SIGNOFF_OUT = build/signoff
SLICE_PLACED = build/flow/spu_slice/results/asap7/spu_slice/base/3_3_place_gp.odb
TOP_NETLIST = build/flow/spu_top/results/asap7/spu_top/base/1_2_yosys.v

.PHONY: all ci model cases cases-check function-slice function-top function-rates early-slice early-top signoff

all: ci

include flow/flow.mk
include checks/checks.mk

# MODEL AND CASES
model:
	python3 model/spu_model.py --self-test

cases:
	python3 model/gen_cases.py --out tests/cases

# The committed cases must be what the generator writes.
cases-check:
	rm -rf build/cases_check
	python3 model/gen_cases.py --out build/cases_check
	for file in build/cases_check/*.hex; do cmp "$$file" "tests/cases/$$(basename $$file)" || exit 1; done

# FUNCTION
function-slice:
	signoff run signoff/spu_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_slice

function-top:
	signoff run signoff/spu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top

# The throughput runs at every accepted MULTIPLIERS value, each on a bench built from a
# copy of the package with the value replaced. The sign-off bench runs only the delivered setting.
RATES = build/rates
RATE_SETTINGS = 2 3 4
# Runs that fail on the present RTL and stay in as listed misses (README, Open): they are run and
# reported, and count as a miss only when every failure is the throughput limit; a listed run
# that passes fails the target, so the list stays true.
RATE_MISSES =
RATE_SOURCES = rtl/spu_slice_pkg.sv $(filter-out rtl/spu_pkg.sv rtl/spu_slice_pkg.sv,$(wildcard rtl/*.sv)) \
	$(wildcard sim/*.sv) tb/spu_tb.sv

$(RATES)/%/obj/Vspu_tb: rtl/spu_pkg.sv $(RATE_SOURCES) checks/cell_models.py
	mkdir -p $(RATES)/$*
	sed 's/localparam int MULTIPLIERS = [0-9]*;/localparam int MULTIPLIERS = $*;/' rtl/spu_pkg.sv > $(RATES)/$*/spu_pkg.sv
	grep -q 'localparam int MULTIPLIERS = $*;' $(RATES)/$*/spu_pkg.sv
	python3 -c 'import sys; sys.path.insert(0, "checks"); import cell_models; print(cell_models.clock_gate_models())' \
		> $(RATES)/$*/cells.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --assert -j 4 --x-assign unique --x-initial unique \
		--top-module spu_tb --Mdir $(RATES)/$*/obj $(RATES)/$*/cells.v $(RATES)/$*/spu_pkg.sv $(RATE_SOURCES) \
		> $(RATES)/$*/build.log 2>&1 || { grep '^%Error' $(RATES)/$*/build.log | head -20; exit 1; }
	touch $@

function-rates: $(foreach setting,$(RATE_SETTINGS),$(RATES)/$(setting)/obj/Vspu_tb)
	@failed=""; missed=""; \
	for setting in $(RATE_SETTINGS); do \
		for test in workload rates; do \
			log=$(RATES)/$$setting/$$test.log; \
			timeout 600 $(RATES)/$$setting/obj/Vspu_tb +verilator+seed+1 +test=$$test +period_ns=1.06667 > $$log 2>&1; \
			code=$$?; \
			grep -e '^FIGURE' -e 'product time' -e '^BENCH FAIL' $$log | sed "s/^/MULTIPLIERS=$$setting $$test: /"; \
			listed=no; \
			for miss in $(RATE_MISSES); do [ "$$miss" = "$$setting/$$test" ] && listed=yes; done; \
			if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e '^%Error' $$log; then \
				if [ $$listed = yes ]; then \
					echo "MULTIPLIERS=$$setting $$test: passes but is listed in RATE_MISSES"; \
					failed="$$failed $$setting/$$test"; \
				else \
					echo "MULTIPLIERS=$$setting $$test: pass"; \
				fi; \
			elif [ $$listed = yes ] && [ $$code -eq 0 ] && grep -q '^BENCH FAIL cycle' $$log && ! grep -q '^%Error' $$log \
				&& ! grep '^BENCH FAIL cycle' $$log | grep -q -v 'multipliers is over 40.5'; then \
				echo "MULTIPLIERS=$$setting $$test: FAIL, a listed miss (log $$log)"; \
				missed="$$missed $$setting/$$test"; \
			else \
				echo "MULTIPLIERS=$$setting $$test: FAIL (exit $$code, log $$log)"; \
				failed="$$failed $$setting/$$test"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "function-rates: failed:$$failed"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "function-rates: every other run passed; listed misses:$$missed"; exit 0; fi; \
	echo "function-rates: every run passed"

# EARLY CHECKS
early-slice: flow-ci
	signoff run signoff/spu_slice.toml --early $(SLICE_PLACED) --out $(SIGNOFF_OUT)/early_slice

early-top: flow-top-synth
	signoff run signoff/spu_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top

# CI
ci: model cases-check flow-stage-lines function-top function-slice function-rates early-slice early-top
	@echo "ci: 8 passed, 0 failed"

# SIGN-OFF
# Rebuilds both levels to GDS where their inputs changed, then runs the sign-off
# command on each level and the project's own checks. Every step runs, and the
# target fails if any of them failed.
signoff: build-all
	@failed=""; \
	signoff run signoff/spu_slice.toml --out $(SIGNOFF_OUT)/spu_slice || failed="$$failed spu_slice"; \
	signoff run signoff/spu_top.toml --out $(SIGNOFF_OUT)/spu_top || failed="$$failed spu_top"; \
	$(MAKE) --no-print-directory -k checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check passed"
