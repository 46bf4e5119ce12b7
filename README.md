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

![massicot_rrs after routing](runs/massicot_rrs_final.png)

**Status: not signed off.** The partition is routed, streamed to GDS and
signed off: its whole run gives `SIGNOFF PASS rrs_sector` on
`rrs_sector-route-4` after the ECO stage. That run's DRC drew 36 of the
die's 144 windows, and its IR drop is static with ideal supplies at the M5
straps. The top is routed, repaired by the ECO stage and streamed to GDS
(`massicot_rrs-route-2`), and its first whole sign-off run meets setup
(+9.8 ps) and hold (+4.6 ps) in both modes at every corner, LVS, power and
the bench. It misses the clock slew and port-register skew limits, the slew
limit on 30 pins, the IR limit and two DRC rules in the power grid's via
stacks, each listed in `signoff/pending` with its figure. That run's
verdict was `SIGNOFF FAIL`, because the pending list still held the rows
written before the top was routed; the rows now match its misses, and
structure and crossings, which it also missed on configuration entries,
pass in a second run after those were mended. A second whole run on the
rewritten list gives `SIGNOFF OPEN massicot_rrs` (26 passed; open: ir,
drc, clocks, electrical). Flat timing misses hold by 6.6 ps at FF
inside the partitions, and the top's clock tree misses the insertion and
skew targets on its ring branches. RTL is frozen at commit `8d3ba51`. The top's figures come from
the runs named in each row, made on the flow scripts of commit `d2d192d`
(the tree of `massicot_rrs-cts-6` was built by those of `d89cc98`); the
partition's from `4e67680` to `d676fa2`. Since then the top's floorplan
(power grid, south pins on M7), clock script and ECO stage have changed to
close those misses, and no routed top carries them yet: a rebuild from
this commit makes a top that no recorded sign-off run has judged. The
trials behind each change are in `runs/`. The bench, mutant and coverage
figures come from a clean-clone run of `make ci` on commit `4b34c91` (49
minutes on this machine while routing runs shared it).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained residual rate, lowest sector | >= 1000 MS/s | 1000.05 MS/s | top bench `test=workload` |
| correction through the ring (odd-start jump) | <= 22 cycles | 21 cycles from the apply | partition bench `test=latency` |
| phase path | stated | 13 cycles from the apply | partition bench `test=latency` |
| re-arm accuracy | 2 to 8 samples behind | 4 to 4.5 | both benches |
| mutants caught, partition | 26 of 30, 14 of 20 | 30 (one more drawn is equivalent), 20 | CI on `4b34c91` |
| mutants caught, top | 26 of 30, 14 of 20 | 29, 19 (the two survivors, and the proofs that cover them, are below) | CI on `4b34c91` |
| line and branch coverage | >= 90% | passes at both levels | CI on `4b34c91` |
| core_clk setup at SS after placement, partition | WNS >= -47 ps | -4.6 ps | `rrs_sector-place-4` |
| core_clk setup at SS after placement, top | WNS >= -47 ps | +126.0 ps | `massicot_rrs-place-2` |
| setup, partition routed (worst mode and corner) | >= 0 | +11.4 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| hold, partition routed (worst mode and corner) | >= 0 | +10.9 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| workload power, partition | stated | 29.4 mW | sign-off on `rrs_sector-route-4` |
| workload power, top with its four partitions | stated | 159.0 mW | sign-off on `massicot_rrs-route-2` |
| static IR drop, top | < 2% per rail | 10.6% VDD, 9.1% VSS fed at one point a bump on a 50 um grid (missed); 5.6% and 6.1% fed along the M9 pin shapes | sign-off `ir` on `massicot_rrs-route-2` |
| static IR drop, partition | <= 1% per rail | 0.51% VDD, 0.61% VSS, fed at the top's 198 landings per rail | sign-off `ir` in the whole run on `rrs_sector-route-4` with the configuration of commit `2a5b39d` (`SIGNOFF PASS`) |
| DRC, top | no class beyond a stock block's | M6.W.2 (346) and V6.S.1-2-3 (21,076) in the grid's via stacks (missed) | sign-off `drc` on `massicot_rrs-route-2`, 289 of 1,444 windows |
| setup, top routed (worst mode and corner) | >= 0 | +9.8 ps (func, SS) | sign-off on `massicot_rrs-route-2` after the ECO stage |
| hold, top routed (worst mode and corner) | >= 0 | +4.6 ps (FF) | sign-off on `massicot_rrs-route-2` after the ECO stage |
| flat timing across both levels | >= 0 | setup +11.4 ps (func, SS); hold -6.6 ps at FF (53 endpoints inside the partitions, missed) | `flat-timing` on the sign-off runs of `massicot_rrs-route-2` and `rrs_sector-route-4` |
| core_clk insertion, every flop and SRAM pin | < 590 ps | 599.3 ps at SS on ring 3's registers (missed); partitions 492 to 558 ps | `clock-tree` on the same runs |
| core_clk skew within a partition / across the block | < 80 / < 100 ps | 26 ps / 190 to 203 ps (missed, ring branches) | `clock-tree` on the same runs |
| lnk_clk insertion / skew | < 350 / < 80 ps | at most 162 ps / 10 ps | `clock-tree` on the same runs |
| idle power, standard cells | < 15% of full load | 3.8% (12.3 of 325.3 mW) | `idle-power` on the final netlists with the sign-off runs' extracted parasitics |
| SLVT share | < 32% per level | 5.9% partition, 9.9% top | `vt-mix` on `rrs_sector-route-4` and `massicot_rrs-route-2` |
| partition utilization | 58% start | 57.9% of the core after placement | `floorplan-figures` on the placed partition |
| top channel width | <= 12 um | 10.8 um (five channels) | `floorplan-figures` on the placed top |
| scan shift, every chain | passes | 4 chains, 6,853 flops, on the routed partition; 18 chains, 30,385 flops, on the routed top with the partition linked in | `scan-shift-rrs_sector` on `rrs_sector-route-4`, `scan-shift-massicot_rrs` on `massicot_rrs-route-2` |
| cells per partition (plan 28,000; limits 56,000) | <= 84,000 synthesized | 57,069 | sign-off `size` |

## What is closed and what is open

Closed:

- The partition `rrs_sector`: routed, GDS, views per corner, and a whole
  sign-off run that passes (`rrs_sector-route-4`), run again with its IR
  analysis fed at the top's landings on its straps: `SIGNOFF PASS
  rrs_sector` (27 passed), IR 0.51% and 0.61%.
- The top `massicot_rrs`: routed with a clock trunk of the flow's own,
  timing repaired on the routed database by the ECO stage, GDS, and a
  whole sign-off run in both modes (`massicot_rrs-route-2`) that meets
  setup, hold, LVS, power and the bench; its misses are listed below.
- Specification, interface reference and design review (`doc/`).
- RTL of both levels at full size, with `SLOTS_PER_SECTOR` = 1, frozen.
- Bit-exact reference model, two self-checking testbenches that pass every
  run, mutants and coverage in CI.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS
  for both levels.
- The power meter's last write: `test=meter_gate` (`make probe-bench`)
  stops a partition's gate as early as `cg_busy` allows and checks the
  window's result and sequence; it passes on the frozen RTL, so `cg_busy`
  is unchanged.
- The top's surviving mutant that drops `valid[1]` from the slot's
  `pipeline_busy`: `make proofs` shows that every output of the partition
  is unchanged from reset, with `test_mode` low. In test mode the reset
  synchronizers are bypassed, and a reset pulse can then clear the second
  sample of a word and leave the mutant's `cg_busy` low for a cycle.
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain (passes at both levels), flat timing, clock insertion
  and skew, idle power (passes), Vt mix (passes), utilization and channels,
  the floorplan and scan check, the four-state reset check and the two
  mutant proofs.

Open (each sign-off miss has a row in `signoff/pending`):

- The top's clock tree as routed (`massicot_rrs-cts-6`): ring 3's branch
  reaches 599.3 ps at SS, over the 590 ps target, the spread across the
  block is 190 to 203 ps against 100 ps, sign-off reads clock slews up to
  171 ps at TT against 60 ps and a port-register skew of 70 ps against
  47 ps. The committed clock script now puts the partitions' gates back at
  the root, each driving its own spine, pads every branch (each partition,
  the top's registers, each ring pair and each ring macro) to one target,
  builds the trees to a slew target and moves every tree buffer to the
  centre of its loads, since the tree builder had left leaf buffers up to
  100 um from their sinks (`runs/massicot_rrs-clock-tree.rst`). No routed
  top carries it yet.
- The top's signal slew: 30 pins over the 320 ps limit at SS on
  `massicot_rrs-route-2`. The ECO stage now repairs slew and capacitance
  as well as timing; it has not yet run on a routed top.
- The top's static IR drop: 10.6% (VDD) and 9.1% (VSS) against 2% on
  `massicot_rrs-route-2`, fed at one point a bump. Trials of the committed
  grid on that routed database, fed by 20 um pads on a 50 um grid per rail,
  read 3.3% and 3.6% (`runs/massicot_rrs-ir.rst`): most of what is left
  lies between the line along which the solver feeds each partition's
  current and the nearest landing, and in the M8-to-M5 stacks.
- The top's DRC: M6.W.2 and V6.S.1-2-3 markers at the grid's M8-to-M5
  stacks on `massicot_rrs-route-2`. The floorplan now draws those stacks
  with seven rows of V6 cuts at a 78 nm pitch; the deck has not yet run on
  them.
- Flat timing misses hold by 6.6 ps at FF (53 endpoints), all inside the
  partitions on the ring read data and write times into the slots. An ECO
  on the partition with 15 ps more hold margin on those inputs added 24
  hold buffers, but its reroute stopped on a pin without access
  (DRT-1231), so the partition stays as `rrs_sector-route-4`.
- The top's surviving mutant in which ring 1's crossbar write ignores the
  core reset for one cycle: `make proofs` shows, on the crossbar and ring
  with `test_mode` low, that it changes only the half-word written in that
  cycle, and that this half-word lies before the ring's start until a later
  write reaches it. That a slot never takes a sample before `stime` into a
  window rests on its window check and fetch rules, which no proof covers
  yet.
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
SymbiYosys with Z3, Verilator, Icarus Verilog and KLayout, with the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: function checks, mutants and coverage of both levels, the partition through global placement, early sign-off of both levels, the floorplan check, the four-state reset check and the bench tests that read inside the design |
| `make finish-rrs_sector`, `make views-rrs_sector` | the partition to GDS, then its abstract and a Liberty model and SPEF per corner |
| `make finish-massicot_rrs` | the top to GDS, on the partition's views |
| `make signoff` | both levels to GDS and `signoff` on each |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and constraints under `build/handoff` |
| `make scan-shift-rrs_sector`, `make scan-shift-massicot_rrs` | shift through every chain on the final netlists |
| `make flat-timing`, `make clock-tree` | flat timing in both modes at SS and FF, and insertion and skew per region at every corner, on the sign-off runs' netlists and parasitics |
| `make idle-power`, `make vt-mix`, `make floorplan-figures` | the targets that `signoff` does not measure |
| `make bump-sources`, `make landing-sources` | the IR feed points from the top's final database: the top's 20 um pads on a 50 um grid per rail, fed along the M9 straps under them, into `signoff/massicot_rrs.bumps.toml`, and the top's landings on the partition's straps into `signoff/rrs_sector.landings.toml` |
| `make xcheck` | four-state simulation of the top in Icarus after reset |
| `make proofs` | SymbiYosys proofs of the top's two surviving mutants, each against a patched copy of the RTL under `build/formal`; any result but a pass fails |
| `make probe-bench` | the top bench's tests that read signals inside the design (`test=meter_gate`), built with `RTL_PROBES` and run on the RTL only, since the sign-off bench may not look inside |

`build/` holds every result and is never committed. Flow stages run with
`NUM_THREADS` threads (4 by default; the recorded runs used 8, 7 for
`rrs_sector-route-4`, and 10 for the routing and 9 for the ECO stage of
`massicot_rrs-route-2`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gen_nco_table.py` generates the NCO table package |
| `model/` | bit-exact reference model of the slot datapath |
| `tb/` | testbenches of the partition and the top, macro model, four-state check |
| `formal/` | proofs of surviving mutants, their patches and make rules |
| `flow/` | Tcl flow library by block and stage, constraints, synthesis, the project's checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification, interface, constraints notes, design review |
| `runs/` | runs table, run records and layout pictures |
