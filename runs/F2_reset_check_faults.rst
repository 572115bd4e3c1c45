F2: faults for the reset checks never seen failing
==================================================

Four checks of ``core_down_access`` and the bench's own check that
``sym_valid`` stays high through a core reset in traffic had never been seen
to fail (run E3). Each now has a deliberate fault in ``tests/faults/``, and
the top's sign-off configuration lists them under ``[[fault]]``: sign-off
plants each in a copy of the project, runs the bench run that holds the
check (``make bench-core-down-access`` or ``make bench-reset-in-traffic``),
and passes the item only if that copy fails and prints the check's own
message. A failing run alone would not show which check fired.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - first line of the check at 833.33 ps
   * - a start kept through the reset runs once only
     - ``bist_start_resent``: the APB side keeps a start until a snapshot
       shows its outcome and sends a set while it keeps one
     - ``BIST start with its access phase after edge E-2 ran a second time after the core reset, BIST_STATUS 00000001``
   * - a read completing before E returns the snapshot from before the reset
     - ``status_read_live``: the registers read the core's live status
     - ``STATUS read with its access phase after edge E-1 returned 00000002, not the snapshot from before the reset``
   * - a read is not refused too long after the reset
     - ``core_up_late``: the APB side takes the core as up five
       ``apb_pclk`` later
     - ``STATUS read still refused 26.6 ns after rst_n rose (STATUS read with its access phase after edge E-2)``
   * - a refused read returns zero
     - ``refused_read_data``: a refused read returns the register's value
     - ``refused STATUS read after the core reset (STATUS read with its access phase after edge E-2) returned 00000006``
   * - ``sym_valid`` high at every edge of a reset in traffic
     - ``reset_source_drop``: the bench's source drops its word as the reset
       starts
     - ``core reset of 40 clk edges has sym_valid high at 3``

Every demonstration was run at 833.33 ps and at 909.09 ps on the bench of
6cf860a, and the unpatched design passed the same runs at both periods.
``signoff run signoff/cfr_top.toml --only faults -j 4`` then gave
``PASS faults 6 of 6 items passed, 486 s`` (``sram_stuck_bit`` included).

What the faults show about the checks:

* Once-only BIST start. No one-line fault reaches it: the core ignores a
  start while BIST runs, a repeated set arrives within about 100 ns, well
  inside the 2,560-cycle run, and the bench sends nothing in its once-only
  window. Each half of the two-line fault alone passes that check. At
  833.33 ps the outcome check (``BIST outcome seen 4322.6 ns after its
  start``) fires first, and the once-only check second.
* Refused too long. The design answers the first read 10 to 18 ns after
  ``rst_n`` rises, and the check's limit is 4 ``apb_pclk`` plus 5 ``clk``
  (20.2 ns at 833.33 ps), with reads every 8 ns. In ``core_down_access`` the
  check fires only for an extra delay of four or five ``apb_pclk``: two or
  three pass that run, and six or more are caught first by other checks.
  ``core_reset`` fails from one extra ``apb_pclk`` on (``STATUS read ...
  waited 6 apb_pclk``), so the shorter delays are still caught, by another
  test.
* Refused read with data. The trial's own wording (``returned ... with
  pslverr``) belongs to trials after the bench's limit of ten errors. With
  ``+max_errors=1000`` it fires 24 times.
* ``sym_valid`` through a reset. Only the bench drives ``sym_valid``, so the
  fault that this check looks for is a source that loses its word. A design
  that takes words in reset (``sym_ready`` not gated by ``rst_n``) is caught
  at once by ``word transferred at a clk edge with rst_n low`` and never by
  this check. With both faults in, the bench sees a transfer at edge 1 only,
  and this check is what shows that the stimulus went missing.
