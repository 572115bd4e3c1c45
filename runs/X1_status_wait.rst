Run X1: status read after a core reset at the crossing bounds
=============================================================

The interface gives a status read after a core reset at most 3 ``apb_pclk``
cycles more than an access to another register. That figure holds only
while the APB side sees the core out of reset no later than the first
status acknowledge that the core raises after the reset. The constraints of
the top bounded both crossing paths, ``core_rst_n`` to
``u_apb_regs.u_core_up_sync`` and ``u_status_xfer.acknowledge`` to its
synchronizer, by 4 ns each, so a layout within them could bring the
acknowledge first. The APB registers then ignore that refresh, because
``core_up`` is still low, but the refresh has already dropped the request,
and a second four-phase handshake runs before the snapshot is valid.

``make status-wait`` simulates ``cfr_status_xfer`` and ``cfr_apb_regs`` as
they are, with transport delays on the two paths: either path, or both,
late by the largest bound in the func, shift and flow constraints of the
top plus 200 ps (the clock skew limit at the launching and at the capturing
clock, since the bounds leave clock latency out). A trial releases a core
reset of 40 ``clk`` cycles and reads ``STATUS`` in the first cycle in which
the APB side sees the core up; 40 trials move ``apb_pclk`` through one
period against ``clk``. The check fails above 3 extra cycles or on a read
that does not return the status held after the reset.

Both runs are on release 2.0 (``PARITY=0``); release 3.0 gives the same
figures. Before is commit bb24715's constraints with the check's files added,
after is 61efbb4.

.. list-table::
   :header-rows: 1

   * - constraints
     - paths simulated (ps)
     - worst extra cycles, 833.333 ps
     - worst extra cycles, 909.091 ps
   * - bb24715, both bounds 4000 ps
     - reset 4200, acknowledge 0
     - 6 (17 of 40 phases over 3)
     - 6 (15 of 40)
   * - 
     - reset 0, acknowledge 4200
     - 3
     - 3
   * - 
     - both 4200
     - 2
     - 2
   * - 61efbb4, both bounds 1000 ps
     - reset 1200, acknowledge 0
     - 2
     - 2
   * - 
     - reset 0, acknowledge 1200
     - 2
     - 2
   * - 
     - both 1200
     - 2
     - 2

::

   largest bound 4000 ps, simulated at 4200 ps
   FIGURE clk 833.333 ps, apb_pclk 4000.0 ps, core reset path 4200.0 ps, acknowledge path 0.0 ps: worst 6 extra cycles at phase 0, limit 3
   ERROR: tb/cfr_status_wait_tb.sv:237: STATUS WAIT FAIL: 17 of 40 trials over the limit or wrong

   largest bound 1000 ps, simulated at 1200 ps
   FIGURE clk 833.333 ps, apb_pclk 4000.0 ps, core reset path 1200.0 ps, acknowledge path 0.0 ps: worst 2 extra cycles at phase 11, limit 3

The same simulation with a 280 ps core reset path and a 190 ps acknowledge
path (release 2.0's routed figures of run R12) gives 1 or 2 extra cycles
by phase, and with 3000 ps and 3900 ps on the core reset path alone 6 cycles
at 5 and 14 of 40 phases.

The fix bounds both paths by 1 ns in the three constraint files of the top,
which both products read, and the specification (section Resets) derives
the 3 cycles from that bound. The self-test ``make status-wait-selftest``
sets the two bounds back to 4 ns in copies of the constraints and must see
the check fail with a figure over the limit. Both targets run in CI for
both products and among the own checks of ``make signoff``.

Not covered: the simulation resolves each synchronizer stage at once, so a
late resolution is covered only as an arrival one step of the sweep later
(100 ps); the ``apb_pclk`` period is 4 ns alone, the fastest that the
specification allows.
