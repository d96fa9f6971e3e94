# PROJECT CHECKS
CHECKS_OUT = build/checks
CHECKS_SLICE = build/flow/spu_slice/results/asap7/spu_slice/eco
# The routed top after its ECO (flow/scripts/top_eco.tcl).
CHECKS_TOP = build/flow/spu_top/results/asap7/spu_top/eco5
CHECKS_OPENROAD = openroad -exit -no_init -threads 3
CHECKS_STA = sta -no_init -no_splash -exit -threads 3
CHECKS_PYTHON ?= $(PYTHON_EXE)

SLICE_FINAL_DB ?= $(CHECKS_SLICE)/6_final.odb
SLICE_FINAL_NETLIST ?= $(CHECKS_SLICE)/6_final.v
SLICE_FINAL_SPEF ?= $(CHECKS_SLICE)/6_final.spef
SLICE_SYNTH_NETLIST ?= build/flow/spu_slice/results/asap7/spu_slice/base/1_2_yosys.v
SLICE_SCAN_DB ?= $(SLICE_FINAL_DB)
TOP_FINAL_DB ?= $(CHECKS_TOP)/6_final.odb
TOP_FINAL_NETLIST ?= $(CHECKS_TOP)/6_final.v
TOP_FINAL_SPEF ?= $(CHECKS_TOP)/6_final.spef
TOP_SYNTH_NETLIST ?= build/flow/spu_top/results/asap7/spu_top/base/1_2_yosys.v

# The neighbours' clock arrival in ps, as constraints/spu_top.sdc times the
# stream ports against it.
PORT_ARRIVAL_SS ?= 600
PORT_ARRIVAL_FF ?= 420

# Keep the whole log and show it, failing or not.
checks_log = > $(1) 2>&1 || { cat $(1); exit 1; }; cat $(1)

CHECK_CORNERS = SS FF
CHECK_MODES = func shift

.PHONY: checks checks-clock checks-flat checks-shares checks-scan checks-xcheck checks-slew checks-drc checks-bad

checks: checks-clock checks-flat checks-shares checks-scan checks-xcheck checks-slew checks-drc

# CLOCK REPORT
checks-clock:
	mkdir -p $(CHECKS_OUT)/clock
	failed=""; for corner in $(CHECK_CORNERS); do \
	  CLOCK_LEVEL=spu_slice CLOCK_CORNER=$$corner CLOCK_DB=$(SLICE_FINAL_DB) CLOCK_SPEF=$(SLICE_FINAL_SPEF) \
	    $(CHECKS_OPENROAD) checks/clock_report.tcl > $(CHECKS_OUT)/clock/spu_slice_$$corner.log 2>&1 || failed="$$failed spu_slice_$$corner"; \
	  cat $(CHECKS_OUT)/clock/spu_slice_$$corner.log; \
	done; \
	CLOCK_LEVEL=spu_top CLOCK_CORNER=SS CLOCK_PORT_TARGET=$(PORT_ARRIVAL_SS) \
	  CLOCK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CLOCK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	  CLOCK_TOP_SPEF=$(TOP_FINAL_SPEF) CLOCK_SLICE_SPEF=$(SLICE_FINAL_SPEF) \
	  $(CHECKS_STA) checks/clock_report.tcl > $(CHECKS_OUT)/clock/flat_SS.log 2>&1 || failed="$$failed flat_SS"; \
	grep -v '^Warning' $(CHECKS_OUT)/clock/flat_SS.log; \
	CLOCK_LEVEL=spu_top CLOCK_CORNER=FF CLOCK_PORT_TARGET=$(PORT_ARRIVAL_FF) \
	  CLOCK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CLOCK_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) \
	  CLOCK_TOP_SPEF=$(TOP_FINAL_SPEF) CLOCK_SLICE_SPEF=$(SLICE_FINAL_SPEF) \
	  $(CHECKS_STA) checks/clock_report.tcl > $(CHECKS_OUT)/clock/flat_FF.log 2>&1 || failed="$$failed flat_FF"; \
	grep -v '^Warning' $(CHECKS_OUT)/clock/flat_FF.log; \
	if [ -n "$$failed" ]; then echo "checks-clock: failed:$$failed"; exit 1; fi

# FLAT TIMING
# One session for each mode and corner.
# Every session runs, and the target fails after them if any of them failed.
checks-flat:
	mkdir -p $(CHECKS_OUT)/flat
	failed=""; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	    FLAT_SLICE_NETLIST=$(SLICE_FINAL_NETLIST) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) FLAT_SLICE_SPEF=$(SLICE_FINAL_SPEF) \
	    $(CHECKS_STA) checks/flat_timing.tcl > $(CHECKS_OUT)/flat/$${mode}_$$corner.log 2>&1 || failed="$$failed $${mode}_$$corner"; \
	  grep -v '^Warning' $(CHECKS_OUT)/flat/$${mode}_$$corner.log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "checks-flat: failed:$$failed"; exit 1; fi

# CELL SHARES
checks-shares:
	mkdir -p $(CHECKS_OUT)/shares
	SHARES_LEVEL=spu_slice SHARES_DB=$(SLICE_FINAL_DB) \
	  $(CHECKS_OPENROAD) checks/cell_shares.tcl $(call checks_log,$(CHECKS_OUT)/shares/spu_slice.log)
	SHARES_LEVEL=spu_top SHARES_DB=$(TOP_FINAL_DB) \
	  $(CHECKS_OPENROAD) checks/cell_shares.tcl $(call checks_log,$(CHECKS_OUT)/shares/spu_top.log)

# SCAN SHIFT
# The top's chains run through the slices, whose own chain table the top's trace reads.
checks-scan:
	$(CHECKS_PYTHON) checks/scan_shift.py --db $(SLICE_SCAN_DB) --top spu_slice --chains 13 \
	  --work $(CHECKS_OUT)/scan/spu_slice
	$(CHECKS_PYTHON) checks/scan_shift.py --db $(TOP_FINAL_DB) --top spu_top --chains 106 \
	  --block-chains $(CHECKS_OUT)/scan/spu_slice/spu_slice.chains --netlist $(SLICE_FINAL_NETLIST) \
	  --work $(CHECKS_OUT)/scan/spu_top

# RESET X CHECK
checks-xcheck:
	$(CHECKS_PYTHON) checks/reset_xcheck.py --top spu_slice --netlist $(SLICE_SYNTH_NETLIST) \
	  --work $(CHECKS_OUT)/xcheck/spu_slice_synth
	$(CHECKS_PYTHON) checks/reset_xcheck.py --top spu_top --netlist $(TOP_SYNTH_NETLIST) \
	  --netlist $(SLICE_SYNTH_NETLIST) --work $(CHECKS_OUT)/xcheck/spu_top_synth
	$(CHECKS_PYTHON) checks/reset_xcheck.py --top spu_slice --netlist $(SLICE_FINAL_NETLIST) \
	  --work $(CHECKS_OUT)/xcheck/spu_slice_final
	$(CHECKS_PYTHON) checks/reset_xcheck.py --top spu_top --netlist $(TOP_FINAL_NETLIST) \
	  --netlist $(SLICE_FINAL_NETLIST) --work $(CHECKS_OUT)/xcheck/spu_top_final

# CLOCK SLEW
checks-slew:
	mkdir -p $(CHECKS_OUT)/slew
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  SLEW_SDC=constraints/spu_slice.sdc SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_DB=$(SLICE_FINAL_DB) \
	    SLEW_SPEF=$(SLICE_FINAL_SPEF) $(CHECKS_OPENROAD) checks/clock_slew.tcl \
	    $(call checks_log,$(CHECKS_OUT)/slew/spu_slice_$${mode}_$$corner.log); \
	  SLEW_SDC=constraints/spu_top.sdc SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_DB=$(TOP_FINAL_DB) \
	    SLEW_SPEF=$(TOP_FINAL_SPEF) $(CHECKS_OPENROAD) checks/clock_slew.tcl \
	    $(call checks_log,$(CHECKS_OUT)/slew/spu_top_$${mode}_$$corner.log); \
	done; done

# DRC ON THE SLICES' SRAM PINS
# Stands in for sign-off's drc on rule M4.W.3 at the top (checks/drc_nested_macros.py):
# every marker must lie on an M4 supply pin of an SRAM inside a slice instance.
# It reads the markers of the last whole sign-off run of the top.
CHECKS_SIGNOFF ?= build/signoff
DRC_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
DRC_MACRO_ARGS = $(foreach m,$(DRC_MACROS),--macro $(m) --lef $(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
checks-drc:
	mkdir -p $(CHECKS_OUT)/drc
	$(CHECKS_PYTHON) checks/drc_nested_macros.py --violations $(CHECKS_SIGNOFF)/spu_top/drc/violations.txt \
	  --rule M4.W.3 --top-def $(CHECKS_TOP)/6_final.def --block spu_slice --block-def $(CHECKS_SLICE)/6_final.def \
	  $(DRC_MACRO_ARGS) $(call checks_log,$(CHECKS_OUT)/drc/spu_top.log)

# BAD INPUTS
# Every check must fail on its planted fault or missing input. These run on the
# slice's placed database and synthesized netlists, so they need no routed layout.
CHECKS_BAD = $(CHECKS_OUT)/bad
SLICE_PLACED_DB ?= build/flow/spu_slice/results/asap7/spu_slice/base/3_3_place_gp.odb

DRC_BAD = tests/cases/checks/drc_nested
DRC_BAD_ARGS = --rule M4.W.3 --top-def $(DRC_BAD)/top.def --block spu_slice --block-def $(DRC_BAD)/block.def \
  --macro fakeram_256x64 --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

checks-bad:
	mkdir -p $(CHECKS_BAD)
	! CLOCK_LEVEL=spu_slice CLOCK_CORNER=SS CLOCK_DB=$(SLICE_PLACED_DB) CLOCK_SPEF=none \
	  $(CHECKS_OPENROAD) checks/clock_report.tcl > $(CHECKS_BAD)/clock_report.log 2>&1
	grep -q "FAIL: no clock tree" $(CHECKS_BAD)/clock_report.log
	! CLOCK_LEVEL=spu_slice CLOCK_CORNER=SS CLOCK_DB=$(SLICE_PLACED_DB) \
	  $(CHECKS_OPENROAD) checks/clock_report.tcl > $(CHECKS_BAD)/clock_report_no_spef.log 2>&1
	grep -q "CLOCK_SPEF is not set" $(CHECKS_BAD)/clock_report_no_spef.log
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=$(TOP_SYNTH_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_SYNTH_NETLIST) \
	  FLAT_TOP_SPEF=none $(CHECKS_STA) checks/flat_timing.tcl > $(CHECKS_BAD)/flat_timing.log 2>&1
	grep -q "FAIL: setup slack" $(CHECKS_BAD)/flat_timing.log
	! FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_NETLIST=$(TOP_SYNTH_NETLIST) FLAT_SLICE_NETLIST=$(SLICE_SYNTH_NETLIST) \
	  FLAT_TOP_SPEF=none FLAT_STREAM_PORTS=none $(CHECKS_STA) checks/flat_timing.tcl > $(CHECKS_BAD)/flat_stream.log 2>&1
	grep -q "FAIL: no setup path runs from a stream port" $(CHECKS_BAD)/flat_stream.log
	PLANT_DB=$(SLICE_PLACED_DB) PLANT_OUT=$(CHECKS_BAD)/shares.odb \
	  $(CHECKS_OPENROAD) tests/cases/checks/plant_cell_shares.tcl
	! SHARES_LEVEL=spu_slice SHARES_DB=$(CHECKS_BAD)/shares.odb \
	  $(CHECKS_OPENROAD) checks/cell_shares.tcl > $(CHECKS_BAD)/cell_shares.log 2>&1
	grep -q "FAIL: hold buffers take" $(CHECKS_BAD)/cell_shares.log
	PLANT_DB=$(SLICE_PLACED_DB) PLANT_OUT=$(CHECKS_BAD)/scan.odb \
	  $(CHECKS_OPENROAD) tests/cases/checks/plant_scan_fault.tcl
	! $(CHECKS_PYTHON) checks/scan_shift.py --db $(CHECKS_BAD)/scan.odb --top spu_slice --chains 13 \
	  --work $(CHECKS_BAD)/scan > $(CHECKS_BAD)/scan_shift.log 2>&1
	grep -q "chain  2: .* FAIL" $(CHECKS_BAD)/scan_shift.log
	PLANT_DB=$(SLICE_PLACED_DB) PLANT_OUT=$(CHECKS_BAD)/scan_gate.odb \
	  $(CHECKS_OPENROAD) tests/cases/checks/plant_scan_gate_fault.tcl
	! $(CHECKS_PYTHON) checks/scan_shift.py --db $(CHECKS_BAD)/scan_gate.odb --top spu_slice --chains 13 \
	  --work $(CHECKS_BAD)/scan_gate > $(CHECKS_BAD)/scan_gate.log 2>&1
	grep -q "chain 3 is lost" $(CHECKS_BAD)/scan_gate.log
	$(CHECKS_PYTHON) tests/cases/checks/plant_reset_fault.py $(SLICE_SYNTH_NETLIST) $(CHECKS_BAD)/reset.v
	! $(CHECKS_PYTHON) checks/reset_xcheck.py --top spu_slice --netlist $(CHECKS_BAD)/reset.v \
	  --work $(CHECKS_BAD)/xcheck > $(CHECKS_BAD)/reset_xcheck.log 2>&1
	grep -q "XCHECK UNKNOWN .* ready" $(CHECKS_BAD)/reset_xcheck.log
	! SLEW_SDC=tests/cases/checks/slice_clock_slew.sdc SLEW_MODE=func SLEW_CORNER=SS SLEW_DB=$(SLICE_PLACED_DB) \
	  SLEW_SPEF=none $(CHECKS_OPENROAD) checks/clock_slew.tcl > $(CHECKS_BAD)/clock_slew.log 2>&1
	grep -q "exceed their clock-path slew limit" $(CHECKS_BAD)/clock_slew.log
	$(CHECKS_PYTHON) checks/drc_nested_macros.py $(DRC_BAD_ARGS) --violations tests/cases/checks/drc_nested/good.txt \
	  > $(CHECKS_BAD)/drc_nested_good.log 2>&1
	! $(CHECKS_PYTHON) checks/drc_nested_macros.py $(DRC_BAD_ARGS) --violations tests/cases/checks/drc_nested/bad.txt \
	  > $(CHECKS_BAD)/drc_nested.log 2>&1
	grep -q "lie off the SRAMs' supply pins" $(CHECKS_BAD)/drc_nested.log
	@echo "checks-bad: every check failed on its bad input"
