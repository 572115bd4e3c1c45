R12: make signoff for release 2.0, signed off
=============================================

Run R12 is ``make -j 2 signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit 85c2280, with ``build/`` a link to an empty cache folder,
``SIGNOFF_CORES=8`` and ``THREADS=8`` in the environment. It synthesized and
laid out the lane and the top from the RTL to GDS at 833.33 ps, ran the whole
sign-off command on ``cfr_lane`` and ``cfr_top`` with the release bars, and
ran the project's own checks. It took 58 min 14 s by the machine's clock
(22:19:38 to 23:17:52), part of it beside other runs on the machine. A first
start with ``--release --record`` together was refused by the sign-off
command at the lane's run ("CI and releases compare figures with the record;
write it in a run of your own"), after which ``make signoff`` creates the
sign-off folder first (85c2280) and the release was started again from an
empty build.

Release 2.0 is signed off by this run:

.. code-block:: text

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
   cfr_lane: sign-off exit 0
   cfr_top: sign-off exit 0
   own checks: exit 0

   cfr_lane goals: die_area_um2 8442.9 (at most 8450), period_ns 0.83333 (at most 0.83334),
                   power_mw 25.486 (at most 28)
   cfr_top goals:  bench_frame_cycles 320 (at most 320), die_area_um2 1.1229e+05 (at most 1.123e+05),
                   period_ns 0.83333 (at most 0.83334), power_mw 249.03 (at most 264.5)
   cfr_lane: bench 15 of 15, gatesim 24 of 24, faults 1 of 1, record 15 of 15
   cfr_top:  bench 16 of 16, gatesim 24 of 24, faults 6 of 6, record 16 of 16
   coverage: lane lines 99.54% (433 of 435), branches 98.81% (166 of 168);
             top lines 99.81% (1056 of 1058), branches 99.24% (391 of 394)
   mutants:  lane 28 of 30, 18 of 20 in control; top 28 of 30, 18 of 20 in control

Every bench run passes at both levels, on the RTL and on the synthesized and
final netlists from every start, ``core_down_access`` included (run B1). The
top's faults check planted the six fault patches, and each failed its test
with its own check's message (run F2). The mutant survivors are the eight
that the design review argues (DR-15, DR-16, DR-56 to DR-59; run K1). The
lane's two uncovered lines are the write queue's second entry (DR-57).

The project's own checks:

.. code-block:: text

   PASS  cfr_top func SS setup   16.31 ps (TNS 0.00)  hold  27.40 ps (TNS 0.00)  skew  19.1 ps
   PASS  cfr_top shift SS setup 451.73 ps (TNS 0.00)  hold  27.40 ps (TNS 0.00)  skew  19.1 ps
   PASS  cfr_top func FF setup  198.04 ps (TNS 0.00)  hold   9.00 ps (TNS 0.00)  skew  14.9 ps
   PASS  cfr_top shift FF setup 647.96 ps (TNS 0.00)  hold  10.09 ps (TNS 0.00)  skew  14.9 ps
   PASS  utilization: lane 54.42% at the floorplan (target 54 +- 0.5)
   PASS  slvt/lane: 6551 SLVT of 26767 cells, 24.5% (at most 28%), fill and taps left out
   PASS  slvt/top: 6553 SLVT of 52424 cells, 12.5% (at most 28%), fill and taps left out
   PASS  ir/total: 1.25 x (0.438 + 1.287) = 2.156% (at most 3.0%)
   PASS  ir/goal: 2.156% (at most release 1.1's 2.44%)
   PASS  cfr_lane: 26,503 placed cells, taps and spares out (at most 27,180)
   PASS  cfr_top: 51,918 placed cells, taps and spares out (at most 53,370)
   PASS  scan shift: 4 chains shifted 1790 cycles (lane); 37 chains shifted 5660 cycles (top)
   PASS  reset: every control output is known after reset (lane and top)
   rst_n to sym_ready at slow: 415.1 ps, slack 796.6 ps
   rst_n to word_register at slow: 512.3 ps, slack 290.5 ps
   apb_presetn to apb_pready at slow: 308.9 ps, slack 891.1 ps
   rst_n to sym_ready at fast: 211.6 ps, slack 1000.1 ps
   rst_n to word_register at fast: 256.1 ps, slack 561.3 ps
   apb_presetn to apb_pready at fast: 170.8 ps, slack 1029.2 ps
   refused untimed constraints: 0 paths from rst_n to sym_ready at slow   (reset-times self-test)
   core_reset, apb_reset, both_resets, reset_in_traffic, reset_in_access, reset_in_bist,
   core_down_access from random starts 1, 2 and 3: BENCH PASS (21 runs)

Layouts
-------

RTL, constraints and the layout's scripts and settings are those of R10's
commit 3bc6799; only the testbench, the run list, the sign-off
configurations, the make files' sign-off steps, records and documents
changed since. R12's final DEFs of both levels equal R10's byte for byte,
and its GDS files equal R10's by KLayout's layout comparison. So every
figure of the layouts is R10's, and the records of R10 that read its
databases (path classes, power by kind, pins and bumps against release
1.2's floorplan) hold for R12. The layout picture drawn from R12's GDS is
the committed one, byte for byte.

Views, record and workload power
--------------------------------

``make views views-check`` on R12's checkout right after the run: every
item of the lane's views passes, and the top's fail on the five shift-view
hold figures of run V1, pessimistic by up to 4.62 ps (``signoff/pending``,
``views_check_top_shift_hold``):

.. code-block:: text

   PASS  cfr_lane views: 0 items failed
   FAIL  timing/shift/slow: 1060 figures, worst 4.62 ps (test_mode hold fall: view -122.54, timing -127.16), 3 over 2.0 ps
   FAIL  timing/shift/fast: 1060 figures, worst 2.06 ps (apb_presetn hold fall: view -142.34, timing -144.40), 2 over 2.0 ps
   FAIL  cfr_top views: 2 items failed

The record was written in runs of its own on R12's build, since the sign-off
command refuses ``--record`` with ``--release``:
``signoff run signoff/NAME.toml --record --only
bench,size,placement,routing,slack,power,sdc,constrained,exceptions`` for
each level. Every check passed, and ``runs/signoff.csv`` changed in one row:
the top's power, 252.643 mW (run W2) to 249.031 mW, the figure of R10 and
R12 with the lanes. Every other figure was written unchanged.

``make workload-power`` on the same checkout, the power check alone with the
bench's sustained workload, gave run P3's figures to the digit:

.. code-block:: text

   cfr_lane  PASS  power  24.551 mW (+test=workload +period_ns=0.83333, func, TT)
   cfr_top   PASS  power  241.4 mW, the lanes at their sign-off 25.49 mW each
   workload power: lane 24.55 mW, top logic 37.51 mW, slice 233.92 mW

``RUN=R12 make integration-tables`` wrote the port timing table of the
integration notes from R12's views, and the bump table.

Not checked
-----------

* No crosstalk or noise analysis (README, Known weaknesses).
* Glitch power is left out, since activity comes from runs without cell
  delays, and the SRAMs have a typical model only.
