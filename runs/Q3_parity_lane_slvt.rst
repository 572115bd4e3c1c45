Run Q3: release 3.0's lane over the SLVT ceiling
================================================

The target check on release 3.0's layouts (Q2's flow, commit 7b3be61, lane
rebuilt with 4 threads) failed one item:

.. code-block:: none

   FAIL  slvt/lane: 8741 SLVT of 27141 cells, 32.2% (at most 28%), fill and taps left out
   PASS  slvt/top: 7374 SLVT of 53294 cells, 13.8% (at most 28%), fill and taps left out

Counted stage by stage (fill and taps left out), every SLVT cell that the
parity lane gained came from the repair after the clock tree:

.. list-table::
   :header-rows: 1

   * - lane
     - synthesis
     - placement
     - after the tree
     - final
   * - release 2.0 (R12)
     - 18.9%
     - 22.6%
     - 24.5%
     - 24.5%
   * - release 3.0 before Q3
     - 14.1%
     - 16.6%
     - 32.8%
     - 32.2%
   * - release 3.0 (Q3)
     - 14.1%
     - 16.6%
     - 18.6%
     - 18.5%

Before repair the two lanes miss by about the same (release 2.0 -44.5 ps,
TNS -959 ps; release 3.0 -58.1 ps, TNS -1,172 ps, in the same transmit
interpolator paths). The repair sizes every cell for slack and area before
detailed routing, and in release 3.0 it made 16,900 threshold swaps, most of them
LVT to SLVT on paths that already met. Release 2.0's synthesis had left
more SLVT in place, so its repair swapped far fewer cells.

Two trials, each through routing:

* Giving slack back after the repair (power recovery with 15 ps kept)
  changed no cell, since the swaps had been made for slack, not held by
  it.
* Leaving threshold swaps out of the repair after the tree closed timing
  by sizing and buffering alone, at 15.1% SLVT, +17.0 ps setup and
  +10.0 ps hold in the flow's final report (6 threads).

Q3 (commit 054f57d) takes the second for release 3.0 only, as a product
setting, through the flow's ``SKIP_VT_SWAP``, which also covers the repair
after global routing. Release 2.0's repair is unchanged, so its lane keeps R12's layout.
Q3's lane, 8 threads: SLVT 18.5%, setup +22.3 ps and hold +13.2 ps in the
flow's final report, no router marker.
