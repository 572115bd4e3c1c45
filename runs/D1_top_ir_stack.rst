Run D1: where the top's drop lay in run T4
==========================================

Run D1 reads the drop analysis of the whole sign-off run T4 (virus power,
bumps as feed points) and finds where in the supply stack the drop of the
worst lanes arises. The analysis writes every resistor of a net with its
current (``ir/VDD.current.csv``, ``ir/VSS.current.csv``) and only one voltage
per instance terminal. ``scripts/ir_stack.py`` rebuilds every node voltage
from the feed points: each node takes the highest voltage that a path from
a feed can give it with each segment dropping I*R, which in a network of
feeds and loads is the solved voltage. Resistances come from the DEF's
supply wires and via arrays with the analysis's sheet and cut values (M6
0.38, M7 to M9 0.401 ohm a square, V6 and V7 8.2, V8 6.3 ohm a cut). The
rebuilt voltages match the analysis's own figures within 0.5%:

.. code-block:: none

   check M6 (42.0030, 211.2620): reported 22.02 mV, rebuilt 22.02 mV, ok
   check M6 (126.9630, 53.6570): reported 13.71 mV, rebuilt 13.77 mV, ok
   check M6 (211.9710, 211.6460): reported 27.24 mV, rebuilt 27.23 mV, ok

How a lane is loaded
--------------------

The analysis gives a hardened block one node per supply pin shape, at the
middle of the shape, and hangs the block's current evenly on those nodes.
The lane has 19 VDD and 19 VSS pins, each an M6 strip of 75.65 x 0.288 um,
so each middle node draws about 2.2 mA of the lane's 41.3 mA. The lane's own
sign-off counts the drop inside the lane from these pins, so at the top the
current is concentrated at 38 points rather than spread along the strips.
This is coarser than the real lane, where each V6 landing feeds its own
share of the strip, but it errs on the safe side, so we designed for it and
did not list it against the analysis.

Drop by level under four lanes
------------------------------

Each column is the worst node of a lane, traced back to its feed along the
path that the current takes. The drop of each level is its share of the
path, and "peak" the largest current on the path in that level. The vias
row gives the total current through the lane's V6 landings.

.. list-table::
   :header-rows: 1

   * - level
     - lane 5, VDD (upper)
     - lane 1, VDD (lower)
     - lane 7, VSS (upper)
     - lane 2, VSS (lower)
   * - M9 from the feed
     - 0.02 mV
     - 0.00 mV
     - 1.25 mV (peak 0.53 mA)
     - 4.22 mV (peak 0.77 mA)
   * - V8
     - 0.00 mV
     - 0.54 mV
     - 0.11 mV
     - 0.07 mV
   * - M8
     - 0.42 mV
     - 0.29 mV
     - 0.00 mV
     - 0.18 mV
   * - V7
     - 0.17 mV
     - 0.04 mV
     - 0.00 mV
     - 0.00 mV
   * - M7
     - 4.00 mV (peak 0.47 mA)
     - 0.46 mV
     - 14.80 mV (peak 0.43 mA)
     - 1.73 mV (peak 1.11 mA)
   * - V6
     - 0.06 mV
     - 0.02 mV
     - 0.11 mV
     - 0.29 mV
   * - M6 pin to its middle
     - 17.36 mV (1.46 mA)
     - 12.68 mV (1.43 mA)
     - 10.96 mV (0.61 mA)
     - 8.98 mV (1.18 mA)
   * - worst node
     - 22.03 mV (3.15%)
     - 14.04 mV (2.01%)
     - 27.23 mV (3.89%)
     - 15.48 mV (2.21%)
   * - current through the lane's V6
     - 41.3 mA
     - 41.7 mA
     -
     -

Causes
------

* The lane pin strips. The M7 straps stood on a 10.8 um pitch with no
  relation to the lanes, so the nearest V6 to a pin's middle was up to
  7.5 um away. There the 0.288 um strip has 1.32 ohm a micron and carries
  the middle node's whole current. This is 9 to 17 mV in every lane, the
  lower ones included, which is why those sat near 14 to 16 mV with bumps
  right above them. No via was missing or single-cut: every crossing had a
  full 4 x 7 V6 array (28 cuts, 0.29 ohm), except partial arrays at the
  strips' ends.
* The mesh over the upper row. Lane 7's VSS had no bump within 60 um. Its
  M8 and M9 (1.6 um straps at 10.8 um, 15% of each layer for each net) did
  not spread the current, so it ran 70 um down an M7 strap from the row of
  bumps below. This is the 14.8 mV of M7. Lane 5's VDD shows the same at a
  smaller scale (4 mV).
* The bump array ended 42.7 um short of the north edge and 42.5 um short of
  the notch's west edge, so both effects met in the upper row.

This explains why M8 and M9 at a tenth of their resistance still left
1.53% in T4: the strips were most of the drop.

What was changed
----------------

The plan's Floorplan section gives the new grid and bump array. In short:
the M7 pitch became an eighth of the lane pitch with a VSS and a VDD strap
astride every lane's pin middle, M8 and M9 became 2 um straps at 6 um, and
the bump array is anchored at the north edge and the notch's west edge.
The floorplan check now requires a V6 within 0.6 um of every lane pin's
middle. On T4 it fails all 304 pins, on the new layouts it passes. Run
record T5_top_grid.rst has the figures after the change.
