Runs R5 and R6: make signoff for release 1.1
=============================================

Run R6 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
c4c0a8d, with ``build/`` a link to an empty cache folder. It rebuilt the lane
and release 1.0's top from the RTL to GDS, applied release 1.1's patches to a
copy of the sources, synthesized it, ran the ECO on release 1.0's routed top
and its finishing steps, ran the whole sign-off command with the release bars
on ``cfr_lane``, ``cfr_top`` and ``cfr_top-eco1`` in turn, and then the
project's own checks on both tops. It took 74 minutes on 15 cores. No stage
was rebuilt after the sign-off runs. ``make views views-check cell-counts
cell-counts-eco1`` then ran on the same checkout in 3 minutes and passed.

Run R5, the same command as ``make -j2`` on commit c4c0a8d, stopped in the
lane's routing after 10 minutes. The stock flow's steps that one call of the
layout names (detailed route, fill, the routed database) have no order among
them, so the parallel make started the fill before the detailed route had
written its database (``ORD-0007 5_2_route.odb does not exist``). The
release run was started again without ``-j``. An earlier start had been
stopped after one minute, because the stamp of the ECO's synthesis was
hashed before the lane's views existed; commit c4c0a8d orders it after them.

The ECO's DEF and its list of added and removed cells are the same, byte for
byte, as those of run E1 in the working build.

Sign-off report
---------------

.. code-block:: none

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cfr_top-eco1: 32 passed; not applicable: antenna, rebuilt

   cfr_lane: sign-off exit 0
   cfr_top: sign-off exit 0
   cfr_top-eco1: sign-off exit 0

The project's own checks, for each top:

.. code-block:: none

   PASS  cfr_top func SS setup   16.07 ps (TNS 0.00)  hold  25.86 ps (TNS 0.00)  skew  27.8 ps
   PASS  cfr_top func FF setup  298.71 ps (TNS 0.00)  hold   9.20 ps (TNS 0.00)  skew  15.6 ps
   PASS  ir/total: 1.25 x (0.689 + 1.262) = 2.439% (at most 3.0%)
   PASS  slvt/top: 6245 SLVT of 62908 cells, 9.9% (at most 28%), fill and taps left out
   PASS  scan shift: 37 chains shifted 5660 cycles
   PASS  reset: every control output is known after reset

Release 1.0's top gives the same lines with 62,824 cells, and its reset
check lets ``out_data`` stay unknown; release 1.1's checks it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top, release 1.0
     - top, release 1.1
   * - setup slack at SS
     - +19.6 ps
     - +44.9 ps
     - +44.9 ps
   * - hold slack at FF / SS
     - +10.6 ps
     - +8.7 / +25.5 ps
     - +8.7 / +25.5 ps
   * - drop at virus power, VDD / VSS
     - 0.689%
     - 1.262% / 0.963%
     - 1.262% / 0.963%
   * - virus power
     - 28.9 mW
     - 275.5 mW
     - 275.5 mW
   * - placed cells (taps, fill, decap out)
     - 25,883
     - 62,824
     - 62,908
   * - ECO: cells added, moved, removed, resized; nets rerouted
     - 
     - 
     - 84, 0, 0, 0; 165
   * - mutants caught, all / control
     - 96.7% / 90%
     - 86.7% / 95%
     - 86.7% / 95%
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 99.7%
     - 100% / 99.7%

Views check, in the same checkout:

.. code-block:: none

   PASS  cfr_lane views: 0 items failed
   PASS  cfr_top views: 0 items failed          (release 1.0)
   PASS  cfr_top views: 0 items failed          (release 1.1)
   PASS  sdc/func/timing: 2796 figures of 278 ports, worst -0.0001 ps at scan_in[19] clk^ slack rise min, 0 over 0.01 ps
   PASS  timing/shift/slow: 1052 figures, worst 1.22 ps (scan_out[18] late rise: view 1409.53, timing 1408.31), 0 over 2.0 ps

Not run
-------

CI is not part of this run. ``.ci/run`` with an empty HOME passed on the
tagged commit b988d07 in 20 min 42 s (row C1 of the run table).
