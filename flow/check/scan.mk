# SCAN SHIFT SIMULATION
# Every chain of a level is shifted on its gate-level netlist. The top links
# the partition netlist into its four copies and the ring macros from their
# behavioural model. SCAN_SIMULATOR=icarus is slower but shows unknowns.
SCAN_SIMULATOR ?= verilator
SCAN_SHIFT = python3 -u $(FLOW_DIR)/check/scan_shift.py --simulator $(SCAN_SIMULATOR) --jobs $(NUM_THREADS) \
  --liberty "$(LIBS_SS)"

rrs_sector_NETLIST ?= $(BUILD)/rrs_sector/final.v
rrs_sector_SCAN_CHAINS ?= $(BUILD)/rrs_sector/scan_chains.txt
massicot_rrs_NETLIST ?= $(BUILD)/massicot_rrs/final.v
massicot_rrs_SCAN_CHAINS ?= $(BUILD)/massicot_rrs/scan_chains.txt

.PHONY: scan-shift-rrs_sector scan-shift-massicot_rrs

scan-shift-rrs_sector: $(LIBS_SS)
	@mkdir -p $(BUILD)/rrs_sector/scan_shift
	$(SCAN_SHIFT) --level rrs_sector --netlist $(rrs_sector_NETLIST) --chains $(rrs_sector_SCAN_CHAINS) \
	  --work $(BUILD)/rrs_sector/scan_shift | tee $(BUILD)/rrs_sector/scan_shift.log

# Copy N of the partition takes top chains 2+4N to 5+4N and its link clock.
scan-shift-massicot_rrs: $(LIBS_SS)
	@mkdir -p $(BUILD)/massicot_rrs/scan_shift
	$(SCAN_SHIFT) --level massicot_rrs --netlist $(massicot_rrs_NETLIST) --chains $(massicot_rrs_SCAN_CHAINS) \
	  --partition rrs_sector --partition-netlist $(rrs_sector_NETLIST) --partition-chains $(rrs_sector_SCAN_CHAINS) \
	  --copy u_sector0:2:lnk_clk=lnk_clk0 --copy u_sector1:6:lnk_clk=lnk_clk1 \
	  --copy u_sector2:10:lnk_clk=lnk_clk2 --copy u_sector3:14:lnk_clk=lnk_clk3 \
	  --model tb/macros/fakeregfile_128x64.sv --work $(BUILD)/massicot_rrs/scan_shift | tee $(BUILD)/massicot_rrs/scan_shift.log
