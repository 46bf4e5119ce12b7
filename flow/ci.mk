# CI
# signoff writes under build/signoff, which its configurations name, so the
# runs here keep build/ whatever BUILD says.
CI_LEVELS := rrs_sector massicot_rrs
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-function ci-early ci-floorplan xcheck probe-bench

ci: ci-function ci-early ci-floorplan xcheck probe-bench

# FUNCTION
ci-function:
	@status=0; \
	for level in $(CI_LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level-ci || status=1; \
	done; \
	exit $$status

# CONSTRAINTS BEFORE ROUTING
# The partition is judged on its placed database, with its taps. The top is
# not placed in CI, so its synthesized netlist stands in.
ci-early: ci-place-rrs_sector synth-massicot_rrs
	@status=0; \
	signoff run signoff/rrs_sector.toml --early $(BUILD)/rrs_sector/gplace.odb -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/massicot_rrs.toml --early $(BUILD)/massicot_rrs/synth.v -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

# FLOORPLAN AND SCAN
ci-floorplan: ci-place-rrs_sector
	BLOCK=rrs_sector ODB=$(BUILD)/rrs_sector/gplace.odb FLOW_DIR=$(FLOW_DIR) \
	  $(OPENROAD) $(FLOW_DIR)/check/floorplan_check.tcl | tee $(BUILD)/rrs_sector/floorplan_check.log

# FOUR-STATE RESET CHECK
# Icarus can't index the RTL's multi-dimensional packed arrays by a variable,
# so Yosys elaborates the RTL first and Icarus simulates its output, which
# keeps the hierarchy and every four-state operator.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/massicot_rrs.json"))["files"]))')

xcheck:
	@mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/elaborate.log -p "read_slang --keep-hierarchy --top massicot_rrs \
	  $(XCHECK_RTL) tb/macros/fakeregfile_128x64.sv; hierarchy -top massicot_rrs; proc; bwmuxmap; demuxmap; opt_clean; \
	  write_verilog -noattr $(XCHECK_DIR)/massicot_rrs.v"
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp $(filter %rrs_pkg.sv,$(XCHECK_RTL)) \
	  $(XCHECK_DIR)/massicot_rrs.v tb/xcheck/massicot_rrs_xcheck.sv
	vvp -n $(XCHECK_DIR)/xcheck.vvp | tee $(XCHECK_DIR)/xcheck.log
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# BENCH TESTS WITH RTL PROBES
# These top bench tests read signals inside the design, which the sign-off
# bench may not do and the netlists do not keep, so they build the bench
# with RTL_PROBES into a folder of their own and run on the RTL only.
PROBE_DIR = $(BUILD)/probe_bench
PROBE_TESTS := meter_gate
PROBE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/massicot_rrs.json"))["files"]))')
PROBE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/massicot_rrs.json"))["clocks"][0]["period_ns"])')
PROBE_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/massicot_rrs.json"))["bench"]["files"]))')

probe-bench:
	@mkdir -p $(PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DRTL_PROBES \
	  --top-module massicot_rrs_tb -Itb --Mdir $(PROBE_DIR)/obj -o bench -j $(NUM_THREADS) \
	  $(PROBE_RTL) tb/macros/fakeregfile_128x64.sv $(PROBE_TB) > $(PROBE_DIR)/build.log 2>&1 \
	  || { tail -20 $(PROBE_DIR)/build.log; false; }
	@status=0; \
	for test in $(PROBE_TESTS); do \
	  $(PROBE_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=$(PROBE_PERIOD_NS) > $(PROBE_DIR)/$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(PROBE_DIR)/$$test.log && ! grep -q '%Error\|BENCH FAIL' $(PROBE_DIR)/$$test.log; then \
	    echo "$$test: BENCH PASS"; \
	  else \
	    echo "$$test: BENCH FAIL, see $(PROBE_DIR)/$$test.log"; status=1; \
	  fi; \
	done; \
	exit $$status
