R8: make signoff for release 1.3
================================

Run R8 is ``make -j 2 signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit 2da2f26, with ``build/`` a link to an empty cache folder and eight
threads in the environment. It rebuilt the lane and release 1.2's top from
the RTL to GDS, ran release 1.3's ECO stage on that top, signed off the lane
and then both tops side by side with the release bars, and ran the project's
own checks on both tops. It took 54 minutes on 15 cores (00:28 to 01:22).

A first start on commit 5c9401a stopped in the lane's detailed routing:
under ``make -j 2`` the stock flow got the job server and began its fill step
before the router had written its database. Commit 2da2f26 runs the flow's
steps one at a time, and R8 was started again from an empty folder.

.. code-block:: text

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS cfr_top-eco2: 32 passed; not applicable: antenna, rebuilt

   cfr_top-eco2 frozen: ports, pins, pin_order, outline, clock_tree, placement, base_layers 0 changes
   cfr_top-eco2 goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
                       power_mw 232.601 (at most 264.5); nets_rerouted 88

   release 1.3 top (CHECK_* on the ECO database):
   PASS  cfr_top func SS setup   16.21 ps (TNS 0.00)  hold  27.16 ps (TNS 0.00)  skew  15.7 ps
   PASS  cfr_top func FF setup  270.87 ps (TNS 0.00)  hold  10.26 ps (TNS 0.00)  skew  16.3 ps
   PASS  ir/total: 1.25 x (0.435 + 1.179) = 2.018% (at most 3.0%)
   PASS  ir/goal: 2.018% (at most release 1.1's 2.44%)
   PASS  scan shift: 37 chains shifted 5660 cycles
   PASS  reset: every control output is known after reset
   refused renamed_register: ECO FAILED: register u_distributor.word_first matches 0 cells
   refused no_spare_in_reach: ECO FAILED: nearest spare for inv (first_raw) is 10.6 um away, beyond 1.0 um
   failed on release 1.2: ... register 000 reads 43465231, expected 43465232 (and six more checks)
   FAIL  cfr_lane: 25,886 placed cells, taps and spares out (at most 25,883)
   PASS  cfr_top: 50,826 placed cells, taps and spares out (at most 55,000)

Release 1.2's top passed the same own checks (flat timing +16.21 ps setup
at SS and +10.26 ps hold at FF, drop total 2.024%, 37 chains, reset). Every
own check passed on both tops but the lane's cell goal, which stands open in
``signoff/pending``, so ``make signoff`` ended with the cell count's
failure. The record check compared every level with ``runs/signoff.csv``:
15 figures of the lane and 16 of each top, all within 2%.

The lane's, release 1.2's top's and release 1.3's top's DEFs are the same,
byte for byte, as those of the working build (runs W2 and P2), and the ECO
stage's reports (gates, nets, slacks) are the same files. The lane's mutant
check now catches the SRAM gate enable's mutant, in the corners run followed
by the capture test (29 of 30 and 18 of 20, against 28 and 18 in R7).

Before and after
----------------

Release 1.2's figures are R8's, which equal R7's. Power at TT at the virus
workload, slacks the sign-off command's in func mode.

.. list-table::
   :header-rows: 1

   * - figure
     - top 1.2
     - top 1.3
   * - power with the lanes
     - 232.74 mW
     - 232.60 mW
   * - top without the lanes
     - 41.54 mW
     - 41.41 mW
   * - setup at SS (worst path)
     - +26.0 ps
     - +26.3 ps
   * - setup at SS into ``u_distributor.sym_ready``
     - not the worst
     - +28.9 ps
   * - hold at FF
     - +10.1 ps
     - +10.1 ps
   * - static drop, VDD, at virus power
     - 1.184%
     - 1.179%
   * - synthesized cells of the RTL
     - 44,849
     - 44,415
   * - placed cells, spares out
     - 50,826
     - 50,826
   * - spare gates in use
     - 0
     - 39
   * - wire length
     - 512,990 um
     - 514,287 um
   * - coverage, lines and branches
     - 100%, 99.7%
     - 99.8%, 99.2%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The synthesized count of release 1.3's RTL is smaller because its
distributor and decode lose the restart mux and the listed-address tree; the
layout keeps release 1.2's cells and joins spares, so it does not follow.
Coverage fell because the stray-start sweep of the settings run can no
longer reach a lane write-queue case (DR-42).

Not run or not checked
----------------------

* ``make views views-check`` ran afterwards on the same checkout (see the
  integration notes, Hand-off views).
* No crosstalk or noise analysis.
* The sustained workload's power was measured on the working build (P2),
  whose layouts are R8's byte for byte, not inside R8.
