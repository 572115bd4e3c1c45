B1: the core_down_access trial at any clock period
==================================================

Cause
-----

Each trial of ``core_down_access`` sets up one APB access with its setup edge
at E+offset (offset -2 to 3), where E is the ``apb_pclk`` edge at which the
APB side first sees the core in reset. The bench places the fall of
``rst_n`` from the design's own edges, so that the reset pipe's last register
falls between the two ``apb_pclk`` edges before E, and then held ``rst_n``
for a fixed 40 ``clk`` cycles in the first pass and 60 in the second. The
``CLIP_ACTIVE`` trials write a new ``CLIP_LEVEL`` back to back after their
access and check that the write ends inside the core reset. At offset 3 that
write completes at E+6, and the bench reads ``rst_n`` at the falling
``apb_pclk`` edge after it, 35.3 ns after the fall. 40 cycles are 36.36 ns at
909.09 ps but 33.33 ns at 833.33 ps, so release 2.0's runs failed the bench's
own set-up check (design review DR-55; runs W2, R10, R11):

.. code-block:: text

   ERROR cycle 14443 (12031.370 ns): core_down_access set up wrongly: CLIP_LEVEL write in the core reset, pslverr 0 rst_n 1

Fix
---

The reset of each trial now lasts until the bench has read ``rst_n`` after
the trial's last access, at whatever ``clk`` period the bench runs. The
last access completes at edge E + ``last_edge``: the access's own completion
edge (one edge later when set up at E, as the interface states for an access
whose access phase follows E), and for ``CLIP_ACTIVE`` the write's setup and
completion edges after it (again one more when its setup edge is E). The
release is due one ``DOWN_MARGIN_NS`` (0.1 ns) after the falling edge that
follows, and the requested length (40 or 60) is raised one ``clk`` cycle at a
time, with the bench's own ``clk`` period, until it reaches that time. It is
never shorter than the specification's 40 cycles. The refused accesses set
up after E use the same length for their end. A trial whose length is raised
prints one line (``holds rst_n for N clk cycles``), which sign-off does not
read. No check was removed or changed, and the set-up check still fails a
reset that ends too early.

The tests of each reset at its minimum length (``core_reset``,
``apb_reset``, ``both_resets``, ``reset_in_traffic``, ``reset_in_access``,
``reset_in_bist``) are not touched and keep exactly 40 ``clk`` and 4
``apb_pclk`` cycles.

Before the change was written, the plan and the specification's reset
sections (Campion-CFR specification, Resets; Campion-CFR interface, Ports in
reset and Where requests meet) went to a review that read the bench and
worked the trials' times from its constants at both periods, without
simulation. It found the plan sound and asked for three corrections, all
taken: count the ``CLIP_LEVEL`` write one edge longer when it is set up at E
(offset -2), use the bench's own ``clk`` period in the sum, and state the
effect at 909.09 ps correctly. With the release due just after the read
rather than a whole ``apb_pclk`` period later, as first planned, every trial
at 909.09 ps keeps its old length. The review also listed the other places
where a fixed count of ``clk`` cycles meets accesses timed by ``apb_pclk``:
none fails at 833.33 ps, and the closest, ``access_during_core_reset``, ends
its access 1.15 ns before a 40-cycle reset ends. It would fail below a
period of about 0.8 ns. It also found that ``test_both_resets`` sets no
release time for the core reset, which the reads ahead of its use cover.

Diff against release 1.4's bench
--------------------------------

``git diff 9cc391f -- tb/cfr_tb.sv`` touches ``core_down_trial`` alone
(the trial's length, the printed line and the comment above
``test_core_down_access``). Trial by trial, the lengths in ``clk`` cycles
that the bench printed or kept:

.. list-table::
   :header-rows: 1

   * - trials
     - release 1.4's bench
     - at 833.33 ps
     - at 909.09 ps
   * - first pass, ``CLIP_LEVEL``, ``STATUS``, ``BIST_STATUS``, ``BIST_CONTROL``, offsets -2 to 3 (24 trials)
     - 40
     - 40
     - 40
   * - first pass, ``CLIP_ACTIVE``, offsets -2 to 2 (5 trials)
     - 40
     - 40
     - 40
   * - first pass, ``CLIP_ACTIVE``, offset 3
     - 40
     - 43
     - 40
   * - second pass, every address and offset (30 trials)
     - 60
     - 60
     - 60

Which accesses are refused, what they return and when a BIST start runs
depend on the access's place against E, which the change does not move.

Runs
----

Release 1.3's RTL is ``rtl/`` of 2da2f26 with its three RTL patches from
``eco/release_1_3`` applied by ``patch -p1``; each run took the model and the
bench of this change (or of 9cc391f, for release 1.4's bench) beside it. The
simulator ran ``+test=backtoback +then=core_down_access`` with
``+max_errors=1000 +max_bad_frames=1000`` and the period first on the line,
at each period:

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - 833.33 ps
     - 909.09 ps
   * - release 2.0
     - mended
     - BENCH PASS
     - BENCH PASS
   * - release 1.3 (2da2f26 with its patches)
     - mended
     - BENCH FAIL, 22 errors
     - BENCH FAIL, 22 errors
   * - release 1.3
     - release 1.4's
     - BENCH FAIL, 23 errors
     - BENCH FAIL, 22 errors
   * - release 2.0, length kept at 40 (scratch copy)
     - mended but for the length
     - BENCH FAIL, 1 error
     - not run

On release 1.3 both benches give the same 22 errors at both periods, from
eleven checks of the trial, for example:

.. code-block:: text

   CLIP_LEVEL read with its access phase after edge E completed at edge E+1, expected E+2
   STATUS read with its access phase after edge E ended without pslverr and returned 00000006
   CLIP_ACTIVE read with its access phase after edge E ended without pslverr and returned 00000a28
   BIST start with its access phase after edge E ran after the core reset, BIST_STATUS 00000001
   CONTROL write after the core reset ended with pslverr (BIST start with its access phase after edge E)

Release 1.4's bench adds its set-up error at 833.33 ps. The scratch copy
with the fixed length shows that the set-up check still fires, with R10's
line at the same time (12031.370 ns).

``make reset-random`` (the seven reset tests from three random two-state
starts of the top's registers) passed all 21 runs, ``core_down_access``
from every start.
