Tracking bring-up
=================

The slot bring-up of the integration notes started the timing and carrier
loops together (``SLOT_CTRL`` 0x9) and the gain loop 1,000 ns later. From a
carrier phase error just past 180 degrees the carrier loop first turns the
long way round. For over a microsecond the residual is then mostly the
uncorrected carrier term, the timing error picks up a share of it, and the
timing loop runs off the main lobe of the tones' autocorrelation. The slot
can then settle on a side peak, where every loop error averages to zero and
the lock flags stay set.

The bring-up now runs the carrier loop alone for 1,000 ns (``SLOT_CTRL``
0xB), then the timing and carrier loops for 1,000 ns (0x9), then all three
(0x1). The bench's ``start_loops`` follows it, and the model in
``model_power`` starts its loops at the same three times.

Sweep
-----

We ran ``test=tracking`` on the RTL of ``906dd7d`` with the bench before
and after the change (commit ``675d54f``). A scratch copy of each bench set
the leak phase of sectors 0 and 2 from a plusarg, in 720 even steps of 0.5
degrees, and then in steps of 0.05 degrees over 6 degrees around the one
failing step. This hook is not in the repository. Each run is one sign-off
style run of the bench (Verilator, ``+period_ns=0.94118``).

.. list-table::
   :header-rows: 1

   * - bench
     - phases
     - ``+verilator+seed``
     - ``SLOTS_PER_SECTOR``
     - runs
     - failed
   * - loops 0x9 then 0x1
     - 720 at 0.5 degrees
     - 1
     - 1
     - 720
     - 1 (sector 0)
   * - loops 0x9 then 0x1
     - 121 at 0.05 degrees
     - 1
     - 1
     - 121
     - 10 (sector 0)
   * - 0xB, 0x9, 0x1
     - 720 at 0.5 degrees
     - 1
     - 1
     - 720
     - 0
   * - 0xB, 0x9, 0x1
     - 121 at 0.05 degrees
     - 1
     - 1
     - 121
     - 0
   * - 0xB, 0x9, 0x1
     - 720 at 0.5 degrees
     - 2 and 3
     - 1
     - 1,440
     - 0
   * - 0xB, 0x9, 0x1
     - 720 at 0.5 degrees
     - 1
     - 2
     - 720
     - 0

The old sequence failed over a band of 0.5 degrees of sector 0's starting
phase, each time with all three lock flags set and no ``SLIP``. Nine runs
left the residual 2 to 12 times the model's. In one the slot was lost:

::

    sector 0: receive power 9130188.2, residual 8076853.5, model 2529.8, rate -79382, ifreq 123647, gain 3740
    sector 0: residual power 8076853.5 above twice the model's 2529.8

The same phase with the new sequence:

::

    sector 0: receive power 9122507.9, residual 2935.6, model 2996.2, rate -2189, ifreq 901647, gain 12860

With the new bench the twelve sign-off runs pass on the RTL in 9.0 s
together (``test=tracking`` 0.50 s, ``test=workload`` 0.37 s). The other
tone set and the fixed timing of the failing case that led to this change
were not run here.
