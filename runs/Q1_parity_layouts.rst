Runs Q1 and Q2: first layouts of release 3.0
============================================

Q1 took release 3.0 through the layout flow for the first time, on commit
edb86b5 with 8 threads (``make PARITY=1 lane-views``, then ``make PARITY=1
top-final``). The parity lane's outline was derived by release 2.0's rule
from its first synthesis: 3,494 um2 of cells and 750 um2 of SRAMs at 54% of
a 76.572 x 102.600 um core, which gives the top a 49.95 um spine.

Lane
----

The lane met timing at its first layout, with no router marker. The
sign-off command's checks that need no bench (``--only size, equiv, rtl,
structure, crossings, placement, grid, routing, slack, clocks, electrical,
sdc, constrained, exceptions``) passed on it.

.. code-block:: none

   PASS  slack        33 of 33 items passed
   figures: synth_cells=25073 die_area_um2=8649 core_area_um2=7856.3
            setup_slack_ns=0.020838 hold_slack_ns=0.010848

Top
---

The top met timing (+21.8 ps setup in the flow's final report) but the
router left 183 markers:

.. code-block:: none

   182 violation type: Lef58EolKeepOut   net VSS, M2, x = 216.216 um, every VSS rail of the spine
     1 violation type: Metal Spacing     net VDD, M6, beside u_lane3 at (340.572, 108.753)

* The write-bus slot sits in the middle of the spine, and its fence ends
  the spine's rows at its edges. In the wider die its east edge fell at
  216.23 um, 10 nm from the M5 VSS strap at 216.24 um, whose vias to the M2
  rails stood against each rail's end. In release 2.0 both edges lie over
  0.9 um from a strap.
* An M6 pair crosses the lower lane row's north edge in the wider die. The
  grid generator cut it at each lane, but left its end in the channel east
  of u_lane3 64 nm from the lane's M6 obstruction, below the layer's 72 nm.

Q2 (commit 04822bb) moves the slot west a site at a time until both edges
keep 0.3 um from every M5 strap (0.324 um in release 3.0, none in release
2.0), and moves any M5 or M6 supply end in a channel back to the layer's
spacing from a lane (one shape in release 3.0, none in release 2.0).
Release 2.0's top floorplan, written as DEF, stays byte-identical to
R12's.

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - setup (flow, SS)
     - setup and hold (sign-off)
   * - Q1
     - 183
     - +21.8 ps
     - not run
   * - Q2
     - 0
     - +27.6 ps
     - +33.9 ps SS, +9.2 ps FF

The sign-off checks on Q2's top that need no bench or SRAM model passed
(placement, size, structure, equiv, grid, crossings, electrical, slack,
routing, constrained, clocks, exceptions, sdc). The drop, power, DRC, LVS
and bench checks were not run in Q1 or Q2, since the bench's model of
fakeram7_256x34 did not exist yet.
