R10: make signoff for release 2.0
=================================

Run R10 is ``make -j 2 signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit 3bc6799, with ``build/`` a link to an empty cache folder,
``SIGNOFF_CORES=8`` and ``THREADS=8`` in the environment. It synthesized and
laid out the lane and the top from the RTL to GDS at 833.33 ps, ran the
whole sign-off command on ``cfr_lane`` and ``cfr_top`` with the release bars,
the coverage, mutant and netlist checks of ``cfr_lane_bars`` and
``cfr_top_bars``, and the project's own checks. It took 49 min 49 s by the
machine's clock (15:13 to 16:03). ``make views views-check`` and
``RUN=R10 make integration-tables`` ran afterwards on the same checkout, in
7 minutes, with no layout stage run again.

Release 2.0 is not signed off by this run: both levels end in SIGNOFF FAIL
under ``--release``, on the locked testbench's ``core_down_access`` run
alone and the checks that need every run to pass (design review DR-55,
``signoff/pending``).

.. code-block:: text

   SIGNOFF FAIL cfr_lane (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
                not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL cfr_top (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels;
                not applicable: frozen, antenna, rebuilt
   SIGNOFF PARTIAL cfr_lane_bars (not signed off): 3 passed (coverage, mutants, gatesim)
   SIGNOFF PARTIAL cfr_top_bars (not signed off): 3 passed (coverage, mutants, gatesim)

   cfr_lane bench: fail run/test=backtoback,then=core_down_access,period_ns=0.83333: BENCH FAIL:
     test backtoback, 1 errors, after: ERROR cycle 14443 (12031.370 ns): core_down_access set up
     wrongly: CLIP_LEVEL write in the core reset, pslverr 0 rst_n 1
   cfr_top levels: fail cfr_lane: build/signoff/cfr_lane/report.json says FAIL

   cfr_lane goals: die_area_um2 8442.9 (at most 8450), period_ns 0.83333 (at most 0.83334),
                   power_mw 25.486 (at most 28)
   cfr_top goals:  bench_frame_cycles 320 (at most 320), die_area_um2 1.1229e+05 (at most 1.123e+05),
                   period_ns 0.83333 (at most 0.83334), power_mw 249.03 (at most 264.5)
   record: cfr_lane 15 of 15 and cfr_top 16 of 16 figures within 2% of runs/signoff.csv

Every other check passed at both levels: lock, design, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
goals, faults and record, and the top's gatesim on every run but
``core_down_access``. The figures are those of the working build's run W3
to the digit (``runs/signoff.csv``), except the top's power, which W3's
partial run could not give with the lanes (W2 gave 252.64 mW).

The project's own checks (``make signoff-checks``):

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
   core_reset, apb_reset, both_resets, reset_in_traffic, reset_in_access, reset_in_bist
     from random starts 1, 2 and 3: BENCH PASS (18 runs)
   core_down_access from random start 1: BENCH FAIL: test core_down_access, 1 errors
   core_down_access from random start 2: BENCH FAIL: test core_down_access, 1 errors
   core_down_access from random start 3: BENCH FAIL: test core_down_access, 1 errors

So ``make signoff`` ended with the failure of ``reset-random`` (listed in
``signoff/pending``), after every other own check had passed.

Repeat on the final commit (R11)
--------------------------------

Run R11 is the same command on a fresh clone of commit 18164c0, which
changes only records, scripts of the records, CI and the last step of
``make signoff`` after 3bc6799, with an empty build folder. It took 3,177 s,
53 minutes. Its final DEFs of both levels are R10's byte for byte, its GDS
files are R10's by KLayout's layout comparison (the files differ only in
their time stamps), and every verdict, figure and own check is R10's. The
new last step printed every verdict::

   cfr_lane: sign-off exit 1
   cfr_top: sign-off exit 1
   cfr_lane_bars: sign-off exit 0
   cfr_top_bars: sign-off exit 0
   own checks: exit 2
   not passed: /work/rel21/build/signoff/cfr_lane.exit

``make views views-check`` on R11's checkout (110 s after the run, the
layouts being done) gave R10's result: every item of the lane's views
passes, and the top's fail on the same five shift-view hold figures.

Coverage and mutants without the failing run
--------------------------------------------

.. code-block:: text

   cfr_lane_bars coverage: lines 99.54% (433 of 435), branches 98.81% (166 of 168);
                           not rtl/cfr_lane_buffer.sv:103, 104, 166
   cfr_lane_bars mutants:  all 93.3% (28 of 30), control 90% (18 of 20)
     survivor 15 (all): rtl/cfr_interp.sv:298: bit 4 of a constant inverted in
                        'signed'(value) > (ACC_BITS-3)'(LIMIT)', in u_tx_interp.out_i
     survivor 19 (all): rtl/cfr_lane_buffer.sv:91: u_buffer.write_valid[1] stuck at 0
     survivor 98 (control): rtl/cfr_lane_buffer.sv:88: u_buffer.write_free[0] stuck at 1
     survivor 103 (control): rtl/cfr_mbist.sv:35: u_mbist.sram_write stuck at 1
   cfr_top_bars coverage:  lines 99.81% (1056 of 1058), branches 99.24% (391 of 394);
                           not rtl/cfr_lane_buffer.sv:103, 104, 166, rtl/cfr_settings_xfer.sv:123
   cfr_top_bars mutants:   all 90% (27 of 30), control 90% (18 of 20); survivors 2, 23, 30 (all),
                           99, 100 (control): the lanes' write arbiter and the status crossing
   gatesim (both): 12 runs on the synthesized and on the final netlist, each from seed1, seed2,
                   seed3 and ones: pass

The ``_bars`` runs leave out ``core_down_access``, so their figures are
those of eleven of the twelve bench runs. The lines and branch that the
lane's bars miss (``cfr_lane_buffer.sv`` 103, 104 and 166, the second entry
of the write queue) were covered in release 1.4's lane run with every run
(100%, R9), so ``core_down_access`` is the run that reaches them. Two other
twelfth runs from the bench's own tests were tried for the lane's bars in a
scratch copy (``signoff run --only coverage``): ``backtoback`` then ``mix``
covered the same 433 of 435 lines, and ``mix`` (seed 2) then ``backtoback``
failed the bench's cadence check, since ``backtoback`` checks every frame of
the run and ``mix`` leaves gaps on purpose. The bars keep ``backtoback``
alone. The lane's draw caught 29 of 30
with every run in release 1.4 (run R9) and 28 here; which of the two lane
survivors the left-out run caught there was not looked up. The locked bench
cannot take a new test, so the four lane survivors and the top's five stay
without one (README, Known weaknesses).

Before and after
----------------

Release 1.4's figures are from its release run R9, or where R9 ran no new
layout of the level, from release 1.2's run R7, whose lane is release 1.4's
and whose top differs from it by 47 joined spare gates. Slacks are the
sign-off command's in func mode; flat timing and the times from the reset
pins are the project's own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 lane
     - 2.0 lane
     - 1.4 top
     - 2.0 top
   * - ``clk`` period
     - 909.09 ps
     - 833.33 ps
     - 909.09 ps
     - 833.33 ps
   * - setup at SS
     - +26.0 ps
     - +22.0 ps
     - +26.3 ps
     - +19.7 ps
   * - hold at SS, FF
     - +37.9, +13.0 ps (R7)
     - +40.8, +14.4 ps
     - +27.1, +10.1 ps
     - +27.1, +10.0 ps
   * - setup at FF
     - +125.4 ps (R7)
     - +360.6 ps
     - +290.0 ps (R7)
     - +208.4 ps
   * - flat timing: setup SS, hold FF
     - 
     - 
     - +16.21, +10.26 ps
     - +16.31, +9.00 ps
   * - skew through the hierarchy, SS and FF
     - 
     - 
     - 15.7, 16.3 ps
     - 19.1, 14.9 ps
   * - worst sign-off setup path
     - 
     - transmit slot shift, ``q237`` to ``rounded_i``
     - 
     - lane 1's ``tx_data`` into the transmit sum
   * - SLVT share of placed cells
     - 16.3%
     - 24.5%
     - 11.4%
     - 12.5%
   * - virus power
     - 23.90 mW
     - 25.49 mW
     - 232.6 mW (41.4 without the lanes)
     - 249.0 mW (45.1 without the lanes)
   * - drop on VDD, VSS at virus power
     - 0.417%, 0.435%
     - 0.419%, 0.438%
     - 1.179%, 0.839% (R9, R7)
     - 1.287%, 0.837%
   * - drop at 1.25 times virus power
     - 
     - 
     - 2.018%
     - 2.156%
   * - placed cells (taps and spares out)
     - 25,886
     - 26,503
     - 50,826
     - 51,918
   * - synthesized cells
     - 24,308
     - 24,455
     - 44,849
     - 45,551
   * - utilization at the floorplan
     - 54.3%
     - 54.4%
     - 
     - 
   * - cell area
     - 3,899.5 um2 (R7)
     - 3,951.9 um2
     - 8,410.0 um2 (R7)
     - 8,481.6 um2
   * - signal wire length
     - 128,432 um (R7)
     - 128,420 um
     - 512,991 um (R7)
     - 506,710 um
   * - ``clk`` insertion at SS, earliest and latest (views)
     - 
     - 
     - 292.9, 354.0 ps
     - 301.9, 366.7 ps
   * - ``rst_n`` to ``sym_ready``, SS and FF
     - 
     - 
     - 581.0, 274.0 ps
     - 415.1, 211.6 ps
   * - ``rst_n`` to the word register, SS and FF
     - 
     - 
     - 617.8, 293.6 ps
     - 512.3, 256.1 ps
   * - ``apb_presetn`` to ``apb_pready``, SS and FF
     - 
     - 
     - 588.3, 333.8 ps
     - 308.9, 170.8 ps
   * - coverage, lines and branches
     - 100%, 100%
     - 99.54%, 98.81% (``_bars``)
     - 99.8%, 99.2%
     - 99.81%, 99.24% (``_bars``)
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20 (``_bars``)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (``_bars``)

The reset paths are shorter than in release 1.4, whose new gates were x1
spare cells joined by a metal-only change; release 2.0 synthesizes and
places them with the rest of the logic.

Power by kind (``scripts/power_breakdown.py`` on R10's sign-off folders,
against R7's, whose lane is release 1.4's). The lane without its SRAMs' added
8 mW rose by 10.0%, the top without the lanes by 9.0%, about the clock's
9.1%; the lane's repair buffers rose most (0.91 to 1.36 mW), as the layout's
repair closes the last 9% that synthesis leaves (its aim is 1.09 times the
period).

.. code-block:: text

   cfr_lane (R7)   clock tree cells 0.642  clock wires 1.143  register clock pins 3.493
                   registers, rest 1.859  combinational 6.780  repair 0.909  hold 0.076
                   leakage 0.039  SRAMs computed 0.956  SRAMs added 8.000  sum 23.899
   cfr_lane (R10)  clock tree cells 0.678  clock wires 1.240  register clock pins 3.779
                   registers, rest 1.986  combinational 7.284  repair 1.364  hold 0.089
                   leakage 0.056  SRAMs computed 1.009  SRAMs added 8.000  sum 25.486
   cfr_top (R7)    clock tree cells 1.722  clock wires 3.917  register clock pins 12.161
                   registers, rest 9.697  combinational 10.336  repair 3.203  hold 0.447
                   leakage 0.059  lanes 191.194  sum 232.736
   cfr_top (R10)   clock tree cells 1.910  clock wires 4.193  register clock pins 13.190
                   registers, rest 10.496  combinational 11.031  repair 3.567  hold 0.696
                   leakage 0.061  lanes 203.886  sum 249.031

Cells by kind are in the README.

Paths by class
--------------

``scripts/path_classes.tcl`` on R10's final databases with their SPEF
(``CLASS_PARASITICS`` set to the SPEF file, propagated clocks, window 60 ps),
in the router's timer. Its slacks run 4 to 16 ps below the sign-off
command's on the same paths (lane ``tx_data`` outputs +14.6 against +30.7,
transmit sum +13.9 against +19.7), so the table ranks classes and does not
replace sign-off. M1's figures are from release 1.4's RTL at 833.33 ps
after global route (run M1).

.. list-table::
   :header-rows: 1

   * - class (setup at SS)
     - M1, global route
     - R10, routed
     - R10's worst path
   * - lane: transmit interpolator
     - +9.2 ps
     - +23.9 ps
     - ``window`` to a group sum, 19 cells, 629 ps in cells, 14 ps in
       wires, fan-out up to 15, RVT/LVT/SLVT 0/1/18
   * - lane: search interpolator
     - +16.0 ps
     - +22.7 ps
     - 17 cells, 634 ps, RVT/LVT/SLVT 0/4/13
   * - lane: transmit slot shift
     - +16.4 ps
     - +17.6 ps
     - ``q237`` to ``rounded_i``, 23 cells, 622 ps, RVT/LVT/SLVT 0/2/21
   * - lane: search slot shift
     - +19.2 ps
     - +23.3 ps
     - 20 cells, 635 ps, RVT/LVT/SLVT 1/14/5
   * - lane: outputs ``tx_data``, ``srch_data``
     - +10.4 ps
     - +14.6, +16.7 ps
     - register, inverter, port buffer (56 ps)
   * - top: lanes' ``tx_data`` into the transmit sum
     - +36.8 ps
     - +13.9 ps
     - lane 1's pin at (87, 2) to (138, 144): 16 cells, 577 ps in cells,
       7 ps in wires, RVT/LVT/SLVT 3/6/7
   * - top: peak trackers
     - +20.5 ps
     - +23.6 ps
     - 19 cells, 628 ps, fan-out up to 8, RVT/LVT/SLVT 5/9/5
   * - top: clipper
     - +24.2 ps
     - +23.6 ps
     - 20 cells, 684 ps, fan-out up to 16, RVT/LVT/SLVT 2/8/10
   * - top: guard comb
     - +24.1 ps
     - +25.7 ps
     - 20 cells, 645 ps, RVT/LVT/SLVT 0/12/8
   * - top: multiplexer adder trees
     - +30.5 ps
     - +37.0 ps
     - 15 cells, 633 ps, fan-out up to 27
   * - top: transmit sum, frame sequencer, output stage, choice
     - +39.9, +46.6, +31.7 ps, over 60
     - +37.8, +39.9, +45.1, +57.6 ps
     - 
   * - hold at FF, lane and top
     - +15.4, +10.1 ps
     - +12.7, +9.0 ps
     - lane ``scan_in``; top peak trackers' scan links (2 cells)

The lanes' ``tx_data`` into the top's transmit sum is the class that moved
most between M1's global route and R10's routed top, from +36.8 to +13.9 ps
in this timer; its cause was not traced. Wires stay a few percent of every
worst path. No class fails, and sign-off gives the top +19.7 ps on that
path.

Not run or not checked
----------------------

* ``make views views-check`` ran afterwards on the same checkout. Every item
  of the lane's views passed; the top's failed two items, the hold figures
  of its shift views: five hold figures of ``test_mode`` and
  ``apb_presetn`` against ``apb_pclk`` (three at SS, two at FF) are up to
  4.62 ps larger in the view than in the routed database's own timing
  (``test_mode`` hold fall at SS: view -122.54 ps, timing -127.16 ps),
  over the check's 2 ps. Each is the view asking more hold than the
  database, so a chip timed with the view is not led to pass a miss. The
  fall figures of both ports end at the same register
  (``u_apb_regs.bist_pending``, on a plain branch of the ``apb_pclk`` tree)
  and deviate by the same amount at each corner (4.62 ps at SS, 2.06 ps at
  FF), so the difference lies in that register's check as the timing
  model's writer computes it, not in each port's path. A view written in a
  scratch session with no ``set_driving_cell`` at all gave the same figures.
  The cause was not found. Every other figure agreed within 2 ps (func views
  within 1.86 ps). The item stays failed and is listed in
  ``signoff/pending``.
* ``make integration-tables`` wrote ``doc/port_timing.csv`` from R10's
  views; ``doc/bumps.csv`` came out unchanged.
* The top's outline, pins, pin order and bumps against release 1.2's: on a
  clone at release 1.2's commit cca5447, ``make top-floorplan top-bumps``
  rebuilt its floorplan. The die area and the pin section of its DEF
  (written from ``2_floorplan.odb``) equal R10's final top DEF in the names,
  directions, layers, shapes, places and order of all 278 signal pins and
  the two supply pins; only the nets
  behind ``scan_out[32]`` to ``scan_out[36]`` are named after the scan port
  buffers in R10. ``bumps.txt`` is the same file.
* The DEFs were not compared with the working build's, which did not
  survive; the record check compared 31 figures with ``runs/signoff.csv``,
  all within 2%, most of them equal to the digit.
* No crosstalk or noise analysis. No sustained workload power of release
  2.0. Hold at SS in flat timing is +27.40 ps; hold at FF +9.00 ps is the
  thinnest margin of the release.
