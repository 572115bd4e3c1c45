Run L4: lane to GDS and sign-off
================================

Run L4 takes the lane from the RTL of commit 3497444 through synthesis,
floorplan at 54%, placement, clock tree, routing on M1 to M6, fill and GDS,
and through the whole sign-off command. Run L3 before it, on the same flow
with the SRAMs stacked flush, failed sign-off on a single router marker.

Cause and fix
-------------

L3's only layout failure was one M4 spacing marker at (69.456, 50.664) um.
With the two SRAMs touching, the upper one's ``rd_out[0]`` pin sits 48 nm from
the lower one's blockage, and no wire to that pin can clear it. The SRAMs now
stand one grid step (2.16 um) apart. The same run also named the power
workload by its plusargs (``+test=virus``), which L3's configuration had not.

.. list-table::
   :header-rows: 1

   * - figure
     - L3
     - L4
   * - router markers at sign-off
     - 1
     - 0
   * - setup slack at SS (ps)
     - +22.9
     - +19.6
   * - hold slack, worst corner FF (ps)
     - +11.0
     - +10.6
   * - power, IR
     - not run (workload name)
     - 28.9 mW, 0.69%

Sign-off report
---------------

.. code-block:: none

   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cfr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

All 28 checks that apply passed. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 79.974 x 105.570 um (8,443 um2)
   * - utilization at the floorplan, after routing
     - 54.0%, 59.9%
   * - synthesized cells, placed cells
     - 24,205, 25,883
   * - setup slack, SS
     - +19.6 ps
   * - hold slack, FF
     - +10.6 ps
   * - clock latency, skew, clock pin slew at TT
     - 186 ps, 22.6 ps, 54.1 ps (limit 60)
   * - virus power (SRAMs at 4 mW each)
     - 28.9 mW
   * - static IR drop at virus power
     - 0.69% (4.83 mV), limit 0.8%
   * - DRC markers judged, router markers
     - 0, 0
   * - RTL lines and branches covered
     - 99.0%, 98.1%
   * - mutants caught, all and control
     - 93.3%, 90.0%

Notes and what was not checked
------------------------------

* The SRAMs have a typical timing view only and are derated 10%, so every
  path through them, and the power and IR figures, are estimates.
* The DRC deck ran on 36 of the die's 88 windows. 13,623 markers in the ten
  rules that stock blocks also break are not judged by the command.
* The IR figure feeds the lane over its own M6 pins, as a hardened block. The
  drop from the bumps down to those pins belongs to the top's share.
* Five mutants survived within the bar (in the transmit interpolator's
  saturation, the write queue and the BIST engine). They are listed as
  weaknesses in the README until better tests catch them.
* Hold at FF is +10.6 ps. Flat timing through the top may read a lane's hold
  a few picoseconds worse, and has not been run.
