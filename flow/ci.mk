# CI
# signoff writes under build/signoff, which its configurations name, so the
# runs here keep build/ whatever BUILD says.
CI_LEVELS := rrs_sector massicot_rrs
CI_DIR = $(BUILD)/ci
SIGNOFF_JOBS ?= 4
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-early ci-floorplan ci-xcheck ci-probe-bench ci-place-done ci-synth-done \
  xcheck probe-bench $(foreach level,$(CI_LEVELS),ci-function-$(level) ci-early-$(level))

# PARTS SIDE BY SIDE
# make ci runs every part in one make with -k, so that a failed part stops
# only the parts that need it, and then prints a result for each. Keep the
# parts in one make, because every make rewrites the stamps of the chains it
# walks and two makes on one chain would race. The partition's chain from
# synthesis to global placement sets the length of the whole. Its stages
# keep their layout thread count, but run on one thread for most of their
# length. The counts below keep the other parts inside that chain and the
# whole run within about 12 threads.
CI_PARTS := place-rrs_sector synth-massicot_rrs function-rrs_sector function-massicot_rrs \
  early-massicot_rrs early-rrs_sector floorplan xcheck probe-bench
CI_TARGETS := ci-place-done ci-synth-done $(foreach level,$(CI_LEVELS),ci-function-$(level) ci-early-$(level)) \
  ci-floorplan ci-xcheck ci-probe-bench
CI_THREADS := PROBE_THREADS=1 FUNCTION_JOBS_rrs_sector=2 FUNCTION_JOBS_massicot_rrs=4 \
  EARLY_JOBS_rrs_sector=6 EARLY_JOBS_massicot_rrs=1
CI_NEEDS_early-rrs_sector := place-rrs_sector
CI_NEEDS_floorplan := place-rrs_sector
CI_NEEDS_early-massicot_rrs := synth-massicot_rrs

# A part's output also goes to its own log, and its exit status, its own
# seconds, the time it ended and its log go to a result file for the summary.
ci_result = mkdir -p $(CI_DIR); echo "$(2) $(3) $$(date +%s) $(4)" > $(CI_DIR)/$(1).result
ci_part = @mkdir -p $(CI_DIR); { $(2); } 2>&1 | tee $(CI_DIR)/$(1).log; status=$$?; \
  $(call ci_result,$(1),$$status,$$SECONDS,$(CI_DIR)/$(1).log); exit $$status

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); date +%s > $(CI_DIR)/start
	@status=0; failed=; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_TARGETS)) --output-sync=target $(CI_THREADS) \
	  $(CI_TARGETS) || status=1; \
	start=$$(cat $(CI_DIR)/start); \
	show() { \
	  if [ -f $(CI_DIR)/$$1.result ]; then \
	    read code seconds end log < $(CI_DIR)/$$1.result; \
	    if [ "$$code" = 0 ]; then result=pass; else result=FAIL; failed="$$failed $$1"; fi; \
	    printf '%-24s %-6s %8s %8s   %s\n' $$1 $$result $$seconds $$((end - start)) "$$log"; \
	  elif [ -n "$$2" ]; then \
	    printf '%-24s %s\n' $$1 "FAIL, not run because $$2 failed"; failed="$$failed $$1"; \
	  else \
	    printf '%-24s %s\n' $$1 "FAIL, see its output above"; failed="$$failed $$1"; \
	  fi; \
	}; \
	echo; printf '%-24s %-6s %8s %8s   %s\n' part result seconds 'ends at' log; \
	$(foreach part,$(CI_PARTS),show $(part) $(CI_NEEDS_$(part));) \
	echo "CI took $$(( $$(date +%s) - start )) s, load $$(cut -d ' ' -f 1-3 /proc/loadavg)"; \
	if [ -n "$$failed" ] || [ $$status -ne 0 ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# The place and synthesis chains are the Makefile's own rules, so their
# results are written once they are built, with the time since the start.
ci-place-done: ci-place-rrs_sector
	@$(call ci_result,place-rrs_sector,0,$$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )),$(BUILD)/rrs_sector/*.log)

ci-synth-done: synth-massicot_rrs
	@$(call ci_result,synth-massicot_rrs,0,$$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )),$(BUILD)/massicot_rrs/synth.log)

# FUNCTION
ci-function: $(addprefix ci-function-,$(CI_LEVELS))

$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(call ci_part,function-$*,signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) \
	  -j $(or $(FUNCTION_JOBS_$*),$(SIGNOFF_JOBS)) --out build/signoff/$*-ci)

# CONSTRAINTS BEFORE ROUTING
# The partition is judged on its placed database, with its taps. The top is
# not placed in CI, so its synthesized netlist stands in.
ci-early: $(addprefix ci-early-,$(CI_LEVELS))

ci-early-rrs_sector: ci-place-rrs_sector
	$(call ci_part,early-rrs_sector,signoff run signoff/rrs_sector.toml --early $(BUILD)/rrs_sector/gplace.odb \
	  -j $(or $(EARLY_JOBS_rrs_sector),$(SIGNOFF_JOBS)) --out build/signoff/rrs_sector.early)

ci-early-massicot_rrs: synth-massicot_rrs
	$(call ci_part,early-massicot_rrs,signoff run signoff/massicot_rrs.toml --early $(BUILD)/massicot_rrs/synth.v \
	  -j $(or $(EARLY_JOBS_massicot_rrs),$(SIGNOFF_JOBS)) --out build/signoff/massicot_rrs.early)

# FLOORPLAN AND SCAN
ci-floorplan: ci-place-rrs_sector
	$(call ci_part,floorplan,BLOCK=rrs_sector ODB=$(BUILD)/rrs_sector/gplace.odb FLOW_DIR=$(FLOW_DIR) \
	  $(OPENROAD) $(FLOW_DIR)/check/floorplan_check.tcl | tee $(BUILD)/rrs_sector/floorplan_check.log)

# FOUR-STATE RESET CHECK
# Icarus can't index the RTL's multi-dimensional packed arrays by a variable,
# so Yosys elaborates the RTL first and Icarus simulates its output, which
# keeps the hierarchy and every four-state operator.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/massicot_rrs.json"))["files"]))')

ci-xcheck:
	$(call ci_part,xcheck,$(MAKE) --no-print-directory xcheck)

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
PROBE_THREADS ?= $(NUM_THREADS)
PROBE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/massicot_rrs.json"))["files"]))')
PROBE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("designs/massicot_rrs.json"))["clocks"][0]["period_ns"])')
PROBE_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/massicot_rrs.json"))["bench"]["files"]))')

ci-probe-bench:
	$(call ci_part,probe-bench,$(MAKE) --no-print-directory probe-bench)

probe-bench:
	@mkdir -p $(PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DRTL_PROBES \
	  --top-module massicot_rrs_tb -Itb --Mdir $(PROBE_DIR)/obj -o bench -j $(PROBE_THREADS) \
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
