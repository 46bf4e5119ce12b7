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

<img src="runs/massicot_rrs_final.png" width="360" alt="massicot_rrs-route-12: placement and signal routing on M2 to M7, with M8 and M9 hidden"> <img src="runs/massicot_rrs_drop.png" width="480" alt="static drop per rail of massicot_rrs-route-12 from sign-off's voltage files">

The top of `massicot_rrs-route-12` with its signal routing (M8 and M9, which
carry only the supply mesh, hidden), and its static drop per rail from
sign-off's `ir` voltage files (`make drop-map`; a partition is one
terminal in the top's analysis).

**Status: the partition is signed off and the top is not.** The partition
`rrs_sector-route-7`, rebuilt from synthesis at commit `a6710ca`, ends
`SIGNOFF PASS rrs_sector` (27 passed, `--record`, every figure equal to the
record's), and its scan shift passes. The last finished top layout is
`massicot_rrs-route-12` (release 1.2, commit `c04cccd`, the scripts of
`3eb6cd8`), and **its GDS breaks the kit's M8.L.1 (every M8 feature at
least 40 nm long) at 46 edges on y = 375.900 um**, among them (3.304,
375.900), (42.696, 375.900) and (84.304, 375.900) um: pdngen cut the
`VSS` strap that crosses the core's top edge to 1.032 um, and the 23
M8-M9 via arrays on it came out 1.029 um tall, each a 0.5 nm step off the
strap's edge. Its sign-off run passed, because `signoff`'s `drc` runs the
kit's deck on a draw of 289 of the die's 1,444 windows of 10 um, and that
draw missed those edges. So neither release 1.2 nor `massicot_rrs-route-12`
is signed off. From commit `8afcb25` the `drc` check also runs the
project's deck for M8 and M9 (`flow/check/upper_metal.drc`: L.1, S.2 and
S.3 flat over the whole die), which finds the 46 edges on that GDS. From commit `a6710ca` the top's floorplan blocks M8 over the
north arm's top margin while the grid is built, so that strap is left out.
The top laid out on that flow, `massicot_rrs-route-13`, reached its final
GDS, on which the project's deck finds no item, and has no ended sign-off
run: see "What is closed and what is open". Release 1.1's top
(`massicot_rrs-route-8`) was built with the same floorplan and grid scripts
(those of `32073c7`), so its GDS is expected to carry the same strap; it
was not checked with the project's deck.

The last RTL is that of `906dd7d`. Five cases that
broke a rule of the specification or the interface reference at the top
ports were mended at their causes (stream-buffer reuse after a transmit
restart, the power meter's window at a change of N, the re-arm snapshot at
a map change, a commit queued across hresetn, and ring epoch changes while
a partition is gated), each with a bench test that fails on release 1.1's
RTL and passes on the repaired RTL (`runs/rtl-repair.rst`). The correction
path is 21 cycles from the apply (sign-off bench figure on
`rrs_sector-route-7`); on the RTL of `9724757`, laid out as
`rrs_sector-route-6`, it was 24, since the re-arm snapshot was held after
every request. The targets table below gives the figures of
`rrs_sector-route-7` and `massicot_rrs-route-12`, except where a row names
another run; the top's figures are those of a layout that is not signed
off.

| last RTL (`906dd7d`) | partition `rrs_sector-route-7` | top `massicot_rrs-route-12` |
|---|---|---|
| sign-off | `SIGNOFF PASS rrs_sector`, 27 passed, `--record` (rebuilt at `a6710ca`) | not signed off: its GDS breaks M8.L.1 at 46 edges (its run of `3eb6cd8`, on a draw of windows, ended `SIGNOFF PASS massicot_rrs`, 29 passed) |
| setup at SS / hold at FF | +12.0 ps (`ring_epoch` port budget to `rearm_rxtime[18]`) / +11.2 ps | +36.9 ps (`sts_addr[0]` to `u_sector1`) / +6.1 ps (at a ring macro pin, an estimate on its typical-only model) |
| static IR drop | 0.25% VDD, 0.39% VSS at the top's landings | 1.24% VDD, 1.47% VSS |
| power, wire, area | 29.73 mW, 225,488 um, 8,287.8 um2 | 159.3 mW with the four partitions, 301,601 um, 2,948.6 um2 |
| scan shift | 4 chains, 6,872 flops, pass | 18 chains, 30,477 flops, pass |
| correction path / phase path | 21 / 13 cycles (sign-off bench figures) | |

The top `massicot_rrs-route-10`, the same RTL and views on the earlier
tree stage, failed its sign-off run on one register's clock slew at TT
(68.8 ps against 60): a dummy load of the tree builder stood 148 um from
its driver on that register's tree net. The tree stage now places each
dummy load on its driver (`flow/massicot_rrs/clock.tcl`, from commit
`fe04673`), and `massicot_rrs-route-11` and `-route-12` read 33.6 ps there
(`runs/massicot_rrs-route.rst`, section "Last RTL").

The partition's ECO stage moves the capture edge of a register whose
input misses setup after routing, where the paths out of it and the hold
at its input leave room: one BUFx2 in front of its clock pin for each
19 ps missed, at most two, chosen from the routed database's own timing
(`flow/rrs_sector/eco.tcl`). On `rrs_sector-route-7` that was one buffer
on `u_derotator.sum_i[35]_reg` (-2.3 ps routed, +13.0 ps after the ECO;
`runs/rrs_sector-route.rst`).

Release 1.1, the release before, is commit `16a0a49`. Its top was built on
the grid scripts of `massicot_rrs-route-12` and is expected to carry the
same M8.L.1 edges (not checked), so it is not counted as signed off. From a clean
checkout of it with `build/` empty, `make signoff SIGNOFF_ARGS=--release`
rebuilt both levels and ran both sign-off runs under the release bars
with the project's own checks (`release-1.1`, 2026-12-27 to 28, 10,419 s,
2 hours and 54 minutes on this 15-core machine): `SIGNOFF PASS
rrs_sector` (27 passed, its figures equal to the record's, 22 of 22) and
`SIGNOFF PASS massicot_rrs` (30 passed, 20 of 20 equal), and scan shift
at both levels, flat timing, the clock tree, idle power, Vt mix and the
floorplan figures pass with the figures of the builds of record below.
The run is recorded in `runs/massicot_rrs-route.rst` ("Release 1.1 from a
clean checkout").

Release 1.1's builds of record, on the scripts of commit `32073c7` (the fourth power
grid: the partition's M5 straps at 0.216 um with three-column stacks onto
them, and the flow's reset bounds read from the clock's port edge), are
the partition `rrs_sector-route-5`, `SIGNOFF PASS rrs_sector` (26 passed;
setup +5.2 ps, hold +9.8 ps, its own IR drop 0.32% and 0.40% fed at the
top's 378 landings per rail), and the top `massicot_rrs-route-8`,
`SIGNOFF PASS massicot_rrs` (29 passed; setup +61.1 ps at SS, hold
+5.5 ps at FF (at a ring macro pin, an estimate on the macro's
typical-only model), no pin over the slew limit, LVS and the kit's DRC
on the draw of windows pass, static IR drop 1.22% on VDD and 1.48% on VSS
against 2%), both whole runs in both modes with `--record`; release 1.1 made each of those figures again. On
the same databases the project's own checks (flat timing, the clock tree
at every corner, scan shift through every chain at both levels, idle
power, Vt mix, the floorplan figures and the floorplan check) passed;
their figures stand beside the last RTL's in the targets table where it
names `massicot_rrs-route-8`, and in `runs/massicot_rrs-route.rst`.
`signoff/pending` is empty.

Release 1.0 (commit `993ef1b`, `release-1.0`) stays buildable from its
commit; under the release bars it ends `SIGNOFF PASS rrs_sector` and
`SIGNOFF FAIL massicot_rrs` on the static IR drop alone (2.23% and 2.49%).

The fourth grid is recorded in `runs/massicot_rrs-ir.rst` (budget, the
drop per rail by segment before and after, the deck on the new stacks,
routing cost, the drop that the cells see), `runs/rrs_sector-route.rst`
and `runs/massicot_rrs-route.rst`. On the top's floorplan, copies of
sign-off's IR run read `VSS` at `u_sector1`'s terminal as 2.80 mV in the
pads and M9, 0.50 in M8, 5.78 in the M5 to M8 stacks and 8.35 in the
partition's M5 with release 1.0's grid, and 2.85, 0.50, 1.97 and 4.64 mV
with the new one; the routed top read 10.00 mV there. The partition's
first sign-off run on the new grid failed `routing` on one corner-spacing
marker on M3 that the router had not counted; the partition's ECO stage
now routes those two nets (and the net of a pin where the router stopped
on DRT-1231) again, and the whole run above is on that layout.

Figures and commits: the partition's sign-off figures were made again,
equal to the record's, by `make signoff SIGNOFF_ARGS=--record` at commit
`a6710ca` on 2026-12-31 with `build/` empty, on a 15-core machine of
2.0 GHz Xeon cores (the partition from synthesis to its views in 3 hours
at 7 threads, detailed routing 4,416 s and ECO 2,559 s; its sign-off run
2,341 s at 4 threads beside the top's layout), which also laid out
`massicot_rrs-route-13` as far as the open list says. Before that, the last RTL's figures came from `make signoff
SIGNOFF_ARGS=--record` at commit `57b386f` on 2026-12-29 with `build/`
empty (the partition at 7 threads from synthesis to its views in 86
minutes, detailed routing 1,929 s and ECO 1,278 s; its sign-off run beside
the top's layout), and from `massicot_rrs-route-12`, the top from its tree
stage on with the scripts of `3eb6cd8` (the tree stage, 330 s, gave the
database of `massicot_rrs-route-11` again, whose routing of 1,148 s at 14
threads it reused; ECO 1,782 s in two routed passes), its sign-off run with
the bench of `3eb6cd8` (36 minutes at 12 threads, beside `make handoff`)
and the own checks run after it.
Release 1.1's RTL is that of commit `8d3ba51`. The layout and
sign-off figures of both levels come from the scripts of `32073c7`, run
on 2026-12-27: the partition from its floorplan (the synthesis and scan
netlists of `rrs_sector-route-4`, unchanged) and the top from synthesis.
The partition's stages from floorplan to GDS and views add up to about
70 minutes at 7 threads (32 of detailed routing, 19 of ECO); the top took 68 minutes from floorplan to GDS at 14
threads (20.7 minutes of detailed routing, 33 of ECO in two routed
passes, against 72 in three for `release-1.0`), its sign-off run 21
minutes at 12 threads, the partition's 18 minutes at 4. The bench,
mutant and coverage figures come from a clean-clone run of `make ci` on
commit `4b34c91` and the sign-off runs above.

`make ci` runs its parts side by side within about 12 threads and ends with
a table of each part's result, time and log. A clean-clone run of commit
`d29c8c0` (the carrier-first bring-up, the mended `test=gating` and
scoreboard, and the ECO stage of `massicot_rrs-route-12`) through
`.ci/run` passed in 597 s with no other job running (load average 2.6 at
its end); the commits after it change documents only. A clean-clone run of commit
`fe04673` through `.ci/run` passed in 561 s (`make ci`) with no other
job running (load average 2.8 at its end), and one of `1a42e09` in 611 s,
beside two bench builds of 2 threads each for its first minutes. A clean-clone run of commit
`72dc831` through `.ci/run`, with an empty `HOME` and an emptied
environment, passed in 13 minutes (774 s) on the 15-core machine with no
other job running (load average 2.4 at its end); one of `f1f7177` took 893
s, and one of `aa026f6` 807 s (load average 2.3 at its end). Clean
clones of `204cfd2`, `a5b7ef1` and `966d4e2` passed in 1133 s, 1115 s
and 1181 s, each beside a layout or sign-off run of 12 to 14 threads, and
one of `f28ea07` in 934 s beside the release run's partition synthesis
and placement at 7 threads, and one of `e151526` in 900 s beside a top
layout run at 14 threads. On a quiet machine a clean clone of `a99b173`
passed in 691 s (load average 2.8 at its end). A clean clone of
`16a0a49`, release 1.1, passed in 534 s (load average 3.8 at its end)
beside the release run's partition synthesis and placement at 7
threads. Earlier, a clean clone of `a8947e9` took 1009 s beside a layout
run of about 7 threads, and with the parts one after another a clean clone
of `bce7b24` took 34 minutes (2058 s).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained residual rate, lowest sector | >= 1000 MS/s | 1000.05 MS/s | top bench `test=workload` |
| correction through the ring (odd-start jump) | <= 22 cycles | 21 cycles from the apply (24 on the RTL of `9724757`) | partition bench `test=latency`, sign-off bench on `rrs_sector-route-7` |
| phase path | stated | 13 cycles from the apply | partition bench `test=latency`, sign-off bench on `rrs_sector-route-7` |
| re-arm accuracy | 2 to 8 samples behind | 4 to 4.5 | both benches |
| mutants caught, partition | 26 of 30, 14 of 20 | 30 (one more drawn is equivalent), 20 | CI on `4b34c91` |
| mutants caught, top | 26 of 30, 14 of 20 | 30 of 30 (one more drawn is equivalent), 20 of 20; 29 of 30 with the bench before `559f352` | sign-off `mutants` on `massicot_rrs-route-12` (and on `massicot_rrs-route-11` with the bench of `559f352`) |
| line and branch coverage | >= 90% | passes at both levels | CI on `4b34c91` |
| core_clk setup at SS after placement, partition | WNS >= -47 ps | -10.7 ps (-4.6 ps on `rrs_sector-place-4`) | placement stage of `rrs_sector-route-7` |
| core_clk setup at SS after placement, top | WNS >= -47 ps | +101.9 ps (+126.0 ps on `massicot_rrs-place-2`) | placement stage of `massicot_rrs-route-11`, which `-route-12` shares |
| setup, partition routed (worst mode and corner) | >= 0 | +12.0 ps (func, SS, `ring_epoch` to `rearm_rxtime[18]`); +4.4 ps on `rrs_sector-route-6`, +5.2 ps on `-route-5` | sign-off on `rrs_sector-route-7` after the ECO stage |
| hold, partition routed (worst mode and corner) | >= 0 | +11.2 ps (FF, inside the Farrow filter); +9.2 ps on `rrs_sector-route-6`, +9.8 ps on `-route-5` | sign-off on `rrs_sector-route-7` after the ECO stage |
| workload power, partition | stated | 29.7 mW (29.4 mW on `rrs_sector-route-5`) | sign-off on `rrs_sector-route-7` |
| workload power, top with its four partitions | stated | 159.3 mW | sign-off on `massicot_rrs-route-12` (157.9 mW on `massicot_rrs-route-8`) |
| static IR drop, top | < 2% per rail | 1.24% VDD (8.65 mV at `u_sector2`'s terminal), 1.47% VSS (10.3 mV at the clock buffer of ring 1's macro, at the corner square's west edge), fed by 20 um pads on a 50 um grid per rail; 1.22% and 1.48% on `massicot_rrs-route-8`, 2.23% and 2.49% with 0.12 um partition straps on `massicot_rrs-route-7` to `-route-4`, 3.30% and 3.58% with the 10.8 um mesh, 10.6% and 9.1% on `massicot_rrs-route-2` | sign-off `ir` on `massicot_rrs-route-12` |
| static IR drop, partition | <= 1% per rail | 0.25% VDD, 0.39% VSS, fed at the 378 landings per rail that every partition gets from the 5.4 um mesh (0.32% and 0.40% on `rrs_sector-route-5`, 0.42% and 0.61% with 0.12 um straps on `rrs_sector-route-4`) | sign-off `ir` in the whole run on `rrs_sector-route-7` with the landings of `massicot_rrs-route-8` (`SIGNOFF PASS`) |
| DRC, top | no class beyond a stock block's | **misses: M8.L.1 at 46 edges on y = 375.900 um** (0.5 nm steps at the 23 M8-M9 via arrays on the cut `VSS` strap, found by the project's deck flat over the whole die); the kit's deck on sign-off's draw of 289 of 1,444 windows passed; route-2 missed M6.W.2 and V6.S.1-2-3 | project's deck (`flow/check/upper_metal.drc`) and sign-off `drc` on `massicot_rrs-route-12` |
| setup, top routed (worst mode and corner) | >= 0 | +36.9 ps (func, SS, `sts_addr[0]_reg` to `u_sector1/sts_addr[0]`); outputs +192.2 ps; +37.0 ps on `massicot_rrs-route-11`, +61.1 ps on `massicot_rrs-route-8`, +78.6 ps on `-route-7`, +11.0 ps on `-route-6`, -8.3 ps on `-route-5` | sign-off on `massicot_rrs-route-12` |
| hold, top routed (worst mode and corner) | >= 0 | +6.1 ps (FF, ring 2's macro `wdata_in[58]`), +5.5 ps on `massicot_rrs-route-8` at `wdata_in[53]`, both estimates on the macro's typical-only model | sign-off on `massicot_rrs-route-12` |
| slew, top routed | <= 320 ps | no pin over, worst 247.7 ps at SS (`place5054/A`); 246 ps on `massicot_rrs-route-8`, 1 pin over (347.8 ps) on `-route-6`, 19 on `-route-5` | sign-off `electrical` on `massicot_rrs-route-12` |
| flat timing across both levels | >= 0 | func setup +13.0 ps at SS, hold +2.0 ps at FF; shift +6,528.1 ps and +10.9 ps; +5.2 and +5.3 ps on `massicot_rrs-route-8`, -30.0 ps on 27 endpoints inside `u_sector3` on `-route-6` | `flat-timing` on the sign-off runs of `massicot_rrs-route-12` and `rrs_sector-route-7` |
| core_clk insertion, every flop and SRAM pin | < 590 ps | at most 571.3 ps at SS (top registers); partitions 502.0 to 568.7 ps, top registers 496.4 to 571.3 ps, ring macros 519.3 to 530.7 ps | `clock-tree` on the same runs |
| core_clk skew within a partition / across the block | < 80 / < 100 ps | 29.5 ps / 74.9 ps at SS, 78.0 at TT, 85.6 at FF (91.0 at SS on `massicot_rrs-route-11`; 65.9, 69.8, 79.1 on `massicot_rrs-route-8`) | `clock-tree` on the same runs |
| lnk_clk insertion / skew | < 350 / < 80 ps | at most 171.6 ps / 14.6 ps | `clock-tree` on the same runs |
| idle power, standard cells | < 15% of full load | 3.5% (11.276 of 325.681 mW at TT) | `idle-power` on the sign-off netlists and parasitics of `massicot_rrs-route-12` and `rrs_sector-route-7` |
| SLVT share | < 32% per level | 6.6% partition, 9.7% top | `vt-mix` on `rrs_sector-route-7` and `massicot_rrs-route-12` |
| partition utilization | 58% start | 58.2% of the core after placement | `floorplan-figures` on the placed partition of `rrs_sector-route-7` |
| top channel width | <= 12 um | 10.8 um (five channels) | `floorplan-figures` on the placed top of `massicot_rrs-route-12` |
| top outline (goal) | <= 142,885 um2 bounding box | 142,884 um2 (378 um square; the L covers 78,499 um2) | sign-off `goals` on `massicot_rrs-route-12` |
| scan shift, every chain | passes | 4 chains, 6,872 flops, on the routed partition; 18 chains, 30,477 flops, on the routed top with the partition linked in | `scan-shift-rrs_sector` on `rrs_sector-route-7`, `scan-shift-massicot_rrs` on `massicot_rrs-route-12` |
| cells per partition (plan 28,000; limits 56,000) | <= 84,000 synthesized | 56,880 (57,069 on release 1.1) | sign-off `size` on `rrs_sector-route-7` |

## What is closed and what is open

Closed:

- The partition on the last RTL (`906dd7d`): `SIGNOFF PASS rrs_sector`
  on `rrs_sector-route-7`, rebuilt from synthesis at `a6710ca`, a whole
  run in both modes with `--record` (27 passed, every figure equal to the
  record's; the listed fault of the meter's dropped reset caught by
  `test=cfg`), and its scan shift passes (`runs/rrs_sector-route.rst`).
- The project's deck for M8 and M9 (`flow/check/upper_metal.drc`, from
  `8afcb25`): L.1, S.2 and S.3 flat over the whole die, run by the top's
  `drc` check beside the kit's deck. It finds the 46 M8.L.1 edges on the
  GDS of `massicot_rrs-route-12`; on a GDS of the floorplan's mesh, each of
  six planted faults (a jog, a corner gap and a short gap, on M8 and on
  M9) raised only its own rule, and sign-off's `faults` check plants two of
  them (`m8_jog`, `m8_corner_gap`).
- The top's floorplan leaves out the cut `VSS` strap (from `a6710ca`): the
  floorplan database of `massicot_rrs-route-13` has no M8 above 374.7 um
  and no M8-M9 via above 375 um, and the partitions' landings and the
  top's feed points are unchanged (`runs/massicot_rrs-route.rst`, "The
  top margin's M8 strap").
- On `massicot_rrs-route-12`, every own check passed (scan shift at both
  levels, flat timing, the clock tree, idle power, Vt mix, the floorplan
  figures), and its sign-off run (scripts of `3eb6cd8`) passed every
  item, its `drc` on a draw of windows that missed the M8.L.1 edges. The
  tree stage of the top places the tree builder's dummy loads on their
  drivers: on `massicot_rrs-route-10` one stood 148 um away and gave a
  register 68.8 ps of clock slew at TT, the one item that failed its
  sign-off run; on `massicot_rrs-route-11` and `-route-12` that pin reads
  33.6 ps.
- Block skew: the top's ECO stage no longer swaps `u_sector3`'s padding
  buffers to SLVT (from `552606c`), a fix for a spine that crossed
  `u_sector2` on `massicot_rrs-route-3` and that the present floorplan no
  longer has. On `massicot_rrs-route-11` the swap made `u_sector3`'s flops
  the block's earliest (480.3 ps at SS) and the block skew 91.0 ps; on
  `massicot_rrs-route-12` they start at 502.0 ps and the skew is 74.9 ps
  (`runs/massicot_rrs-route.rst`).
- The partition `rrs_sector` on the fourth grid (`rrs_sector-route-5`):
  routed, repaired by its ECO stage (two nets of a corner-spacing marker
  that the router had not counted, routed again), GDS, views per corner,
  and a whole sign-off run in both modes that passes (`SIGNOFF PASS
  rrs_sector`, 26 passed, with `--record`), its IR analysis fed at the
  top's landings on its straps (0.32% and 0.40%).
- The top `massicot_rrs` on the fourth grid (`massicot_rrs-route-8`):
  routed with no router violation, repaired on the routed database by two
  routed ECO passes, GDS, and a whole sign-off run in both modes that
  passed (`SIGNOFF PASS massicot_rrs`, 29 passed, with `--record`): setup,
  hold, electrical, clocks, LVS, routing, power, the bench, mutants and the
  static IR drop (1.22% and 1.48%) among others, and the kit's deck on the
  draw of windows (`runs/massicot_rrs-route.rst`). Its floorplan and grid
  scripts are those of `massicot_rrs-route-12`, so its GDS is expected to
  break M8.L.1 in the same way; the project's deck was not run on it.
- The top's static IR drop, after four grids (10.6%/9.1%, 3.30%/3.58%,
  2.23%/2.49%, now 1.22%/1.48%): the partition's M5 straps went from 0.12
  to 0.216 um and the stacks onto them from one cut column to three,
  sized against `VSS` at `u_sector1`, which fell from 17.4 to 10.0 mV; the
  top's own straps keep 0.12 um. The records give the drop per rail by
  segment before and after, the deck on the new stacks, the routing cost
  (M7 tracks blocked over a partition 4.3% to 8.2%, no overflow at either
  level) and the drop that the partition's cells see beside the terminal
  figure (`runs/massicot_rrs-ir.rst`).
- The flow times the resets from `core_clk`'s edge at the port, as
  sign-off reads them (tried as `massicot_rrs-reset-trial`): the top's ECO
  stage stops after two routed passes (33 minutes instead of 72 on
  `release-1.0`), and the top builds from floorplan to GDS in 68 minutes.
- Setup at the top (sign-off +61.1 ps on `massicot_rrs-route-8`, +78.6 ps
  on `massicot_rrs-route-7`): the east
  arm's pins stand in the channel mouths, so that no link or residual net
  crosses a partition, and the partitions' open edge strips are closed.
- Slew at the top (no pin over 320 ps on `massicot_rrs-route-8`, worst
  246 ps, and on `-route-7`; after five attempts that left 1 to 19 pins
  over) and flat timing across both levels (func setup +5.2 ps at SS, hold
  +5.3 ps at FF on `massicot_rrs-route-8`; -30.0 ps on
  `massicot_rrs-route-6`): both misses sat behind crossing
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
  SS, TT and FF (`make clock-tree` on `massicot_rrs-route-8`: 65.9, 69.8
  and 79.1 ps; on `massicot_rrs-route-7` 64.9, 73.8 and 82.8 ps).
- The top's ECO stage: the router's stops on DRT-1231 are passed by
  routing each round in a session of its own, the repair uses the flow's
  dont-use list, `u_sector3`'s clock padding is SLVT, and further passes
  repair from the routed database's own extraction, the last by resizing
  only.
- Hand-off views of both levels (`make handoff`, run on
  `massicot_rrs-route-8` with `rrs_sector-route-5`, the top's models with
  derated check arcs as well): GDS, the abstract (the top's with its L and
  notch obstructed; both abstract checks pass), Liberty and SPEF per
  corner, the netlist and both modes' constraints; the clock table per
  region with the trunk latency (`make clock-tree`) and the idle-power
  figure, both in the specification, which gives them for
  `massicot_rrs-route-4` (route-8's clock and idle-power figures stand in
  the targets table above).
- No top pin stands over a partition: the east arm's pins are in the
  channel mouths on M3 and M7, and the floorplan check fails any pin over
  a hardened block on a layer that its abstract occupies.
- Specification, interface reference and design review (`doc/`).
- RTL of both levels at full size, with `SLOTS_PER_SECTOR` = 1.
- The five defects found at the top ports after release 1.1, mended in
  the RTL with a test each (`test=restart_lap`, `meter_change`,
  `remap_running`, `reset_ahb_queued` and `link_reset_gated`). Each fails
  on release 1.1's RTL and passes on the repaired RTL
  (`runs/rtl-repair.rst`). Sign-off allows twelve bench runs, so each new
  test follows an existing one in its run after a full reset; the twelve
  runs take 9.5 s together. A clean-clone run of `.ci/run` on `c546793`,
  which has them, passed in 915 s beside the partition's detailed routing
  at 7 threads, and one on `906dd7d`, the last RTL, in 794 s with no other
  job running; one on `196e8c7`, with the present flow scripts, passed in
  1059 s beside the top's layout at 14 threads.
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
  leaves its residual on the 24th core edge after its link edge. On the
  repaired RTL the test-mode core reset also cleared a ring epoch of sector
  2 that the test had set earlier, and the gate's epoch wake then held the
  gate open over that edge, so the mutant survived sign-off on
  `massicot_rrs-route-10` and `-route-11`. From `559f352` the test starts
  that case from a core reset, which clears every epoch first. The design
  gives 24 edges, and `formal/partition_busy.patch` and sign-off's own
  mutant give 25 and fail (sign-off on `massicot_rrs-route-11` with that
  bench: 30 of 30 caught).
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
- `test=reset_min +seed=2` (not one of the twelve runs) failed on a
  scoreboard defect, not on the RTL. A slot that re-arms on a receive
  sample taken before its ring's transmitter has taken any sample got its
  lag from a marker value, so the scoreboard called the ring lapped and
  expected zero estimates in a valid window. From `3eb6cd8` the scoreboard
  aligns such a re-arm from the transmitter's first sample, and seeds 1 to
  20 pass; the twelve runs print the same as before. A scratch RTL copy
  that forces the window invalid in that case fails it.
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

Open (`signoff/pending` is empty; the top is not signed off):

- **The top's GDS breaks M8.L.1 at 46 edges** on y = 375.900 um on
  `massicot_rrs-route-12`, the last finished top layout (scripts of
  `3eb6cd8`, release 1.2 at `c04cccd`), found by the project's deck; the
  kit's deck on sign-off's draw of windows missed them. So release 1.2,
  whose clean-checkout release run ended `SIGNOFF PASS rrs_sector` and
  `SIGNOFF PASS massicot_rrs` with every recorded figure equal, is not
  signed off; nor is release 1.1 (`16a0a49`, same grid scripts, not
  checked with the project's deck).
- `massicot_rrs-route-13`, the top on the flow of `a6710ca`, is laid out
  to its final GDS and not signed off. Detailed routing ended with no
  violation, and its ECO stage, in two routed passes, printed setup +36.9
  ps and hold +6.1 ps (the flow's own extraction), as on
  `massicot_rrs-route-12`. The project's upper-metal deck finds no item on
  its GDS, whose highest M8 shape ends at 374.7 um. Its whole sign-off run
  in both modes with `--record`, the own checks (flat timing, the clock
  tree, scan shift, idle power, Vt mix, the floorplan figures) and the
  hand-off views did not run to their end: the sign-off run was stopped
  with `drc`, `levels`, `goals`, `faults` and `record` still to come, after
  its other checks had printed PASS (`runs/massicot_rrs-route.rst`), so it
  has no verdict;
  `make signoff SIGNOFF_ARGS=--record` and `make handoff` at `a6710ca` run
  them. No release names that flow.
- Outside M8 and M9's L.1, S.2 and S.3, the kit's deck reads only
  sign-off's draw of 10 um windows (289 of 1,444 at the top, 36 of 144 at
  the partition): a marker outside the draw is not seen.
- The partition's setup at sign-off fell from +11.4 to +5.2 ps with the
  new grid, on a path inside the slot. At global route, after that
  stage's repair, it read -8.6 ps against -6.3 ps on `rrs_sector-route-4`
  (TNS -109 against -140 ps), so the check that it be no worse there
  holds for TNS and misses by 2.3 ps at the worst endpoint; the wider
  straps' M2 to M5 stacks took 3.8% of M3's routing resource.
- Flat hold at FF is +2.0 ps on `massicot_rrs-route-12` (+5.3 ps on
  `massicot_rrs-route-8`), on `u_sector2/ring_ren_reg` to ring 2's macro
  pin `ren_in`. Sign-off, which reads the partition from its views, gives
  that path +15.7 ps, and the top's ECO stage repairs hold on the views
  with a 5 ps margin, so no repair sees the flat figure. It passes, but a
  crossing path into a ring macro has no hold margin beyond 2 ps once the
  levels are read flat.
- `massicot_rrs-route-9`, on the views of `rrs_sector-route-6` (RTL of
  `9724757`), was stopped in its ECO stage and has no sign-off run.
- The partition's ECO stage chooses its useful skew from the routed
  timing, with a fixed estimate of 19 ps a BUFx2 at SS; a register whose
  input misses by more than two buffers, or whose outputs or input hold
  leave no room, is left to the resizer's setup repair, which stopped on
  RSZ-0074 on `rrs_sector-route-6`. The hook of `rrs_sector-route-6`,
  which named its registers, is kept outside the build as
  `flow/retired/rrs_sector_route6_skew.tcl` and runs as
  `flow/rrs_sector/eco.tcl` at commit `8db4b76`.
- The partition's ECO hook of `rrs_sector-route-5`, which routed again the
  three nets of that netlist's corner-spacing marker, is kept outside the
  build as `flow/retired/rrs_sector_route5_reroute.tcl`. It runs as
  `flow/rrs_sector/eco.tcl` at commit `16a0a49` (release 1.1); the
  netlist of the repaired RTL has none of its nets.
- Probed weaknesses of the repaired RTL, none seen to fail: the stream
  buffer does not see ring writes made while its partition's clock is
  stopped, and relies on the resync or re-arm at the receive stream's next
  start to flush it; configuration writes after hresetn
  do not wait for a dropped commit's copy, which never applies; and
  `test=meter_change` can't see the apply edge from the ports, so it
  accepts any apply point in the commit's window, and its second change
  (N 2 to 5) only catches a lost window when one closes on a residual in
  flight, as it does with seed 1.
- The driver-upsizing stage on the routed database
  (`flow/stages/upsize.tcl`) stays switched off for the top: run twice on
  `massicot_rrs-route-5` it made setup worse through the nets it routed
  again (`runs/massicot_rrs-route.rst`).
- The ECO stage's router redoes every net of the top: 33 minutes at 14
  threads for two routed passes on `massicot_rrs-route-8`, and a repair
  made from estimates can turn into a long wire once routed (on
  `massicot_rrs-route-6` its second pass took setup from +34.8 ps to
  -21.2 ps; on `-route-7` and `-route-8` no pass lost setup).
- The link data inputs take 1,838 hold buffers at the top: the link port
  budgets count from the clock's arrival at the partitions' `lnk_clk` pins,
  while the flops behind them clock about 100 ps later.
- The ring memory is the platform's `fakeregfile_128x64`, whose only view
  is typical (0.7 V, 25 C) with flat setup and hold tables, and the
  constraints' 10% derate on it reaches its cell delays but not its
  checks. The setup and hold checks at the ring macros' pins and the paths
  from their read clock-to-output are to be run again on the real memory's
  corner views.
- The locked `cells` limits (56,000 and 24,000) are twice the requirements'
  28,000 and 12,000 per level; the partition at one slot needs 56,880
  (57,069 on release 1.1's RTL).
- Known weaknesses: software must start a slot's loops one at a time, the
  carrier loop first, then the timing loop, then the gain loop. A timing loop
  started beside the carrier loop at a carrier phase error just past 180
  degrees integrates the carrier term and can walk off the main lobe of the
  signal's autocorrelation, and a gain loop started near 180 degrees is
  pulled to zero. A ring map change takes effect at the new transmitter's
  next start (the specification states the rule). The reset defaults of the
  loop shifts and `LOCK_THR` do not lock at typical signal levels.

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
| `make drop-map` | the top's static drop per rail as a picture, from the voltage files of its last sign-off run (`DROP_RUN` names the run in the picture's comment) |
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
