Run E1: the release 1.1 ECO on release 1.0's routed top
=======================================================

Release 1.1 holds ``out_data`` at zero in every cycle in which ``out_valid``
is low (interface, Top ports). In release 1.0 the output registers load the
flush of the clipper and comb for up to 27 cycles after a frame and then hold
the last value. The change is an ECO: release 1.0's RTL, testbench and layout
scripts stay as they are, and ``make`` rebuilds release 1.0 from them.

Run E1 is the ECO stage (``make eco-layout eco-final``) on the routed top of
the working build, then ``signoff run signoff/cfr_top_eco1.toml --record``
after a lane sign-off of the same build. It wrote the rows of ``cfr_top-eco1``
into ``runs/signoff.csv``. An earlier sign-off of the same layout had failed
``levels`` only, because that build's lane sign-off was older than its lane
GDS; its power then left the lanes out (43.9 mW), and its recorded rows were
dropped.

The patch
---------

``eco/output_zero/cfr_out.patch`` adds one branch ahead of the rounding and
saturation of each sample: in reset or without a guard sample the register
loads all ones, which reads zero at the pins through the QN output. That is
the same condition under which the ``out_valid`` register loads low, at the
same gated edge. ``eco/output_zero/cfr_tb.patch`` adds a check to the
testbench that ``out_data`` is zero in every cycle with ``out_valid`` low,
and from the fourth edge of a core reset, in every run.

The testbench check on release 1.0's RTL (patched testbench, release 1.0's
``rtl/``) ends every one of the 12 runs with BENCH FAIL. In the four-state
simulator the registers are still unknown when the check starts:

.. code-block:: none

   ERROR cycle 20 (18.584 ns): out_data xxxxxxxxxxxxxxxxxxxx with out_valid 0
   ...
   BENCH FAIL: test workload stopped after 10 errors

From flip-flops started at zero (Verilator), the held values show:

.. code-block:: none

   workload:   ERROR cycle 4118 (3743.666 ns): out_data ed8352088acbc5306830 with out_valid 0
   core_reset: ERROR cycle 1376 (1251.188 ns): out_data 05bfd02440fef8d20467 with out_valid 0 in core reset

Two altered copies of release 1.1's RTL, one zeroing an edge late and one
taking the reset an edge late, each fail ``test=core_reset`` at cycle 1376,
the fourth edge of its reset. On release 1.1's RTL all 12 runs pass.

What the script changed
-----------------------

``flow/top/eco_output_zero.tcl`` reads release 1.0's ``6_final.odb``. It
takes the net at the D input of the ``out_valid`` register (``u_out._0804_``,
high in reset or without a guard sample) and adds:

* 80 ``OR2x2_ASAP7_75t_L``, one at the D input of each output data register
  (old D, zeroing condition);
* 4 ``BUFx4f_ASAP7_75t_L``, each driving the zeroing condition to 20 of them,
  grouped by position.

Each new cell takes the place of a run of abutting fill and decap cells
exactly its width, nearest its register, so no cell moved and no gap needed
new fill. 88 fill and decap cells were removed (84 DECAPx2, 4 FILLER). The
wires of the 81 nets whose pins changed were destroyed, and the incremental
global route and the detailed router routed them and the 84 new nets: 0
violations in 4 s, no antenna violation. No timing repair was needed and no
cell was resized. The finishing steps of the flow then wrote the DEF, SPEF,
netlist and the merged GDS as for release 1.0.

Slack into the changed registers, from the script's extraction:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - release 1.0
     - release 1.1
   * - setup at SS, worst ``out_data`` register D
     - +80.7 ps
     - +53.0 ps
   * - hold at FF, worst ``out_data`` register D
     - +49.8 ps
     - +63.5 ps

Sign-off report
---------------

.. code-block:: none

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cfr_top-eco1: 31 passed; not applicable: antenna, rebuilt, record

   frozen: ports, pins, pin_order, outline, clock_tree, placement 0 changes
   cells_added 84, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 165
   drop/VDD 1.2621 % (at most 1.6), 8.83 mV at clkbuf_leaf_129__2962_ (418.986, 164.97)
   drop/VSS 0.963 % (at most 1.6), 6.74 mV at clkbuf_leaf_61_clk (209.034, 143.64)

The frozen check leaves fill out, so the removed fill counts nowhere. A first
configuration listed ``FILLER_*`` under ``except``, and the check failed it
as a name that matches no change.

The project's own checks on release 1.1's netlist, in the working build:

.. code-block:: none

   PASS  cfr_top func SS setup   16.07 ps (TNS 0.00)  hold  25.86 ps (TNS 0.00)  skew  27.8 ps
   PASS  cfr_top func FF setup  298.71 ps (TNS 0.00)  hold   9.20 ps (TNS 0.00)  skew  15.6 ps
   PASS  scan shift: 37 chains shifted 5660 cycles
   PASS  reset: every control output is known after reset   (out_data now checked, 80 bits)
   PASS  ir/total: 1.25 x (0.689 + 1.262) = 2.439% (at most 3.0%)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R2, R4)
     - release 1.1 (E1)
   * - setup at SS, func
     - +44.9 ps
     - +44.9 ps
   * - setup at FF, func
     - +304.6 ps (R4)
     - +304.4 ps
   * - hold at SS, func
     - +25.5 ps
     - +25.5 ps
   * - hold at FF, func
     - +8.7 ps
     - +8.7 ps
   * - drop VDD / VSS at virus power
     - 1.262% / 0.963%
     - 1.262% / 0.963%
   * - virus power with the lanes
     - 275.5 mW (275.45)
     - 275.5 mW (275.49)
   * - placed cells of the top (taps, fill, decap out)
     - 62,824
     - 62,908
   * - synthesized cells of the top
     - 45,579
     - 45,078 (patched RTL, for the equivalence check only)
   * - flat timing, setup SS / hold FF
     - +16.07 / +9.20 ps
     - +16.07 / +9.20 ps

The worst paths of the top lie elsewhere, so the whole-design figures do not
move. The resynthesized netlist of the patched RTL is smaller by 501 cells;
it is the reference of the equivalence check and is not laid out. Release
1.0's figure at FF setup was not recorded in R2.

Not checked
-----------

The ECO was not run at another thread count, and the release run repeats it
from a clean checkout. The four-edge rule is checked in zero-delay simulation
only, with ``rst_n`` driven away from the clock edge (design review DR-26).
