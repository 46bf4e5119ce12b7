Massicot-RRS specification
==========================

Massicot-RRS cancels cross-sector interference in a four-sector hub. For each
sector it rebuilds the part of the receive stream that leaked in from another
sector's transmitter and subtracts it. The rebuild reads that transmitter's
digital reference from a ring memory, moves it by a whole-sample delay and an
8-bit fractional delay, derotates it and scales it. Two second-order tracking
loops follow the timing and carrier drift between the sector clocks, and a
first-order loop tracks the coupling gain.

The block is built in ASAP7 with a core clock of 1.0625 GHz (941.18 ps). Every
sector sustains one complex sample per core cycle. Ports and registers are in
*Massicot-RRS interface*, which is the verification reference for everything seen
from outside. This document covers the units, arithmetic, pipeline, clocks,
floorplan and power plan.

The RTL is frozen at commit ``906dd7d``. A later RTL change needs a reason
from a report, a review or a failing test, and its commit names it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``massicot_rrs``
     - 1
     - crossbar, rings, AHB-Lite register file, commit and capture engines,
       regional clock gates, reset synchronizers
   * - partition
     - ``rrs_sector``
     - ``u_sector0`` to ``u_sector3``
     - link ingress, resampler slots, tracking loops, canceller, power meter,
       slot configuration and status

``SLOTS_PER_SECTOR`` in ``rrs_pkg`` sets the slots per sector (1 or 2). The
partition is instantiated without a parameter override. There are
``4 * SLOTS_PER_SECTOR`` rings, and ring ``4*s + n`` serves slot ``s`` of
sector ``n``.

Sample format
-------------

A complex sample is 32 bits, ``{Q[15:0], I[15:0]}``, both two's complement.
A link word is 64 bits and carries two samples, the earlier one in bits
``[31:0]``. All arithmetic below is two's complement. ``>>>`` is an
arithmetic right shift (rounding toward minus infinity), ``satN(x)`` clips
``x`` to the N-bit signed range and ``usatN(x)`` to ``[0, 2^N - 1]``.
Differences of 32-bit times are taken modulo ``2^32`` and read as signed
32-bit numbers.

Link ingress
------------

Each partition has two ingress streams, receive (``lnk_rx_*``) and transmit
(``lnk_tx_*``), built alike.

Link time
  A 32-bit counter on ``lnk_clk`` that is 0 in the first link cycle after
  the partition's link reset is released internally and counts every link
  cycle from then on, wrapping at ``2^32``, so the first word carried after
  the release of ``lnk_rst_n``, taken at the third link edge, has link
  time 0. It is cleared by the link reset only. One link cycle is two
  sample periods, so the sample time of the first sample of a word is twice
  the word's link time.

Stream activity
  A stream is inactive out of reset. It becomes active with a link cycle in
  which ``valid`` is high. That word is the start word, and its link time is
  stored as the stream's start stamp. While the stream is active every link
  cycle is carried: a valid word as it is, and a cycle with ``valid`` low as
  a word of two zero samples marked as fill. After 128 consecutive fill words
  the stream becomes inactive (the 128th is still carried). 128 link cycles
  are 256 samples, the ring depth.

Clock-domain crossing
  Each stream enters an 8-word flop FIFO (64 data bits, fill and start
  flags) with Gray pointers, written on ``lnk_clk`` and read on
  ``core_clk``. The start stamp is held in a link-side register written with
  the start word and read on the core side when that word leaves the FIFO.
  A new start needs 128 idle cycles first, so the register is stable while
  it is read. The core side splits each word into its two samples on
  consecutive core cycles. A word that finds the FIFO full is dropped and
  sets the stream's sticky overflow flag. This happens only when the
  partition clock was held off while the link kept writing (see clock
  gating).

FIFO reset
  The FIFO is reset as a unit. The link side is held in reset while the link
  reset or the core reset is asserted (the latter through a link-domain
  reset synchronizer), and the core side while the core reset or the link
  reset is asserted (the latter through a core-domain reset synchronizer).
  Both pointers and their synchronizer stages clear. While its side is held,
  the link side drops every word and the stream state returns to inactive.

Core-side streams
  The receive samples go to the slots and the canceller, fill included, with
  a fill flag and a start flag on the first sample of a start word. The
  transmit samples, fill included, leave on ``txr_data`` and ``txr_valid``,
  with ``txr_start`` on the first sample of a start word and ``txr_stamp``
  holding the start stamp.

Activity outputs
  ``lnk_active`` is high while either stream is active or while the link
  side is in reset. ``cg_busy`` is high while either FIFO holds a word, a
  core-side stream is active, a slot pipeline holds a sample, a slot resync
  is running, the canceller holds a sample or a residual, or the core side
  is held in reset by the link reset.

Rings and crossbar (top)
------------------------

The crossbar has one registered output per ring. Ring ``k`` takes the
transmit stream of sector ``map[k]`` (the ``RING_MAP`` register, loaded at
commit). Each ring keeps a transmit time ``t``:

- on a sample with ``txr_start``, ``t`` is ``2 * txr_stamp``;
- every sample of the selected stream (fill included) is written to the ring
  memory at word ``t[7:1]``, half ``t[0]``, by write mask, and ``t`` then
  steps by one;
- ``wtime`` is the time of the newest written sample and ``stime`` the time
  of the last start sample, both updated at the edge that writes the memory.

The ring memory is a ``fakeregfile_128x64`` macro (1R1W, 128 words of 64
bits) behind ``rrs_ring_ram``, so the ring holds the last 256 sample periods
of its transmitter. The read port belongs to the slot that the ring serves:
``ring_raddr`` and ``ring_ren`` from the partition go straight to the
macro's read address and enable. Read data is registered at the top and
returned as ``ring_rdata`` with ``ring_rvalid``. A read and a write of the
same word at the same edge return the word as it was before the write. The
slot never uses such a half, because it reads only samples that ``wtime``
already covered.

A ring takes its time base from the start words of its stream. After a
``RING_MAP`` change it therefore follows the newly mapped transmitter only
from that transmitter's next start word, and after a core reset every ring
maps sector 0 until the next commit. Software changes a map while the newly
mapped transmitter is idle, or resets that transmitter's link after the
commit. If the rule is broken, the ring writes the new stream's samples
at the old stream's times until the next start word, and the slot's
alignment is wrong until then.

``ring_epoch`` is a toggle per ring. The top flips it when a commit changes
the ring's map entry and when the mapped sector's link reset ends (seen
through a core-domain reset synchronizer). The slot re-arms on every change.

Resampler slot
--------------

Position
  The slot keeps a position ``P`` in the transmit time base: a 32-bit
  integer sample time ``n`` and a 24-bit fraction ``f``. On every carried
  receive sample, fill included, the sample uses the current position and
  the position then steps::

      {n, f} <= {n, f} + 2^24 + rate + corr

  ``rate`` is the timing loop's integrator (signed 24 bits, in units of
  ``2^-24`` sample per sample). ``corr`` is the timing loop's proportional
  term or a resync correction, added in the cycle it becomes available
  whether or not a sample steps the position. The wrap of the fraction and
  the step of ``n`` happen in the same cycle.

Window
  The interpolator uses the transmit samples ``x0..x3`` at times ``n-1``,
  ``n``, ``n+1`` and ``n+2`` and ``mu = f[23:16]``. The window is valid when
  ``n-1 - stime >= 0``, ``wtime - (n+2) >= 0`` and ``wtime - (n-1) <= 247``,
  with the ring's times as the slot sees them when the position is used.
  The margin of 8 samples below the ring depth covers writes during the read.
  An invalid window forces the slot's estimate to zero and holds all three
  loops. A window that fails on ``wtime`` while the slot is armed sets the
  sticky ``SLIP`` status flag.

Fetch and stream buffer
  The slot reads the ring words that hold the window (two words when
  ``n-1`` is even, three when it is odd) into a stream buffer of 8 words
  (16 samples). Words already held are not read again, but an entry is
  dropped in the cycle in which the window check first sees the ring write
  its word again, after a lap or at a transmit restart. The window stage is
  a fixed number of cycles after the position stage, long enough for three
  reads through the memory, so the estimate's latency does not depend on
  whether the buffer held the words.

Farrow interpolator (parabolic, alpha = 1/2)
  ::

      s2 = x0 - x1 - x2 + x3                    (18 bits)
      s1 = -x0 - x1 + 3*x2 - x3                 (19 bits)
      t2 = (s2 * mu) >>> 8
      t1 = s1 + t2
      t3 = (t1 * mu) >>> 9
      y  = sat18(x1 + t3)

  computed separately on I and Q, with ``mu`` unsigned. This is
  ``y = x1 + mu*(c1 + c2*mu)`` with ``c2 = s2/2`` and ``c1 = s1/2``, which
  gives ``x1`` at ``mu = 0`` and tends to ``x2`` as ``mu`` tends to 1.

NCO and derotator
  A 32-bit phase ``theta`` steps on every carried receive sample::

      theta <= theta + freq + ifreq + pcorr

  ``freq`` is the NCO initial frequency register, ``ifreq`` the carrier
  loop's integrator (signed 32 bits) and ``pcorr`` its proportional term,
  added whether or not a sample steps. The table index is
  ``k = theta[31:22]``, and::

      C = round(32767 * cos(2*pi*k/1024))
      S = round(32767 * sin(2*pi*k/1024))
      zi = sat18((yi*C + yq*S) >>> 15)
      zq = sat18((yq*C - yi*S) >>> 15)

  so ``z = y * exp(-j*theta)``. The table is generated by
  ``rtl/gen_nco_table.py`` into ``rrs_nco_table_pkg.sv``.

Gain
  ``gain`` is unsigned 16 bits with 14 fraction bits (1.0 is 16384)::

      ei = sat18((zi * gain) >>> 14)
      eq = sat18((zq * gain) >>> 14)

  The estimate ``e`` is zero when the window is invalid, the slot is
  disabled, a re-arm is pending or a resync is running.

Canceller and power meter
-------------------------

The receive sample is delayed to meet the estimates of its own position.
The residual is::

    ri = sat16(xi - sum of the slots' ei)
    rq = sat16(xq - sum of the slots' eq)

and leaves as ``res_data = {rq, ri}`` with ``res_valid``. A fill sample
gives no residual. Residuals leave in receive order, exactly one for each
non-fill receive sample.

The power meter sums ``ri^2 + rq^2`` (unsigned) over windows of exactly
``2^N`` residuals, ``N`` from the ``METER`` register (0 to 15). At the end of
each window ``POWER`` takes ``floor(sum / 2^N)``, ``POWER_SEQ`` steps by one
and the sum restarts. A commit that changes ``N`` restarts the window at the
apply: residuals that reached the meter before it still count under the old
``N``, and only an unfinished window is dropped.

Tracking loops
--------------

Errors are formed from the residual ``r`` and the slot's own estimate ``e``
of the same receive sample, and from ``d = e - e_prev``, where ``e_prev`` is
the slot's estimate for the previous carried receive sample::

    et = ri*di + rq*dq        timing:  Re(r * conj(d))
    ep = ri*eq - rq*ei        carrier: Im(conj(r) * e)
    eg = ri*ei + rq*eq        gain:    Re(r * conj(e))

A loop updates once for each non-fill residual of a sample whose own and
previous windows were valid, while the slot is armed and the loop's freeze
bit is clear. Shifts ``kti``, ``ktp``, ``kci``, ``kcp`` and ``kg`` come from
the slot registers::

    rate  <= sat24(rate + (et >>> kti))        corr  = sat24(et >>> ktp)
    ifreq <= sat32(ifreq + (ep >>> kci))       pcorr = sat32(ep >>> kcp)
    gain  <= usat16(gain + (eg >>> kg))

``corr`` and ``pcorr`` apply once, in the update's cycle. With every loop
frozen the slot is exactly predictable: ``rate``, ``ifreq`` and the
corrections are 0 and ``gain`` keeps its initial value.

Each loop has a lock flag. Its average ``a`` (16 bits, unsigned) starts at
``0xFFFF`` at re-arm and, at each update of the loop,
``a <= a + ((min(|e| >>> 16, 0xFFFF) - a) >>> 4)``. The flag is
``a < LOCK_THR``. A frozen loop keeps its flag low.

Loop latency is not part of the predictable behaviour: an update reaches
the position a number of core cycles after its residual, and core cycles
and samples do not stay aligned because 6% of core cycles carry no sample.
Tracking runs are judged on lock and on residual power.

Re-arm and resync
-----------------

A re-arm is requested when:

- the slot's enable rises at an apply, or its delay changes at an apply
  while it is enabled;
- the ring's ``ring_epoch`` toggles (ring map changed at commit, or the
  mapped sector's link reset ended);
- the partition's own link reset ends;
- the receive stream restarts after a stop longer than the extrapolation
  limit (see below), which also sets ``CALIB_REQ``.

While a re-arm is pending the estimate is zero and the loops hold. It
completes at the first carried receive sample for which the ring's
``wtime`` differs from its value when the request was made, that is, once
the mapped transmitter has written a sample since the request. After an
epoch change the slot takes that value over the three cycles that follow,
so a sample of the old stream that the crossbar still holds at a map change
does not count, and the re-arm can't complete in those cycles. That sample
then takes the position::

    n = wtime - DELAY      f = FRAC      theta = 0
    rate = 0   ifreq = 0   gain = GAIN   lock averages = 0xFFFF

and its position and receive time are kept as ``REARM_POS`` and
``REARM_RXTIME``. A re-arm requested while the transmitter is silent
therefore waits for it to restart. ``SLIP`` clears when a re-arm
completes.

Receive time is ``2 * stamp`` on the first sample of a receive start word
and steps by one on every carried receive sample. When a receive start
arrives at an armed slot, the stop length is
``g = rxtime(start) - (rxtime(last) + 1)`` as an unsigned 32-bit number.

- If ``g < 2^16`` (the extrapolation limit, 65.5 us), the slot resyncs. It
  adds ``g * 2^24 + g * rate`` to the position and
  ``g * (freq + ifreq)`` to the phase, both modulo their widths. The
  estimate is zero for the start sample and for the receive samples that
  reach the slot in the next 10 core cycles, and the loops hold until both
  corrections are added.
- Otherwise a re-arm is requested and ``CALIB_REQ`` is set.

The limit keeps the extrapolation error from the rate's resolution
(half an LSB is 0.03 ppm) under 0.002 samples, and it is far inside the
link counter's wrap (8.6 s). Beyond it the error from clock wander can
exceed what the timing detector pulls in, so the slot starts again from the
transmit time and software recalibrates the delay.

Re-arm accuracy
  After a re-arm, ``n`` differs from the ideal alignment by the difference
  in crossing latency of the two streams. The receive path runs from the
  link port through the FIFO to the slot, and the transmit path from the
  link port through the FIFO, the crossbar and the ring's write to
  ``wtime``. The figure stated in *Massicot-RRS interface* is measured by the
  testbench. Software calibrates ``DELAY`` with the power meter after each
  re-arm.

Pipeline and latency
--------------------

.. list-table:: Correction path through the ring (core cycles)
   :header-rows: 1

   * - step
     - cycles
   * - loop filter output to position
     - 1
   * - position to fetch address register at the partition edge
     - 1
   * - arm crossing into the memory's address latch
     - 1
   * - memory read into the top return register
     - 1
   * - arm crossing into the partition input register
     - 1
   * - two more words for a window that spans three
     - 2
   * - stream buffer write and window select
     - 2
   * - Farrow
     - 4
   * - derotator
     - 4
   * - gain
     - 2
   * - subtract, saturate and residual register
     - 1
   * - total
     - 20

The budget is 22 cycles, and two stay in reserve. The window stage sits at
the fixed depth that the worst case needs, so a one-sample step served from
the stream buffer takes the same path. The phase path (NCO phase to table,
derotator, gain and subtract) is shorter. The measured figures are in
*Massicot-RRS interface*.

An arm crossing is a single-cycle path with no top register. For the far
partition it carries about 210 ps of wire and buffers, and the 941 ps cycle
also holds 55 ps of memory setup, 100 ps of skew and 28 ps of uncertainty.
Every partition therefore sees the same round trip, and ``ring_rvalid``
returns with the data so that the buffer does not depend on a fixed count.

Register file and commit
------------------------

The AHB-Lite slave keeps its storage on ``hclk``. A write to ``COMMIT`` flips
a request toggle that is synchronized into ``core_clk``. The commit engine
there then:

1. raises its gate term, which opens every partition and ring-pair gate,
   and waits 4 cycles for the gates;
2. streams each partition's configuration words over its ``cfg`` port into
   staging registers, all four partitions together;
3. waits 8 cycles, enough for a reset of ``hclk`` to reach it through its
   synchronizer;
4. unless ``hresetn`` was seen asserted since step 1, writes the apply word,
   which loads the staging registers into the slots at one edge, and loads
   the top shadows (ring map, ring-pair masks, gate force bits, epochs);
5. flips the acknowledge toggle back to ``hclk`` and drops its gate term.

While a commit is pending, configuration writes wait (``ahb_hreadyout``
low) so that a commit never copies half of a later write. The configuration
storage is stable for the whole copy, which qualifies the crossing.

A write to ``CAPTURE`` works alike: the capture engine opens the gates,
reads every status word of every partition over its ``sts`` port (data one
cycle after the address), keeps them in a core-side bank and acknowledges.
AHB reads the bank, which stays stable until the next capture. A 32-bit
status value is read as two 16-bit words. Reading the low word latches the
high word in the partition, so each value is consistent, while different
values may come from different cycles of the capture.

The request toggles are not reset. Each side's last-seen flop loads the
synchronized toggle at the release of its own reset, so a reset of one side
alone never makes an event.

- ``hresetn`` alone clears the register storage and the pending flags. The
  running configuration stays in the partitions and the top shadows. The
  commit and capture engines see the reset two or three core cycles after
  the ``hclk`` edge that takes it, through the slave's reset flop and a
  two-flop synchronizer. A commit that applies before then applies the
  configuration it copied, which was copied from intact storage; a later
  apply is skipped and a commit still waiting is dropped. A capture that
  starts before then completes; a capture still waiting is dropped, and one
  under way completes.
- ``core_rst_n`` alone returns the partitions and shadows to reset values
  (slots disabled, map 0, no force). A core reset synchronizer on ``hclk``
  shows it to the slave, which cancels a pending commit or capture, releases
  a waiting transfer and sets ``CONFIG_LOST``. While the core is in reset,
  ``COMMIT`` and ``CAPTURE`` are refused with ERROR.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
   * - ``core_clk``
     - 941.18 ps
     - hub PLL, corner square west edge
     - crossbar, rings, slots, loops, canceller, shadows, engines
   * - ``lnk_clk0`` to ``lnk_clk3``
     - 2.0 ns, within 50 ppm
     - sector converter, arm outer edge
     - write side of the ingress FIFOs, link time
   * - ``hclk``
     - 4.0 ns
     - fabric, corner square west edge
     - AHB-Lite slave and register storage

The three kinds are asynchronous to each other, and the link clocks to each
other. The constraints use the fast end of the link tolerance (1999.9 ps).

``core_rst_n`` and the link resets assert asynchronously and are released
by two-flop reset synchronizers in each level and each domain that they
clear. ``hresetn`` is synchronous to ``hclk`` and has no synchronizer, so the
slave answers from the first cycle after its release. Every other flop has
a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset. Reset lengths and what each reset does are in *Massicot-RRS interface*.

Modes
  ``func`` (``scan_en`` = 0, ``test_mode`` = 0) runs every clock at its rate.
  In ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) every clock is 10 ns,
  every clock gate is open through its test enable, and the reset
  synchronizers are bypassed by the reset ports. Chains stay within one
  clock domain and none ends on a synchronizer's first stage.

Clock gating
------------

``core_clk`` enters at the west edge, where the root buffer stands, and a
trunk of the flow's own carries it to the root at the corner square's
centre. Regional gates (``rrs_clock_gate`` around the ASAP7 ICG, four-fold
drive) stand at the root: one per partition and one per ring pair. Each
partition's gate stands in a row beside the root and drives its own spine of
SLVT repeaters, one every 90 um or less along the corner square's rows and
the channels, to its partition's ``core_clk`` pin, so the whole spine stops
while the sector is idle. The far east partition's spine crosses the near
one on the upper layers from the channel west of the east arm to the
channel between the partitions, with no repeater over the partition. A ring
pair's gate stands at the centre of the registers that it clocks, at the
end of a spine from the root, inside the corner square. Each gate's enable
flop stands beside it.

The tree builder makes only the trees below the register branch's buffer,
the ring pairs' gates and ``hclk``, built to 55 ps of slew at SS in
clusters of at most 12 sinks and 30 um, so that every clock pin stays under
60 ps at TT. Each ring macro's clock pins hang on a buffer of their own
beside the macro, fed from its pair's gate. Every branch (each partition
through its spine, the top's registers, each ring pair and each ring macro)
is then padded at its head to one target, the mean latency of the latest
branch at SS, a partition's counted to its flops with the partition's own
latency as its views give it. Pair A holds the rings of sectors 0 and 1
(north arm), pair B those of sectors 2 and 3 (east arm), and with two slots
each slot adds a pair of its own. A further branch, never gated, clocks the
shadows, engines, gate control, the enable flops and the synchronizers of
``lnk_active``.

A partition's enable is::

    test_mode | reset | force | busy_q | link_q | engine_q | wake

``busy_q`` is ``cg_busy`` captured in a flop beside the gate. ``link_q`` is
the synchronized ``lnk_active``, masked once it has stayed high for 256
cycles while ``busy_q`` stayed low (a link whose clock stopped). The mask
clears when ``lnk_active`` falls, and for 256 cycles in every 4096 so that a
restarted link is found. ``engine_q`` is high while the commit or capture
engine runs. ``wake`` holds a partition open for eight cycles after each
toggle of the epoch of a ring that it reads, so that every toggle reaches
the slot and the slot takes its re-arm snapshot on a running clock. A ring pair's enable is
``test_mode | reset | force | engine_q`` or the OR of ``force | busy_q |
link_q`` over the sectors selected by the pair's mask: the sectors that read
the pair's rings and the sectors that the map writes into them. Gates are
open while the core reset is asserted.

The enable is captured one cycle ahead in flops on the ungated branch,
balanced to partition insertion, so the arm crossing is a full-cycle path and a single AND-OR level feeds each ICG. Gate latency is
one cycle more, which the 8-word FIFOs cover (17 core cycles of link words).

The power meter writes ``POWER`` and ``POWER_SEQ`` four cycles after the
residual that closes a window. The ``cg_busy`` flop, ``busy_q`` and the
enable flop keep the gate open through that write and stop it at the next
edge, with no cycle to spare. After a link reset the link flag holds the gate
three to five cycles longer. The top bench's ``test=meter_gate`` checks both
cases. For the first it forces the partition's link flag low, since no port
stimulus leaves ``cg_busy`` alone on the gate.

Clock tree as built
-------------------

The figures below come from ``make clock-tree`` on ``massicot_rrs-route-12``
with the partition ``rrs_sector-route-7``: both levels read as one netlist
with their extracted parasitics, in the ``func`` mode, one session per
corner. Insertion is the late clock arrival at a sink's active edge, counted
from the clock port, and skew is the spread of that arrival over the
region's sinks. The sinks are flop clock pins and the ring macros' clock
pins. The limits are 590 ps of ``core_clk`` insertion at every sink, 80 ps
of skew within a partition and 100 ps across the block, and 350 ps of
insertion and 80 ps of skew for each ``lnk_clk``. No figure misses.

.. list-table:: core_clk insertion and skew (ps)
   :header-rows: 1

   * - region
     - SS min
     - SS max
     - SS skew
     - TT min
     - TT max
     - TT skew
     - FF min
     - FF max
     - FF skew
   * - ``u_sector0``
     - 518.9
     - 548.4
     - 29.5
     - 405.0
     - 426.8
     - 21.8
     - 339.7
     - 357.8
     - 18.0
   * - ``u_sector1``
     - 539.2
     - 568.7
     - 29.5
     - 428.6
     - 450.4
     - 21.8
     - 367.0
     - 385.0
     - 18.0
   * - ``u_sector2``
     - 514.1
     - 543.6
     - 29.5
     - 393.0
     - 414.9
     - 21.8
     - 322.6
     - 340.7
     - 18.0
   * - ``u_sector3``
     - 502.0
     - 531.5
     - 29.5
     - 388.4
     - 410.3
     - 21.8
     - 322.8
     - 340.8
     - 18.0
   * - top registers
     - 496.4
     - 571.3
     - 74.9
     - 372.5
     - 431.7
     - 59.2
     - 299.5
     - 349.6
     - 50.1
   * - pair A ring macros
     - 519.3
     - 520.4
     - 1.0
     - 391.5
     - 392.5
     - 1.0
     - 317.9
     - 318.8
     - 0.9
   * - pair B ring macros
     - 529.9
     - 530.7
     - 0.8
     - 398.1
     - 398.9
     - 0.8
     - 321.0
     - 321.8
     - 0.8
   * - block
     - 496.4
     - 571.3
     - 74.9
     - 372.5
     - 450.4
     - 78.0
     - 299.5
     - 385.0
     - 85.6

Every sink meets the insertion limit, the latest being the top registers
at 571.3 ps at SS, and the latest partition flops are ``u_sector1``'s at
568.7 ps. The block meets its skew at every corner, with 74.9, 78.0 and
85.6 ps at SS, TT and FF. At SS the top registers are both the block's
earliest sinks (496.4 ps) and its latest, and ``u_sector3``'s pin is reached
13 to 38 ps before the other partitions' pins. The spread inside each partition is the partition's own. The ring
macros of a pair (``pair0`` for pair A and ``pair1`` for pair B in the
report) sit within about 1 ps of each other, and pair B is later than
pair A, the two pairs together spanning 11.4, 7.4 and 3.9 ps at SS, TT and
FF.

.. list-table:: lnk_clk insertion and skew (ps)
   :header-rows: 1

   * - region
     - SS min
     - SS max
     - SS skew
     - TT min
     - TT max
     - TT skew
     - FF min
     - FF max
     - FF skew
   * - ``u_sector0`` (``lnk_clk0``)
     - 130.8
     - 145.4
     - 14.6
     - 95.9
     - 108.7
     - 12.8
     - 76.1
     - 87.8
     - 11.7
   * - ``u_sector1`` (``lnk_clk1``)
     - 128.0
     - 142.6
     - 14.6
     - 94.0
     - 106.9
     - 12.8
     - 74.8
     - 86.5
     - 11.7
   * - ``u_sector2`` (``lnk_clk2``)
     - 157.0
     - 171.6
     - 14.6
     - 114.9
     - 127.8
     - 12.8
     - 91.8
     - 103.5
     - 11.7
   * - ``u_sector3`` (``lnk_clk3``)
     - 151.1
     - 165.7
     - 14.6
     - 110.8
     - 123.6
     - 12.8
     - 88.1
     - 99.8
     - 11.7

Every link clock passes with a wide margin. ``u_sector2`` and ``u_sector3``
see 12 to 29 ps more insertion than the north arm's partitions.

The trunk table gives the late latency from the ``core_clk`` port to the
clock pin of each regional gate, and to each partition's ``core_clk`` pin.
The gates' latencies differ because each branch was padded ahead of its
gate to the common target. A hierarchical pin has no timing node in the
flat netlist, so a partition's pin is timed at its only load, the
partition's root buffer. The spine's last repeater drives that net 6.5 to
7.1 ps earlier, so the pin itself lies within that span. From the pin to
the partition's flops the flat figures give 172 to 202 ps at SS. The
views of ``rrs_sector-route-4`` stated 170 to 196 ps for that span.

.. list-table:: Trunk latency from the core_clk port (ps)
   :header-rows: 1

   * - region
     - gate SS
     - gate TT
     - gate FF
     - pin SS
     - pin TT
     - pin FF
   * - ``u_sector0``
     - 152.6
     - 116.6
     - 95.4
     - 346.2
     - 274.5
     - 234.4
   * - ``u_sector1``
     - 76.1
     - 60.3
     - 51.1
     - 366.8
     - 298.3
     - 261.8
   * - ``u_sector2``
     - 231.6
     - 175.3
     - 141.7
     - 341.7
     - 262.7
     - 217.4
   * - ``u_sector3``
     - 180.4
     - 137.6
     - 112.1
     - 329.1
     - 257.8
     - 217.3
   * - pair A
     - 315.2
     - 243.2
     - 201.7
     - n/a
     - n/a
     - n/a
   * - pair B
     - 366.3
     - 278.7
     - 227.2
     - n/a
     - n/a
     - n/a

Floorplan
---------

The outline is an L around the hub's transmit front-end, which takes the
northeast quarter. The corner square in the southwest holds the top's logic
and the four ring macros. The north arm holds ``u_sector0`` (near) and
``u_sector1`` (far) above it, and the east arm holds ``u_sector2`` (near)
and ``u_sector3`` (far) to its right. Every partition is placed R0, because
ASAP7 rows cannot be turned.

Sizes are derived from the trial synthesis (see the run records):

- Partition side. 7,729 um2 of cells after the scan-flop swap at 58%
  utilization needs 13,326 um2 of core, a square of 115.4 um. On the 2.16 um
  step of the row and site grid with a 1.08 um margin this gives a core of
  116.64 um and a side ``s`` of 118.8 um. The plan's 80 um assumed 28,000
  cells.
- Channel. About 253 top-facing nets of a partition cross a channel on M3
  and M5. At half of their tracks for these nets the channel needs
  10.41 um, so ``c`` is 10.8 um, inside the 12 um limit.
- Outline. ``3s + 2c`` is 378 um square, and the L covers 78,499 um2. The
  die is drawn as a true L, and the notch also carries a placement blockage
  and obstructions on every routing layer.

Every partition pin is on its west edge, on M4, in three groups from south
to north: top-facing pins (ring, transmit reference, ``cfg``, ``sts``,
clock gating, ``core_clk``, ``core_rst_n``), scan, and link and residual
pins with ``lnk_clk`` and ``lnk_rst_n``. Top pins: clocks, resets, AHB and
test on the corner square's west edge, sectors 0 and 1 on the north arm's
west edge beside their partitions, and sectors 2 and 3 on the south edge in
the mouth of the channel west of each partition, which its pins face, on M3
(two of every three) and M7. The plan put sectors 2 and 3 under their
partitions, since a 12 um mouth seemed to hold too few pin sites; at
ASAP7's pitches the 9.72 um between the clearances of a 10.8 um mouth hold 136 M3 sites two tracks apart and 76
on M7, and the 165 pins of a sector fit. Pins under a partition put their
nets across it on M6 or along its open edge strips, which left the setup
and slew misses of ``massicot_rrs-route-5`` (see the run records).
The partitions' open edge strips on M2 to M5 are closed by routing
obstructions at the top.

The ring macros stand in two columns of two (R0 below, MX above) in the
corner square, pair A toward the north arm and pair B toward the east arm,
with their pins facing a logic strip to the west that holds the crossbar,
the return registers and the gate-enable flops. They sit on the row grid and
leave no row shorter than 14 um beside them.

Partitions route M1 to M5. The top routes signals up to M7, over the
partitions on M6 and M7, and M8 and M9 carry power.

Port drivers and loads
  Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF at
  both levels, so the partition's ports see what the top's buffers present.
  Partition budgets are derived from the top's in the constraints notes.

Enable-path budget
  A gate's enable is captured one cycle ahead in a flop on the ungated
  branch, so the path is a flop, one AND-OR level and the ICG's setup; the
  gate samples it before the registers' edge, by the partition's own
  latency or more. After placement of ``massicot_rrs-place-1`` the worst
  such path had 754 ps of slack, and the arm crossings (read address, read
  data, epochs, transmit reference) had 158 to 573 ps.

Power plan
----------

Inside a partition the rails are on M1 and M2 and the straps on M5, which
are also its supply pins: 0.216 um wide, a pair (one of each rail, 0.072 um
apart) every 6.48 um. The top has a mesh on M8 and M9, a pair of 1.6 um
straps (one of each rail, 1 um apart) every 5.4 um, stacked down to the
partitions' M5 straps, to the corner square's own M5 straps at a 3.24 um
pitch and to M5 straps every 2.16 um over the ring macros; the top's and
the ring macros' M5 straps are 0.12 um wide. M8 and M9 carry no signal.
The partitions stand on a 10.8 um grid, so every partition is landed by
each rail every 5.4 um, and the partition's own IR run is fed at the 378
points per rail that all four share (the east arm's two, on the core's
south edge, lack the lowest landing row). The stacks from M8 to M5 take at
most seven rows of cuts at a 78 nm pitch, which keeps their M6 landings
within M6's 640 nm limit on vertical width and their V6 cuts 45 nm apart;
across a strap they take as many columns as it holds, three on a
partition's strap and one on the top's.

The top's IR analysis takes a partition's whole current in at one
terminal, along a line through the partition's centre, from which each
strap carries its share along M5 to the nearest landing and down that
landing's stack. The strap width and the stack's columns are sized on
that path; the strap drop between landings in the partition's own run is
0.16 mV at 2.16 W/mm2 (the built density), far within the half percent
that the strap pitch is checked against. The drop at a partition's
terminal per rail by segment, in mV, from copies of sign-off's IR run on
the top's floorplan with layers set to zero resistance one group after
another (``massicot_rrs-ir`` record, section on the fourth grid); before
is the grid of release 1.0 (0.12 um straps, one column), whose figures
equal sign-off's on ``massicot_rrs-route-7``:

.. list-table:: Drop at the worst terminal of each rail (mV; 14 mV is 2%)
   :header-rows: 1

   * - rail, terminal
     - pads, M9
     - M8 mesh
     - M5 to M8 stacks
     - partition's M5 to its landings
     - total
   * - ``VSS``, ``u_sector1``, before
     - 2.80
     - 0.50
     - 5.78
     - 8.35
     - 17.43
   * - ``VSS``, ``u_sector1``, now
     - 2.85
     - 0.50
     - 1.97
     - 4.64
     - 9.97
   * - ``VDD``, ``u_sector3``, before
     - 2.01
     - 0.27
     - 5.76
     - 7.58
     - 15.62
   * - ``VDD``, ``u_sector3``, now
     - 2.05
     - 0.28
     - 1.98
     - 4.21
     - 8.53

The budget at a terminal is 1.8% (12.6 mV) per rail, with the partition's
own run, fed at the landings, within 1%. Sign-off on the routed top
(``massicot_rrs-route-12``) reads 1.24% on ``VDD`` (8.65 mV at
``u_sector2``'s terminal) and 1.47% on ``VSS`` (10.3 mV at the clock
buffer of ring 1's macro, on the corner square's west edge, farthest from
the ground pads), and the partition's own run on ``rrs_sector-route-7``,
fed at the 378 landings per rail, 0.25% and 0.39%. Both pass.

The terminal figure is where the analysis puts a partition's current, not
where the partition's cells take it. In the chip each rail's 42 mA of a
partition spreads over its 378 landings, about 0.11 mA a stack, so the
cells see the mesh and pad segments (up to 3.4 mV), about 0.15 mV in one
stack and the partition's own drop (2.76 mV on ``VSS`` on
``rrs_sector-route-7``). The wide straps and three-column stacks close
sign-off's terminal figure, about 7.4 mV lower at ``u_sector1`` than with
the grid of release 1.0, and lower the drop at the cells by about 1 mV,
most of it inside the partition. That comparison is a sum of separate
runs, 6.3 mV on ``VSS`` with the partition's own 2.78 mV on
``rrs_sector-route-5`` against 7.3 mV with one column (0.45 mV a stack)
and its own 4.29 mV on ``rrs_sector-route-4``.

The 3% static drop is shared as 2% for the top (1.8% at a partition's
terminal) and 1% inside a partition, with 2 mW for each ring macro. The supply enters through bumps. We assume
the chip's bump plan gives each rail a 50 um grid of 20 um square pads, the
ground grid offset from the supply's by half a pitch in both directions, so
that the nearest bumps of the two rails are 35 um apart: a fine-pitch
copper-pillar array of the kind a 7 nm die of this power density (2 W/mm2)
needs, since a 150 um array would leave this 378 um block only a handful of
bumps per rail. Each pad feeds the M9 straps of its rail that run under it,
along their whole length under the pad (``make bump-sources``). The
partition's own run is fed at the top's landings on its straps (``make
landing-sources``), so that its 1% includes the straps between landings.

When every link is idle the gates stop the partitions, and the standard
cells must then draw less than 15% of their power at full load. ``make
idle-power`` measures both at TT on the final netlists of
``massicot_rrs-route-12`` and ``rrs_sector-route-7``, with the extracted TT
parasitics of their sign-off runs:

- Activity comes from the top bench's ``test=workload``, simulated on the
  RTL in Verilator and written as SAIF. It is mapped by name onto the
  netlists' flops, the six regional gates' outputs, the ring macros' read
  data and the top's inputs, and OpenSTA propagates it through the
  combinational cells.
- Both runs configure the block alike and start the loops. At full load
  every link then carries a word on both streams in every link cycle. In the
  idle run both valid bits of every link go low once configuration ends and
  the link data is zero, while ``core_clk``, every ``lnk_clk`` and ``hclk``
  keep running at their rates, the resets stay released and the AHB bus is
  idle.
- The window opens 2 us after the links go idle, 5.90 us into the run, and
  lasts 3 us. By then every gate has closed in the idle run and the loops
  have settled in the loaded one.
- The ring macros are reported apart and are not part of the figure.

.. list-table:: Standard-cell power at TT (massicot_rrs-route-12, rrs_sector-route-7)
   :header-rows: 1

   * - level
     - full load (mW)
     - idle (mW)
     - idle / load
   * - top's own cells
     - 10.545
     - 4.488
     - 42.6%
   * - ``u_sector0``
     - 77.495
     - 1.697
     - 2.2%
   * - ``u_sector1``
     - 79.333
     - 1.697
     - 2.1%
   * - ``u_sector2``
     - 78.467
     - 1.697
     - 2.2%
   * - ``u_sector3``
     - 79.840
     - 1.697
     - 2.1%
   * - all standard cells
     - 325.681
     - 11.276
     - 3.5%
   * - ring macros (not counted)
     - 23.439
     - 0.516
     - 2.2%

The idle figure is 3.5% of full load and passes. All six gates stay closed
through the idle window, so a partition keeps only its link side (the
``lnk_clk`` tree and the ingress write side) and its leakage. The top keeps
its trunk up to the gates, the ungated branch and the ``hclk`` domain,
which is why its own cells keep 43% of their power at full load.

Note that the full-load figure rests on propagated activity, and
combinational cells gave 232 mW of it on ``massicot_rrs-route-4`` and
``rrs_sector-route-4``. The sign-off power check simulates the activity of
every pin and averages it over the partition bench's whole run, and it
gives 29.7 mW per partition on ``rrs_sector-route-7``. Against that figure
and the top's own 10.5 mW above, the idle share would be about 9%, still
under the limit.
