[options]
mode prove
multiclock on
aigsmt z3
vcd_sim on
timeout 900

[engines]
abc scorr; pdr

[script]
# DESIGNS
read_slang -F original/files.f --top rrs_sector
rename rrs_sector original
read_slang -F mutant/files.f --top rrs_sector
rename rrs_sector mutant
proc
chformal -remove
memory -nomap
memory_map
opt -fast

# OUTPUTS
# Only cg_busy may lie in the fan-out of the patched pipeline_busy. Every
# other output is then the same logic in both copies, so the miter compares
# cg_busy alone.
select -assert-count 1 mutant/w:*u_slot.pipeline_busy
select -assert-none mutant/w:*u_slot.pipeline_busy %co* mutant/o:* %i mutant/o:cg_busy %d
delete -output original/o:* original/o:cg_busy %d
delete -output mutant/o:* mutant/o:cg_busy %d
select -assert-count 1 original/o:*
select -assert-count 1 mutant/o:*

# SHARED TERMS
# The fetch, loop, resync and stop terms of the slot's busy lie outside that
# fan-out too, so the two copies take them from shared inputs, which leaves
# the datapath behind them out of the proof.
select -assert-none mutant/w:*u_slot.pipeline_busy %co* mutant/w:*u_slot.fetch_busy mutant/w:*u_slot.loops_busy %u mutant/w:*u_slot.resync_idle %u mutant/w:*u_slot.stop %u %i
select -assert-count 4 original/w:*u_slot.fetch_busy original/w:*u_slot.loops_busy original/w:*u_slot.resync_idle original/w:*u_slot.stop
select -assert-count 4 mutant/w:*u_slot.fetch_busy mutant/w:*u_slot.loops_busy mutant/w:*u_slot.resync_idle mutant/w:*u_slot.stop
expose -input original/w:*u_slot.fetch_busy original/w:*u_slot.loops_busy original/w:*u_slot.resync_idle original/w:*u_slot.stop
expose -input mutant/w:*u_slot.fetch_busy mutant/w:*u_slot.loops_busy mutant/w:*u_slot.resync_idle mutant/w:*u_slot.stop

# START
# Both copies start from all zeros, in which the reset synchronizers hold
# the partition in reset.
opt -fast
setundef -zero -init

# MITER
# test_mode is tied low. In test mode the synchronizers pass a reset pulse
# straight through, which can clear the second sample of a word and leave
# the first pipeline stage as the only busy term for a cycle.
miter -equiv -flatten -make_assert original mutant miter
hierarchy -top miter
delete -input miter/in_test_mode
connect -set in_test_mode 1'b0
opt -fast

[files]
original
mutant
