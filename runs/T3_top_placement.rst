Runs T1 to T3: top placement
============================

The top was placed three times on the designed floorplan, each time at SS
with scan flops, clock gates, 5% OCV and 27 ps uncertainty, and ideal clocks.
T1 used a stand-in abstract of the lane from the plan's size, T2 and T3 the
routed lane's own views.

T1: spine height
----------------

With the plan's 25 um spine the hub's fence needed 107% of its rows and
placement failed. We sized the spine by the global-route overflow after
placement:

.. list-table::
   :header-rows: 1

   * - spine
     - overflow at global route
   * - 25 um
     - placement fails
   * - 36 um
     - 66,000 tracks short on M2, M4, M6 (4.9% of the die over capacity)
   * - 50 um
     - 2,257 tracks short (0.5%)

The top's logic came out at 43,348 cells, 2.4 times its estimate, and the
horizontal wiring of the spine has only M2, M4 and M6. A 50 um spine in a
1.6:1 die needs wider lanes, so the lane's core aspect went from 0.68 to
0.75 (run L3) and the die became 423.87 x 264.92 um. T1's timing, -247 ps,
rested on the stand-in lane and is not a result.

T2: pipelined RTL, real lanes
-----------------------------

Cycle 1 of the search loop missed by 247 ps in T1, because the lanes' search
samples crossed 150 to 300 um of spine into a turn and a pair sum. The spare
broadcast stage became a hub input register (commit 6793cec), and the peak,
transmit sum and clipper each took one more stage. T2 then read:

.. code-block:: none

   scan_out[16] (output)                 782.1 1017.2 -235.1 (VIOLATED)
   out_data[24] (output)                 562.1  649.6  -87.5 (VIOLATED)
   u_lane4/wr_data[12] (cfr_lane)        719.2  804.5  -85.2 (VIOLATED)
   u_txsum.half[110]$_DFF_P_/D           841.3  904.0  -62.7 (VIOLATED)

T3: constraints, fences and repair
----------------------------------

* Scan ports carry data only in shift. The func and flow constraints now drop
  the setup check from ``scan_in`` and to ``scan_out`` and keep hold. A check in
  the placement report proves that ``scan_in`` reaches only SI pins whose SE is
  held low and that no cell reads ``scan_out``.
* The ``out_*`` registers, found by tracing back from the ports, are fenced
  under the notch-edge pins.
* The lanes' write-bus registers are fenced in the middle of the spine. No
  register stage was added, so the frame sequencer's margin is unchanged.
* A setup repair runs after global placement. Synthesis counts the buffer
  trees of wide fan-outs as free, and the ripple adders that it trimmed to
  zero slack lost about 100 ps without them.
* A 5% derate in synthesis and a further round of RTL pipelining (1,900
  registers) were tried and dropped: both were worse or no better once the
  repair ran.

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - setup WNS at SS
     - -235.1 ps
     - +19.8 ps
   * - setup TNS
     - -7,669 ps
     - 0
   * - failing endpoints
     - 306
     - 0
   * - overflow at global route
     - 2,221 tracks
     - 109 tracks (M2 31, M4 65, M6 13)
   * - hold at placement
     - not read
     - +32.3 ps
   * - synthesized cells, placed cells
     - 44,481, not kept
     - 44,479, 52,065

T3 was run twice with the same result. The top's own scan chains were not
stitched in T3, and no equivalence check covers the top's placed netlist, so
the repair's rebuilt cones rest on the sign-off command's later checks.
