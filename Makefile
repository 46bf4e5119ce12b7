SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD ?= build
RTL_DIR ?= rtl
FLOW_DIR := flow
NUM_THREADS ?= 4
# Layout stages run at a fixed thread count for each level, because the
# detailed router's result depends on it. These are the counts that made the
# recorded databases.
LAYOUT_THREADS_rrs_sector ?= 7
LAYOUT_THREADS_massicot_rrs ?= 14

# Flavours by their library letter, the main one first. It gives the flops,
# ties, clock gates and clock buffers. ABC maps to SYNTH_VT at the slow corner
# and takes SLVT only where the period needs it. Placement repair may swap
# into any flavour of VT_LIST.
SYNTH_VT ?= L SL
VT_LIST ?= L SL
CORNERS := SS TT FF
MAIN_VT := $(firstword $(SYNTH_VT))

lib_stems = $(foreach vt,$(2), \
  asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120 \
  asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122 \
  asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120)
cell_libs = $(patsubst %,$(BUILD)/lib/%.lib,$(call lib_stems,$(1),$(2))) \
  $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_LIBS := $(call cell_libs,SS,$(SYNTH_VT))
LIBS_SS := $(call cell_libs,SS,$(VT_LIST))
LIBS_TT := $(call cell_libs,TT,$(VT_LIST))
LIBS_FF := $(call cell_libs,FF,$(VT_LIST))

SC_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
RAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib

# SYNTHESIS SETTINGS
CLOCK_PERIOD_PS := 941.18
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
# Placement may resize scan flops, so SDF* is free there.
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*
ICG_CELL = ICGx1_ASAP7_75t_$(MAIN_VT)

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# CONSTRAINTS
SDC_DIR ?= $(FLOW_DIR)/constraints
func_sdc = $(SDC_DIR)/$(1).func.sdc

# LEVELS
# The partition has no macros. The top takes the ring macro and the
# partition's views.
SECTOR_DIR := $(BUILD)/rrs_sector
SECTOR_VIEWS := $(SECTOR_DIR)/rrs_sector.lef $(foreach c,$(CORNERS),$(SECTOR_DIR)/rrs_sector_$(c).lib)
massicot_rrs_BLACKBOXES := rrs_sector
massicot_rrs_MACRO_LEFS := $(RAM_LEF) $(SECTOR_DIR)/rrs_sector.lef
massicot_rrs_MACRO_LIBS_SS := $(RAM_LIB) $(SECTOR_DIR)/rrs_sector_SS.lib
massicot_rrs_MACRO_LIBS_TT := $(RAM_LIB) $(SECTOR_DIR)/rrs_sector_TT.lib
massicot_rrs_MACRO_LIBS_FF := $(RAM_LIB) $(SECTOR_DIR)/rrs_sector_FF.lib
# The partition's core clock latency, which the top's tree balances to.
SECTOR_LATENCY := $(SECTOR_DIR)/rrs_sector_latency.tcl
massicot_rrs_VIEWS := $(SECTOR_VIEWS) $(SECTOR_LATENCY)
massicot_rrs_ENV := PARTITION_LATENCY=$(SECTOR_LATENCY)
massicot_rrs_GDS := $(SECTOR_DIR)/final.gds

BLOCKS := rrs_sector massicot_rrs

export FLOW_HOME PLATFORM_DIR FLOW_DIR NUM_THREADS TECH_LEF SC_LEFS LIBS_SS LIBS_TT LIBS_FF
export MAIN_VT PLACE_DONT_USE CLOCK_PERIOD_PS

# Environment of one level's tool runs.
level_env = BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) FUNC_SDC=$(call func_sdc,$(1)) SDC_PURPOSE=$(2) \
  NUM_THREADS=$(LAYOUT_THREADS_$(1)) \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS_SS="$($(1)_MACRO_LIBS_SS)" \
  MACRO_LIBS_TT="$($(1)_MACRO_LIBS_TT)" MACRO_LIBS_FF="$($(1)_MACRO_LIBS_FF)" $($(1)_ENV)

# A stage runs under /usr/bin/time, with its log beside its outputs.
run = /usr/bin/time -f '%e' -o $(@D)/$(2).time $(1) > $(@D)/$(2).log 2>&1 \
  || { tail -40 $(@D)/$(2).log; false; }

# The stamp of a stage holds the checksums of its inputs and the settings in
# $(1). It is rewritten only when they change, so a stage reruns on a change
# of content and not of date.
stamp = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi

OPENROAD := openroad -no_init -no_splash -exit

.PHONY: all clean FORCE $(foreach b,$(BLOCKS),synth-$(b) scan-$(b) floorplan-$(b) gplace-$(b) place-$(b) \
  stitch-$(b) cts-$(b) groute-$(b) route-$(b) eco-$(b) upsize-$(b) finish-$(b)) \
  views-rrs_sector views-massicot_rrs ci-place-rrs_sector pictures drop-map times signoff handoff
all: finish-massicot_rrs
FORCE:

# UNPACKED LIBERTY
$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

define level_rules
# SYNTHESIS
$(BUILD)/$(1)/synth.stamp: $(RTL_FILES) $(FLOW_DIR)/synth/synth.tcl $(FLOW_DIR)/synth/clock_gate_map.v $(SYNTH_LIBS) FORCE
	$$(call stamp,$(SYNTH_VT) $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS) $(ICG_CELL) $($(1)_BLACKBOXES))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  SYNTH_LIBERTY="$(SYNTH_LIBS)" MACRO_LIBERTY="$(RAM_LIB)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  BLACKBOX_MODULES="$($(1)_BLACKBOXES)" RTL_FILES="$(RTL_FILES)" ICG_CELL=$(ICG_CELL) \
	  ABC_DRIVER_CELL=BUFx2_ASAP7_75t_$(MAIN_VT) ABC_LOAD_FF=3.898 \
	  TIEHI_CELL="TIEHIx1_ASAP7_75t_$(MAIN_VT) H" TIELO_CELL="TIELOx1_ASAP7_75t_$(MAIN_VT) L" \
	  FEEDTHROUGH_BUFFER="BUFx2_ASAP7_75t_$(MAIN_VT) A Y" \
	  $$(call run,yosys -c $(FLOW_DIR)/synth/synth.tcl,synth)
synth-$(1): $(BUILD)/$(1)/synth.v

# SCAN FLOP SWAP
# The later stages read every corner: the TT and FF copies are unpacked here
# too (order-only, so they stay out of the stamp).
$(BUILD)/$(1)/scan.stamp: $(BUILD)/$(1)/synth.v $(FLOW_DIR)/stages/scan.tcl $(FLOW_DIR)/lib/common.tcl $(LIBS_SS) $($(1)_VIEWS) FORCE \
    | $(LIBS_TT) $(LIBS_FF)
	$$(call stamp,$(VT_LIST))
$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/scan.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/scan.tcl,scan)
scan-$(1): $(BUILD)/$(1)/scan.odb

# FLOORPLAN, PINS AND POWER GRID
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/scan.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/floorplan.tcl \
    $(FLOW_DIR)/lib/common.tcl $(call func_sdc,$(1)) $($(1)_VIEWS) FORCE
	$$(call stamp)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/$(1)/floorplan.tcl,floorplan)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb

# GLOBAL PLACEMENT
$(BUILD)/$(1)/gplace.stamp: $(BUILD)/$(1)/floorplan.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/gplace.tcl \
    $(FLOW_DIR)/lib/common.tcl $(call func_sdc,$(1)) $($(1)_VIEWS) FORCE
	$$(call stamp)
$(BUILD)/$(1)/gplace.odb: $(BUILD)/$(1)/gplace.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/gplace.tcl,gplace)
gplace-$(1): $(BUILD)/$(1)/gplace.odb

# REPAIR, DETAILED PLACEMENT AND TIMING
$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/gplace.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/place.tcl \
    $(FLOW_DIR)/lib/common.tcl $(call func_sdc,$(1)) $($(1)_VIEWS) FORCE
	$$(call stamp)
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/place.tcl,place)
place-$(1): $(BUILD)/$(1)/place.odb

# SCAN CHAINS
$(BUILD)/$(1)/stitch.stamp: $(BUILD)/$(1)/place.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/stitch.tcl \
    $(FLOW_DIR)/lib/common.tcl FORCE
	$$(call stamp)
$(BUILD)/$(1)/stitch.odb: $(BUILD)/$(1)/stitch.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/stitch.tcl,stitch)
stitch-$(1): $(BUILD)/$(1)/stitch.odb

# CLOCK TREE AND HOLD REPAIR
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/stitch.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/cts.tcl \
    $(FLOW_DIR)/$(1)/clock.tcl $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/clock_latency.tcl \
    $(call func_sdc,$(1)) $($(1)_VIEWS) FORCE
	$$(call stamp)
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/cts.tcl,cts)
cts-$(1): $(BUILD)/$(1)/cts.odb

# GLOBAL ROUTING, REPAIR AND FILL
$(BUILD)/$(1)/groute.stamp: $(BUILD)/$(1)/cts.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/groute.tcl \
    $(FLOW_DIR)/lib/common.tcl $(call func_sdc,$(1)) $($(1)_VIEWS) FORCE
	$$(call stamp)
$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/groute.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/groute.tcl,groute)
groute-$(1): $(BUILD)/$(1)/groute.odb

# DETAILED ROUTING
$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/groute.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/route.tcl \
    $(FLOW_DIR)/lib/common.tcl $(call func_sdc,$(1)) $($(1)_VIEWS) FORCE
	$$(call stamp)
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/route.tcl,route)
route-$(1): $(BUILD)/$(1)/route.odb

# ECO ON THE ROUTED DATABASE
$(BUILD)/$(1)/eco.stamp: $(BUILD)/$(1)/route.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/eco.tcl \
    $(wildcard $(FLOW_DIR)/$(1)/eco.tcl) $(FLOW_DIR)/lib/eco_repair.tcl $(FLOW_DIR)/stages/extract.tcl \
    $(FLOW_DIR)/stages/eco_pass.tcl \
    $(FLOW_DIR)/lib/common.tcl \
    $(call func_sdc,$(1)) FORCE
	$$(call stamp)
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/eco.tcl,eco)
eco-$(1): $(BUILD)/$(1)/eco.odb

# DRIVER UPSIZING ON THE ROUTED DATABASE
# A level with a hook (flow/LEVEL/upsize.tcl) swaps the drivers of nets
# whose routed slew is over its target and routes their nets again; without
# one, eco.odb passes on.
$(BUILD)/$(1)/upsize.stamp: $(BUILD)/$(1)/eco.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/upsize.tcl \
    $(wildcard $(FLOW_DIR)/$(1)/upsize.tcl) $(FLOW_DIR)/stages/extract.tcl $(FLOW_DIR)/stages/eco_route.tcl \
    $(FLOW_DIR)/lib/common.tcl $(call func_sdc,$(1)) FORCE
	$$(call stamp)
$(BUILD)/$(1)/upsize.odb: $(BUILD)/$(1)/upsize.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/upsize.tcl,upsize)
upsize-$(1): $(BUILD)/$(1)/upsize.odb

# FINAL DATABASE, NETLIST AND GDS
$(BUILD)/$(1)/final.stamp: $(BUILD)/$(1)/upsize.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/stages/finish.tcl \
    $(FLOW_DIR)/stages/stream.py $(FLOW_DIR)/lib/common.tcl $($(1)_GDS) FORCE
	$$(call stamp)
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.stamp
	$(call level_env,$(1),flow) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/finish.tcl,finish)
	STREAM_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_LEFS="$(TECH_LEF) $(SC_LEFS) $($(1)_MACRO_LEFS)" \
	  STREAM_DEF=$(BUILD)/$(1)/final.def STREAM_DESIGN=$(1) STREAM_GDS="$(SC_GDS) $($(1)_GDS)" \
	  STREAM_ALLOW_EMPTY='^fakeregfile_.*' STREAM_GDS_OUT=$(BUILD)/$(1)/final.gds \
	  $$(call run,klayout -zz -r $(FLOW_DIR)/stages/stream.py,stream)
$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb
finish-$(1): $(BUILD)/$(1)/final.odb
endef
$(foreach b,$(BLOCKS),$(eval $(call level_rules,$(b))))

# PARTITION VIEWS
# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.
$(SECTOR_DIR)/views.stamp: $(SECTOR_DIR)/final.odb $(FLOW_DIR)/stages/views.tcl $(FLOW_DIR)/lib/common.tcl \
    $(FLOW_DIR)/lib/clock_latency.tcl $(FLOW_DIR)/lib/model_checks.tcl $(FLOW_DIR)/lib/model_checks.py \
    $(call func_sdc,rrs_sector) $(LIBS_TT) $(LIBS_FF) FORCE
	$(call stamp)
$(SECTOR_DIR)/rrs_sector_%.lib: $(SECTOR_DIR)/views.stamp
	$(call level_env,rrs_sector,abstract) VIEW_CORNER=$* $(call run,$(OPENROAD) $(FLOW_DIR)/stages/views.tcl,views_$*)
$(SECTOR_DIR)/rrs_sector.lef $(SECTOR_LATENCY): $(SECTOR_DIR)/rrs_sector_SS.lib
views-rrs_sector: $(SECTOR_VIEWS) $(SECTOR_LATENCY)

# SIGN-OFF
# Both levels to GDS, the command on each, and the project's own checks.
# The partition's run and its scan shift go on beside the top's layout,
# which reads neither; the top's run follows the partition's, since its
# levels check reads that run, and the top's own checks then run side by
# side, of which flat timing and the clock tree read the runs' netlists and
# parasitics. Each own check and the partition's run log to build/signoff_logs.
# No verdict stops the others, and the target fails if any fails.
# SIGNOFF_ARGS goes to both runs (--record writes their figures to
# runs/signoff.csv, --release applies the release bars).
SIGNOFF_THREADS ?= 12
PARTITION_SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
TOP_CHECKS := scan-shift-massicot_rrs flat-timing clock-tree idle-power vt-mix floorplan-figures
signoff: finish-rrs_sector views-rrs_sector
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*; \
	{ signoff run signoff/rrs_sector.toml -j $(PARTITION_SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/rrs_sector.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/rrs_sector.status; \
	  $(MAKE) --no-print-directory scan-shift-rrs_sector > $(SIGNOFF_LOGS)/scan-shift-rrs_sector.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/scan-shift-rrs_sector.status; } & \
	partition=$$!; status=0; \
	$(MAKE) --no-print-directory finish-massicot_rrs || { echo "finish-massicot_rrs failed"; status=1; }; \
	wait $$partition; \
	cat $(SIGNOFF_LOGS)/rrs_sector.log; \
	for name in rrs_sector scan-shift-rrs_sector; do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null)" = 0 ] || { echo "$$name failed"; status=1; }; \
	done; \
	signoff run signoff/massicot_rrs.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(TOP_CHECKS); do \
	  { $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$check.status; } & \
	done; \
	wait; \
	for check in scan-shift-rrs_sector $(TOP_CHECKS); do \
	  echo "== $$check (log: $(SIGNOFF_LOGS)/$$check.log)"; tail -n 12 $(SIGNOFF_LOGS)/$$check.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$check.status 2>/dev/null)" = 0 ] || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, Liberty per corner, netlist, parasitics per corner and the
# constraints of both modes for each level. The top's views come from a
# stage of their own, one corner a session as the partition's, and its
# abstract carries the L and the notch.
TOP_DIR := $(BUILD)/massicot_rrs
TOP_VIEWS := $(TOP_DIR)/massicot_rrs.lef \
  $(foreach c,$(CORNERS),$(TOP_DIR)/massicot_rrs_$(c).lib $(TOP_DIR)/massicot_rrs_$(c).spef)
$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.odb $(FLOW_DIR)/stages/top_views.tcl $(FLOW_DIR)/stages/abstract_notch.py \
    $(FLOW_DIR)/lib/common.tcl $(FLOW_DIR)/lib/model_checks.tcl $(FLOW_DIR)/lib/model_checks.py $(call func_sdc,massicot_rrs) $(LIBS_TT) $(LIBS_FF) \
    $(massicot_rrs_MACRO_LIBS_TT) $(massicot_rrs_MACRO_LIBS_FF) FORCE
	$(call stamp)
$(TOP_DIR)/massicot_rrs_%.lib: $(TOP_DIR)/views.stamp
	$(call level_env,massicot_rrs,abstract) VIEW_CORNER=$* $(call run,$(OPENROAD) $(FLOW_DIR)/stages/top_views.tcl,views_$*)
$(TOP_DIR)/massicot_rrs_%.spef: $(TOP_DIR)/massicot_rrs_%.lib ;
$(TOP_DIR)/massicot_rrs.lef: $(TOP_DIR)/massicot_rrs_SS.lib ;
views-massicot_rrs: $(TOP_VIEWS)

# Both abstracts are checked against their level's outline before the copy.
HANDOFF := $(BUILD)/handoff
handoff_files = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(BUILD)/$(1)/$(1).lef \
  $(foreach c,$(CORNERS),$(BUILD)/$(1)/$(1)_$(c).lib $(BUILD)/$(1)/$(1)_$(c).spef) \
  $(SDC_DIR)/$(1).func.sdc $(SDC_DIR)/$(1).shift.sdc
handoff: views-rrs_sector views-massicot_rrs
	@mkdir -p $(foreach b,$(BLOCKS),$(HANDOFF)/$(b))
	python3 $(FLOW_DIR)/check/abstract_pins.py $(SECTOR_DIR)/rrs_sector.lef $(SECTOR_DIR)/final.def $(TECH_LEF)
	python3 $(FLOW_DIR)/check/abstract_pins.py $(TOP_DIR)/massicot_rrs.lef $(TOP_DIR)/final.def $(TECH_LEF)
	cp $(call handoff_files,rrs_sector) $(HANDOFF)/rrs_sector/
	cp $(call handoff_files,massicot_rrs) $(HANDOFF)/massicot_rrs/

# CI
# Synthesis through global placement of the partition. The stages stop on
# an unconstrained endpoint, an SDC name that matches nothing, an illegal
# macro and an open supply pin.
ci-place-rrs_sector: $(SECTOR_DIR)/gplace.odb
	@$(MAKE) --no-print-directory times

# REPORTS
times:
	@for f in $(foreach b,$(BLOCKS),$(wildcard $(BUILD)/$(b)/*.time)); do printf '%-40s %8s s\n' $$f "$$(tail -1 $$f)"; done

# PICTURES
# The database goes out as DEF, and KLayout draws it over the LEF views.
define picture_rule
$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/$(2).odb $(FLOW_DIR)/stages/pictures.tcl $(FLOW_DIR)/stages/pictures.py
	BLOCK_DIR=$(BUILD)/$(1) PICTURE_STAGE=$(2) $$(call run,$(OPENROAD) $(FLOW_DIR)/stages/pictures.tcl,$(2)_def)
	PICTURE_DEF=$(BUILD)/$(1)/$(2).def PICTURE_PNG=$$@ PICTURE_LEFS="$(TECH_LEF) $(SC_LEFS) $($(1)_MACRO_LEFS)" \
	  PICTURE_MODE=$(if $(filter final,$(2)),route,floorplan) \
	  $$(call run,klayout -zz -r $(FLOW_DIR)/stages/pictures.py,$(2)_picture)
endef
$(foreach b,$(BLOCKS),$(foreach s,floorplan place final,$(eval $(call picture_rule,$(b),$(s)))))
pictures: $(foreach b,$(BLOCKS),$(BUILD)/$(b)/floorplan.png $(BUILD)/$(b)/place.png)

# The top's static drop per rail, from the voltage files of its last
# sign-off run; DROP_RUN names that run in the picture's comment.
DROP_RUN ?= massicot_rrs
drop-map: build/signoff/massicot_rrs/ir/VDD.voltage.csv build/signoff/massicot_rrs/ir/VSS.voltage.csv \
    $(FLOW_DIR)/stages/drop_map.py
	python3 $(FLOW_DIR)/stages/drop_map.py $(word 1,$^) $(word 2,$^) $(BUILD)/massicot_rrs/drop.png $(DROP_RUN)

clean:
	rm -rf $(foreach b,$(BLOCKS),$(BUILD)/$(b)) $(BUILD)/lib

include $(FLOW_DIR)/ci.mk
include $(FLOW_DIR)/check/scan.mk
include $(FLOW_DIR)/check/figures.mk
include $(FLOW_DIR)/check/flat.mk
include formal/formal.mk
