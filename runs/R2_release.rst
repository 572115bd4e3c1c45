Runs R2 to R4: make signoff on clean checkouts of the release
=============================================================

Run R2 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
411459f, with ``build/`` a link to an empty cache folder. It rebuilt the
lane and the top from the RTL to GDS (the layout of run T9), ran the whole
sign-off command on each level, the lane first, and then the project's own
checks on the final netlists. It took 54 minutes on 15 cores. The record
option wrote the top's figures into ``runs/signoff.csv`` for the first time;
the lane's rows came out unchanged.

A first attempt (R1, on commit 07eb162) was stopped while the top's sign-off
ran, because the views check and a review of the plan then found the M9 pins
outside the die and bump pads that touched their neighbours. Its lane
sign-off had passed.

Sign-off report
---------------

.. code-block:: none

   SIGNOFF PASS cfr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's own checks:

.. code-block:: none

   PASS  cfr_top func SS setup   16.07 ps (TNS 0.00)  hold  25.86 ps (TNS 0.00)  skew  27.8 ps
   PASS  cfr_top func FF setup  297.60 ps (TNS 0.00)  hold   9.20 ps (TNS 0.00)  skew  15.6 ps
   PASS  ir/total: 1.25 x (0.689 + 1.262) = 2.439% (at most 3.0%)
   PASS  slvt/top: 6245 SLVT of 62824 cells, 9.9% (at most 28%), fill and taps left out
   PASS  scan shift: 4 chains shifted 1790 cycles
   PASS  scan shift: 37 chains shifted 5660 cycles
   PASS  reset: every control output is known after reset

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - setup slack at SS
     - +19.6 ps
     - +44.9 ps
   * - hold slack at FF (SS)
     - +10.6 ps (+38.3 ps)
     - +8.7 ps (+25.5 ps)
   * - skew (sign-off, the level's own registers)
     - 22.6 ps
     - 15.2 ps
   * - drop at virus power, worst rail
     - 0.689%
     - 1.262% (VDD; VSS 0.963%)
   * - virus power
     - 28.9 mW
     - 275.5 mW, the lanes' 231.6 mW included
   * - mutants, all and control
     - 96.7%, 90.0%
     - 86.7%, 95.0%
   * - lines and branches covered
     - 100%, 100%
     - 100%, 99.7%
   * - synthesized and placed cells
     - 24,205 and 25,883
     - 45,579 and 62,824
   * - DRC violations, router markers
     - 0, 0
     - 0, 0

What went wrong in the run
--------------------------

The own checks run in a sub-make whose command line carried the scan-check
netlists and ``SIGNOFF_ARGS``. Those entered the stage stamps, so the
sub-make rebuilt both layouts before the checks. The rebuilt DEFs equal the
ones the sign-off judged, since the target check compares their hashes with
the sign-off reports' inputs and passed. The stamps now leave those
variables out (commit d712df1).

The release bars (R3)
---------------------

``signoff run --release`` on each level of the same checkout followed. The
lane gave SIGNOFF PASS (30 passed). The top failed two checks:

.. code-block:: none

   FAIL  levels       0 of 1 items passed
           fail cfr_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed
           fail power_mw: 43.89, recorded as 275.45 (within 5.51)
   SIGNOFF FAIL cfr_top (not signed off): 29 passed; failed: levels, record

Both come from the rebuild above. The lane's GDS written again carries new
time stamps, so the lane's sign-off of R2 no longer judged that file, and
without it the lanes' own power (231.6 mW) dropped out of the top's figure.
With the stamps mended (d712df1) the release bars were run again as R4,
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ed608bd.

The release bars (R4)
---------------------

Run R4 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
ed608bd with an empty ``build/``, 44 minutes. No stage was rebuilt before the
own checks this time, and the working tree stayed clean (the record check
compared the figures that R2 wrote):

.. code-block:: none

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  ir/total: 1.25 x (0.689 + 1.262) = 2.439% (at most 3.0%)
   PASS  scan shift: 37 chains shifted 5660 cycles

Every figure of R2 came out the same. On the same checkout ``make views
views-check`` then built the hand-off views of both levels from the routed
databases without rebuilding a stage, and every item of the check passed.

CI passed on a clean clone of commit 56e9074 in 20 minutes 26 seconds with
an empty HOME, and again on the release tag's commit c7fc099 in 17 minutes
21 seconds.
