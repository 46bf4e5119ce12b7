.PHONY: idle-power vt-mix floorplan-figures bump-sources landing-sources

# IDLE POWER
POWER_DIR ?= $(BUILD)/power
# The netlists that sign-off wrote beside its parasitics, so that both come
# from one layout and no layout stage is made again for them.
POWER_TOP_NETLIST ?= $(BUILD)/signoff/massicot_rrs/layout/final.v
POWER_PARTITION_NETLIST ?= $(BUILD)/signoff/rrs_sector/layout/final.v
POWER_TOP_ODB ?= $(BUILD)/massicot_rrs/final.odb
POWER_PARTITION_ODB ?= $(BUILD)/rrs_sector/final.odb
POWER_TOP_SPEF ?= $(BUILD)/signoff/massicot_rrs/parasitics/TT.spef
POWER_PARTITION_SPEF ?= $(BUILD)/signoff/rrs_sector/parasitics/TT.spef
# The links go idle once the workload's configuration is done. The window
# opens 2 us later, when every gate has long been closed in the idle run and
# the loops have settled in the loaded one, and lasts 3 us.
POWER_SETTLE_NS ?= 2000
POWER_WINDOW_NS ?= 3000

POWER_BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/massicot_rrs.json")); \
  print(" ".join(d["files"] + ["tb/macros/fakeregfile_128x64.sv"] + d["bench"]["files"]))')
POWER_RUN = +verilator+seed+1 +test=workload +period_ns=0.94118

$(POWER_DIR)/bench.stamp: $(POWER_BENCH_FILES) $(FLOW_DIR)/check/idle_power.cpp $(FLOW_DIR)/check/idle_power.vlt FORCE
	$(call stamp)
$(POWER_DIR)/obj/bench: $(POWER_DIR)/bench.stamp
	rm -rf $(POWER_DIR)/obj
	mkdir -p $(POWER_DIR)/obj
	$(call run,verilator --cc --exe --build --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(NUM_THREADS) \
	  --output-groups 4 --output-split-cfuncs 1000 -Itb --top-module massicot_rrs_tb -Mdir $(POWER_DIR)/obj -o bench \
	  $(FLOW_DIR)/check/idle_power.vlt $(POWER_BENCH_FILES) $(FLOW_DIR)/check/idle_power.cpp,bench)

# A first idle run, without a window, finds where configuration ends.
$(POWER_DIR)/window.txt: $(POWER_DIR)/obj/bench
	$(POWER_DIR)/obj/bench $(POWER_RUN) +idle_links +saif_from_ns=1e9 +saif_to_ns=1e9 \
	  +saif_file=$(POWER_DIR)/unused.saif > $(POWER_DIR)/probe.log 2>&1 || true
	grep -qx 'BENCH PASS' $(POWER_DIR)/probe.log || { tail -20 $(POWER_DIR)/probe.log; false; }
	awk '/^links idle from/ {from = $$4 + $(POWER_SETTLE_NS); print from, from + $(POWER_WINDOW_NS)}' \
	  $(POWER_DIR)/probe.log > $@
	test -s $@ || { echo "no configuration end in $(POWER_DIR)/probe.log"; rm -f $@; false; }

$(POWER_DIR)/load.saif $(POWER_DIR)/idle.saif: $(POWER_DIR)/%.saif: $(POWER_DIR)/window.txt
	read from to < $<; $(POWER_DIR)/obj/bench $(POWER_RUN) $(if $(filter idle,$*),+idle_links) \
	  +saif_from_ns=$$from +saif_to_ns=$$to +saif_file=$@ > $(POWER_DIR)/$*.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.log; rm -f $@; false; }

$(POWER_DIR)/%.gate.saif: $(POWER_DIR)/%.saif $(FLOW_DIR)/check/idle_power.py $(POWER_TOP_NETLIST) $(POWER_PARTITION_NETLIST)
	python3 $(FLOW_DIR)/check/idle_power.py --saif $< --run-log $(POWER_DIR)/$*.log \
	  --top-netlist $(POWER_TOP_NETLIST) --partition-netlist $(POWER_PARTITION_NETLIST) --out $@ \
	  | tee $(POWER_DIR)/$*.annotation.log

# Extracted parasitics when signoff has written them, placement estimates
# from the level's database until then.
define power_spef
$(POWER_DIR)/$(1).spef: $$(if $$(wildcard $(2)),$(2),$(3))
	@mkdir -p $$(@D)
	$$(if $$(wildcard $(2)),cp $(2) $$@; echo extracted > $$@.source, \
	  LIBS_TT="$$(LIBS_TT) $(4)" ODB=$(3) SPEF=$$@ PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(call run,$$(OPENROAD) $$(FLOW_DIR)/check/parasitics_estimate.tcl,$(1)_spef); echo placement estimates > $$@.source)
endef
$(eval $(call power_spef,massicot_rrs,$(POWER_TOP_SPEF),$(POWER_TOP_ODB),$(RAM_LIB) $(SECTOR_DIR)/rrs_sector_TT.lib))
$(eval $(call power_spef,rrs_sector,$(POWER_PARTITION_SPEF),$(POWER_PARTITION_ODB),))

idle-power: $(POWER_DIR)/load.gate.saif $(POWER_DIR)/idle.gate.saif $(POWER_DIR)/massicot_rrs.spef $(POWER_DIR)/rrs_sector.spef
	LIBS_TT="$(LIBS_TT)" RAM_LIB=$(RAM_LIB) TOP_NETLIST=$(POWER_TOP_NETLIST) PARTITION_NETLIST=$(POWER_PARTITION_NETLIST) \
	  TOP_SPEF=$(POWER_DIR)/massicot_rrs.spef PARTITION_SPEF=$(POWER_DIR)/rrs_sector.spef \
	  PARASITICS="top $$(cat $(POWER_DIR)/massicot_rrs.spef.source), partition $$(cat $(POWER_DIR)/rrs_sector.spef.source)" \
	  LOAD_SAIF=$(POWER_DIR)/load.gate.saif IDLE_SAIF=$(POWER_DIR)/idle.gate.saif FUNC_SDC=$(call func_sdc,massicot_rrs) \
	  FLOW_DIR=$(FLOW_DIR) REPORT_DIR=$(POWER_DIR) \
	  sta -no_init -exit -threads $(NUM_THREADS) $(FLOW_DIR)/check/idle_power.tcl 2>&1 | tee $(POWER_DIR)/idle_power.log
	grep -q '^IDLE POWER PASS' $(POWER_DIR)/idle_power.log

# VT MIX
VT_TOP_ODB ?= $(BUILD)/massicot_rrs/final.odb
VT_PARTITION_ODB ?= $(BUILD)/rrs_sector/final.odb

vt-mix:
	TOP_ODB=$(VT_TOP_ODB) PARTITION_ODB=$(VT_PARTITION_ODB) $(OPENROAD) $(FLOW_DIR)/check/vt_mix.tcl

# UTILIZATION AND CHANNELS
FLOORPLAN_TOP_ODB ?= $(BUILD)/massicot_rrs/place.odb
FLOORPLAN_PARTITION_ODB ?= $(BUILD)/rrs_sector/place.odb

floorplan-figures:
	FLOW_DIR=$(FLOW_DIR) TOP_ODB=$(FLOORPLAN_TOP_ODB) PARTITION_ODB=$(FLOORPLAN_PARTITION_ODB) \
	  $(OPENROAD) $(FLOW_DIR)/check/floorplan_figures.tcl

# SUPPLY FEEDS
# Sign-off's feed points for the IR analysis of each level, written into
# its sign-off configuration from the top's final database: the top's pads
# on its M9 straps, and the top's landings on the partition's straps.
bump-sources:
	ODB=$(BUILD)/massicot_rrs/final.odb BUMPS_TOML=signoff/massicot_rrs.bumps.toml \
	  $(OPENROAD) $(FLOW_DIR)/check/bump_sources.tcl

landing-sources:
	ODB=$(BUILD)/massicot_rrs/final.odb LANDINGS_TOML=signoff/rrs_sector.landings.toml \
	  $(OPENROAD) $(FLOW_DIR)/check/landing_sources.tcl
