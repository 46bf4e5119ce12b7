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
(the tree of `massicot_rrs-cts-6` was built by those of `d89cc98`, and a
rebuild from this commit makes the tree of `massicot_rrs-cts-8`, which has
not been routed); the partition's from `4e67680` to `d676fa2`. The bench, mutant and coverage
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
| mutants caught, top | 26 of 30, 14 of 20 | 29, 19 (the two survivors are argued equivalent below) | CI on `4b34c91` |
| line and branch coverage | >= 90% | passes at both levels | CI on `4b34c91` |
| core_clk setup at SS after placement, partition | WNS >= -47 ps | -4.6 ps | `rrs_sector-place-4` |
| core_clk setup at SS after placement, top | WNS >= -47 ps | +126.0 ps | `massicot_rrs-place-2` |
| setup, partition routed (worst mode and corner) | >= 0 | +11.4 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| hold, partition routed (worst mode and corner) | >= 0 | +10.9 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| workload power, partition | stated | 29.4 mW | sign-off on `rrs_sector-route-4` |
| workload power, top with its four partitions | stated | 159.0 mW | sign-off on `massicot_rrs-route-2` |
| static IR drop, top | < 2% per rail | 10.6% VDD, 9.1% VSS fed at one point a bump on a 50 um grid (missed); 5.6% and 6.1% fed along the M9 pin shapes | sign-off `ir` on `massicot_rrs-route-2` |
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
  sign-off run that passes (`rrs_sector-route-4`).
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
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain (passes at both levels), flat timing, clock insertion
  and skew, idle power (passes), Vt mix (passes), utilization and channels,
  the floorplan and scan check, and the four-state reset check.

Open (each sign-off miss has a row in `signoff/pending`):

- The top's clock tree as routed (`massicot_rrs-cts-6`): ring 3's branch
  reaches 599.3 ps at SS, over the 590 ps target, the spread across the
  block is 190 to 203 ps against 100 ps, sign-off reads clock slews up to
  171 ps at TT against 60 ps and a port-register skew of 70 ps against
  47 ps. The ring pairs' single-fold gates at the root and the ring
  macros' heavy clock pins on one high branch cause most of it. Run
  `massicot_rrs-cts-8` moved each pair's gate to its sinks, made the gates
  four-fold and gave each macro a clock buffer of its own (top flops 448 to
  561 ps after the tree, 4,393 hold buffers), but was not routed in this
  pass, and the tree builder's leaves still need a slew limit of 60 ps.
- The top's signal slew: 30 pins over the 320 ps limit at SS, the worst a
  hold buffer's input at 563 ps. The ECO stage repairs timing, not slew.
- The top's static IR drop: 5.6% (VDD) and 6.1% (VSS) against 2% with the
  supply fed along its 19 M9 pin shapes, and 10.6% and 9.1% with one feed
  point a bump on a 50 um grid per rail, as the specification assumes and
  as the configuration now gives it (`signoff/massicot_rrs.bumps.toml`,
  written by `make bump-sources`). The cause is not yet analysed.
- The top's DRC: M6.W.2 and V6.S.1-2-3 markers at the grid's strap
  crossings, where the stacks from M8 down to M5 need a wider V6 cut pitch
  and narrower M6 landings.
- Flat timing misses hold by 6.6 ps at FF (53 endpoints), all inside the
  partitions on the ring read data and write times into the slots, which
  the top read from the partition's views as met. The partition keeps too
  little hold margin on those inputs for the flat analysis.
- The plan puts the regional gates at the root; the partitions' gates stand
  beside their `core_clk` pins and the ring pairs' at their sinks
  (specification, clock gating), because each gated branch from the root
  was one long wire.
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
| `make ci` | the test command: function checks, mutants and coverage of both levels, the partition through global placement, early sign-off of both levels, the floorplan check, the four-state reset check and the bench tests that read inside the design |
| `make finish-rrs_sector`, `make views-rrs_sector` | the partition to GDS, then its abstract and a Liberty model and SPEF per corner |
| `make finish-massicot_rrs` | the top to GDS, on the partition's views |
| `make signoff` | both levels to GDS and `signoff` on each |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and constraints under `build/handoff` |
| `make scan-shift-rrs_sector`, `make scan-shift-massicot_rrs` | shift through every chain on the final netlists |
| `make flat-timing`, `make clock-tree` | flat timing in both modes at SS and FF, and insertion and skew per region at every corner, on the sign-off runs' netlists and parasitics |
| `make idle-power`, `make vt-mix`, `make floorplan-figures` | the targets that `signoff` does not measure |
| `make bump-sources` | the top's IR feed points, one a bump on a 50 um grid per rail, into `signoff/massicot_rrs.bumps.toml` |
| `make xcheck` | four-state simulation of the top in Icarus after reset |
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
| `flow/` | Tcl flow library by block and stage, constraints, synthesis, the project's checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification, interface, constraints notes, design review |
| `runs/` | runs table, run records and layout pictures |
