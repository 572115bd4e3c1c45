R15: make signoff for both products with the 1 ns crossing bound
================================================================

Run R15 is ``make -j 2 signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit 50a1fd2, with ``build/`` a link to an empty cache folder and
``SIGNOFF_CORES=8`` and ``THREADS=8`` in the environment. It is the first
release run since the top's func, shift and flow constraints bound the core
reset and the status acknowledge by 1 ns on their way to ``apb_pclk``
(run X1). It built and signed off release 2.0 (``cfr_lane``, ``cfr_top``)
and then release 3.0 (``cfr_lane_parity``, ``cfr_top_parity``), each with
the project's own checks. Release 2.0's part took 66 min by the machine's
clock (18:25 to 19:31).

R14, the first run of the change
--------------------------------

Run R14 was the same command on a fresh clone of 61efbb4. Release 2.0 gave
SIGNOFF PASS at the lane and failed the top's record check alone:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail max_delays_ns: 10.5, recorded as 9.5 (within 0.19)
   SIGNOFF FAIL cfr_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The figure adds up the distinct values of ``set_max_delay`` in the
constraints, and the 1 ns bound is a new value. R14 was stopped in release
3.0's part once its top was routed. ``signoff run --record --only
exceptions`` on R14's build then renewed the row of both tops (10.5 ns,
commit 50a1fd2), and R15 started from a clean clone. Every other check of
R14's release 2.0 passed, with the own checks, and R15's final DEFs of both
levels of release 2.0 equal R14's byte for byte, so the views, the
integration tables and the workload power that were made on R14's build
hold for R15's layouts.

Release 2.0
-----------

.. code-block:: text

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
   cfr_lane: sign-off exit 0
   cfr_top: sign-off exit 0
   own checks: exit 0
   PASS  cfr_top func SS setup   17.60 ps (TNS 0.00)  hold  27.31 ps (TNS 0.00)  skew  16.5 ps
   PASS  cfr_top func FF setup  202.83 ps (TNS 0.00)  hold   9.06 ps (TNS 0.00)  skew  10.9 ps
   PASS  ir/total: 1.25 x (0.438 + 1.315) = 2.191% (at most 3.0%)
   PASS  slvt/top: 8195 SLVT of 52465 cells, 15.6% (at most 28%), fill and taps left out
   core_reset crossing at slow: slack 851.1 ps
   status_acknowledge crossing at slow: slack 843.4 ps

The lane's figures are R12's and R13's: setup +21.98 ps at SS, hold +14.42
ps at FF, 26,503 placed cells, 24.5% SLVT, 25.41 mW, drop 0.438%. The top's
layout is new. With only the two bounds changed, the top's repair took
another course from R12's: it rebuilt 82 cells of logic against 1,114, kept
more of synthesis's cells resized, and added 1,620 hold buffers against
2,050. We have not traced why a bound on two paths with over 0.8 ns of
slack moves the repair; the flow's settings and scripts are R12's.

.. list-table::
   :header-rows: 1

   * - figure of ``cfr_top``
     - R12
     - R15
   * - setup at SS, hold at FF (sign-off)
     - +19.7 ps, +10.0 ps
     - +29.5 ps, +8.9 ps
   * - flat timing, setup SS and hold FF
     - +16.31 ps, +9.00 ps
     - +17.60 ps, +9.06 ps
   * - skew by flat timing, SS and FF
     - 19.1 ps, 14.9 ps
     - 16.5 ps, 10.9 ps
   * - placed cells, SLVT
     - 51,918, 12.5%
     - 51,959, 15.6%
   * - virus power with the lanes
     - 249.03 mW
     - 248.52 mW
   * - drop at virus power, total at 1.25 times
     - 1.287%, 2.156%
     - 1.315%, 2.191%
   * - ``rst_n`` to ``sym_ready``, to the word register, ``apb_presetn`` to ``apb_pready`` (SS)
     - 415.1, 512.3, 308.9 ps
     - 429.9, 547.2, 196.2 ps
   * - core reset and status acknowledge to their synchronizers (SS, against 1 ns)
     - 280 and 190 ps
     - slack 851.1 and 843.4 ps

``make status-wait`` and its self-test passed among the own checks (worst 2
extra cycles at the 1 ns bound; 6 at 4 ns). DRC, LVS and the router's
checker passed at both levels with no marker, coverage (99.54% and 98.81%,
99.81% and 99.24%) and mutants (28 of 30, 18 of 20 at both levels) are
R12's, and the top's six faults were each caught by their check.

After the run, on R14's build (the same layouts): ``make views
views-check`` passed the lane and failed the top's shift views on three
hold figures at SS up to 4.55 ps and two at FF up to 2.03 ps (``test_mode``
hold fall, pessimistic, as in run V1; ``signoff/pending``); ``make
workload-power`` gave 24.46 mW a lane, 37.50 mW for the top's logic and
233.17 mW for the slice; ``RUN=R14 make integration-tables`` wrote the
port table of the integration notes.

Release 3.0
-----------

.. code-block:: text

   SIGNOFF PASS cfr_lane_parity: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top_parity: 31 passed; not applicable: frozen, antenna, rebuilt
   cfr_lane_parity: sign-off exit 0
   cfr_top_parity: sign-off exit 0
   own checks: exit 0
   PASS  cfr_top_parity func SS setup   22.11 ps (TNS 0.00)  hold  27.71 ps (TNS 0.00)  skew  29.9 ps
   PASS  cfr_top_parity func FF setup  198.47 ps (TNS 0.00)  hold  10.08 ps (TNS 0.00)  skew  17.4 ps
   PASS  ir/total: 1.25 x (0.355 + 1.309) = 2.079% (at most 3.0%)
   PASS  cfr_top_parity: 52,496 placed cells, taps and spares out (at most 54,513)
   core_reset crossing at slow: slack 877.2 ps
   status_acknowledge crossing at slow: slack 842.9 ps

Release 3.0 is signed off by R15, with the record rows written after run
R13 and the renewed ``max_delays_ns``. Its part took 85 min (19:31 to
20:56), with ``make PARITY=1 workload-power`` started beside its top's
sign-off. The lane's figures are R13's; the top's layout is new, as release
2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfr_lane_parity``
     - ``cfr_top_parity``, R13
     - ``cfr_top_parity``, R15
   * - setup at SS, hold at FF (sign-off)
     - +28.99 ps, +12.81 ps
     - +33.63 ps, +9.26 ps
     - +30.20 ps, +9.97 ps
   * - flat timing, setup SS and hold FF
     -
     - +25.11 ps, +9.92 ps
     - +22.11 ps, +10.08 ps
   * - virus power, sustained workload
     - 25.56 mW, 24.63 mW
     - 249.57 mW, not measured
     - 250.13 mW, 235.08 mW (top's logic 38.04 mW)
   * - drop at virus power
     - 0.355%
     - 1.334%
     - 1.309% (total 2.079%)
   * - placed cells, SLVT
     - 27,279, 18.5%
     - 52,389, 12.1%
     - 52,496, 13.2%
   * - reset times at SS (``sym_ready``, word register, ``apb_pready``)
     -
     - 420.9, 457.4, 178.5 ps
     - 457.1, 526.5, 194.8 ps

Coverage (99.55% and 98.84%, 99.82% and 99.26%), mutants (28 of 30 at both,
18 of 20 and 19 of 20 in control) and faults (1 of 1, 7 of 7) are R13's.
DRC, LVS and the router's checker passed with no marker, the reset tests
from random starts passed 21 of 21, and the status wait passed with its
self-test. R15's final DEFs of release 3.0 equal R14's byte for byte. On
R14's build, ``make PARITY=1 views views-check`` passed the lane and failed
the top's shift views on three hold figures at SS up to 4.55 ps and two at
FF up to 2.02 ps (``test_mode``, pessimistic; ``signoff/pending``), and
``RUN=R14 make PARITY=1 integration-tables`` wrote release 3.0's port and
bump tables.

Not run: views on R15's own build (R14's layouts are the same files);
tracing the gate behind the tops' shift-view hold figures on these layouts.
