Massicot-RRS interface
======================

This is what is seen at the ports and registers of ``massicot_rrs`` and of
its partition ``rrs_sector``. Arithmetic, sample format and loop behaviour
are in *Massicot-RRS specification*. ``S`` is ``SLOTS_PER_SECTOR``, ``n`` a sector (0 to 3),
``s`` a slot and ``k = 4*s + n`` a ring.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 
     - core clock, 941.18 ps
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``lnk_clk{n}``
     - in
     - 
     - link clock of sector n, 2.0 ns
   * - ``lnk_rst_n{n}``
     - in
     - async
     - link reset of sector n, active low
   * - ``lnk{n}_rx_data[63:0]``, ``lnk{n}_rx_valid``
     - in
     - ``lnk_clk{n}``
     - receive word and its valid
   * - ``lnk{n}_tx_data[63:0]``, ``lnk{n}_tx_valid``
     - in
     - ``lnk_clk{n}``
     - transmit reference word and its valid
   * - ``res{n}_data[31:0]``, ``res{n}_valid``
     - out
     - ``core_clk``
     - residual ``{rq, ri}`` and its valid
   * - ``hclk``
     - in
     - 
     - AHB clock, 4.0 ns
   * - ``hresetn``
     - in
     - ``hclk``
     - AHB reset, active low, released in step with ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - 0 in functional mode, 1 in shift
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 
     - scan chains (see Scan)

A link word with ``valid`` high is taken at every rising ``lnk_clk{n}``
edge; there is no back-pressure. ``res{n}_valid`` is high for one core cycle
per residual.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 
     - gated core clock from the top, core reset
   * - ``lnk_clk``, ``lnk_rst_n``
     - in
     - 
     - the sector's link clock and reset
   * - ``lnk_rx_data[63:0]``, ``lnk_rx_valid``, ``lnk_tx_data[63:0]``,
       ``lnk_tx_valid``
     - in
     - ``lnk_clk``
     - link words
   * - ``res_data[31:0]``, ``res_valid``
     - out
     - ``core_clk``
     - residual
   * - ``txr_data[31:0]``, ``txr_valid``, ``txr_start``, ``txr_stamp[31:0]``
     - out
     - ``core_clk``
     - transmit samples, fill included, start flag, start stamp
   * - ``ring_raddr[7*S-1:0]``, ``ring_ren[S-1:0]``
     - out
     - ``core_clk``
     - read word address and enable, slot s in field s
   * - ``ring_rdata[64*S-1:0]``, ``ring_rvalid[S-1:0]``
     - in
     - ``core_clk``
     - read data, returned two cycles after the address
   * - ``ring_wtime[32*S-1:0]``, ``ring_stime[32*S-1:0]``
     - in
     - ``core_clk``
     - newest written and last start time of the slot's ring
   * - ``ring_epoch[S-1:0]``
     - in
     - ``core_clk``
     - re-arm toggle of the slot's ring
   * - ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``
     - in
     - ``core_clk``
     - configuration write into staging, or apply
   * - ``sts_addr[5:0]``, ``sts_data[15:0]``
     - in, out
     - ``core_clk``
     - status word, data one cycle after the address
   * - ``cg_busy``
     - out
     - ``core_clk``
     - partition holds data or a pending link reset
   * - ``lnk_active``
     - out
     - ``lnk_clk``
     - a stream is active, or the link side is in reset
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 
     - chains 0 to 2 on ``core_clk``, chain 3 on ``lnk_clk``

Register map (AHB)
------------------

Byte addresses in the 4 KB window. Every register is 32 bits and is accessed
as a word. Registers marked C are configuration: software writes them at
any time and they take effect together at the next commit. Reset values are
0 unless stated.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5252_5301
   * - 0x004
     - ``INFO``
     - RO
     - [3:0] slots per sector, [7:4] ring pairs, [15:8] ring count
   * - 0x008
     - ``STATUS``
     - RO
     - [0] commit pending, [1] capture pending, [2] ``CONFIG_LOST``
       (set while the core is in reset, cleared by ``hresetn`` and when a
       commit completes), [3] core in reset
   * - 0x00C
     - ``COMMIT``
     - WO
     - any write requests a commit
   * - 0x010
     - ``CAPTURE``
     - WO
     - any write requests a status capture
   * - 0x014
     - ``GATE_FORCE``
     - RW, C
     - [3:0] hold partition gate n open, [4+p] hold ring-pair gate p open
   * - 0x018
     - ``RING_MAP``
     - RW, C
     - [2k+1:2k] the sector whose transmit stream ring k takes
   * - 0x020 + 4n
     - ``METER``
     - RW, C
     - [3:0] N, the power meter's window is 2^N residuals
   * - 0x100 + 0x40n + 0x20s
     - ``SLOT_CTRL``
     - RW, C
     - [0] enable, [1] freeze timing, [2] freeze carrier, [3] freeze gain
   * - +0x04
     - ``SLOT_DELAY``
     - RW, C
     - [7:0] whole-sample delay, 8 to 224; reset 64
   * - +0x08
     - ``SLOT_FRAC``
     - RW, C
     - [23:0] initial fraction
   * - +0x0C
     - ``SLOT_SHIFT``
     - RW, C
     - [4:0] kti, [12:8] ktp, [20:16] kci, [28:24] kcp
   * - +0x10
     - ``SLOT_GAIN``
     - RW, C
     - [15:0] initial gain (reset 16384), [20:16] kg
   * - +0x14
     - ``SLOT_FREQ``
     - RW, C
     - [31:0] NCO initial frequency
   * - +0x18
     - ``SLOT_LOCK``
     - RW, C
     - [15:0] ``LOCK_THR``
   * - 0x800 + 0x80n + 4j
     - ``STS``
     - RO
     - captured status words 2j (bits [15:0]) and 2j+1 (bits [31:16]) of
       sector n, see Status words

Reserved bits read as 0 and are ignored on write. The reset values of the
shift fields are kti 20, ktp 14, kci 28, kcp 22 and kg 24.

Response rules
  Every transfer is OKAY with no wait state except:

  - a write to ``SLOT_DELAY`` takes one wait state, because its range check
    reads the write data, which arrives 2.0 ns into a 4.0 ns cycle and
    leaves no time for the response in the same cycle; an out-of-range
    value then gets the two-cycle ERROR after that wait;

  - ERROR (two cycles, as AHB-Lite requires) for an address that no
    register decodes, a size other than a word, an unaligned address, a
    write to an RO register, a ``SLOT_DELAY`` write outside 8 to 224 (the
    register keeps its value), and a write to ``COMMIT`` or ``CAPTURE``
    while ``STATUS[3]`` is set;
  - a write to a C register or to ``COMMIT`` while a commit is pending
    waits with ``ahb_hreadyout`` low until the commit completes or a core
    reset cancels it, and then completes as if issued then;
  - a write to ``CAPTURE`` or a read of ``STS`` while a capture is pending
    waits likewise.

  IDLE and BUSY transfers get OKAY with no effect. Reads of C registers
  return the stored value, which is the running one only after a commit.

Configuration words (``cfg``)
-----------------------------

The commit engine writes these words over ``cfg_*`` into the partition's
staging registers. A write to 0x3F (apply) loads all staging registers into
the running registers at one edge.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - word
   * - 0x10s + 0
     - [3:0] ``SLOT_CTRL``
   * - 0x10s + 1
     - [7:0] ``SLOT_DELAY``
   * - 0x10s + 2, 3
     - ``SLOT_FRAC`` [15:0], [23:16]
   * - 0x10s + 4
     - [4:0] kti, [12:8] ktp
   * - 0x10s + 5
     - [4:0] kci, [12:8] kcp
   * - 0x10s + 6
     - initial gain
   * - 0x10s + 7
     - [4:0] kg
   * - 0x10s + 8, 9
     - ``SLOT_FREQ`` [15:0], [31:16]
   * - 0x10s + 10
     - ``LOCK_THR``
   * - 0x30
     - [3:0] meter N
   * - 0x3F
     - apply

Status words (``sts``)
----------------------

.. list-table::
   :header-rows: 1

   * - ``sts_addr``
     - word
   * - 0x10s + 0
     - [0] enabled, [1] re-arm pending (meaningless while [0] is 0),
       [2] timing lock, [3] carrier lock, [4] gain lock, [5] ``SLIP``,
       [6] ``CALIB_REQ``, [7] window valid (the check of the last receive
       sample that used the position, 0 while the slot is disabled or not
       armed)
   * - 0x10s + 1, 2
     - ``REARM_POS`` [15:0], [31:16]
   * - 0x10s + 3, 4
     - ``REARM_RXTIME`` [15:0], [31:16]
   * - 0x10s + 5, 6
     - ``rate`` [15:0], sign-extended [31:16]
   * - 0x10s + 7, 8
     - ``ifreq`` [15:0], [31:16]
   * - 0x10s + 9
     - ``gain``
   * - 0x10s + 10, 11
     - position ``n`` [15:0], [31:16]
   * - 0x30
     - [0] receive stream active, [1] transmit stream active, [2] receive
       overflow, [3] transmit overflow, [4] configuration at reset values
   * - 0x31, 0x32
     - ``POWER`` [15:0], [31:16]
   * - 0x33
     - [7:0] ``POWER_SEQ``
   * - 0x34, 0x35
     - receive start stamp [15:0], [31:16]
   * - 0x36, 0x37
     - transmit start stamp [15:0], [31:16]

Reading the low word of a pair latches its high word, so a pair is one
value. Other addresses read 0. ``CALIB_REQ`` and the overflow flags are
sticky and clear at the next apply. ``SLIP`` clears when a re-arm
completes. Sector word 0x30 bit 4 is set by the core reset and cleared by
an apply.

After a core reset, ``REARM_POS``, ``REARM_RXTIME`` and both start stamps
read 0 until their first event, and a link reset clears its sector's start
stamps. The capture bank reads 0 after a core reset until the first
capture.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
     - the ports meanwhile
   * - ``core_rst_n``
     - 16 ns (17 core, 8 link and 4 ``hclk`` cycles)
     - clears the core domain of both levels: slots disabled, shadows at
       reset values, rings' times cleared, both FIFOs of every sector
       (through link-domain synchronizers), engines; opens every gate.
       The slave sets ``CONFIG_LOST`` and cancels a pending commit or
       capture.
     - link words are dropped, ``res{n}_valid`` is low, ``COMMIT`` and
       ``CAPTURE`` get ERROR, other AHB transfers proceed
   * - ``lnk_rst_n{n}``
     - 16 ns (8 link and 17 core cycles)
     - clears sector n's link time and streams, both FIFOs of sector n
       (through a core-domain synchronizer); re-arms sector n's slots and
       every slot whose ring maps sector n
     - sector n's link words are dropped. Receive samples that have
       already left its ingress still give their residuals, for about 20
       core cycles after its FIFOs are cleared, and no later one does.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - clears register storage and pending flags; the running
       configuration stays. The commit and capture engines see the reset
       two or three core cycles after the ``hclk`` edge that takes it: a
       commit that applies before then applies the configuration it
       copied, and a capture that starts before then completes; a later
       apply is skipped and a waiting request is dropped (a capture under
       way completes, and a read of ``STS`` waits for it)
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, no transfer accepted

After a release the first accepted cycle is:

- ``hresetn``: the first ``hclk`` edge after release takes an address
  phase.
- ``lnk_rst_n{n}``: link words are dropped in the two link cycles after the
  release (the reset synchronizer) and carried from the third.
- ``core_rst_n``: the same for link words of every sector, on the link-side
  synchronizer. ``COMMIT`` and ``CAPTURE`` are accepted once ``STATUS[3]``
  has cleared. The release is asynchronous to ``hclk``, and ``STATUS[3]``
  clears at the second or third rising ``hclk`` edge after it.

Shorter reset pulses are not supported. Resets may overlap in any order.

Every link clock runs throughout a core reset. A sector whose converter
stops its clock holds ``lnk_rst_n{n}`` asserted from before the stop until
8 link cycles after the clock runs again. A core reset clears the read side
of a stopped link's FIFOs but not the write side, and a link reset released
while its clock is stopped does the same, so old words would be read again
as new ones. A link word reaches the FIFO at the link edge after the one
that takes it, so the last word before a link clock stops is carried when
the clock runs again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration write during a commit
     - waits, then lands in storage; it runs from the next commit
   * - commit during a commit
     - waits, then starts a new commit
   * - commit and capture pending together
     - the core runs them one at a time, in either order; both complete
   * - status capture against an update
     - each 16-bit word, and each 32-bit pair, is one value; different
       words may come from different cycles of the capture
   * - ring write and read of the same word at one edge
     - the read returns the word before the write; the slot never uses that
       half
   * - re-arm against running traffic
     - from the apply (or epoch toggle) to completion the slot's estimate is
       zero and residuals equal the receive samples; none is lost or
       repeated
   * - apply and epoch toggle at one edge
     - one re-arm
   * - AHB error cases
     - listed under Response rules; an erroneous write changes nothing

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - legal whole-sample delay
     - 8 to 224 samples
   * - correction through the ring, odd-start jump
     - 19 cycles from the position register (budget 22); 21 from the apply
   * - one-sample step within the stream buffer
     - 19 cycles (the same fixed path); 21 from the apply
   * - phase path (NCO phase to residual)
     - 12 cycles at most from the phase register; 14 from the apply
   * - re-arm accuracy
     - with both streams running, the loaded position lies 2 to 8 samples
       behind ideal alignment; a re-arm on the first samples of a receive
       stream whose partition gate was closed can land up to 2 samples
       ahead, because the gate's wake-up adds to the receive path. Ideal
       alignment is the time of the transmit sample that the transmitter's
       link port took at the instant that the receive sample was taken at
       its own link port, less ``DELAY``.
   * - sustained residual rate
     - 1.0 GS/s per sector with all four links at full rate
   * - receive sample to residual
     - ``res{n}_valid`` at the 21st core edge after its word leaves the
       receive FIFO (the 22nd for the word's second sample), about 25 ns
       from the link edge that took the word while the partition's gate is
       open. A closed gate adds its wake-up.

The three latencies from the apply are measured at the partition's ports
with continuous receive and transmit traffic. Each counts core cycles from
the edge that takes the apply word on ``cfg`` to the first residual that
reflects the new setting. Two of those cycles are fixed (the apply into the running
registers, and the running registers into the position or phase
register), and the figures above give the rest.

Scan
----

The partition has three chains on ``core_clk`` and one on ``lnk_clk``. The
top has one chain on ``core_clk`` and one on ``hclk`` (``scan_in[1:0]``),
and passes each partition's chains to ``scan_in[2+4n+c]`` and
``scan_out[2+4n+c]``. In the RTL the scan outputs are driven low; the flow
inserts the chains.
