M1: release 1.4's RTL at 833.33 ps
==================================

Before any change for the 1.2 GHz grade we laid out the folded RTL of
release 1.4 (commit 9cc391f) at a ``clk`` period of 833.33 ps, both levels,
in a scratch copy of the working tree, at eight threads. Everything else
was release 1.4's flow: scan flops, clock gates, 5% OCV, 27 ps setup and
8 ps hold uncertainty, the locked port budgets and the lane's quarter
period (208 ps in, 625 ps out). One line of the synthesis script was changed
in the copy only: its SLVT bar stops synthesis, and it stopped the lane (see
below), so the copy printed the share and went on.

Both levels ran to the final report, and then we ran flat timing through the
hierarchy, the cell counts and the lane's sign-off timing and power
(``signoff run --only slack,electrical,clocks,power``). The tables by unit
come from ``scripts/path_classes.tcl`` on the placed databases (ideal clocks,
placement wires) and on the globally routed ones (built tree, global-route
wires), every end within 30 ps (placement) or 60 ps (global route) of
failing, at SS for setup and FF for hold.

What failed
-----------

Synthesis of the lane came out with 29.2% SLVT, over the 28% bar::

   RVT 11715 LVT 6269 SLVT 7423 of 25407 cells, SLVT 29.2%

and the lane's placed count was 4 over its goal::

   FAIL  cfr_lane: 27,184 placed cells, taps and spares out (at most 27,180)
   PASS  cfr_top: 51,829 placed cells, taps and spares out (at most 53,370)

Timing met at every stage after the first repair. Before the repair that
follows the clock tree, the flow's own report read -35.5 ps (TNS -758.8 ps)
in the lane, on the output ports and the transmit interpolator's group sums,
and -14.1 ps (TNS -155.6 ps) at the top. At placement (flow report) the lane
had one failing end, ``srch_data[44]`` at -16.4 ps, and the unit table one
transmit interpolator end at -0.5 ps. The top had none.

Setup by unit after global route, SS (lane):

.. list-table::
   :header-rows: 1

   * - class
     - ends within 60 ps
     - worst (ps)
     - worst path
   * - transmit interpolator
     - 195
     - +9.2
     - ``window`` to a group sum: 15 cells, 651 ps in cells, 9 ps in wires,
       fan-out up to 9, RVT/LVT/SLVT 2/11/2
   * - output ports ``tx_data``
     - 96
     - +10.4
     - register, inverter, port buffer (44 ps)
   * - search interpolator
     - 77
     - +16.0
     - 19 cells, 641 ps in cells, 12 ps in wires, fan-out up to 14,
       RVT/LVT/SLVT 2/10/7
   * - transmit slot shift
     - 41
     - +16.4
     - from the interpolator's output: 19 cells, 624 ps, RVT/LVT/SLVT 0/11/8
   * - search slot shift
     - 16
     - +19.2
     - 17 cells, 632 ps, RVT/LVT/SLVT 0/13/4
   * - SRAM reads, sequencer, BIST
     - none
     - over +60
     -

Setup by unit after global route, SS (top, lanes as their views):

.. list-table::
   :header-rows: 1

   * - class
     - ends within 60 ps
     - worst (ps)
     - worst path and place (um)
   * - peak trackers
     - 189
     - +20.5
     - ``square`` to ``larger``: 22 cells, 704 ps, fan-out up to 18,
       RVT/LVT/SLVT 3/7/12, in the hub at (249, 130) to (249, 150)
   * - output ``out_data``
     - 4
     - +22.6
     - 4 cells, 304 ps in cells and 57 ps of wire to the notch edge
   * - guard comb
     - 77
     - +24.1
     - 17 cells, 621 ps, RVT/LVT/SLVT 6/7/4, east hub (335, 151)
   * - clipper
     - 116
     - +24.2
     - 21 cells, 665 ps, fan-out up to 14, 15 of them SLVT, east hub
       beside the notch (389, 120)
   * - multiplexer adder trees
     - 53
     - +30.5
     - 18 cells, 593 ps, (187, 140) to (241, 140)
   * - output stage
     - 21
     - +31.7
     - from the guard's projection, 19 cells, 655 ps
   * - lanes' ``tx_data`` over the spine into the transmit sum
     - 7
     - +36.8
     - 15 cells, 590 ps in cells, 11 ps in wires, from lane 1's pin at
       (87, 2) to (137, 155)
   * - transmit sum
     - 4
     - +39.9
     - 16 cells, 515 ps, 22 ps of wire across the hub
   * - frame sequencer
     - 4
     - +46.6
     - 15 cells, 611 ps
   * - lanes' ``srch_data`` into the multiplexer, choice back to the lanes
       (``rot_*``), APB, resets
     - none
     - over +60
     -

Every worst path is cell delay: wires are 1 to 4% of it, and no path is
driven by a high fan-out net beyond 31 loads. The paths are carry chains of
full adders (12 to 15 ``FAx1`` in a row on the lane's group sums and the
transmit sum). Hold at FF after global route was +15.4 ps at the lane
(sequencer scan links) and +10.1 ps at the top (peak trackers' scan links).

Sign-off and flat timing
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run R9)
     - M1 at 833.33 ps
   * - lane setup, SS (sign-off)
     - +26.0 ps
     - +23.0 ps
   * - lane hold, FF (sign-off)
     - +13.0 ps
     - +11.7 ps
   * - top setup, SS (flow's final report)
     - +26.3 ps (sign-off)
     - +26.0 ps
   * - flat setup SS, hold FF
     - +16.21, +10.26 ps
     - +19.96, +8.88 ps
   * - skew through the hierarchy, SS and FF
     - 15.7, 16.3 ps
     - 28.2, 11.3 ps
   * - lane virus power (sign-off)
     - 23.9 mW
     - 25.46 mW
   * - SLVT at synthesis, lane and top
     - 14.8%, 8.2%
     - 29.2%, 9.7%
   * - placed cells, lane and top
     - 25,886, 50,826
     - 27,184, 51,829

Synthesis meets the shorter period by taking faster cells: the lane's
synthesized cells rose from 24,308 to 25,407 and its SLVT share doubled,
which is where both misses come from. The top's logic is shallower against
its period (its worst class keeps 20 ps) and grew 2%.

Plan
----

Each change below follows from a figure above.

* Synthesis prices the leakiest threshold at 8% instead of 4% of a cell's
  size (cause: 29.2% SLVT). Projected: the lane's SLVT share at synthesis
  about 21%, fewer and smaller cells, and less leakage, for a few ps of
  setup on the interpolators, which keep 9 ps or more. A trial synthesis
  gave 20.7% and 25,379 cells, and its layout estimate put the worst
  interpolator path 4.5 ps short, against 7.6 ps short for M1's own
  synthesis, which then met after layout.
* The branches from ``rst_n`` and ``apb_presetn`` to the ready gates take
  double spacing like the synchronizers' nets (an open finding of release
  1.4, not a timing cause). No timing effect is expected; the branches have
  over 370 ps of slack.

Directions that the figures drop:

* Pipeline stages in the interpolators, the adder trees or the search loop:
  every class meets with 9 ps or more after global route, the search loop
  stays at 11 cycles and the frame at 320. A stage in each interpolator's
  group sums would add about 1,300 flops a lane, which the lane's cell goal
  (27,180) cannot hold. The RTL stays release 1.4's, so no design review
  rows are needed for it.
* Registering the lane boundary on the top's side, or planning the bus
  layers and repeaters anew: the lanes' buses keep 36.8 ps (transmit) and
  over 60 ps (search) after global route, with 11 ps of wire.
* SLVT by hand on critical paths, hub placement and lane pins: the worst
  paths are already 40 to 70% SLVT where they bind, and wires are a few
  percent of them.
* Useful skew: no class needs it.

Not checked in M1: the top's sign-off (only the lane's timing and power
ran), its power and drop, and hold at SS.

What followed
-------------

The threshold price did what was projected at synthesis (20.7% SLVT) but
not after layout: in W1 and W2 the repair took the lane to 30.5% SLVT, where
M1's synthesis at the default price had left it at 18.7%, and the lane's
utilization at the floorplan stayed at 55.5%, over the 54% at which its
outline was frozen (M1 already had 55.4%, which the first plan missed). The
price went back to its default, and the lane's synthesis now aims at 1.09
times the period, about the clock at which the outline was frozen, leaving
the last 9% to the layout's repair. Three scratch lanes at aims of 1.03, 1.06
and 1.09 gave 54.9%, 54.8% and 54.4% utilization and 26.7%, 27.9% and
25.1% SLVT after repair (counts by the DEF's cell names), each with the
flow's final setup between +14.4 and +15.4 ps; W3 took 1.09. With it the
lane has 26,503 placed cells and the top 51,918, and flat timing gives
+16.31 ps setup at SS and +9.00 ps hold at FF (run W3).
