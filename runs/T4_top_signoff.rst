Run T4: top to GDS and the first whole sign-off
===============================================

Run T4 takes the top from the closed placement of T3 through scan stitching
(four core chains and one APB chain of its own), clock trees, repair at both
corners, global and detailed routing on M1 to M7, fill and the GDS merge with
the lanes, and through the whole sign-off command. It read the lanes' views of
run L4 and the RTL of commit 3497444.

Sign-off report
---------------

.. code-block:: none

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.146 % (at most 1.6), 22 mV at u_lane5 (42.003, 211.262)
           fail drop/VSS: 3.8917 % (at most 1.6), 27.2 mV at u_lane7 (211.971, 211.646)
   FAIL  gatesim      0 of 24 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL cfr_top (not signed off): 23 passed; failed: mutants, gatesim,
     structure, crossings, ir, levels, faults, record

Causes and what followed
------------------------

* structure: the upper half of ``apb_pwdata`` is read by no register, since no
  field lies above bit 15. It is listed under ``[[allow]]`` with that reason.
* crossings: the configuration listed none. The settings and status
  handshakes, the error events and the core's reset state seen from the APB
  side are synchronizers, the held settings and status are qualified by them,
  the resets are reset synchronizers, and the reset bypass and scan input are
  listed with their reasons.
* gatesim: from every random start the lanes' assertions fired at 0 ns,
  before any reset (``SRAM 1 got two requests in one cycle``). The checks now
  wait for a first reset (commit 7811cde).
* A rerun of structure, crossings and gatesim on the same layout with these
  changes passed all three (7 of 7, 8 of 8, 24 of 24).
* levels and faults: the lane's report predated the lane's assertion change,
  and the fault patch no longer applied to the SRAM model. Both need the lane
  and the patch redone.
* ir: not mended. The maps below show the drop at virus power. The top's own
  cells stay at 1.37% (VDD) and 1.41% (VSS); the worst drop sits at the
  lanes' supply nodes in the upper row (lanes 5 and 7, 22 and 27 mV). We
  reran the IR analysis with altered resistances to find where the drop lies.
  With M8 and M9 at a tenth of their resistance VDD falls to 1.53%. With M8
  and M9 2.5 times wider and M7 straps twice as dense it stays at 2.0%, and
  moving the bump rows changes nothing. The load over the lanes is about
  3.4 W/mm2, so meeting 1.6% needs a change of the grid's top layers or of
  the bump plan, which this run did not make. These are the maps before any
  grid change.

.. image:: ir_T4_VDD.png

.. image:: ir_T4_VSS.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - T4
   * - die box, notch
     - 423.870 x 264.919 um, 169.5 x 92.7 um
   * - synthesized cells
     - 44,471
   * - cell area without the lanes
     - 9,297 um2
   * - setup slack at SS, hold slack at FF
     - +27.8 ps, +9.1 ps
   * - virus power, slice
     - 275.7 mW
   * - IR drop at virus power, VDD and VSS
     - 3.15%, 3.89% (limit 1.6%)
   * - IR drop at 1.25 times virus power, lane and top together
     - 5.73% (limit 3%)
   * - wire length
     - 504,570 um

Clock skew between the top's registers and the lanes' registers, with the
lanes' insertion delay counted in, was 68 ps (rise) and 88 ps (fall) at SS
and 44 ps at FF by the clock tree's own report, within 100 ps. The router
left 244 markers at the 82 ``out_*`` pins, whose M5 shapes lie off the track
grid against the notch's obstruction; the sign-off command's own routing
check found none. The merged GDS of T4 holds each kit cell twice, because
the lane's GDS carries its own copies; the merge script now leaves them out,
but T4's GDS predates that.

Flat timing through the hierarchy on T4 (``make flat-timing``, every lane
linked with its own SPEF) gives setup +16.1 ps at SS and hold +5.8 ps at FF,
with the worst skew 23.2 ps, 22.3 ps across a lane boundary.
