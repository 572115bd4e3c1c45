Runs G1 and T5 to T9: the top's grid and bumps after run D1
============================================================

Run D1 found the drop of T4 in two places: the lane pin strips between their
middles and the nearest V6, and the M7 straps under the upper row, far from
any bump. The grid and the bump array were changed for both causes (the
plan's Floorplan section has the new sizes), first on the T4 layout and then
through the whole layout flow.

Grid ideas on the T4 layout (G1, G1b)
-------------------------------------

Each idea was judged with the sign-off command's drop analysis alone
(``--only ir``) on a copy of T4 whose supply wires were generated again from
the changed grid script. The signal wiring was left as routed, so these
figures rest on T4's parasitics.

* G1b: M7 pairs astride every lane pin's middle and M8/M9 as 2 um straps at
  6 um, with T4's bump array. The worst points stay at lanes 5 and 7, at a
  third of their T4 drop.
* G1: the same grid with the bump array anchored at the north edge and at
  the notch's west edge. The lanes drop below the top's own cells, whose
  worst point is a clock buffer at the hub's north-east corner, under the
  notch's east end, where the alternation leaves VDD 85 um from a VDD bump.

Routed layouts (T5 to T8)
-------------------------

* T5: the grid and bumps of G1, through routing. The router left 175
  markers: 164 at the ``out_*`` pins, which now sat on M5 tracks but ended
  against the notch blockage closer than the end-of-line spacing, and 11 at
  south pins on M7 next to the new VSS straps.
* T6: the notch blockage steps back 0.1 um on the pins' layer, and south
  pins on M7 keep 0.3 um from the M7 pairs. No marker is left.
* T7: clock leaf buffers get two sites of padding on each side, and the
  guard comb, clipper and transmit sum cells one site. The top's worst VDD
  point did not move (0.909 to 0.915%) and VSS rose from 0.650 to 0.737%
  with the different placement: the top's drop follows the distance to
  the bumps, not the local density. The padding was kept, since it costs
  nothing in timing (setup +38.5 ps against +30.6 ps in T6).
* T8: the generator had started the vertical M9 straps 9 nm below the die;
  a hook now clips every supply wire to the die (141 shapes).
* T9: the grid's M9 pins are clipped too (142 shapes), which the views
  check had found in the LEF and GDS. A review of the plan then showed that
  50 um pads at a 50 um pitch touch their neighbours of the other net and
  feed 88% of the L. Each bump now owns a 50 um cell and lands with a 25 um
  pad in its middle, and only the straps under that pad are fed. The layout
  is T8's. T9 is the release layout.

.. list-table:: Drop at virus power (sign-off ir check), % of 0.7 V
   :header-rows: 1

   * - run
     - VDD worst
     - VSS worst
     - worst lane node
     - top cells alone
     - 1.25 x (lane + top)
   * - T4
     - 3.146 (lane 5)
     - 3.892 (lane 7)
     - 3.892
     - 1.37 / 1.41
     - 5.73
   * - G1b
     - 1.160 (lane 5)
     - 1.352 (lane 7)
     - 1.352
     -
     -
   * - G1
     - 0.953
     - 0.701
     -
     - 0.953 / 0.701
     -
   * - T5
     - 0.892
     - 0.686
     -
     - 0.892 / 0.686
     -
   * - T6
     - 0.909
     - 0.650
     -
     - 0.909 / 0.650
     -
   * - T7
     - 0.915
     - 0.737
     - 0.64 (lane 4, VDD)
     - 0.915 / 0.737
     - 2.005
   * - T9, 25 um landings
     - 1.262
     - 0.963
     - 1.07 (lane 3, VDD)
     - 1.262 / 0.963
     - 2.439

The last column is the project's target check with the lane's 0.689% of run
L5. Up to T7 each bump fed the straps under a 50 um pad, from T9 under a
25 um pad, which costs 0.35 points on VDD, mostly at the hub's north-east
corner, the farthest point from a VDD bump. The maps of T9 are drawn at the
same 28 mV full scale as those of T4:

.. image:: ir_T4_VDD.png

.. image:: ir_T9_VDD.png

.. image:: ir_T4_VSS.png

.. image:: ir_T9_VSS.png

The same breakdown as in D1, on T7 (50 um landings), for the four lanes of
D1:

.. list-table:: Worst node of a lane, mV (T4 in brackets)
   :header-rows: 1

   * - lane
     - total
     - M6 pin
     - M7
     - M8, M9 and vias
   * - 5, VDD
     - 3.51 (22.03)
     - 2.74 (17.36)
     - 0.71 (4.00)
     - 0.06 (0.67)
   * - 1, VDD
     - 3.86 (14.04)
     - 3.80 (12.68)
     - 0.03 (0.46)
     - 0.03 (0.89)
   * - 7, VSS
     - 3.51 (27.23)
     - 1.99 (10.96)
     - 1.51 (14.80)
     - 0.00 (1.47)
   * - 2, VSS
     - 3.92 (15.48)
     - 3.62 (8.98)
     - 0.29 (1.73)
     - 0.00 (4.76)

What remains at a lane is the pin strip from its middle to the V6 0.37 um
away and the M7 strap that collects the lane's 41 mA, which the analysis
routes through one pair. The top's own worst point is now the hub's
north-east corner.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - run
     - setup (flow, SS)
     - hold (flow)
     - router markers
   * - T5
     - +30.7 ps
     - +10.4 ps
     - 175
   * - T6
     - +30.6 ps
     - +9.1 ps
     - 0
   * - T7
     - +38.5 ps
     - +9.2 ps
     - 0
   * - T8, T9
     - +38.5 ps
     - +9.2 ps
     - 0

The sign-off command's timing on T7 (``--only`` timing, power and ir) gave
setup +44.9 ps at SS, hold +8.7 ps, and 275.45 mW at virus power. The whole
sign-off of T9 is the release run R2.

Not checked here
----------------

The grid ideas were not taken through DRC one by one. DRC of the new grid
was first run on T7 (``--only drc,lvs,routing,grid,placement,macros``, all
passed, 34 minutes). The 50 um-pad figures of G1 to T7 rest on a feed that
the review found too generous; only T9's figures use the 25 um landings.
