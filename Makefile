FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

SIGNOFF_OUT = build/signoff
SLICE_PLACED = build/flow/spu_slice/results/asap7/spu_slice/base/3_3_place_gp.odb
TOP_NETLIST = build/flow/spu_top/results/asap7/spu_top/base/1_2_yosys.v

.PHONY: all ci model cases cases-check function-slice function-top early-slice early-top signoff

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

# EARLY CHECKS
early-slice: flow-ci
	signoff run signoff/spu_slice.toml --early $(SLICE_PLACED) --out $(SIGNOFF_OUT)/early_slice

early-top: flow-top-synth
	signoff run signoff/spu_top.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early_top

# CI
ci: model cases-check function-top function-slice early-slice early-top
	@echo "ci: 6 passed, 0 failed"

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
