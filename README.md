# Massicot-RRS

Massicot-RRS is the cross-sector interference canceller of a four-sector hub
baseband. For each sector it rebuilds the part of the receive stream that
leaked in from another sector's transmitter and subtracts it: the
transmitter's reference is read from a ring memory, moved by a whole-sample
delay and a parabolic Farrow fractional delay, derotated by an NCO and
scaled, while second-order timing and carrier loops and a gain loop track the
drift between the sector clocks. The block is built in ASAP7 at a core clock
of 1.0625 GHz, as one partition (`rrs_sector`) hardened once and placed four
times, and a top (`massicot_rrs`) with the crossbar, four ring SRAMs, the
AHB-Lite register file and the regional clock gates.

![rrs_sector after routing](runs/rrs_sector_final.png)

**Status: not signed off.** The partition is routed, streamed to GDS and
signed off: its whole run gives `SIGNOFF PASS rrs_sector` on
`rrs_sector-route-4` after the ECO stage. That run's DRC drew 36 of the
die's 144 windows, and its IR drop is static with ideal supplies at the M5
straps, since the top's landings are not built. The top reached global
routing with repair and fill (`massicot_rrs-route-1`) and was in its first detailed-routing pass when
this was landed, so it has no GDS and no sign-off run yet. RTL is frozen
at commit `8d3ba51`. The figures below come from the runs named in each
row, made on the working tree between commits `4e67680` and the commit
that adds this text, whose flow scripts they used. The bench, mutant
and coverage figures come from a clean-clone run of `make ci` on commit
`db8f264` (33 minutes on this machine while other runs shared it).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained residual rate, lowest sector | >= 1000 MS/s | 1000.05 MS/s | top bench `test=workload` |
| correction through the ring (odd-start jump) | <= 22 cycles | 21 cycles from the apply | partition bench `test=latency` |
| phase path | stated | 13 cycles from the apply | partition bench `test=latency` |
| re-arm accuracy | 2 to 8 samples behind | 4 to 4.5 | both benches |
| mutants caught, partition | 26 of 30, 14 of 20 | 30 (one more drawn is equivalent), 20 | CI on `db8f264` |
| mutants caught, top | 26 of 30, 14 of 20 | 29, 19 (the two survivors are argued equivalent below) | CI on `db8f264` |
| line and branch coverage | >= 90% | passes at both levels | CI on `db8f264` |
| core_clk setup at SS after placement, partition | WNS >= -47 ps | -4.6 ps | `rrs_sector-place-4` |
| core_clk setup at SS after placement, top | WNS >= -47 ps | +126.0 ps | `massicot_rrs-place-2` |
| setup, partition routed (worst mode and corner) | >= 0 | +11.4 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| hold, partition routed (worst mode and corner) | >= 0 | +10.9 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| workload power, partition | stated | 29.4 mW | sign-off on `rrs_sector-route-4` |
| core_clk setup at SS, top | WNS >= 0 | -129.5 ps after the tree; not routed yet | `massicot_rrs-cts-5` |
| core_clk hold at FF, top | >= 0 | -66.7 ps after the tree (382 endpoints) | `massicot_rrs-cts-5` |
| core_clk insertion, every flop and SRAM pin | < 590 ps | partition alone, worst-skew pair at 186 and 235 ps; top registers up to 773 ps (missed) | the flow's skew reports after the trees of `rrs_sector-route-3` and `massicot_rrs-cts-5`; `make clock-tree` has not run on routed data |
| core_clk skew within a partition / across the block | < 80 / < 100 ps | 49 ps on the partition's worst pair; across the block not measured | as above |
| lnk_clk insertion / skew | < 350 / < 80 ps | worst pair at 122 and 151 ps / 29 ps, partition alone | as above |
| idle power, standard cells | < 15% of full load | 2.5% (6.36 of 256.8 mW), an estimate without clock trees or extracted parasitics | `idle-power` on the placed netlists of both levels |
| SLVT share | < 32% per level | 5.9% partition, 10.7% top | `vt-mix` on `rrs_sector-route-4` and `massicot_rrs-cts-5` |
| partition utilization | 58% start | 57.9% of the core after placement | `floorplan-figures` on the placed partition |
| top channel width | <= 12 um | 10.8 um (five channels) | `floorplan-figures` on the placed top |
| scan shift, every chain | passes | 4 chains, 6,853 flops, on the routed partition; the top's 18 chains on a stitched, placed top | `scan-shift-rrs_sector` on `rrs_sector-route-4` before the ECO stage's renaming |
| cells per partition (plan 28,000; limits 56,000) | <= 84,000 synthesized | 57,069 | sign-off `size` |

## What is closed and what is open

Closed:

- The partition `rrs_sector`: routed, GDS, views per corner, and a whole
  sign-off run that passes (`rrs_sector-route-4`).
- Specification, interface reference and design review (`doc/`).
- RTL of both levels at full size, with `SLOTS_PER_SECTOR` = 1, frozen.
- Bit-exact reference model, two self-checking testbenches that pass every
  run, mutants and coverage in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS
  for both levels (run to GDS on the partition only so far).
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain, flat timing, clock insertion and skew, idle power,
  Vt mix, utilization and channels, the floorplan and scan check, and the
  four-state reset check. Flat timing and the clock-tree measurement wait
  for a routed top.

Open (each sign-off miss has a row in `signoff/pending`):

- The top has reached global routing with repair and fill
  (`massicot_rrs-route-1`: core_clk -177.7 ps setup, -23.4 ps hold, one
  overflow on M6), but not detailed routing, so it has no GDS and no
  sign-off run yet. Flat timing, the clock-tree measurement across the
  block, idle power on final netlists and the top's scan shift on its final
  netlist have therefore not run; `signoff/pending` lists each.
- The top's clock tree: the tree builder balances the register tree to
  about 700 to 770 ps, over the 590 ps insertion target and about 300 ps
  past the partitions' own registers, which leaves core_clk at -129.5 ps
  setup and -66.7 ps hold after the tree (`massicot_rrs-cts-5`). A trunk of
  our own with the partitions' insertion as its target is the next step.
- The partition's views are written with `test_mode` free, so their Liberty
  carries the reset synchronizers' test bypass as a 288 ps setup arc on
  `core_rst_n`, and the top misses its one-period reset bound into the far
  partitions by up to 180 ps. The func views should hold `test_mode` low.
- The plan puts the partitions' regional gates at the root; they stand
  beside their partitions' `core_clk` pins instead (specification, clock
  gating), because each gated branch from the root was one unbuffered wire.
- Two of the top's drawn mutants survive and are argued equivalent, not
  proved in the repository: `valid[1]` dropped from the slot's
  `pipeline_busy` (the next sample of a word always keeps the receive busy
  term high; a k-induction proof of this ran outside the repository) and
  ring 1's crossbar write ignoring the core reset for one cycle (the extra
  half-word lies before the ring's next start and is never read).
- Found by reasoning, not yet tested: the power meter keeps about four
  cycles of pipeline after the last residual, and `cg_busy` does not cover
  it, so a partition gate that closes in that window can hold one power
  window open until traffic resumes.
- The locked `cells` limits (56,000 and 24,000) are twice the requirements'
  28,000 and 12,000 per level; the partition at one slot needs 57,069.
- Known weaknesses: the gain loop can be pulled to zero when the carrier
  phase starts near 180 degrees, so software starts it after the other two
  loops; a ring map change takes effect at the new transmitter's next start
  (the specification states the rule); the reset defaults of the loop
  shifts and `LOCK_THR` do not lock at typical signal levels.

## Building

The tools come with the machine: `signoff` (the project's sign-off, which
only `SIGNOFF PASS` satisfies), OpenROAD, OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: function checks, mutants and coverage of both levels, the partition through global placement, early sign-off of both levels, the floorplan check and the four-state reset check |
| `make finish-rrs_sector`, `make views-rrs_sector` | the partition to GDS, then its abstract and a Liberty model and SPEF per corner |
| `make finish-massicot_rrs` | the top to GDS, on the partition's views |
| `make signoff` | both levels to GDS and `signoff` on each |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and constraints under `build/handoff` |
| `make scan-shift-rrs_sector`, `make scan-shift-massicot_rrs` | shift through every chain on the final netlists |
| `make flat-timing`, `make clock-tree` | flat timing in both modes at SS and FF, and insertion and skew per region at every corner, on the sign-off runs' netlists and parasitics |
| `make idle-power`, `make vt-mix`, `make floorplan-figures` | the targets that `signoff` does not measure |
| `make xcheck` | four-state simulation of the top in Icarus after reset |

`build/` holds every result and is never committed. Flow stages run with
`NUM_THREADS` threads (4 by default; the recorded runs used 8, and 7 for
`rrs_sector-route-4`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gen_nco_table.py` generates the NCO table package |
| `model/` | bit-exact reference model of the slot datapath |
| `tb/` | testbenches of the partition and the top, macro model, four-state check |
| `flow/` | Tcl flow library by block and stage, constraints, synthesis, the project's checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification, interface, constraints notes, design review |
| `runs/` | runs table, run records and layout pictures |
