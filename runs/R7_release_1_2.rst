R7: make signoff for release 1.2
================================

Run R7 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit
cca5447, with ``build/`` a link to an empty cache folder and eight threads in
the environment. It rebuilt the lane and the top from the RTL to GDS, ran
the whole sign-off command with the release bars on ``cfr_lane`` and then
``cfr_top``, and then the project's own checks. It took 51 minutes on 15
cores.

.. code-block:: text

   SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  cfr_top func SS setup   16.21 ps (TNS 0.00)  hold  27.29 ps (TNS 0.00)  skew  15.7 ps
   PASS  cfr_top func FF setup  262.61 ps (TNS 0.00)  hold  10.26 ps (TNS 0.00)  skew  16.3 ps
   PASS  ir/total: 1.25 x (0.435 + 1.184) = 2.024% (at most 3.0%)
   PASS  ir/goal: 2.024% (at most release 1.1's 2.44%)
   FAIL  cfr_lane: 25,886 placed cells, taps and spares out (at most 25,883)
   PASS  cfr_top: 50,826 placed cells, taps and spares out (at most 55,000)
   PASS  scan shift: 37 chains shifted 5660 cycles
   PASS  reset: every control output is known after reset

Both levels pass every sign-off check with the release bars, and the power
goals of the sign-off configurations (lane at most 28.0 mW, top at most
264.5 mW) are met. Of the own checks, all pass but the lane's cell goal,
which stands open in ``signoff/pending`` (run L6 gives the attempts), so
``make signoff`` ended with the cell count's failure. The lane's layout is
the same as run L9's, byte for byte in its DEF, and the top's components
are those of T12.

The hand-off views were then written and checked on the same checkout at
commit c9c5114, which changes only the hand-off scripts (the plain
constraints at FF as well as SS) and documents after cca5447. ``make views
views-check`` rebuilt no layout stage and passed every item of both levels.

Before and after
----------------

Release 1.1's figures are from its release run R6, release 1.2's from R7.
Power is at TT at the virus workload, each SRAM counted with the 4 mW that
the specification adds. Slacks are the sign-off command's, in func mode.

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.1
     - lane 1.2
     - top 1.1
     - top 1.2
   * - power
     - 28.95 mW
     - 23.90 mW
     - 275.45 mW
     - 232.74 mW
   * - internal, switching, leakage
     - 14.13, 6.52, 0.30 mW
     - 9.08, 6.52, 0.30 mW
     - 26.82, 17.00, 0.08 mW
     - 24.84, 16.64, 0.06 mW
   * - clock, sequential, combinational
     - 1.65, 5.36, 7.75 mW
     - 1.79, 5.35, 7.80 mW
     - 5.52, 20.21, 18.16 mW
     - 5.64, 21.87, 14.03 mW
   * - SRAMs (computed and added) or lanes
     - 14.18 mW
     - 8.96 mW
     - 231.56 mW
     - 191.19 mW
   * - top without the lanes
     - 
     - 
     - 43.89 mW
     - 41.54 mW
   * - setup at SS
     - +19.6 ps
     - +26.0 ps
     - +44.9 ps
     - +26.0 ps
   * - hold at SS
     - +38.3 ps
     - +37.9 ps
     - +25.5 ps
     - +27.1 ps
   * - setup at FF
     - +123.9 ps
     - +125.4 ps
     - +304.6 ps
     - +290.0 ps
   * - hold at FF
     - +10.6 ps
     - +13.0 ps
     - +8.7 ps
     - +10.1 ps
   * - drop on VDD, VSS
     - 0.660%, 0.689%
     - 0.417%, 0.435%
     - 1.262%, 0.963%
     - 1.184%, 0.839%
   * - cell area
     - 3,849.9 um2
     - 3,899.5 um2
     - 9,331.5 um2
     - 8,410.0 um2
   * - signal wire length
     - 124,177 um
     - 128,432 um
     - 501,550 um
     - 512,991 um
   * - placed cells (taps and spares out)
     - 25,883
     - 25,886
     - 62,908
     - 50,826

By kind (``scripts/power_breakdown.py`` on the sign-off folders of R6 and
R7), the lane's saving is all in its SRAMs: their computed power fell from
3.09 to 0.48 mW each, the clock pin from 2.96 to 0.35 mW, since the gate
passes the clock only in the 11.7% of cycles with an access. The top's
repair buffers fell from 9.10 to 3.20 mW. Part of that came back in the
registers (8.05 to 9.70 mW) and logic (8.46 to 10.34 mW) that now drive
the long wires themselves, so the top's own logic fell by 2.35 mW.

.. code-block:: text

   cfr_lane (R7)       clock tree cells 0.642  clock wires 1.143  register clock pins 3.493
                       registers, rest 1.859  combinational 6.780  repair 0.909  hold 0.076
                       leakage 0.039  SRAMs computed 0.956  SRAMs added 8.000  sum 23.899
   cfr_top (R7)        clock tree cells 1.722  clock wires 3.917  register clock pins 12.161
                       registers, rest 9.697  combinational 10.336  repair 3.203  hold 0.447
                       leakage 0.059  lanes 191.194  sum 232.736

Cells by kind are in the README. The top's setup margin at sign-off fell by
18.9 ps once the crosstalk buffers were gone, and its worst path is now in
the top (multiplexer to a peak tracker), but flat timing through the
hierarchy, which binds, stayed at 16.2 ps.

Not covered by this run
-----------------------

* The lane's cell goal (3 cells over).
* Crosstalk and noise: sign-off has no such analysis, and release 1.2 has no
  repair buffers against coupling.
* The sustained workload's power was not measured on release 1.2.
* The lane's power rests on one lane copy's activity, counted eight times.
