R9: make signoff for release 1.4
================================

Run R9 is ``make -j 2 signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit 9b06c76, with ``build/`` a link to an empty cache folder and the
default thread count. It rebuilt the lane and release 1.2's top from the RTL
to GDS, ran release 1.3's and then release 1.4's ECO stage on that top,
signed off the lane and then release 1.4's top with the release bars, and
ran the project's own checks on the lane and on release 1.4's top. It did
not sign off release 1.2's and 1.3's configurations (``cfr_top``,
``cfr_top-eco2``), which R8 signed off and ``make signoff-earlier`` signs off.
It took 3,578 s, 60 minutes, by the machine's clock.

.. code-block:: text

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top-eco3: 32 passed; not applicable: antenna, rebuilt

   cfr_top-eco3 frozen: ports, pins, pin_order, outline, clock_tree, placement, base_layers 0 changes
   cfr_top-eco3 goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
                       power_mw 232.6 (at most 264.5); nets_rerouted 116

   release 1.4 top (CHECK_* on the ECO database):
   PASS  cfr_top func SS setup   16.21 ps (TNS 0.00)  hold  27.16 ps (TNS 0.00)  skew  15.7 ps
   PASS  cfr_top func FF setup  262.05 ps (TNS 0.00)  hold  10.26 ps (TNS 0.00)  skew  16.3 ps
   PASS  ir/total: 1.25 x (0.435 + 1.179) = 2.018% (at most 3.0%)
   PASS  scan shift: 37 chains shifted 5660 cycles
   PASS  reset: every control output is known after reset
   refused renamed_register: ECO FAILED: register u_distributor.sym_ready matches 0 cells
   refused no_spare_in_reach: ECO FAILED: nearest spare for buf (rst_pin) is 9.6 um away, beyond 1.0 um
   refused release 1.3's top: 0 paths from rst_n to sym_ready at slow
   failed on release 1.3: ... word transferred at a clk edge with rst_n low (edge 1 of the reset) (and six more checks)
   core_down_access from random start 3: BENCH PASS (and the other 20 reset runs)
   rst_n to sym_ready at slow: 581.0 ps, slack 782.2 ps
   rst_n to word_register at slow: 617.8 ps, slack 261.6 ps
   apb_presetn to apb_pready at slow: 588.3 ps, slack 611.7 ps
   FAIL  cfr_lane: 25,886 placed cells, taps and spares out (at most 25,883)
   PASS  cfr_top: 50,826 placed cells, taps and spares out (at most 55,000)

The lane's, release 1.3's and release 1.4's DEFs are the same, byte for
byte, as those of the working build (runs W4 and E3), and the ECO stages'
reports (gates, nets, slacks) are the same files. The record check compared
both levels with ``runs/signoff.csv``: 15 figures of the lane and 16 of
the top, all within 2%. Every own check passed but the lane's cell goal,
which stands open in ``signoff/pending``, so ``make signoff`` ended with the
cell count's failure. The layouts of release 1.2's and 1.3's tops, which R9
rebuilt on the way, are R8's byte for byte.

Before and after
----------------

Release 1.3's figures are R8's. Power at TT at the virus workload, slacks
the sign-off command's in func mode, times from the reset pins with the
sign-off's extraction (``make eco3-reset-times``).

.. list-table::
   :header-rows: 1

   * - figure
     - top 1.3
     - top 1.4
   * - power with the lanes
     - 232.60 mW
     - 232.60 mW
   * - setup at SS (worst path)
     - +26.3 ps
     - +26.3 ps
   * - hold at FF
     - +10.1 ps
     - +10.1 ps
   * - static drop, VDD, at virus power
     - 1.179%
     - 1.179%
   * - ``rst_n`` to ``sym_ready``, SS and FF
     - no path (the register falls at the fourth edge)
     - 581.0 ps and 274.0 ps (bound 1,363 ps inside the slice)
   * - ``rst_n`` to the word register, SS and FF
     - no path
     - 617.8 ps and 293.6 ps (bound 909 ps less setup)
   * - ``apb_presetn`` to ``apb_pready``, SS and FF
     - no path (the register falls at the first edge)
     - 588.3 ps and 333.8 ps (bound 1,200 ps inside the slice)
   * - spare gates in use
     - 39
     - 47
   * - nets rerouted against release 1.2
     - 88
     - 116 (31 against release 1.3)
   * - coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Not run or not checked
----------------------

* ``make views views-check`` ran afterwards on the same checkout in 5
  minutes, and every item of the lane's and the three tops' views passed
  (integration notes, Hand-off views). ``make integration-tables`` then
  wrote ``doc/port_timing.csv`` from release 1.4's views.
* Release 1.2's and 1.3's configurations were not signed off in this run.
* No crosstalk or noise analysis.
* No sustained workload power of release 1.4.
