L6 to L11, T10 to T12: release 1.2 layouts
==========================================

These runs took the plan of run P1 into the layout: the SRAM clock gates in
the lane, the router's crosstalk cures off at both levels, spare cells, and
double spacing on the top's reset nets. Each ran the make flow in the
working build at eight threads, from the stage that its change touched.
Slacks below are the flow's own final reports at SS (setup) and the worse
corner (hold), in ps. Cells are placed cells with taps, fill, decap and
spares left out, as ``make cell-counts`` counts them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
     - cells
     - outcome
   * - T10
     - top of release 1.1's RTL folded, cures off, release 1.1's lane views,
       to global route
     - +21.0
     - +9.7
     - about 51,000
     - cures off kept timing; after global route the repair added 9
       buffers, timing repair 229 and hold repair 1,417, where release 1.1
       had 13,595, 9 and 816
   * - L6
     - lane with the SRAM clock gates and pin buffers
     - +24.3
     - +14.9
     - 25,875
     - hold buffers 489 to 375 or fewer; synthesis 103 cells more than
       release 1.1 (24,308), and the derived outline grew to 80.19 x
       105.84 um
   * - L7
     - L6 with spare cells
     - +19.9
     - +10.2
     - 25,948
     - 24 groups placed, none skipped; the count rose with the placement
   * - L8
     - L7 with a six-cycle setup on ``scan_en`` and ``test_mode`` in the
       flow constraints, as at the top
     - 
     - 
     - 26,035
     - the scan enable's buffer tree is set by slew, not by its setup (165
       buffers before, 165 after), and the clock tree grew from 130 to 180
       buffers with the new placement; taken back
   * - T11
     - top on L7's lane
     - 
     - 
     - 
     - 61 router violations at the upper lanes' pins, because the larger
       lane moved the upper row; extraction stopped
   * - L9
     - L7 with the outline frozen at release 1.0's (79.974 x 105.570 um,
       utilization 54.3%)
     - +23.0
     - +13.1
     - 25,886
     - signed off in W1 except the record of the moved figures
   * - L10
     - L9 with the tree's leaves aimed at 44 ps, the largest register slew of
       release 1.1's tree, where L9 had the libraries' 37.5 ps
     - +14.4
     - +12.2
     - 25,925
     - 110 clock buffers instead of 130, but more rebuffering and hold
       buffers on the new placement and 8.6 ps less setup; taken back
   * - L11
     - L9 with RVT BUFx2 port buffers in place of the SLVT BUFx3 that the
       port buffering picks (a scratch build, not signed off)
     - +13.2
     - +11.9
     - 25,796
     - meets the count, with 9.8 ps less setup in the flow's report; not
       taken into release 1.2, whose release run was due
   * - T12
     - top on L9's lane, spares and reset spacing
     - +16.2
     - +10.3
     - 50,826
     - routed with no violation; 446 slew buffers, 1,535 hold buffers

The SRAM clock gates join the clock tree two levels above the nearest leaf,
with a BUFx12f at each SRAM pin. In L9 the first gate hangs on a net two
levels above a leaf 8.0 um away, the second above a leaf 5.3 um away.

The lane misses its cell goal (at most release 1.1's 25,883) by 3 cells in
L9. Against release 1.1 it has 95 more cells of synthesized logic and 23
more clock buffers (the two SRAM pin buffers among them) and 21 more
rebuffering cells, and 134 fewer hold buffers. The synthesized lane grew
with the gate's RTL although only two clock gates were added, since
synthesis mapped the interpolators and slot shifts differently (``cfr_slot_shift``
of the search path from 2,106 to 2,186 cells). L8 tried to take the scan
enable's tree off the setup repair, which the log of L7 showed as 165
rebuffering cells behind the ``scan_en`` port. The tree stayed, because its
buffers hold the slew of 3,400 scan-enable pins, and the count rose.

The lane's cell goal therefore stands open at L9's 25,886 (run R7). Of
the three layouts aimed at it, L8 and L10 came out above L9, and L11 met it
at a cost in setup margin that was not signed off. Its port buffers are the
first candidate for the next base.

Run W1 was ``make signoff`` on commit 71c9a10 in the working build, on L9
and T12. Every check of both levels passed except the record, whose
figures had moved, and the top's levels check, which reads the lane's
verdict. The own checks passed. From the sign-off reports:

.. code-block:: text

   cfr_lane  power_mw=23.899  setup_slack_ns=0.025994  hold_slack_ns=0.012992  ir_drop_pct=0.435
   cfr_top   power_mw=232.74  setup_slack_ns=0.026017  hold_slack_ns=0.010066  ir_drop_pct=1.184
   flat      func SS setup 16.21 ps, func FF hold 10.26 ps, skew 15.7 / 16.3 ps
   ir/total  1.25 x (0.435 + 1.184) = 2.024% (at most release 1.1's 2.44%)

The lane was then signed off again in full with ``--record`` (SIGNOFF
PASS), and the top with ``--record`` on placement, size, power, slack and
routing, which wrote the new figures to ``runs/signoff.csv`` for the
release run.

What was not checked here: L6 to L8, L10, L11, T10 and T11 were judged by
the flow's reports and not signed off.
