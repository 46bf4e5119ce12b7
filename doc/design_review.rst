Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. They worked concrete cases through it and recomputed its budgets, and a
second reading of the plan added the last five rows. Each row gives the
failing case, the fix that the specification now carries and the testbench
run or flow run that covers it. Run names are those of the top testbench
(``massicot_rrs_tb``) unless the partition testbench (``rrs_sector_tb``) is
named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A valid-low link cycle counted as no time: with ring 0 at delay 60 and
       sector 2 idle for 2,000 samples the slot came back 208 samples off;
       the same after a gated receive stop, a link reset and at start-up.
     - serious
     - Streams carry every link cycle while active (fill), end after 128
       idle cycles and stamp each start; rings are written at transmit time
       modulo 256; the slot resyncs by the stamps and re-arms on enable,
       delay, map and link reset; estimate and loops hold on unwritten
       samples.
     - ``test=gaps``, ``test=reset_link``; ``rrs_sector_tb`` runs
       ``test=gaps``, ``test=resync``
   * - 2
     - A register added on one arm crossing only shifts that partition's
       words by a cycle, two samples off.
     - serious
     - No top register on any crossing; ``ring_rvalid`` travels with the
       data.
     - placed timing of the crossings; every sector checked alike in
       ``test=frozen``
   * - 3
     - The gate-enable path from partition flops to the ICG kept about
       12 ps at 590 ps insertion.
     - serious
     - ``cg_busy`` and link flags are captured in top flops on the ungated
       branch; masks are shadows, so one AND-OR level feeds
       each ICG.
     - gate-enable paths read first in the placement run record
   * - 4
     - The 22-cycle correction chain left out the extra reads of a window
       spanning three words (24 cycles with the reserve).
     - serious
     - Reads counted (20 cycles), crossing reserve dropped, two cycles kept
       for the multipliers.
     - ``rrs_sector_tb`` ``test=latency`` (odd-start jump)
   * - 5
     - About 540 top-facing nets against 578 tracks in the north arm's west
       channel, 930 with two slots.
     - serious
     - ``u_sector1``'s bus runs on M7 over ``u_sector0``; narrow ``cfg`` and
       ``sts`` ports.
     - top global route overflow and channel use in the run record
   * - 6
     - A link reset alone left the core side with 11 words in an 8-word
       FIFO.
     - serious
     - Either side's reset clears both pointers through the other side's
       synchronizer, the link side drops words while either is in reset,
       and the reset lengths are stated.
     - ``test=reset_link``, ``test=reset_min``; ``rrs_sector_tb``
       ``test=resets``
   * - 7
     - ``hresetn`` alone after an odd number of commits made a toggle that
       copied reset storage into the slots.
     - serious
     - Toggles are not reset and each side's last-seen flop loads at its own
       reset release; both one-domain outcomes are stated.
     - ``test=reset_ahb``, ``test=reset_core`` (odd and even counts)
   * - 8
     - A write in the first cycles after ``hresetn`` was answered OKAY and
       lost.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` with no synchronizer; the link
       resets' dropped cycles are stated.
     - ``test=reset_ahb``, ``test=reset_link``
   * - 9
     - A zero-wait write 4 ns after ``COMMIT`` could be half copied.
     - minor
     - Configuration writes wait while a commit is pending.
     - ``test=ahb``
   * - 10
     - Two slots per sector were not drawn.
     - minor
     - Rings, pairs, gates and macros follow ``SLOTS_PER_SECTOR``.
     - trial synthesis record
   * - 11
     - ``lnk_active`` stuck high after a converter stopped its clock kept
       the gate open.
     - minor
     - The top masks a link flag that stays high with the partition idle
       for 256 cycles, and probes 256 cycles in every 4096.
     - ``test=gating``
   * - 12
     - The whole-sample delay had no legal range.
     - minor
     - 8 to 224; other values get ERROR.
     - ``test=ahb``
   * - 13
     - Gated flops were untimed in shift mode and chains hopped clocks.
     - minor
     - The flow's shift constraints leave ``test_mode`` free; chains stay in
       one domain and none ends on a synchronizer's first stage.
     - shift-mode timing; scan shift simulation
   * - 14
     - Sector 2 and 3 ports overfilled a 12 um channel mouth.
     - minor
     - Spread along the south edge under their partitions on M5 and M7
       up to ``massicot_rrs-route-5``, where their nets crossed the
       partitions and left its setup and slew misses. From
       ``massicot_rrs-route-6`` on they stand in the mouth of the channel
       west of their partition, which its pins face: at ASAP7's pitches a
       10.8 um mouth holds the 165 pins of a sector on M3 and M7, two
       tracks apart on each.
     - floorplan check
   * - 15
     - The partition's M5 straps between top landings were in neither IR
       share.
     - minor
     - Landings at 20 um or less, the partition's run fed at them.
     - IR runs at both levels
   * - 16
     - A partition with its receive link idle but its transmit link active
       was gated, starving other sectors' rings.
     - serious
     - ``lnk_active`` covers both streams.
     - ``test=gaps`` (receive idle, transmit active)
   * - 17
     - A commit to a partition whose gate is closed (links idle after
       bring-up) sent ``cfg`` words to a stopped clock and was acknowledged;
       status captures returned stale data.
     - serious
     - The commit and capture engines add a term to every gate enable, wait
       4 cycles before the first access and hold it to the end.
     - ``test=gating``
   * - 18
     - A re-arm while the mapped transmitter was silent loaded a position
       from its stale newest time, and the slot never realigned.
     - serious
     - The re-arm stays pending, estimate zero and loops held, until the
       transmitter has written a sample since the request.
     - ``test=rearm``; ``rrs_sector_tb`` ``test=rearm``
   * - 19
     - A core reset during a commit left the commit pending on ``hclk``,
       and the next configuration write held ``ahb_hreadyout`` low forever.
     - serious
     - Core reset is synchronized into ``hclk``; it cancels a pending commit
       or capture, releases the waiting transfer and sets ``CONFIG_LOST``;
       ``COMMIT`` gets ERROR while the core is in reset.
     - ``test=reset_core``
   * - 20
     - After a long receive stop the extrapolated position was tens of
       samples off (rate resolution, wander, link counter wrap) and the
       slot never relocked.
     - serious
     - Stops of ``2^16`` samples or more re-arm from the current transmit
       time and set ``CALIB_REQ``.
     - ``rrs_sector_tb`` ``test=resync``
   * - 21
     - An ``hresetn`` during a commit cleared the storage while the engine
       copied it, and the apply loaded a mixture.
     - serious
     - ``hresetn`` is synchronized into ``core_clk`` as an abort; the engine
       waits 8 cycles after the last word and skips apply and shadow load
       if it was seen.
     - ``test=reset_ahb``

Revision at RTL freeze
----------------------

The revised plan was read again with the requirements and the figures of
the first routed top (``massicot_rrs-route-2``). The rows below are those
findings, and a row for moving the partitions' gates back to the root.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fed along all 19 M9 pin shapes, which any pad feed is a part of, the
       top already read 5.6% and 6.1%, so no feed model reaches 2%: the
       drop lies below M9 and its resistance must fall about three times.
     - serious
     - The mesh pitch falls from 19.44 to 10.8 um with the pairs centred
       on the partitions, the top's M5 straps halve their pitch, the ring
       macros get M5 straps every 2.16 um, and the feeds become pads.
       Trials on the routed database fell from 10.6% to 3.3% (VDD) and
       3.6% (VSS); 2% is not reached.
     - IR record (``runs/massicot_rrs-ir.rst``): drop by layer group before
       and after; sign-off ``ir`` on ``massicot_rrs-route-3``: 3.30% and
       3.58%, still over 2%
   * - R2
     - With branches split at the root, partition flops spanned 492 to
       558 ps and the top's registers sat at 448 ps; padding each branch
       to the latest branch's mean left sink groups 100 to 150 ps apart.
     - serious
     - Every branch (partition spines, top registers, each ring pair, each
       ring macro) is padded to one target taken afresh each round, the
       trees are built to 55 ps of slew in clusters of 12 within 30 um, and
       the flops are locked after the tree, since legalizing the hold
       buffers had pulled them up to 90 um off their leaves.
     - clock-tree record; ``make clock-tree`` on ``massicot_rrs-route-3``:
       block 475.4 to 590.9 ps at SS (115.5 ps, missed by the far east
       partition's spine), partitions 25.9 ps; on ``massicot_rrs-eco-2``,
       with that spine's padding in SLVT, 475.5 to 568.6 ps at SS (93.1 ps)
       and 100.3 ps at FF, still missed there by 0.3 ps
   * - R3
     - Ring 3's branch at 599 ps set the block skew of 190 to 203 ps;
       moving only the partition gates changes neither.
     - serious
     - Each ring macro's clock pins hang on a buffer fed from the pair's
       gate, and that buffer heads a branch padded to the common target
       like every other (before padding the macros stood 215 to 230 ps
       before the latest branch).
     - clock-tree record; on ``massicot_rrs-route-3`` the ring macros sit
       at 536.2 to 540.5 ps at SS, and sign-off hold missed by up to 1.4 ps
       at ring 2's macro data pins; after the ECO (``massicot_rrs-eco-2``)
       they sit at 536.9 to 540.4 ps and sign-off hold passes (+4.8 ps)
   * - R4
     - The east arm's partitions reach the south edge, so an M5 pin at
       y = 0 lies inside a partition that routes and straps on M5.
     - medium
     - The east arm's pins move to M7, and the floorplan check fails any
       pin over a hardened block on a layer that the block's abstract
       occupies (seen failing on 166 pins of the route-2 floorplan).
     - floorplan check on the new floorplan: pass; sign-off routing on
       ``massicot_rrs-route-3``: pass. From ``massicot_rrs-route-6`` the
       pins stand in the channel mouths, under no partition (floorplan
       check: pass)
   * - R5
     - With the partitions' gates back at the root, an enable launched at
       full insertion (about 470 ps) is captured at a root gate whose clock
       arrives about 150 ps after the port.
     - medium
     - The enable flop stands beside its gate and feeds it directly; the
       path has most of a cycle less the difference in insertion.
     - enable-path slack in the clock-tree record (+249 ps setup at SS,
       +122 ps hold at FF, in ``func`` and ``shift``)

Revision at release 1.0
-----------------------

Release 1.0 left the top's static drop at 2.23% (``VDD``) and 2.49%
(``VSS``) against 2%, every point over 2% at a partition's terminal. The
revised power plan was read with the requirements, the IR record, the grid
scripts and the kit's rules. The rows below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The fix was sized on ``VDD``, but ``VSS`` reads more at the same
       straps and stacks (17.4 against 14.2 mV at ``u_sector1``), since its
       nearest ground pad is 27.5 um from the terminal and the supply pad
       8 um. A fix that brings ``VDD`` to 8 mV leaves ``VSS`` at about
       14.4 mV, over 2%.
     - serious
     - Sized on ``VSS`` at ``u_sector1``: at least 4.8 mV out of the straps
       and stacks, so their resistance falls to 60% or less. The built
       grid takes them to 0.47.
     - IR copies on the new floorplan (``VSS`` at ``u_sector1`` 9.97 mV,
       segments in the IR record); sign-off ``ir`` per rail on
       ``massicot_rrs-route-8``: ``VSS`` 10.0 mV at ``u_sector1``'s
       terminal, sign-off 1.22% and 1.48%, ``SIGNOFF PASS massicot_rrs``
   * - S2
     - The partition's strap formula asked for no change: with an assumed
       1.6 W/mm2 and 19.44 um landings it gave today's 6.48 um pitch, and
       with the real 5.4 um landings it allows 145 um, because it has no
       term for the path from the terminal to the landings or for the
       stacks.
     - serious
     - Width and columns are sized on the terminal path (0.216 um straps,
       three-column stacks). The formula takes the built 2.16 W/mm2 and
       5.4 um landings and now only checks the pitch against the
       partition's own half percent (FLW-0310, FLW-0311).
     - the partition's own ``ir`` fed at the new landings on
       ``rrs_sector-route-5``: 0.32% (``VDD``) and 0.40% (``VSS``), with
       ``SIGNOFF PASS rrs_sector``
   * - M1
     - The plan's split of the drop was off: each strap carries about
       2.33 mA, not 1.9, and a seven-row stack is about 4.0 ohm, so the
       earlier match to the total came from two errors that cancel.
     - medium
     - The plan and the record give the corrected figures as an estimate,
       and the split now comes from zero-resistance runs: on release 1.0's
       grid 5.8 mV in the stacks and 8.4 mV in the straps at ``VSS`` of
       ``u_sector1``.
     - IR record, section on the fourth grid
   * - M2
     - Not every wider strap or added cut is legal: M5 takes only widths of
       its table (0.216 um, not 0.24), two columns do not fit on 0.12 um,
       nine rows break M6.W.2, and the strap pitch moves in 2.16 um steps.
     - medium
     - 0.216 um straps at the same pitch with three columns, seven rows.
     - the flow's KLayout deck on windows of the new stacks before routing
       (no marker beyond those stock blocks show); sign-off ``drc`` on
       ``rrs_sector-route-5`` (36 of 144 windows) and
       ``massicot_rrs-route-8`` (289 of 1,444): no class beyond a stock
       block's
   * - M3
     - The top's M5 straps and ring grids took the partition's strap width,
       so a wider partition strap would block about 47 of 225 M5 tracks in
       each 10.8 um channel instead of 33.
     - medium
     - The top sets its own 0.12 um width.
     - the top's global route on ``massicot_rrs-route-8``: no overflow,
       M5 at 15.9% use (15.8% on ``massicot_rrs-route-7``)
   * - M4
     - The plan rejected moving a landing onto the analysis' feed line as
       tuning to the model, but its own fix mostly serves the same figure:
       in the chip a partition's 42 mA per rail spreads over 378 landings,
       so halving the strap and stack resistance saves about 0.3 mV at the
       cells against about 7 mV at the terminal.
     - medium
     - The records state that the change closes sign-off's terminal
       figure and give the drop at the cells beside it (the mesh and pad
       segments, one stack's share and the partition's own run); no
       landing moves.
     - IR record and the specification's power plan
