P3: sustained workload power of release 2.0
===========================================

Run P3 is the power check alone, with ``-D workload=workload`` (the bench's
``+test=workload +period_ns=0.83333``), on run R10's final layouts of the lane
and the top, read from R10's build in a checkout of 3bc6799 with the top's
workload made a variable as ``make workload-power`` now has it. The top
counts each lane with the lane's own sign-off power (R10's virus figure,
25.49 mW), so the slice on the workload is the top's logic plus eight lanes
on the workload. Power is at TT, with activity from a run without cell
delays, and the SRAMs count 4 mW each on top of their Liberty view.

.. code-block:: text

   cfr_lane  PASS  power  24.55 mW on the run +test=workload +period_ns=0.83333, mode func, corner TT
   cfr_top   PASS  power  241.4 mW on the run +test=workload +period_ns=0.83333, mode func, corner TT
             (macro_power_mw 203.89: the eight lanes at 25.49 mW each)

.. list-table::
   :header-rows: 1

   * - part
     - sustained workload (P3)
     - virus (R10)
     - workload, release 1.3 (P2)
   * - lane, each
     - 24.55 mW
     - 25.49 mW
     - 23.06 mW
   * - top without the lanes
     - 37.51 mW
     - 45.1 mW
     - 34.51 mW
   * - slice
     - 233.9 mW
     - 249.0 mW
     - 219.0 mW

The workload sends 64-QAM frames at the default clip level, with the input at
85% of its rate after two frames, which keeps the output busy. Against
release 1.3's workload, power rose by 6.8% at 9.1% more clock. The lane's
SRAMs and buffer work on every frame in either test, so the lane differs
little between the two, and most of the virus's excess is in the top's
clipper and comb. The lane's run drew 9.0 mW in its SRAMs (with the added
8 mW), 1.8 mW in its clock tree and 0.31 mW of leakage.
