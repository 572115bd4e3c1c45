Run K2: function checks of release 3.0
======================================

The sign-off command's function checks on both levels of release 3.0, on
commit f61e226 (``--only lock, design, bench, coverage, mutants, gatesim``,
``-j 4`` for ``cfr_lane_parity`` and ``-j 6`` for ``cfr_top_parity``), with
the netlists of runs Q1 and Q2. Every bench run passes on the RTL and on
the synthesized and final netlists.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants (all)
     - mutants (control)
     - netlist runs
   * - ``cfr_lane_parity``
     - 15 of 15
     - 99.55%
     - 98.84%
     - 28 of 30
     - 18 of 20
     - 24 of 24
   * - ``cfr_top_parity``
     - 16 of 16
     - 99.82%
     - 99.26%
     - 28 of 30
     - 19 of 20
     - 24 of 24

The survivors are the mutants of release 2.0's draw that no test at the
ports can catch, on the same lines, and the design review argues each:

* lane 17, the transmit interpolator's saturation bound (DR-58);
* lane 21 and 98, the second write-queue entry (DR-57);
* lane 103, the BIST's SRAM write stuck at 1 (DR-59); the project's
  fakeram7_256x34 model also returns the stored word in a write cycle;
* top 2, the write age compare (DR-15), and top 30 and 100, the urgent
  write against a transmit read (DR-16).

No survivor lies in the parity logic. The draw's mutants in the parity
crossings (a request stuck at 1, an acknowledge synchronizer's reset
inverted) were caught, as was the parity check's pass-read flag stuck at
1 (top mutant 99 of this draw), which flags idle words.

The uncovered lines and branches are release 2.0's: the second write-queue
entry (``cfr_lane_buffer.sv`` lines 112 and 113, DR-57), the urgent write
against a transmit read (line 185, DR-16) and one branch of the settings
crossing (``cfr_settings_xfer.sv`` line 123).

The fault check of ``cfr_top_parity`` first passed six of seven faults: the
status-read fault patched ``cfr_top.sv``, which release 3.0 does not build,
so its bench passed. Release 3.0 now has a copy of the fault for
``cfr_top_parity.sv``, which its bench catches (commit 7b3be61).
