R13: make signoff for both products
===================================

Run R13 is ``make -j 2 signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit 4d92101, with ``build/`` a link to an empty cache folder,
``SIGNOFF_CORES=8`` and ``THREADS=8`` in the environment. It built and
signed off release 2.0 (``cfr_lane``, ``cfr_top``) and then release 3.0
(``cfr_lane_parity``, ``cfr_top_parity``), each with the project's own
checks. Release 2.0's part took 58 min by the machine's clock (04:44 to
05:42); CI run C9 ran beside its second half.

A first start on commit 054f57d was stopped in release 3.0's part: the
make of release 3.0 took release 2.0's lane folder from the environment of
release 2.0's make, so its sign-off found no netlist. Each product's make
now sets its own build folders (4d92101).

Release 2.0
-----------

.. code-block:: text

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
   cfr_lane: sign-off exit 0
   cfr_top: sign-off exit 0
   own checks: exit 0
   PASS  cfr_top func SS setup   16.31 ps (TNS 0.00)  hold  27.40 ps (TNS 0.00)  skew  19.1 ps
   PASS  cfr_top func FF setup  198.04 ps (TNS 0.00)  hold   9.00 ps (TNS 0.00)  skew  14.9 ps
   PASS  ir/total: 1.25 x (0.438 + 1.281) = 2.149% (at most 3.0%)
   PASS  slvt/lane 24.5%, slvt/top 12.5%; 26,503 and 51,918 placed cells

The layouts are R12's. The top's final DEF equals R12's byte for byte. The
lane's equals R12's once the two SRAM instances, which the wrapper's
generate block names ``u_sram.g_macro.u_macro`` (DR-67), are named back:
the only other lines that move are those two components, sorted by name,
and the pin order of one net (``net991``). Every slack, cell count and drop
of the own checks is R12's. Virus power reads 25.41 mW for the lane and
248.26 mW for the slice (R12: 25.49 and 249.03), since the bench's virus
run now ends with its register reads.

Release 3.0
-----------

.. code-block:: text

   SIGNOFF FAIL cfr_lane_parity (not signed off): 29 passed; failed: record
     error run: runs/signoff.csv has no row for cfr_lane_parity: run once with --record, and commit it
   SIGNOFF FAIL cfr_top_parity (not signed off): 29 passed; failed: levels, record
     fail cfr_lane_parity: .../parity/signoff/cfr_lane_parity/report.json says FAIL
     error run: runs/signoff.csv has no row for cfr_top_parity: run once with --record, and commit it

Every other check of both levels passed. The record check compares a
release's figures with the committed record rows, and release 3.0 had none:
the rows must come from a run with ``--record`` of their own, which the
command refuses beside ``--release``. The top's ``levels`` check failed
because the lane's report failed. Release 3.0 is therefore not signed off
by R13.

Figures of release 3.0 in R13, against release 2.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfr_lane_parity``
     - ``cfr_top_parity``
     - release 2.0 (R13 = R12)
   * - setup at SS, hold at FF (sign-off)
     - +28.99 ps, +12.81 ps
     - +33.63 ps, +9.26 ps
     - lane +22.0, +14.4 ps; top +19.7, +10.0 ps
   * - flat timing (own check)
     -
     - setup +25.11 ps SS, hold +9.92 ps FF, skew 29.9 / 18.6 ps, 16
       fakeram7_256x34 instances derated 0.90 and 1.10
     - +16.31, +9.00 ps
   * - virus power
     - 25.56 mW (SRAMs 9.00 mW)
     - 249.57 mW (lanes included)
     - 25.41, 248.26 mW
   * - static drop at virus power
     - 0.355%
     - 1.334%
     - 0.438%, 1.281%
   * - placed cells, taps and spares out
     - 27,279
     - 52,389
     - 26,503, 51,918
   * - SLVT
     - 18.5%
     - 12.1%
     - 24.5%, 12.5%
   * - die area
     - 8,648.97 um2 (goal 8,650)
     - 114,736 um2 (goal 114,800)
     - 8,442.9, 112,291 um2
   * - coverage, lines and branches
     - 99.55%, 98.84%
     - 99.82%, 99.26%
     - 99.54%, 98.81%; 99.81%, 99.24%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20 at both
   * - faults
     - 1 of 1
     - 7 of 7
     - 1 of 1, 6 of 6

DRC, LVS and the router's checker passed at both levels with no marker, and
every bench run passed on the RTL and on the synthesized and final netlists
from every start. The own checks of release 3.0 passed flat timing, the
utilization (54.16% at the floorplan), SLVT, the top's drop, the scan
shift of 37 chains, the reset checks, the reset tests from random starts
(21 of 21) and the reset times (``rst_n`` to ``sym_ready`` 420.9 ps, to the
word register 457.4 ps, ``apb_presetn`` to ``apb_pready`` 178.5 ps at SS),
and failed two items:

* The lane's drop figure was missing: a second sign-off run of
  ``cfr_lane_parity``, started beside R13 to prepare its record rows,
  emptied the lane's sign-off folder while the own checks read it. The sum
  from the two reports is 1.25 x (0.355 + 1.334) = 2.111%, under the 3%.
* The lane's cell count, 27,279, exceeded release 2.0's goal of 27,180,
  which was the only goal the count had. Release 3.0 now has goals of its
  own by release 2.0's rule, at most 5% over release 2.0's counts (27,828
  and 54,513).

Record rows
-----------

The rows of both parity levels in ``runs/signoff.csv`` were written by
sign-off runs of their own with ``--record --only bench, size, placement,
routing, slack, power, sdc, constrained, exceptions`` on R13's build. The
top's first such run gave 45.06 mW of power, its own logic and SRAM-less
lanes, while the lane's own report said FAIL. A full sign-off run of
``cfr_lane_parity`` with its rows then passed on R13's build (SIGNOFF PASS,
30 passed), and the top's rows were written again, with 249.57 mW, the
figure of R13's full run. Release 2.0's rows are unchanged.

After the lane's passing run, the own checks of release 3.0 that had
failed were run again on R13's build (``make PARITY=1 flat-timing
target-check cell-counts reset-times``, 4d92101 with release 3.0's cell
goals of b8af3da), and all passed:

.. code-block:: text

   PASS  ir/total: 1.25 x (0.355 + 1.334) = 2.111% (at most 3.0%)
   PASS  ir/goal: 2.111% (at most release 1.1's 2.44%)
   PASS  cfr_lane_parity: 27,279 placed cells, taps and spares out (at most 27,828)
   PASS  cfr_top_parity: 52,389 placed cells, taps and spares out (at most 54,513)

Views
-----

``make PARITY=1 views views-check`` on R13's build: the lane's views pass
(0 items failed), and the top's fail two items of the shift views'
timing, each pessimistic, as release 2.0's do (run V1). Release 3.0's case
was not analysed (``signoff/pending``). Release 2.0's views were not
written again in R13.

.. code-block:: text

   FAIL  timing/shift/slow: 1060 figures, worst 5.25 ps (apb_psel hold fall: view -132.84, timing -138.09), 5 over 2.0 ps
   FAIL  timing/shift/fast: 1060 figures, worst 3.13 ps (apb_psel hold fall: view -57.04, timing -60.17), 4 over 2.0 ps
   PASS  cfr_lane_parity views: 0 items failed

