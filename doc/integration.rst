Massicot-RRS integration notes
==============================

Massicot-RRS is delivered to the chip as one hard block, ``massicot_rrs``,
built in ASAP7 for a core clock of 1.0625 GHz (941.18 ps). The block holds
the crossbar, the four ring memories, the AHB-Lite register file, the
commit and capture engines and the regional clock gates, and it places the
hardened partition ``rrs_sector`` four times (``u_sector0`` to
``u_sector3``), one for each sector of the hub. Ports and registers are
defined in *Massicot-RRS interface*, and the datapath, clocking and power
plan in *Massicot-RRS specification*.

The runs of record are the partition ``rrs_sector-route-7`` and the top
``massicot_rrs-route-12``, built on the partition's views, both from the
RTL of commit ``906dd7d``. The partition passes sign-off in a whole run in
both modes, ``SIGNOFF PASS rrs_sector`` with 27 items passed. The top is
not signed off: its GDS breaks the kit's M8.L.1 at 46 edges on y =
375.900 um, where the grid's ``VSS`` strap across the core's top edge was
cut short and its M8-M9 vias stand 0.5 nm off its edge; its sign-off run
passed every item, with the kit's DRC deck on a draw of windows that
missed those edges (see Known limits and open items). Every figure below
names the run that made it. The
run records in the repository's ``runs/`` folder and the README keep the
history and the figures of every run.

Outline
-------

The die is drawn as a true L inside a 378 um square bounding box. The
corner square in the southwest holds the top's logic and the four ring
macros. The north arm holds ``u_sector0`` (near) and ``u_sector1`` (far),
and the east arm holds ``u_sector2`` (near) and ``u_sector3`` (far). Each
partition is a 118.8 um square placed R0, and the channels are 10.8 um
wide, so the bounding box is three partition sides and two channels. The
L covers 78,499 um2, and the core is drawn 1.08 um inside the die edge.

The notch in the northeast is left for the hub's transmit front-end. Note
that the block's database also carries a placement blockage and
obstructions on all routing layers over the notch, so that no tool that
reads the die's bounding box puts anything there.

.. list-table:: Outline in the block's coordinates (um)
   :header-rows: 1

   * - feature
     - coordinates
   * - die outline
     - (0, 0), (378, 0), (378, 118.8), (129.6, 118.8), (129.6, 378), (0, 378)
   * - notch
     - x from 129.6 to 378, y from 118.8 to 378
   * - ``u_sector0``
     - origin (10.8, 129.6)
   * - ``u_sector1``
     - origin (10.8, 259.2)
   * - ``u_sector2``
     - origin (129.6, 0)
   * - ``u_sector3``
     - origin (259.2, 0)

Pins
~~~~

Each signal pin of the top lies on the die edge and is 0.192 um long. The
corner pins are spread evenly along the corner square's west edge in the
order of their names. A north-arm sector's pins stand on the west edge at
the height of the partition pin that each serves. An east-arm sector's
pins stand on the south edge in the mouth of the 10.8 um channel west of
its partition, which that partition's pins face: two of every three on M3,
the rest on M7, each layer's pins spread evenly between 0.54 um from either
side of the channel, the highest partition pin westmost. No east-arm pin
lies under a partition.

.. list-table:: Pin map
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - corner square, west edge
     - M4
     - ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``, ``ahb_*``,
       ``scan_en``, ``test_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - 128
   * - north arm, west edge
     - M4
     - ``lnk_clk{n}``, ``lnk_rst_n{n}``, ``lnk{n}_*`` and ``res{n}_*`` for
       sectors 0 and 1, each beside its partition
     - 165 per sector
   * - east arm, south edge
     - M3 (110), M7 (55)
     - the same pins for sectors 2 and 3, each in the channel mouth west
       of its partition (x from 119.34 to 129.06 um for sector 2, from
       248.94 to 258.66 um for sector 3)
     - 165 per sector

The floorplan check fails any pin that lies over a hardened block on a
layer that the block's abstract occupies, and any pin on a layer other
than its edge's.

The slave ignores ``ahb_htrans[0]``, because it accepts a transfer when
``HTRANS[1]`` is set, which NONSEQ and SEQ share.

Layers and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions route on M1 to M5, and their abstract is written with the
occupied layers bloated, so the top crosses a partition on M6 and M7 only.
The top routes signals on M2 to M7 and clocks on M4 to M7. M8 and M9 carry
the power mesh over the whole outline, and no pin lies above M7. The
floorplan reserves no routing layer or track for the chip over the L. The
top's abstract obstructs M1 to M9 over the L and every routing layer over
the notch, so the block as built provides for no chip routing over it.

Supply
------

The supply pins are the top's M9 straps (``VDD`` and ``VSS``). The top has a
mesh on M8 and M9 with a pair of 1.6 um straps, one of each rail 1 um
apart, at a 5.4 um pitch. The first strap's centre lies 3.02 um from the
core's edge. The partitions stand on a 10.8 um grid, with a pair centred
on each, so each partition is landed by each rail every 5.4 um (the east
arm's two lack the lowest row, on the core's south edge). The stacks from
M8 down to M5 take at most seven rows of cuts at a 78 nm pitch, and three
columns on a partition's strap (one on the top's own).

Below the mesh, a partition has its rails on M1 and M2 and its straps on M5,
and those straps are its supply pins: 18 of each rail, 0.216 um wide,
running from y = 1.07 to 117.73 um in the partition's coordinates, ``VSS``
at x = 4.212 to 4.428 um and ``VDD`` at x = 4.500 to 4.716 um, both
repeated every 6.48 um. The top lands on them where its M8 straps cross,
``VSS`` at y = 4.1 um and ``VDD`` at y = 6.7 um plus multiples of 5.4 um in
the partition's coordinates, 21 rows of each and 378 landings per rail;
``signoff/rrs_sector.landings.toml`` lists them (``make landing-sources``
writes it from the top's database). A partition placed on another grid
must land each rail at most 2.7 um from any point of its straps, with
stacks of three columns. The corner square has 0.12 um M5 straps at a
3.24 um pitch, and the ring macros get 0.12 um M5 straps at a 2.16 um
pitch.

We assume the chip's bump plan gives each rail a 50 um grid of 20 um square
pads, with the ground grid offset from the supply's by half a pitch in both
directions, so the nearest bumps of the two rails are 35 um apart. In the
block's coordinates the ``VDD`` pads are centred at (25, 25) um and on a
50 um grid from there, and the ``VSS`` pads at (50, 50) um on the same pitch. Each
pad feeds the M9 straps of its rail that run under it, along their whole
length under the pad. A pad over the notch lands on no strap. The reasons
for this pitch are in *Massicot-RRS specification*, section Power plan.

The static drop budget is 3%, split as 2% for the top (1.8% at a
partition's terminal) and 1% inside a partition, with 2 mW assumed for
each ring macro. The partition's strap width and the stacks' three columns
are sized on the path from the terminal at which the top's analysis feeds
a partition to its landings; the strap pitch keeps the drop between
landings within half a percent at the built 2.16 W/mm2.

.. list-table:: Power and IR figures
   :header-rows: 1

   * - figure
     - value
     - run
   * - workload power, top with its four partitions
     - 159.3 mW
     - sign-off on ``massicot_rrs-route-12`` (``test=workload``, ``func``)
   * - workload power, one partition
     - 29.7 mW
     - sign-off on ``rrs_sector-route-7`` (``test=workload``, ``func``)
   * - idle power of the standard cells
     - 3.5% of full load (11.276 of 325.681 mW)
     - ``idle-power`` on the sign-off netlists with the parasitics of
       ``massicot_rrs-route-12`` and ``rrs_sector-route-7``
   * - static IR drop, partition, fed at the top's 378 landings per rail
       on its M5 straps
     - 0.25% (``VDD``) and 0.39% (``VSS``), within its 1%
     - sign-off on ``rrs_sector-route-7``
   * - static IR drop, top, fed by the pads above
     - 1.24% (``VDD``, 8.65 mV at ``u_sector2``'s terminal) and 1.47%
       (``VSS``, 10.3 mV at the clock buffer of ring 1's macro, at the
       corner square's west edge), within 2%
     - sign-off on ``massicot_rrs-route-12``

Both levels meet their shares.

Clocks
------

The three clock kinds are asynchronous to each other, and the link clocks
are asynchronous to each other as well. The constraints use the fast end
of the link clocks' 50 ppm tolerance.

.. list-table:: Clock entry points
   :header-rows: 1

   * - port
     - period (func)
     - setup / hold uncertainty
     - pin
     - source
     - clocks
   * - ``core_clk``
     - 941.18 ps
     - 28 / 8 ps
     - corner square, west edge, M4
     - hub PLL
     - crossbar, rings, shadows, engines, and the partitions through their
       gates
   * - ``lnk_clk0``, ``lnk_clk1``
     - 1999.9 ps (2.0 ns within 50 ppm)
     - 60 / 8 ps
     - north arm, west edge, M4
     - sector converter
     - write side of the partition's ingress FIFOs, link time
   * - ``lnk_clk2``, ``lnk_clk3``
     - 1999.9 ps
     - 60 / 8 ps
     - east arm, south edge in the channel mouth, M7
     - sector converter
     - as above
   * - ``hclk``
     - 4000 ps
     - 120 / 8 ps
     - corner square, west edge, M4
     - fabric
     - AHB-Lite slave and register storage

``core_clk`` enters at the west edge, where the root buffer
(``BUFx24_ASAP7_75t_SL``) stands beside the port, and a trunk carries it to
the root at the corner square's centre. The regional gates stand at the
root, and each partition's gate drives a spine of SLVT repeaters to the
partition's ``core_clk`` pin. The tree and gating are described in
*Massicot-RRS specification*, section Clock gating.

Insertion
~~~~~~~~~

The figures below come from ``make clock-tree`` on ``massicot_rrs-route-12``
with ``rrs_sector-route-7``, both levels read flat with their extracted
parasitics. The full tables per corner and region are in *Massicot-RRS
specification*, section Clock tree as built.

.. list-table:: Insertion from the clock port (``massicot_rrs-route-12``)
   :header-rows: 1

   * - clock
     - insertion
     - skew
   * - ``core_clk``
     - 496.4 to 571.3 ps at SS, 372.5 to 450.4 ps at TT and 299.5 to
       385.0 ps at FF over the block (target under 590 ps). The partitions'
       flops reach 502.0 to 568.7 ps at SS, the latest in ``u_sector1``,
       the ring macro clock pins 519.3 to 530.7 ps and the top registers
       496.4 to 571.3 ps.
     - 29.5 ps within a partition at SS (target under 80 ps), 74.9, 78.0
       and 85.6 ps across the block at SS, TT and FF (target under
       100 ps)
   * - ``lnk_clk0`` to ``lnk_clk3``
     - at most 171.6 ps at SS (target under 350 ps)
     - 14.6 ps (target under 80 ps)
   * - ``hclk``
     - 127.9 to 134.1 ps at SS
     - 6.2 ps

Sign-off ``clocks`` on ``massicot_rrs-route-12`` passes, with a
``core_clk`` port-register skew of 22.2 ps at SS (limit 47 ps) and a clock
slew of at most 33.6 ps at TT (limit 60 ps).

Drivers, loads and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block was built with each input, clocks included, driven by
``BUFx4_ASAP7_75t_L`` and each output loaded with 4 fF (a BUFx4 input and
about 20 um of wire). Cells and nets carry 5% early and late derates, and
the ring macro, which has a typical view only (0.7 V, 25 C), 10% on its
cell delays. That derate leaves the macro's setup and hold checks at their
flat typical figures. Setup is timed at SS (0.63 V, 100 C) and hold at FF.

Each budget counts from the mean clock arrival at the block's registers of
that clock, not from the clock port. All minimums are 0, and the ``shift``
mode keeps the functional budgets of the data ports.

.. list-table:: Top port budgets (external delay, maximum)
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``lnk{n}_rx_*``, ``lnk{n}_tx_*`` (in)
     - ``lnk_clk{n}``
     - 1.0 ns
     - 1.0 ns
   * - ``res{n}_*`` (out)
     - ``core_clk``
     - 380 ps
     - 380 ps
   * - ``ahb_*`` (in and out), ``hresetn`` (in)
     - ``hclk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[0]``, ``scan_in[2+4n]`` to ``scan_in[4+4n]`` and the
       matching ``scan_out``
     - ``core_clk``
     - 282 ps
     - 3.0 ns
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``hclk``
     - 1.2 ns
     - 3.0 ns
   * - ``scan_in[5+4n]``, ``scan_out[5+4n]``
     - ``lnk_clk{n}``
     - 599 ps
     - 3.0 ns
   * - ``core_rst_n``, ``lnk_rst_n{n}`` (in)
     - none
     - 941.18 ps from the port to each endpoint, no hold check
     - 10 ns

``scan_en`` and ``test_mode`` are static in both modes and are held by case
analysis.

Note that the link inputs take many hold buffers inside the top. The top's
link budgets count from the mean arrival at the partitions' ``lnk_clk``
pins, while the flops behind those pins clock 100 ps or more later, so the
flow pads each link bit by about three buffers (1,134 on ``lnk_rx_data``
and 704 on ``lnk_tx_data`` in ``massicot_rrs-cts-11``). This misalignment
between the two levels' references is still open.

Resets
------

``core_rst_n`` and the link resets assert asynchronously and are released by
two-flop reset synchronizers in each level and each domain that they clear.
``hresetn`` is synchronous to ``hclk`` and has no synchronizer. The resets may
overlap in any order, and shorter pulses than those below are not
supported. At power-on the top bench starts the link clocks, then releases the
link resets, then ``core_rst_n``, and last ``hresetn``.

Every link clock runs throughout a core reset. A sector whose converter
stops its clock holds ``lnk_rst_n{n}`` asserted from before the stop until
8 link cycles after the clock runs again. *Massicot-RRS interface*, section
Resets, gives the reason and what happens to the last word before a stop.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
     - first accepted cycle after release
   * - ``core_rst_n``
     - 16 ns (17 core, 8 link and 4 ``hclk`` cycles)
     - clears the core domain of both levels (slots disabled, all rings
       mapped to sector 0, no gate forced, both FIFOs of each sector) and
       opens all gates. The slave sets ``CONFIG_LOST`` and cancels a pending
       commit or capture.
     - link words are carried from the third link cycle. ``COMMIT`` and
       ``CAPTURE`` are accepted once ``STATUS[3]`` has cleared, at the
       second or third rising ``hclk`` edge after the release.
   * - ``lnk_rst_n{n}``
     - 16 ns (8 link and 17 core cycles)
     - clears sector n's link time, streams and both FIFOs, and re-arms
       sector n's slots and each slot whose ring maps sector n
     - link words are dropped in the two link cycles after the release and
       carried from the third
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - clears the register storage and pending flags. The running
       configuration stays. The commit and capture engines see the reset
       two or three core cycles after the ``hclk`` edge that takes it, as
       the interface reference states under Resets: an apply or a capture
       start before then goes ahead, a later apply is skipped and a waiting
       request is dropped.
     - the first ``hclk`` edge after the release takes an address phase

While ``core_rst_n`` is asserted, link words are dropped, ``res{n}_valid`` is
low and ``COMMIT`` and ``CAPTURE`` get ERROR. After a core reset the
configuration must be committed again.

Test
----

The block has two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1, all clocks run at 10 ns (100 MHz), each clock
gate is open through its test enable, and the reset ports bypass the reset
synchronizers. The tester then drives the resets and must hold them steady
while the chains shift.

Every flop is a scan flop except the reset synchronizer stages, since no
ASAP7 scan flop has an asynchronous set or reset. The eight such flops of a
partition stay out of its chains. Chains stay within one clock domain, and
none ends on a synchronizer's first stage.

.. list-table:: Scan chains
   :header-rows: 1

   * - ports
     - chain
     - clock
     - flops
   * - ``scan_in[0]``, ``scan_out[0]`` and ``scan_in[1]``, ``scan_out[1]``
     - top, chains 0 and 1
     - ``core_clk`` (chain 0), ``hclk`` (chain 1)
     - 2,989 in the two together
   * - ``scan_in[2+4n+c]``, ``scan_out[2+4n+c]``, c = 0 to 2
     - partition n, chains 0 to 2
     - ``core_clk`` (the partition's gated clock)
     - 1,844, 1,844 and 1,845
   * - ``scan_in[5+4n]``, ``scan_out[5+4n]``
     - partition n, chain 3
     - ``lnk_clk{n}``
     - 1,339

A partition holds 6,872 flops in its four chains, and the top's 18 chains
hold 30,477 with the partitions linked in. Shift simulation passes through
all chains on ``rrs_sector-route-7`` (``scan-shift-rrs_sector``) and on
``massicot_rrs-route-12`` (``scan-shift-massicot_rrs``).

Programming
-----------

Configuration registers take effect together at the next commit, so the
order of the writes before a ``COMMIT`` does not matter. A commit is
requested by any write to ``COMMIT`` (0x00C) and is complete when
``STATUS[0]`` reads 0. The register map and response rules are in
*Massicot-RRS interface*, section Register map (AHB).

The sequence below is the one that the top bench's tracking tests
(``test=tracking`` and ``test=workload``) use to bring up slot 0 of sector
n, with its registers at 0x100 + 0x40n. Its loop shifts and ``LOCK_THR``
were picked for transmit tones of about 4000 LSB. The reset values of the
shifts (kti 20, ktp 14, kci 28, kcp 22, kg 24) and of ``LOCK_THR`` do not lock
at typical signal levels, so software must write these.

.. list-table:: Slot bring-up as the tracking tests run it
   :header-rows: 1

   * - step
     - register
     - value
     - effect
   * - 1
     - ``RING_MAP`` (0x018)
     - 0x0000_0039
     - ring n takes the transmit stream of sector (n + 1) mod 4, the
       bench's aggressor
   * - 2
     - ``METER`` (0x020 + 4n)
     - 10
     - meter window of 2^10 residuals
   * - 3
     - ``SLOT_CTRL`` (+0x00)
     - 0xF
     - enabled, timing, carrier and gain loops frozen
   * - 4
     - ``SLOT_DELAY`` (+0x04)
     - 40
     - whole-sample delay
   * - 5
     - ``SLOT_FRAC`` (+0x08)
     - 0
     - initial fraction
   * - 6
     - ``SLOT_SHIFT`` (+0x0C)
     - 0x0007_040C
     - kti 12, ktp 4, kci 7, kcp 0
   * - 7
     - ``SLOT_GAIN`` (+0x10)
     - 0x0011_2000
     - initial gain 0x2000 (0.5), kg 17
   * - 8
     - ``SLOT_FREQ`` (+0x14)
     - 0
     - NCO initial frequency
   * - 9
     - ``SLOT_LOCK`` (+0x18)
     - 64
     - ``LOCK_THR``
   * - 10
     - ``COMMIT``
     - any
     - the slot re-arms once its mapped transmitter has written a sample
   * - 11
     - ``SLOT_CTRL``, then ``COMMIT``
     - 0xB
     - carrier loop runs, timing and gain loops still frozen
   * - 12
     - ``SLOT_CTRL``, then ``COMMIT``
     - 0x9
     - 1,000 ns after step 11, timing and carrier loops run, gain loop still
       frozen
   * - 13
     - ``SLOT_CTRL``, then ``COMMIT``
     - 0x1
     - 1,000 ns after step 12, all three loops run

The bench commits step 10 with all links idle, so that each ring counts
from a start word, because a ring follows a newly mapped transmitter only
from that transmitter's next start word. It then runs traffic for 500 ns
and captures the status to see the re-arm complete. Before step 11 the
leak must lie within a fraction of a sample of the position loaded at
re-arm. The bench moves its leak to 0.3 samples (``test=workload``) or
0.4 samples (``test=tracking``) from that position. In a chip, software
calibrates ``SLOT_DELAY`` with the power meter after each re-arm instead.

We start the loops one at a time, carrier first. While the carrier phase
error is large, the residual is mostly the uncorrected carrier term, and the
timing error picks up a share of it. From a phase error just past 180
degrees the carrier loop can first turn the long way round, and a timing
loop running beside it integrates that share for over a microsecond and
walks the slot off the main lobe of the signal's autocorrelation. The timing
loop therefore starts once the carrier has turned. The gain loop starts
last, because at a carrier phase error near 180 degrees it pulls the gain to
zero, where every loop error vanishes and the slot never recovers.

A timing loop that still leaves the main lobe, for example when the leak
starts further off than the fraction of a sample above, can settle on a side
peak of the signal's autocorrelation. Every loop error averages to zero
there and all three lock flags stay set, so only the power meter shows it.
The residual power then stays only a few dB under the receive power. The
three lock flags are bits [4:2] of ``STS`` at 0x800 + 0x80n, read
after a write to ``CAPTURE`` (0x010).

.. list-table:: Conditions of the tracking tests
   :header-rows: 1

   * - test
     - slots started
     - stimulus
     - pass condition
   * - ``test=workload``
     - all four sectors
     - all links at full rate, each transmitter four tones (2,600, 2,000,
       1,500 and 1,100 LSB), the next sector's transmitter leaking at a
       gain of 0.7, 24 LSB of noise
     - all three locks, residual 23 dB under the receive power, at least
       1000 MS/s in the lowest sector
   * - ``test=tracking``
     - sectors 0 and 2
     - the same tones, a leak gain of 0.8 and 16 LSB of noise, the
       aggressors' link clocks 100 ppm slow (sector 1) and fast (sector 3),
       and carrier offsets of 210 kHz (sector 0) and -330 kHz (sector 2)
     - all three locks, no ``SLIP``, residual power within twice the
       model's

Both tests pass in the sign-off bench on ``massicot_rrs-route-12``.

Known limits and open items
---------------------------

Sign-off's pending list is empty. The partition ``rrs_sector-route-7``
passes its whole run in both modes on the last RTL. The top
``massicot_rrs-route-12`` on its views is not signed off: its GDS breaks
M8.L.1 at 46 edges on y = 375.900 um, which the project's deck for M8 and
M9 over the whole die finds and the kit's deck on sign-off's draw of
windows missed. The layout on the mended floorplan, which leaves that
strap out, has reached its final GDS and is not signed off. On ``massicot_rrs-route-12`` the top meets setup by 36.9 ps
at SS and hold by 6.1 ps at FF, at ring 2's macro pin ``wdata_in[58]``,
which is an estimate on the macro's typical-only model. No pin exceeds the
320 ps slew limit (worst 247.7 ps at SS). The static IR drop is 1.24% on
``VDD`` and 1.47% on ``VSS``, and the kit's DRC deck finds no marker class
beyond a stock block's on the 289 of 1,444 windows that it reads. ``flat-timing`` on the two runs
gives ``func`` setup +13.0 ps at SS and hold +2.0 ps at FF, and
``clock-tree`` gives block skew of 74.9, 78.0 and 85.6 ps at SS, TT and FF
against 100 ps. The README keeps the figures of every run.

Other open points:

- The partition's ECO stage moves the capture edge of a register that
  misses setup after routing by one BUFx2 in front of its clock pin for
  each 19 ps missed, at most two, and leaves larger misses to the resizer.
- The partition's sign-off DRC drew 36 of the die's 144 windows.
- A partition holds 56,880 cells (sign-off ``size`` on
  ``rrs_sector-route-7``), against 56,000 locked and 28,000 planned.

Known behaviour that software must respect, beyond the start order of the
loops and the reset values covered under Programming:

- A ring map change takes effect at the new transmitter's next start word.
- A re-arm on the first samples of a receive stream whose partition gate
  was closed can land up to 2 samples ahead of ideal alignment, instead of
  2 to 8 samples behind, because the gate's wake-up adds to the receive
  path.

Hand-off files
--------------

``make handoff`` writes the views of both levels from their final
databases, checks both abstracts against their die outlines and copies the
files below under ``build/handoff/rrs_sector`` and
``build/handoff/massicot_rrs``. It runs no sign-off. The files were
written and checked from the runs in the table, ``rrs_sector-route-7`` and
``massicot_rrs-route-12``. The top's views alone are
written by ``make views-massicot_rrs``.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - made from
     - run
   * - ``rrs_sector``
     - ``final.gds``
     - finish stage, ``final.def`` of ``final.odb`` streamed by KLayout with
       the ASAP7 standard-cell GDS
     - ``rrs_sector-route-7``
   * - ``rrs_sector``
     - ``final.v``
     - finish stage, written from the database after the ECO stage
       (``final.odb``)
     - ``rrs_sector-route-7``
   * - ``rrs_sector``
     - ``rrs_sector.lef``
     - views stage (``flow/stages/views.tcl``) at SS on ``final.odb``, with
       the occupied layers bloated
     - ``rrs_sector-route-7``
   * - ``rrs_sector``
     - ``rrs_sector_SS.lib``, ``rrs_sector_TT.lib``, ``rrs_sector_FF.lib``
     - views stage on ``final.odb``, one corner a session, check arcs with
       the derates
     - ``rrs_sector-route-7``
   * - ``rrs_sector``
     - ``rrs_sector_SS.spef``, ``rrs_sector_TT.spef``, ``rrs_sector_FF.spef``
     - views stage, extraction of ``final.odb``
     - ``rrs_sector-route-7``
   * - ``rrs_sector``
     - ``rrs_sector.func.sdc``, ``rrs_sector.shift.sdc``
     - ``flow/constraints`` as committed
     - none
   * - ``massicot_rrs``
     - ``final.gds``
     - finish stage, ``final.def`` of ``final.odb`` streamed with the
       standard-cell GDS and the partition's ``final.gds``
     - ``massicot_rrs-route-12``
   * - ``massicot_rrs``
     - ``final.v``
     - finish stage, written from the database after the ECO stage
       (``final.odb``)
     - ``massicot_rrs-route-12``
   * - ``massicot_rrs``
     - ``massicot_rrs.lef``
     - top views stage (``flow/stages/top_views.tcl``) at SS on
       ``final.odb``, outline and notch drawn by
       ``flow/stages/abstract_notch.py``
     - ``massicot_rrs-route-12``
   * - ``massicot_rrs``
     - ``massicot_rrs_SS.lib``, ``massicot_rrs_TT.lib``,
       ``massicot_rrs_FF.lib``
     - top views stage on ``final.odb``, one corner a session, with the
       partition's model of the same corner
     - ``massicot_rrs-route-12`` on the views of ``rrs_sector-route-7``
   * - ``massicot_rrs``
     - ``massicot_rrs_SS.spef``, ``massicot_rrs_TT.spef``,
       ``massicot_rrs_FF.spef``
     - top views stage, extraction of ``final.odb``
     - ``massicot_rrs-route-12``
   * - ``massicot_rrs``
     - ``massicot_rrs.func.sdc``, ``massicot_rrs.shift.sdc``
     - ``flow/constraints`` as committed
     - none

Timing models and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner is written in an OpenROAD session of its own, because with
several corners loaded every model gets the slow corner's clock-to-output.
The session extracts the final database, writes the SPEF and reads it back,
then reads the functional constraints with the clock tree built, so every
clock is propagated. The constraints' driving cells are dropped, since
``write_timing_model`` would count them into every arc from an input.
Source latency is set to zero and ``test_mode`` is held low.
``write_timing_model`` sets the constraints' derates aside while it writes,
so the stage then computes every setup and hold arc again from the same
paths with the 5% derates (``flow/lib/model_checks.tcl``), checks that the
figure without them is the model's own within 0.5 ps, and writes the
derated one into the model; the library's first line says so and lists any
arc kept nominal (the partition's two hold arcs from ``scan_en`` to
``lnk_clk``, whose paths its constraints make false for hold). Delay arcs
stay nominal: the level above derates them with its own cell-delay derates.
The arcs are scalar, taken with no slew at the input pin and an ideal edge
at the clock pin. The platform
has a single extraction rule set, so the three SPEF files of a level differ
only in their date line.

Note that a view holds one clock-to-output arc for each output, and the
partition's arcs read later than the early paths that hold depends on. At
FF, ``ring_ren`` of ``rrs_sector-route-7`` has an arc of 199.0 ps (fall,
1.44 fF) from ``core_clk``, while flat timing of ``massicot_rrs-route-12``
gives 180.7 ps from ``u_sector2``'s pin to that output with the early
derate. Sign-off on the views then reads hold into ring 2's macro pin
``ren_in`` at +15.7 ps and flat timing at +2.0 ps. We therefore judge hold
across a partition's edge by flat timing (``make flat-timing``) as well,
and the chip should do the same.

The top's constraints hold the test pins only for sign-off, so its views
stage holds ``test_mode`` low itself. Outside sign-off the same constraints
make ``scan_en`` a false path, so the top's model has no arc on
``scan_en``, while the partition's has. ``ahb_htrans[0]`` has no arc
either, since the slave ignores it. Every other data input has a setup
arc, all but the five resets a hold arc as well, and every output has a
clock-to-output arc.

.. list-table:: The top's models on ``massicot_rrs-route-12`` (rise, 1.44 fF load; check arcs with the derates)
   :header-rows: 1

   * - corner
     - size
     - ``res3_data[0]`` from ``core_clk``
     - ``lnk0_rx_data[0]`` setup to ``lnk_clk0``
     - ``core_clk`` clock tree path, min / max
   * - SS
     - 586,578 bytes
     - 788.0 ps
     - 153.4 ps
     - 291.9 / 536.1 ps
   * - TT
     - 584,898 bytes
     - 586.5 ps
     - 104.2 ps
     - 342.7 / 273.8 ps
   * - FF
     - 583,719 bytes
     - 472.6 ps
     - 75.9 ps
     - 276.4 / 240.5 ps

Each of the three has 790 pins and 1,422 timing groups. Note that the top's
clock tree path figures do not give its insertion. OpenSTA leaves out the
partitions' own latency behind their ``core_clk`` pins, and at TT and FF the
maximum reads below the minimum. The chip balances its clock to the
insertion given under Clocks.

Abstract of the top
~~~~~~~~~~~~~~~~~~~

``write_abstract_lef`` knows only the die's bounding box. It writes the
macro as a 378 um square, and with ``-bloat_occupied_layers`` it obstructs
the whole square on every layer, because the database's own obstructions
over the notch count as shapes on all of them. The top's views stage
therefore writes the abstract unbloated, and ``abstract_notch.py`` replaces
its OBS, with the outline taken from the final database's die polygon:

- the L, as the rectangles (0, 0) to (378, 118.8) and (0, 118.8) to
  (129.6, 378), on each layer that holds shapes inside it (LVTN, LVTP,
  SLVTN, SLVTP and M1 to M9)
- the notch, (129.6, 118.8) to (378, 378), on every routing layer (M1 to M9
  and Pad)

Pad stays open over the L for the chip's supply pads on the M9 straps. The
abstract's first lines say that it is generated and by which script.

``flow/check/abstract_pins.py`` reads an abstract, its level's final DEF
for the die outline and the technology LEF for the routing layers.
``make handoff`` runs it on both abstracts before the copy. It fails when a
signal pin touches no edge of the outline or stands on an edge of the
notch, when a supply pin leaves the outline, when the notch is open on a
routing layer, and on a missing file or a line of a PIN or OBS that it does
not understand. A pin moved onto the notch's west edge, a pin moved onto
the bounding box's east edge and a notch dropped from M7 each make it fail.
On the top's abstract of ``massicot_rrs-route-7``, ``make handoff``
reports ``ABSTRACT PASS`` with 788 signal pins on 6 edges (the check names
an edge by its span between the outline's corners and by layer) and 1
notch rectangle, as below. The partition's abstract has its 428 signal
pins on M4 along its west edge.

.. list-table:: Signal pins of the top's abstract
   :header-rows: 1

   * - edge
     - span (um)
     - layer
     - pins
   * - corner square, west edge
     - x = 0, y from 0 to 118.8
     - M4
     - 128
   * - north arm, west edge
     - x = 0, y from 118.8 to 378
     - M4
     - 330
   * - south edge, ``u_sector2``'s channel mouth
     - y = 0, x from 0 to 129.6
     - M3, M7
     - 110, 55
   * - south edge, ``u_sector3``'s channel mouth
     - y = 0, x from 129.6 to 378
     - M3, M7
     - 110, 55

Note these gaps in the set:

- The ring macro is the platform's ``fakeregfile_128x64``, which has a
  typical view only. The setup and hold checks at its pins and the paths
  from its read clock-to-output are to be run again on the real memory's
  corner views. The streaming step allows its cells to be empty, so the
  top's GDS carries no layout for the four ring memories.
- The constraints source ``/opt/signoff/sdc.tcl``, which counts each port
  budget from the mean clock arrival at the registers. That file is not in
  the hand-off.
- The power-aware netlist (``final_pg.v``) and the scan chain lists that
  the stitch writes stay in the build tree.
