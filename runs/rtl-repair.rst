RTL repair after release 1.1
============================

Five cases broke a rule of the specification or the interface reference
with legal input at the top ports. Each was mended at its cause, each got a
test in the top bench, and both levels were laid out and signed off again
on the repaired RTL (``rrs_sector-route-7`` and ``massicot_rrs-route-11``,
section "Layouts").

Causes and mends
----------------

- Stream buffer (``rrs_slot_fetch``). An entry was matched by its ring
  word address alone and stayed held until its place was read again. While
  a transmitter was silent the window ran past ``wtime``, and a new run
  that started just under a lap after the old end wrote the same ring
  words, which the window then took from the buffer with the previous
  lap's contents. An entry is now dropped in the cycle in which the window
  check first sees its word written again, whatever made the writer come
  back to it (a lap or a jump at a transmit restart).
- Power meter (``rrs_power_meter``). A new N took effect at the apply edge
  and the restart a cycle later cleared the two residuals already in the
  meter's pipeline. The new N and the restart now travel with the first
  residual after the apply, so the residuals before it close their windows
  under the old N.
- Re-arm snapshot (``rrs_slot``). At a map change the crossbar still hands
  the ring one sample of the old stream, and the slot took its request
  snapshot of ``wtime`` before that write reached it, so the old stream
  completed the re-arm. After an epoch change the snapshot now follows
  ``wtime`` for three more cycles and the re-arm can't complete in them.
- Commit queued across hresetn (``rrs_commit_engine``,
  ``rrs_capture_engine``). A commit that waited behind a capture saw no
  abort and later applied the cleared storage. A request still waiting
  while the synchronized hresetn is high is now acknowledged without a
  copy, in both engines.
- Epoch changes while gated (``rrs_gate_control``). The slot compares
  ``ring_epoch`` on its partition's gated clock, so two toggles while the
  gate was closed cancelled. Each toggle now opens the reading partition
  for eight cycles, so that the snapshot is taken on a running clock.

Tests
-----

Each test fails on the RTL of release 1.1 (commit ``d7c1c36``, whose RTL
is that of ``16a0a49``) and passes on the repaired RTL. The bench allows
twelve runs, so each new test follows an existing one in its run after a
full reset. First error on the old RTL, with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1

   * - run
     - first error on the old RTL
   * - ``test=gaps,restart_lap``
     - ``sector 0: residual fb6902d1 for the sample fb6902d1 at time 1506
       (taken at 9526.634 ns), expected 28e975df``
   * - ``test=ahb,meter_change``
     - ``sector 0, N 0 to 3: POWER 150340620 and POWER_SEQ 249 fit no apply
       between residuals 981 and 1040``
   * - ``test=rearm,remap_running``
     - ``sector 0 slot 0: flags 0021 1 us after the remap, expected
       enabled and re-arm pending alone``
   * - ``test=reset_ahb,reset_ahb_queued``
     - ``sector 0 slot 0: disabled by the COMMIT that waited behind a
       capture across hresetn (edge 1)``
   * - ``test=reset_link,link_reset_gated``
     - ``sector 0 slot 0: flags 0081 after two link resets of its ring's
       source, expected re-arm pending``

On the repaired RTL the twelve runs pass in 9.5 s together, and the new
tests also pass alone with seeds 1 to 4. The existing partition bench
passes unchanged, as do ``make probe-bench`` (``test=meter_gate``) and
``make xcheck``.

Layouts
-------

The first layouts were made on the RTL of commit ``9724757``, in which
the snapshot was held for three cycles after every request and the gates
stayed open for eight cycles after a commit or capture. Its partition
``rrs_sector-route-6`` passes sign-off (``rrs_sector-route.rst``), but
the run's bench gives the correction path as 24 cycles, 3 more than
before, because a delay change's re-arm waited out the hold too. The RTL
of ``906dd7d`` holds the snapshot after epoch changes alone and drops the
commit and capture wake, which the epoch wake covers. Its partition
``rrs_sector-route-7`` passes sign-off with ``--record``, and that run's
bench gives the correction path as 21 cycles and the phase path as 13
(``rrs_sector-route.rst``, section "Last RTL"). The top
``massicot_rrs-route-9`` on ``rrs_sector-route-6``'s views was stopped in
its ECO stage, after routing with no violation, and has no sign-off run. The top
``massicot_rrs-route-10`` on ``rrs_sector-route-7``'s views was routed
with no violation and repaired to GDS (setup +24.3 ps, hold +5.2 ps), and
its sign-off run failed on one register's clock slew at TT (68.8 ps
against 60), behind one of the tree builder's dummy loads, which stood
148 um from its driver. ``massicot_rrs-route-11``, the same top from the
tree stage on with the dummy loads placed on their drivers, passes
sign-off with ``--record`` (``SIGNOFF PASS massicot_rrs``, 29 passed;
setup +37.0 ps, hold +6.1 ps) and every own check
(``massicot_rrs-route.rst``, section "Last RTL"). Both levels are signed
off on the repaired RTL.
