[options]
mode prove
depth 4
aigsmt z3
vcd_sim on
timeout 900

[engines]
smtbmc z3

[script]
# DESIGNS
read_slang -F original/files.f mutant/rtl/rrs_crossbar.sv ring_reset_proof.sv --top ring_reset_proof
hierarchy -top ring_reset_proof
proc
chformal -lower
select -assert-count 2 t:$assume
select -assert-count 12 t:$assert

# START
# Every register starts at zero, in which the reset synchronizer holds the
# rings in reset.
memory -nomap
memory_map
opt -fast
setundef -zero -init

[files]
original
mutant
ring_reset_proof.sv
