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

![rrs_sector after placement](runs/rrs_sector_place.png)

**Status: not signed off.** Both levels are synthesized and placed on their
floorplans within 5% of the period at SS; nothing has a clock tree, scan
chains or routing yet. The bench figures below come from
a clean-clone CI run of commit `b206c10` and the mutant counts from a run on
the working tree of commit `e37b7c1`. The placement figures come
from runs on the working tree between `b206c10` and that commit, whose slot
RTL differed from the latter in the fetch, loop and NCO step registers.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sustained residual rate, lowest sector | >= 1000 MS/s | 1000.05 MS/s | top bench `test=workload` |
| correction through the ring (odd-start jump) | <= 22 cycles | 19 cycles | partition bench `test=latency` |
| step within the stream buffer | stated | 19 cycles | partition bench `test=latency` |
| phase path | stated | 11 to 12 cycles | partition bench `test=latency` |
| re-arm accuracy | 2 to 8 samples behind | 3.4 to 6.5 | top bench, all runs |
| core_clk setup at SS after placement, partition | WNS >= -47 ps | -9.3 ps | `rrs_sector-place-3` |
| core_clk setup at SS after placement, top | WNS >= -47 ps | +119.5 ps | `massicot_rrs-place-1` |
| cells per partition (plan 28,000; limits 56,000) | <= 84,000 synthesized | 56,016 | synthesis of `rrs_sector-place-3` |
| cells at the top (plan 12,000; limits 24,000) | <= 36,000 synthesized | 18,907 | `trial-synthesis` |
| SLVT share after placement | < 32% per level | 5.7% partition, 12.9% top | `rrs_sector-place-3`, `massicot_rrs-place-1` |
| partition utilization | 58% start | 57.2% of rows (118.8 um side) | `rrs_sector-place-3` |
| insertion delay, skew, IR drop, idle power | see the specification | not measured | no clock tree or routing yet |

## What is closed and what is open

Closed:

- Specification, interface reference and design review (`doc/`).
- RTL of both levels at full size, with `SLOTS_PER_SECTOR` = 1.
- Bit-exact reference model and two self-checking testbenches.
- Constraints for `func` and `shift` at both levels, sign-off configurations,
  CI (`make ci`).

Open (the first item has rows in `signoff/pending`, and so does every
sign-off check that needs a layout):

- The slot's fetch reads each window word twice, a cycle apart, which the
  specification forbids; eight runs of the partition bench fail on that
  check alone (residuals stay bit-exact), so the partition's mutants can't
  run yet.
- Three of the top's drawn mutants still survive (27 of 30 caught, 26
  needed): a busy term of the partition's clock-gate request, one loop
  shift bit of sector 3 whose change the loops absorb, and an epoch toggle.
- At the top, the flow's own constraint mode shows false misses on
  `scan_en` into the partitions and on `core_rst_n` into `ahb_hrdata`
  (`runs/massicot_rrs-place.rst`); they are for the next constraint
  revision.
- Clock trees, scan stitching, routing, GDS, hand-off views and every
  layout, decks and timing check of `signoff`.
- Found by reasoning, not yet tested: the power meter keeps about four
  cycles of pipeline after the last residual, and `cg_busy` does not cover
  it, so a partition gate that closes in that window can hold one power
  window open until traffic resumes.
- Known weaknesses: the gain loop can be pulled to zero when the carrier
  phase starts near 180 degrees, so software starts it after the other two
  loops; a ring map change takes effect at the new transmitter's next start
  (the specification states the rule).

## Building

The tools come with the machine: `signoff` (the project's sign-off, which
only `SIGNOFF PASS` satisfies), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`.

| command | does |
|---|---|
| `make ci` | the test command: function checks and mutants of both levels, the partition through global placement, early sign-off of both levels, the floorplan check and the four-state reset check |
| `make place-rrs_sector`, `make place-massicot_rrs` | synthesis, scan-flop swap, floorplan, power grid and placement |
| `make pictures` | layout pictures of the placed levels |
| `make xcheck` | four-state simulation of the top in Icarus after reset |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gen_nco_table.py` generates the NCO table package |
| `model/` | bit-exact reference model of the slot datapath |
| `tb/` | testbenches of the partition and the top, macro model, four-state check |
| `flow/` | Tcl flow library, constraints, synthesis, checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification, interface, constraints notes, design review |
| `runs/` | runs table, run records and layout pictures |
