Campion-CFR integration notes
=============================

A slice is one hardened block, ``cfr_top``, with eight copies of the hardened
lane ``cfr_lane`` inside it. The chip carries 64 slices, 32 for each
polarization, and the transmit DSP deals frames to them round-robin. The
symbol source feeds each slice from the west, and the slice combiner sits in
the slice's notch and takes its output there. These notes give what the chip
needs from a slice and what a slice needs from the chip. Figures name the run
that made them.

Outline and pins
----------------

The outline is a 1.6:1 rectangle less a northeast notch of 40% of its width
by 35% of its height (run T4: 423.870 x 264.919 um, notch 169.548 x 92.700 um
from x = 254.322 um and y = 172.219 um). The slice routes signals on M1 to M7
and uses M8 and M9 for its supply mesh, so no layer over the slice is free for
the chip's wiring. The notch is empty on every layer in the LEF and in the
GDS, and the combiner may use all layers there.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place on T4 (um)
   * - ``sym_valid``, ``sym_first``, ``sym_data``, ``sym_ready``
     - west
     - M4
     - y 122.7 to 142.2, the middle 20 um of the spine
   * - ``out_valid``, ``out_first``, ``out_data``
     - notch's south edge, inside the outline
     - M5
     - x 255.5 to 287.1, pins 0.6 um long ending at y 172.219
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M7
     - x 208.4 to 212.4, at the middle of the die
   * - ``apb_*``, ``scan_in`` and ``scan_out`` 32 to 36
     - south
     - M7
     - x 275.2 to 333.6, under lane 3
   * - ``scan_in`` and ``scan_out`` ``4l`` to ``4l+3``
     - south
     - M7
     - under lane ``l``'s column, the lower lane in the west half and the
       upper lane in the east half (x 6.9 to 356.2)

The ``out_*`` pins end on the notch's edge, so the combiner reaches them from
the north. While routing the slice, its own blockage in the notch stood
0.1 um back from that edge on M5 and on the edge on every other layer. The
combiner should keep its other M5 shapes at least that far from the pin ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 909.09 ps (1.1 GHz)
     - 10 ns
   * - ``apb_pclk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

The slice's clock tree has the insertion delay given in its Liberty views
(below), so the chip's tree takes the slice's ``clk`` and ``apb_pclk`` pins as
sinks with that delay, as the slice does with its lanes.

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the slice. Each may be asserted alone. What
each does alone, and why the lengths below suffice, is in the Campion-CFR
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
   * - ``rst_n``
     - 40 ``clk`` cycles
     - empties the frame buffer and every pipeline, the APB settings survive
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - returns the APB registers to their defaults, the output runs on

Port timing
-----------

The slice's budgets leave the chip a share of each path outside the slice.
They count from the mean clock arrival at the slice's registers. An input may
arrive up to its budget after that arrival, and an output must be taken no
sooner than its budget before the next one. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``sym_*``, each way
     - 455 ps
     - 4 ns
   * - ``out_*``
     - 320 ps
     - 4 ns
   * - ``apb_*``, each way
     - 1.8 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - 100 ps, hold only
     - 4 ns
   * - ``rst_n``, ``apb_presetn``
     - assertion within one period of their clock
     - 4 ns

The mean clock arrival that the budgets count from was the same in both
modes on run T4, by the sign-off report.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 341.3 ps
     - 253.2 ps
     - 203.8 ps
   * - ``apb_pclk``
     - 214.5 ps
     - 158.7 ps
     - 128.0 ps

The chip times the slice with its Liberty views, which are written in func
mode. The table below is generated from them (``make integration-tables``)
and gives the worst of each port group at the slice's pins, with no input
slew and 5 fF on each output. It counts from the edge at the slice's clock
pin, so the clock tree rows are the insertion delay that the chip's tree must
balance. The resets' figures stand for their bound on the assertion, not for
a register's setup.

.. csv-table::
   :file: port_timing.csv
   :header-rows: 2

Test
----

In shift mode ``scan_en`` and ``test_mode`` are high and the tester drives
``clk`` and ``apb_pclk`` at 100 MHz. ``test_mode`` holds every SRAM disabled
and passes both resets straight from their pins, and ``scan_en`` opens every
clock gate. The slice has 37 chains between ``scan_in`` and ``scan_out``.
Chain ``4l+j`` is lane ``l``'s chain ``j`` (850 or 851 flops), chains 32 to 35
are the top's core chains (2,752 or 2,753 flops) and chain 36 is its APB
chain (290 flops, clocked by ``apb_pclk``). ASAP7 scan flip-flops have an
inverting output, so a chain inverts the data once per flop. The reset
synchronizers' asynchronous stages are not on any chain.

Each lane tests both of its SRAMs with March C-. Through APB the procedure is
as follows (register fields as in the Campion-CFR interface, section APB
registers):

1. Clear ``CONTROL.run`` and wait until ``STATUS.empty`` reads 1.
2. Write 1 to ``BIST_CONTROL.start``.
3. Poll ``BIST_STATUS`` until ``done`` is 1. ``pass`` is 1 when every SRAM
   passed, and bit ``16 + 2l + b`` of the fail map is set when SRAM ``b`` of
   lane ``l`` failed.
4. Set ``CONTROL.run`` again.

A start with ``run`` high or frames buffered is refused and sets
``BIST_STATUS.refused``. A write to ``CONTROL.run`` while BIST runs ends with
``apb_pslverr``.

Registers
---------

The register map, with addresses, reset values and the outcome of requests
that meet, is in the Campion-CFR interface, sections APB registers and Where
requests meet. Addresses are byte offsets within the slice's 4 KiB window,
which the chip places. After both resets ``CONTROL.run`` is 1, so frames are
accepted as soon as ``sym_ready`` rises.

Power and IR drop
-----------------

Power is at TT with the activity of the named bench run. The SRAMs have a
typical model only and count 4 mW each, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - virus (``+test=virus``)
     - sustained workload (``+test=workload``)
   * - lane, each
     - 28.9 mW (L4)
     - 28.2 mW (L4 layout)
   * - top without the lanes
     - 44.2 mW (T4)
     - 36.7 mW (T4 layout)
   * - slice
     - 275.7 mW (T4)
     - 262.2 mW

The workload figures come from the sign-off command's power check alone on
the L4 and T4 layouts, with the workload named instead of the virus. The
slice's workload figure adds the top's own and eight lanes at their workload
power.

The slice takes the whole static IR budget of 3% of each rail at 1.25 times
virus power, measured from its bumps. The package and the bumps themselves are
the chip's. Inside the slice the budget is shared as below.

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - result
   * - lane
     - 0.8%
     - 0.69% (L4)
   * - top
     - 1.6%
     - 3.89% on VSS, 3.15% on VDD (T4, fails)
   * - slice at 1.25 times virus power
     - 3%
     - 5.73% (T4, fails)

Supply and bumps
----------------

The slice has one supply, VDD at 0.7 V nominal, and one ground, VSS. Its grid
ends in M9 straps under the bumps. Bumps are 50 um pads at a 50 um pitch, VDD
and VSS alternating, none over the notch. The list below is written from the
floorplan by ``scripts/bumps.tcl`` and ``make integration-tables``, and follows
the floorplan in the build when it is generated again.

.. csv-table::
   :file: bumps.csv
   :header-rows: 2

Hand-off views
--------------

``make views`` writes, for each level, the routed DEF, the GDS (the top's
merged with the lanes), the LEF abstract, Liberty views for SS, TT and FF,
each written in a session of its own, the final netlist, the SPEF of each
corner and the constraints of each mode. ASAP7 has one set of extraction
rules, so the three SPEF files of a level are one extraction. The top's
netlist instantiates ``cfr_lane``, whose netlist is in the lane's folder. The
constraints source the sign-off command's helper for the mean clock arrival,
so the chip reads the Liberty views rather than these files.

``make views-check`` checks each view against its source once:

* the pins of the LEF, the DEF and each Liberty view against the netlist's
  ports, by name and direction, and the Liberty buses against its ranges
* the DEF's die area, the LEF's shapes and the GDS's top cell and bounding
  box against the LEF's size
* each Liberty view's corner against the kit's, and an arc on every port
  that the level's func constraints time
* every setup, hold, clock-to-output and clock tree figure of each Liberty
  view against the routed database timed at the same corner, with no input
  slew and 5 fF on each output, within 2 ps
* every net of each SPEF against the netlist, and every loaded net of the
  netlist in the SPEF
* every kit cell in the GDS defined once and drawn as in the kit, and no
  shape in the notch
* the constraints against the project's

The top's resets and scan inputs are left out of the timing comparison,
because its views keep their timing exceptions. ``make views-check-selftest``
feeds the check four broken copies of the lane's views (a pin taken out of
the LEF, the TT view in place of the SS view, a net taken out of the SPEF and
a kit cell drawn twice), and each is refused under the item it breaks.

On run T4 (lane views of L4) every item of the lane passed. The timing views
agreed with the routed databases within 0.39 ps for the lane and 1.59 ps for
the top, both at SS. The top failed three items.

.. list-table::
   :header-rows: 1

   * - item
     - T4
   * - LEF and GDS outline
     - fails, because the M9 supply straps reach 9 nm below the south edge
       (156 LEF shapes, GDS box from y = -0.009 um)
   * - kit cells in the GDS
     - fails with 191 of 295 kit cells drawn twice, because T4's GDS predates
       the merge that empties the lane's copies of the kit cells

The next top layout in the build, not yet a named run, passed the kit cell
item with each of its 302 kit cells drawn once, and still failed the outline
by the same 9 nm.

Known weaknesses
----------------

* The top misses its IR share and the slice its 3% (run T4). The drop
  gathers at the lanes' supply pins in the upper row beside the notch.
* The M9 straps reach 9 nm past the south edge, so the chip's M9 shapes
  below the slice must stand 9 nm further off than the spacing rule asks.
* The Liberty views are written in func mode alone. ``scan_en`` and
  ``test_mode`` have no arcs, and the scan inputs have hold arcs only, so
  shift timing rests on the shift constraints and the slice's own sign-off.
* After a core reset alone, a core register read can return the snapshot
  from before the reset for about one ``apb_pclk`` cycle.
* Hold at FF is +5.8 ps in flat timing on T4, thinner than either level alone.
* The router left 244 markers at the ``out_*`` pins of T4, which lay off the
  M5 track grid. The sign-off command's routing check passes.
* Four top mutants survive with no test that catches them, at the bar of 26
  of 30.
