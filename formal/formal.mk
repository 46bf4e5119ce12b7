# FORMAL PROOFS
# Each proof sets a copy of the RTL beside a patched one in a folder of its
# own and runs SymbiYosys there. The patch variables run a proof on another
# patch; the partition proof compares cg_busy alone, so its patch may change
# only pipeline_busy. Any result but PASS fails the target: a failed or
# undecided proof, a time-out, a patch that doesn't apply or a missing tool.
FORMAL_DIR = $(BUILD)/formal
PARTITION_BUSY_PATCH ?= formal/partition_busy.patch
RING_RESET_PATCH ?= formal/ring_reset.patch
PARTITION_BUSY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rrs_sector.json"))["files"]))')
RING_RESET_RTL := rtl/rrs_pkg.sv rtl/rrs_reset_sync.sv rtl/rrs_crossbar.sv rtl/rrs_ring.sv rtl/rrs_ring_ram.sv \
  tb/macros/fakeregfile_128x64.sv

.PHONY: proofs proof-partition-busy proof-ring-reset

proofs: proof-partition-busy proof-ring-reset

# Copies the files $(2) into original/ and mutant/ of proof $(1) and applies
# patch $(3) to the mutant.
define formal_copies
	rm -rf $(FORMAL_DIR)/$(1)
	mkdir -p $(FORMAL_DIR)/$(1)/original $(FORMAL_DIR)/$(1)/mutant
	cp --parents $(2) $(FORMAL_DIR)/$(1)/original/
	cp --parents $(2) $(FORMAL_DIR)/$(1)/mutant/
	patch -d $(FORMAL_DIR)/$(1)/mutant -p1 -F0 -s --no-backup-if-mismatch < $(3)
	printf '%s\n' $(2) > $(FORMAL_DIR)/$(1)/original/files.f
	cp $(FORMAL_DIR)/$(1)/original/files.f $(FORMAL_DIR)/$(1)/mutant/files.f
endef

define formal_run
	cd $(FORMAL_DIR)/$(1) && sby -f $(CURDIR)/formal/$(1).sby -d work > sby.log 2>&1 \
	  || { grep -v 'engine_[0-9.a-z]*: *[0-9]* :' sby.log | tail -20; false; }
	grep -E 'summary: (Elapsed clock|engine_|successful)|DONE' $(FORMAL_DIR)/$(1)/sby.log
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$(1)/sby.log
endef

# PARTITION BUSY
proof-partition-busy:
	$(call formal_copies,partition_busy,$(PARTITION_BUSY_RTL),$(PARTITION_BUSY_PATCH))
	$(call formal_run,partition_busy)

# RING RESET
# Both crossbars stand in one design here, so the mutant's takes a name of
# its own.
proof-ring-reset:
	$(call formal_copies,ring_reset,$(RING_RESET_RTL),$(RING_RESET_PATCH))
	sed -i 's/^module rrs_crossbar\b/module rrs_crossbar_mutant/' $(FORMAL_DIR)/ring_reset/mutant/rtl/rrs_crossbar.sv
	grep -q '^module rrs_crossbar_mutant' $(FORMAL_DIR)/ring_reset/mutant/rtl/rrs_crossbar.sv
	cp formal/ring_reset_proof.sv $(FORMAL_DIR)/ring_reset/
	$(call formal_run,ring_reset)
