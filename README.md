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

<img src="runs/massicot_rrs_final.png" width="360" alt="massicot_rrs after routing and its ECO">

**Status: not signed off. Release 1.0 is commit `993ef1b`.** From a clean
checkout of it with `build/` empty, `make signoff SIGNOFF_ARGS=--release`
rebuilt both levels and ran both sign-off runs under the release bars
with the project's own checks (`release-1.0`, 2026-12-27, about 4 hours
and 11 minutes): `SIGNOFF PASS rrs_sector` (27 passed, its figures equal
to the record's, 22 of 22), and `SIGNOFF FAIL massicot_rrs` (29 passed;
failed: ir), since under the release bars an open item fails; the top's
figures equal the record's of `massicot_rrs-route-7` (20 of 20), and
flat timing, the clock tree, scan shift at both levels, idle power, Vt
mix and the floorplan figures pass with the same figures as on
`massicot_rrs-route-7`. So the block is not signed off: the top's static
IR drop (2.23% VDD, 2.49% VSS against 2%) is open.

The partition `rrs_sector` is signed off:
its whole run gives `SIGNOFF PASS rrs_sector` (26 passed) on
`rrs_sector-route-4`, with its IR analysis fed at the 378 landings per rail
that the top gives every partition (0.42% and 0.61%); run again by `make
signoff` at commits `026031a` and `3f2c80d` (the second time on a GDS
streamed again from the same database), it gives the same verdict and
figures. Its
timing views now carry the constraints' 5% derates on their setup and hold
arcs, which `write_timing_model` had left out (the cause of the 32 ps by
which flat timing read worse than sign-off on `massicot_rrs-route-4`).
The top `massicot_rrs` was built again from its floorplan on with the
scripts of commit `a88ade4` (`massicot_rrs-route-7`): on the floorplan of
`massicot_rrs-route-6` (the east arm's pins in the channel mouths west of
their partitions, the partitions' open edge strips closed), every global
route of the top now reads the partition as a plain cell, because the
global router halved M6's capacity over the partition's M5 obstruction
and sent `u_sector3`'s crossing nets over `u_sector2` in staircases of M6
and M7. Routed, repaired by the ECO stage's three passes (92 minutes) and
streamed to GDS, its whole sign-off run (with `--record`) ends `SIGNOFF
OPEN massicot_rrs` (28 passed; open: ir): setup +78.6 ps at SS (+11.0 ps
on `massicot_rrs-route-6`), hold +5.2 ps at FF, no pin over the slew
limit (worst 239 ps; one pin at 347.8 ps on `-route-6`), DRC, LVS,
routing, clocks, power (157.8 mW), the bench, gate-level simulation and
mutants pass, with 301 mm of wire for 316. The one miss is the static IR
drop of the top, 2.23% (VDD) and 2.49% (VSS) against 2%, the same grid
and figures as on the three runs before (3.30% and 3.58% on
`massicot_rrs-eco-2`): only the four partitions' terminals exceed 2%, and
the top's own cells and the ring macros read at most 9.4 mV (1.3%).
Of the project's own checks on the same databases, flat timing (func
setup +11.4 ps at SS, hold +2.7 ps at FF), the clock tree (block skew
64.9, 73.8 and 82.8 ps at SS, TT and FF, insertion at most 558.9 ps),
scan shift through all 18 chains, Vt mix (10.4% SLVT), idle power (3.5%),
the floorplan figures and the floorplan check pass.
RTL is frozen at commit `8d3ba51`. The partition's figures come from
`4e67680` to `d676fa2`, reproduced byte for byte by the scripts of
`83cacc0`; the top's from `a88ade4` (`massicot_rrs-route-7`). The bench, mutant and coverage
figures come from a clean-clone run of `make ci` on commit `4b34c91`.
The release run `release-1.0` (`runs/massicot_rrs-route.rst`, section
"Release 1.0 from a clean checkout") made every layout figure of this
README again from commit `993ef1b`, and each equals the figure given
here. Its times on this machine: 81 minutes for the partition to GDS and
its three views at 7 threads, 2 hours and 7 minutes for the top from
synthesis at 14 threads (23 minutes to the tree, 29 for detailed
routing, 72 for the ECO stage's three passes), 36 minutes for the top's
sign-off run and 6 for the own checks, with the partition's sign-off
run (27 minutes) and scan shift beside the top's layout. A first start
of it on commit `f28ea07` stopped at the partition's tree stage, since
no rule unpacked the FF and TT Liberty copies before it (fixed in
`993ef1b`); a second start passed `--release --record`, which `signoff`
refuses (a release compares figures with the record), so the
partition's run ended in `SIGNOFF ERROR` while the top was being
placed, and `make signoff` was started again with `--release` alone in
the same build, keeping the stages that were already built.

`make ci` runs its parts side by side within about 12 threads and ends with
a table of each part's result, time and log. A clean-clone run of commit
`72dc831` through `.ci/run`, with an empty `HOME` and an emptied
environment, passed in 13 minutes (774 s) on the 15-core machine with no
other job running (load average 2.4 at its end); one of `f1f7177` took 893
s, and one of `aa026f6` 807 s (load average 2.3 at its end). Clean
clones of `204cfd2`, `a5b7ef1` and `966d4e2` passed in 1133 s, 1115 s
and 1181 s, each beside a layout or sign-off run of 12 to 14 threads, and
one of `f28ea07` in 934 s beside the release run's partition synthesis
and placement at 7 threads, and one of `e151526` in 900 s beside a top
layout run at 14 threads. On a quiet machine a clean clone of `a99b173`
passed in 691 s (load average 2.8 at its end). Earlier, a clean clone of `a8947e9` took 1009 s beside a layout
run of about 7 threads, and with the parts one after another a clean clone
of `bce7b24` took 34 minutes (2058 s).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained residual rate, lowest sector | >= 1000 MS/s | 1000.05 MS/s | top bench `test=workload` |
| correction through the ring (odd-start jump) | <= 22 cycles | 21 cycles from the apply | partition bench `test=latency` |
| phase path | stated | 13 cycles from the apply | partition bench `test=latency` |
| re-arm accuracy | 2 to 8 samples behind | 4 to 4.5 | both benches |
| mutants caught, partition | 26 of 30, 14 of 20 | 30 (one more drawn is equivalent), 20 | CI on `4b34c91` |
| mutants caught, top | 26 of 30, 14 of 20 | 30, 20 (one more drawn in each is equivalent) | sign-off `bench,mutants` on `massicot_rrs-route-4`; `mutants` passes on `massicot_rrs-route-7` |
| line and branch coverage | >= 90% | passes at both levels | CI on `4b34c91` |
| core_clk setup at SS after placement, partition | WNS >= -47 ps | -4.6 ps | `rrs_sector-place-4` |
| core_clk setup at SS after placement, top | WNS >= -47 ps | +126.0 ps | `massicot_rrs-place-2` |
| setup, partition routed (worst mode and corner) | >= 0 | +11.4 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| hold, partition routed (worst mode and corner) | >= 0 | +10.9 ps | sign-off on `rrs_sector-route-4` after the ECO stage |
| workload power, partition | stated | 29.4 mW | sign-off on `rrs_sector-route-4` |
| workload power, top with its four partitions | stated | 157.8 mW | sign-off on `massicot_rrs-route-7` (157.9 mW on `massicot_rrs-route-6`) |
| static IR drop, top | < 2% per rail | 2.23% VDD, 2.49% VSS fed by 20 um pads on a 50 um grid per rail, with the 5.4 um mesh (missed; only the partitions' terminals over 2%); 3.30% and 3.58% with the 10.8 um mesh on `massicot_rrs-eco-2`; 10.6% and 9.1% on `massicot_rrs-route-2` | sign-off `ir` on `massicot_rrs-route-7` (the same on `massicot_rrs-route-6`, `-route-5` and `-route-4`) |
| static IR drop, partition | <= 1% per rail | 0.42% VDD, 0.61% VSS, fed at the 378 landings per rail that every partition gets from the 5.4 um mesh | sign-off `ir` in the whole run on `rrs_sector-route-4` with the landings of `massicot_rrs-route-4` (`SIGNOFF PASS`) |
| DRC, top | no class beyond a stock block's | passes: no class beyond those that stock blocks break too (289 of 1,444 windows); route-2 missed M6.W.2 and V6.S.1-2-3 | sign-off `drc` on `massicot_rrs-route-7` (and `-route-6`, `-route-5`, `-route-4`) |
| setup, top routed (worst mode and corner) | >= 0 | +78.6 ps (func, SS, `cfg_addr[3]_reg` to `u_sector1/cfg_addr[3]`); outputs +129.5 ps; +11.0 ps on `massicot_rrs-route-6`, -8.3 ps on `massicot_rrs-route-5` | sign-off on `massicot_rrs-route-7` |
| hold, top routed (worst mode and corner) | >= 0 | +5.2 ps (FF, ring 2's macro `wdata_in[53]`); +5.1 ps on `massicot_rrs-route-6` | sign-off on `massicot_rrs-route-7` |
| slew, top routed | <= 320 ps | no pin over, worst 239 ps at SS (`place4563/A`); 1 pin over (347.8 ps) on `massicot_rrs-route-6`, 19 on `massicot_rrs-route-5` | sign-off `electrical` on `massicot_rrs-route-7` |
| flat timing across both levels | >= 0 | func setup +11.4 ps at SS, hold +2.7 ps at FF; shift +6,502.4 ps and +10.4 ps; -30.0 ps on 27 endpoints inside `u_sector3` on `massicot_rrs-route-6` | `flat-timing` on the sign-off runs of `massicot_rrs-route-7` and `rrs_sector-route-4` |
| core_clk insertion, every flop and SRAM pin | < 590 ps | at most 558.9 ps at SS (`u_sector1`); partitions 502.1 to 558.9 ps, top registers 494.0 to 555.3 ps, ring macros 529.7 to 536.3 ps | `clock-tree` on the same runs |
| core_clk skew within a partition / across the block | < 80 / < 100 ps | 25.9 ps / 64.9 ps at SS, 73.8 at TT, 82.8 at FF (58.4, 63.3, 73.2 on `massicot_rrs-route-6`) | `clock-tree` on the same runs |
| lnk_clk insertion / skew | < 350 / < 80 ps | at most 168.4 ps / 10.4 ps | `clock-tree` on the same runs |
| idle power, standard cells | < 15% of full load | 3.5% (11.24 of 324.06 mW at TT) | `idle-power` on the sign-off netlists and parasitics of `massicot_rrs-route-7` and `rrs_sector-route-4` |
| SLVT share | < 32% per level | 5.9% partition, 10.4% top | `vt-mix` on `rrs_sector-route-4` and `massicot_rrs-route-7` |
| partition utilization | 58% start | 57.9% of the core after placement | `floorplan-figures` on the placed partition |
| top channel width | <= 12 um | 10.8 um (five channels) | `floorplan-figures` on the placed top |
| top outline (goal) | <= 142,885 um2 bounding box | 142,884 um2 (378 um square; the L covers 78,499 um2) | sign-off `goals` on `massicot_rrs-route-7` |
| scan shift, every chain | passes | 4 chains, 6,853 flops, on the routed partition; 18 chains, 30,385 flops, on the routed top with the partition linked in | `scan-shift-rrs_sector` on `rrs_sector-route-4`, `scan-shift-massicot_rrs` on `massicot_rrs-route-7` |
| cells per partition (plan 28,000; limits 56,000) | <= 84,000 synthesized | 57,069 | sign-off `size` |

## What is closed and what is open

Closed:

- The partition `rrs_sector`: routed, GDS, views per corner, and a whole
  sign-off run that passes (`rrs_sector-route-4`), run again with its IR
  analysis fed at the top's landings on its straps: `SIGNOFF PASS
  rrs_sector` (26 passed), IR 0.42% and 0.61%. Its ECO, finish and view
  stages, run again from its routed database by the present scripts in a
  scratch build, gave the same databases and netlist byte for byte, the
  same GDS geometry, and views that differ only in dates and the order of
  two arcs.
- The top `massicot_rrs`: routed on the 5.4 um mesh with no router
  violation, repaired on the routed database by three ECO passes, GDS, and
  a whole sign-off run in both modes (`massicot_rrs-route-7`) that ends
  `SIGNOFF OPEN` with the static IR drop as its only open item; it passes
  setup, hold, electrical, DRC, clocks, LVS, routing, power and the bench
  among others (`runs/massicot_rrs-route.rst`).
- Setup at the top (sign-off +78.6 ps on `massicot_rrs-route-7`): the east
  arm's pins stand in the channel mouths, so that no link or residual net
  crosses a partition, and the partitions' open edge strips are closed.
- Slew at the top (no pin over 320 ps on `massicot_rrs-route-7`, worst
  239 ps; after five attempts that left 1 to 19 pins over) and flat timing
  across both levels (func setup +11.4 ps at SS, hold +2.7 ps at FF;
  -30.0 ps on `massicot_rrs-route-6`): both misses sat behind crossing
  nets of `u_sector3` that the global route had sent over `u_sector2` in
  staircases of M6 and M7 guides (339 um for a span of 134 um). The global
  router halves a layer's capacity over a block's obstruction on the
  layer below, for wide vias up from it; over the partition's M5
  obstruction that cost M6 3.5 to 3.9 of its 8.9 tracks a gcell, though
  no via goes up from the partition's M5. Scratch routes with a copy of
  the abstract without that obstruction read no such loss. From commit
  `a88ade4` every global route of the top reads the partition as a plain
  cell (its obstructions still block M1 to M5 over it), which took the
  global route from 361.1 to 341.7 mm of wire with one M6 guide each for
  those nets.
- The partition's timing views carry the constraints' derates on their
  setup and hold arcs (`flow/lib/model_checks.tcl`), each figure checked
  against the model's own nominal one; the check stops on a view whose
  value is off by 1 ps.
- The clock tree: insertion under 590 ps and block skew under 100 ps at
  SS, TT and FF (`make clock-tree` on `massicot_rrs-route-7`: 64.9, 73.8
  and 82.8 ps; on `massicot_rrs-route-6` 58.4, 63.3 and 73.2 ps).
- The top's ECO stage: the router's stops on DRT-1231 are passed by
  routing each round in a session of its own, the repair uses the flow's
  dont-use list, `u_sector3`'s clock padding is SLVT, and further passes
  repair from the routed database's own extraction, the last by resizing
  only.
- Hand-off views of both levels (`make handoff`, run on
  `massicot_rrs-route-7`, the top's models with derated check arcs as
  well): GDS, the abstract (the top's with its L and
  notch obstructed; both abstract checks pass), Liberty and SPEF per
  corner, the netlist and both modes' constraints; the clock table per
  region with the trunk latency (`make clock-tree`) and the idle-power
  figure, both in the specification, which gives them for
  `massicot_rrs-route-4` (route-7's clock figures stand in the targets
  table above).
- No top pin stands over a partition: the east arm's pins are in the
  channel mouths on M3 and M7, and the floorplan check fails any pin over
  a hardened block on a layer that its abstract occupies.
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
- The top's mutant that drops `valid[1]` from the slot's `pipeline_busy`
  is caught by `test=gating`. With `test_mode` low it changes no output
  (`make proofs`). In test mode a core reset pulse and a link reset pulse
  can leave a stale fill sample alone in the slot's first stage, and if
  `test_mode` then falls, the mutant's gate misses one edge. The test builds
  this case on sector 2 and checks that a start word written meanwhile
  leaves its residual on the 24th core edge after its link edge. The RTL
  gives 24, and the patched slot and sign-off's own mutant of `u_sector2`
  give 25 and fail.
- The top's mutant in which ring 1's crossbar write ignores the core reset
  is caught by `test=reset_core`. With `test_mode` high a core reset pulse
  over one edge reaches the rings at that edge alone. The mutant still
  writes the sample that it took at that edge, at ring time 0, so every
  later sample lands one place on. The test re-arms every slot behind time
  0 on sector 0's running transmitter and checks that the first estimate
  takes the high sample of the first word after the pulse. The RTL passes,
  while the patched crossbar and sign-off's own mutant of ring 1 take a low
  sample and fail. `make proofs` still shows that with `test_mode` low the
  mutant changes only a half-word before the ring's start, and the
  slot-side argument is no longer needed.
- Both checks run inside existing runs, because the top bench already has
  the twelve runs that sign-off allows. The twelve runs pass on the RTL in
  about 8 s together. Sign-off's bench and mutant checks pass with them
  (every drawn mutant caught or proved, 621 s for the mutants), and `make
  proofs` passes in 60 s (55 s for the partition, 2 s for the ring).
  Gate-level simulation, coverage and mutants pass with them in the whole
  sign-off run on `massicot_rrs-eco-2`.
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain (passes at both levels), flat timing, clock insertion
  and skew, idle power (passes), Vt mix (passes), utilization and channels,
  the floorplan and scan check, the four-state reset check, the two
  mutant proofs and the two test-mode checks of the top bench.

Open (each sign-off miss has a row in `signoff/pending`):

- The top's static IR drop: 2.23% (VDD) and 2.49% (VSS) against 2% on
  `massicot_rrs-route-7` (the same on `-route-6`, `-route-5` and `-route-4`), after three grids (10.6%/9.1%, 3.30%/3.58%,
  2.23%/2.49%). Every point over 2% is a partition's terminal on the line
  through its centre along which the solver feeds that partition's whole
  current; the drop there lies on the partition's M5 strap from that line
  to the nearest landing and in the seven-row stacks that the DRC fix
  imposes. The top's own cells and the ring macros read at most 9.4 mV.
  With the partition's own 0.61% on VSS, the two levels add up to 3.10%
  on VSS against the statement of work's 3% (2.65% on VDD)
  (`runs/massicot_rrs-ir.rst`).
- The driver-upsizing stage on the routed database
  (`flow/stages/upsize.tcl`) stays switched off for the top: run twice on
  `massicot_rrs-route-5` it made setup worse through the nets it routed
  again (`runs/massicot_rrs-route.rst`).
- The ECO stage's router redoes every net of the top: on
  `massicot_rrs-route-7` the stage took 92 minutes at 14 threads (103 on
  `massicot_rrs-route-6`), and a repair made from estimates can turn into
  a long wire once routed (on `massicot_rrs-route-6` its second pass took
  setup from +34.8 ps, `core_clk` from its own extraction, to -21.2 ps; on
  `-route-7` no pass lost setup). The flow's reset paths through the
  synchronizers' test bypass, which only the flow times, keep its figure
  over all groups negative (-97.2 ps on `-route-7`), so all three passes
  always run.
- The flow's constraints give the resets an input delay at the
  registers' mean clock arrival so that every input is timed there; with
  the reset bounds' `-ignore_clock_latency` that arrival stays in, so the
  flow reads the reset paths short of their bound (-98.2 ps after the
  tree, -50.8 ps after the ECO) where sign-off, which has no input delay on the resets,
  passes them, and the repair spends effort on them. A trial that times the resets from the clock's edge
  at the port (`massicot_rrs-reset-trial`, `runs/massicot_rrs-route.rst`)
  built the top from its floorplan in 73 minutes instead of 127, with two
  ECO passes, and signed off with the same items passing and setup +52.0
  ps instead of +78.6 (sign-off's `record` check fails on that
  difference); it is not in the flow until a recorded run of it stands.
- Release 1.0 (`993ef1b`) is not a signed-off release: under the
  release bars the top ends `SIGNOFF FAIL massicot_rrs` on the static IR
  drop alone; the partition ends `SIGNOFF PASS rrs_sector`. The clean
  build and sign-off took about 4 hours and 11 minutes on this machine,
  72 minutes of it in the top's ECO stage.
- The link data inputs take 1,838 hold buffers at the top: the link port
  budgets count from the clock's arrival at the partitions' `lnk_clk` pins,
  while the flops behind them clock about 100 ps later.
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
| `make signoff` | both levels to GDS, `signoff` on each and the project's own checks; the partition's run and scan shift go on beside the top's layout, the top's own checks side by side after its run, with logs in `build/signoff_logs`; `SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release` reaches both runs (`signoff` refuses the two together) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and constraints under `build/handoff` |
| `make scan-shift-rrs_sector`, `make scan-shift-massicot_rrs` | shift through every chain on the final netlists |
| `make flat-timing`, `make clock-tree` | flat timing in both modes at SS and FF, and insertion and skew per region at every corner, on the sign-off runs' netlists and parasitics |
| `make idle-power`, `make vt-mix`, `make floorplan-figures` | the targets that `signoff` does not measure |
| `make bump-sources`, `make landing-sources` | the IR feed points from the top's final database: the top's 20 um pads on a 50 um grid per rail, fed along the M9 straps under them, into `signoff/massicot_rrs.bumps.toml`, and the top's landings on the partition's straps into `signoff/rrs_sector.landings.toml` |
| `make xcheck` | four-state simulation of the top in Icarus after reset |
| `make proofs` | SymbiYosys proofs of the top's `valid[1]` and crossbar-reset mutants with `test_mode` low, each against a patched copy of the RTL under `build/formal`; any result but a pass fails |
| `make probe-bench` | the top bench's tests that read signals inside the design (`test=meter_gate`), built with `RTL_PROBES` and run on the RTL only, since the sign-off bench may not look inside |

`build/` holds every result and is never committed. Layout stages run at a
fixed thread count for each level (`LAYOUT_THREADS_rrs_sector` = 7,
`LAYOUT_THREADS_massicot_rrs` = 14), the counts that made the recorded
databases, because the detailed router's result depends on it. Other
tools take `NUM_THREADS` (4 by default). `massicot_rrs-route-2` was routed
at 10 threads and repaired at 9.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gen_nco_table.py` generates the NCO table package |
| `model/` | bit-exact reference model of the slot datapath |
| `tb/` | testbenches of the partition and the top, macro model, four-state check |
| `formal/` | proofs of two top mutants with `test_mode` low, their patches and make rules |
| `flow/` | Tcl flow library by block and stage, constraints, synthesis, the project's checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification, interface, constraints notes, design review |
| `runs/` | runs table, run records and layout pictures |

The project has no test-input files: the benches make their stimulus in
SystemVerilog (`$urandom` under the simulator's seed, and the tables of the
directed tests), so there is no `tests/cases` or `tests/fixtures` folder.
