Campion-CFR integration notes
=============================

A slice is one hardened block, ``cfr_top``, with eight copies of the hardened
lane ``cfr_lane`` inside it. The chip carries 64 slices, 32 for each
polarization, and the transmit DSP deals frames to them round-robin. The
symbol source feeds each slice from the west, and the slice combiner sits in
the slice's notch and takes its output there. These notes give what the chip
needs from a slice and what a slice needs from the chip. Figures name the run
that made them. They describe release 2.0, the 1.2 GHz grade, whose release
run is R15. Its lane's layout is that of the earlier runs R10 and R12, and
its top's is new in R15, whose constraints bound the core reset and the
status acknowledge on their way to ``apb_pclk`` by 1 ns (Campion-CFR
specification, section Resets). Views, tables and workload power come from
run R14's build, whose final DEFs R15 repeats byte for byte. Release 1.4's figures are those of its run R9, release 1.3's and
1.2's those of release 1.3's run R8, and release 1.1's those of its release
run R6. Release 3.0, the derivative with parity SRAMs, has a section of its
own, whose figures are those of release run R15 as well.

Releases
--------

Release 1.1 made ``out_data`` zero in every ``clk`` cycle in which
``out_valid`` is low, once the slice has had a core reset with ``clk``
running (Campion-CFR interface, section Top ports). Release 1.0 left it
undefined there. Release 1.2 keeps this in its RTL.

The combiner may add the slices' outputs without gating each by its
``out_valid`` only if every slice has had a core reset with ``clk`` running
since power-up and since the last scan shift. Before that reset ``out_data``
is unknown, and after shift it holds scan data, with ``out_valid`` low in
both cases. The chip must sequence its resets so, or keep the gating.

Release 1.2 is a new layout of both levels with the same ports, pins,
outline, lane placement, bumps, modes and port budgets as release 1.1. The
top's pins are where they were. Inside, each SRAM is clocked through a clock
gate, both levels carry spare cells for metal-only fixes (the plan, section
Spare cells), and the router no longer buffers nets against crosstalk. The
slice draws 233 mW at virus power where release 1.1 drew 275 mW, and the
top has 50,826 placed cells where it had 62,908 (run R7).

Release 1.3 is a metal-only change of release 1.2's top, made on its spare
cells (run E2). The chip sees three changes, all at the top's ports:

* ``ID`` reads 0x43465232 (0x43465231 in releases 1.0 to 1.2), so software
  can tell the revision.
* An APB access to a word-aligned address that no register uses (0x028,
  0x02C, 0x038 to 0xFFC) completes without ``apb_pslverr``, reads 0 and
  writes nothing. A misaligned access still ends with ``apb_pslverr``.
* ``sym_first`` high on a word of an open frame no longer restarts the
  frame: the word is stored as the frame's next word and
  ``ERROR.first_early`` is set. Where the source really cuts a frame short
  and starts another, the slice now sends one frame made of the cut frame
  and the new frame's first words, and drops the rest of the new frame with
  ``ERROR.first_missing``, so ``ERROR`` reads 3.

Everything else is release 1.2's: the lanes and their views, the top's LEF,
outline and pins (the pin section of its DEF is the same, shape for shape),
bumps, modes, constraints and port budgets. Every cell of release 1.2's top
keeps its master and place; 39 spare gates are joined to the logic and 62
nets are routed again. At the pins, the APB inputs' setup figure rises from
701.0 to 809.0 ps at SS, because the address now also runs through the new
decode, which leaves them 1.39 ns of the 2.2 ns that the 1.8 ns input budget
leaves in the 4 ns period; the other port figures move by under 1 ps (Port
timing, from the views of R8).

Release 1.4 is a second metal-only change of release 1.2's top, on top of
release 1.3 (run E3). It changes how the ports behave while a reset is
asserted (Campion-CFR interface, Ports in reset):

* ``sym_ready`` is gated by ``rst_n`` itself, so it falls as soon as the pin
  falls, through gates alone. Sign-off bounds the time from ``rst_n`` at the
  pin to the source's register at 1.82 ns with the source's 455 ps
  included; the path inside the slice takes 581 ps at SS and 274 ps at FF
  (run R9, ``make eco3-reset-times`` at release 1.4's commit). So no word is transferred from the third ``clk`` edge
  after the fall, and in practice from the second once the pin has been low
  for about 1.04 ns (581 ps and the 455 ps). Up to release 1.3 words were transferred at the
  first four edges of a core reset. Every word offered from the fall on is
  lost, as before.
* ``sym_ready`` now changes asynchronously to ``clk`` when ``rst_n`` falls.
  The source must be reset with ``rst_n``, or take ``sym_ready`` through its
  own synchronizer while ``rst_n`` can fall, or its ready register can go
  metastable; the slice's word register and the source can disagree about a
  word offered within that window, which is lost either way (DR-43).
* ``apb_pready`` is gated by ``apb_presetn`` itself. Sign-off bounds the
  time from the pin to the master's register at 3 ns with the master's
  1.8 ns included; the path inside the slice takes 588 ps at SS. An
  access completes at the first ``apb_pclk`` edge of an APB reset only if
  the pin fell less than 3 ns before that edge, and its write is then lost
  as in earlier releases. An access that the master holds through the reset
  completes after it. ``apb_presetn`` should be asserted alone only with the
  master idle or reset with it.
* An APB access whose access phase falls in the ``apb_pclk`` cycle after the
  APB side first sees the core in reset takes one wait state and is decided
  again, so a core register access then ends with ``apb_pslverr``.
* ``out_valid``, ``out_first`` and ``out_data`` keep release 1.1's rule and
  their reset behaviour: a frame in flight leaves for four edges, and the
  outputs are idle from the fifth ``clk`` edge of a core reset.

``ID`` still reads 0x43465232, so software cannot tell release 1.4 from
release 1.3. The lanes, their views and GDS, the top's outline, pins, bumps,
modes and port budgets are release 1.2's. The top's LEF has release 1.2's
size and pins, and its obstructions differ where new wires run. Eight more
spare gates are joined to the logic and 15 nets are routed again; against
release 1.3, 31 nets are routed differently, against release 1.2
116 (run R9). The func constraints add release 1.4's bounds on
the paths from the reset pins (a constraints file of its own at release
1.4's commit, folded into the top's func constraints in release 2.0),
and release 1.4's hand-off constraints and views carry them. At the pins
(from the views of R9), ``sym_ready``'s latest clock to output
rises from 519.3 to 576.6 ps at SS and the APB outputs' from 601.4 to
674.8 ps, through the new gates, within their budgets; ``rst_n``'s setup
figure is now that of its way to the word register (293.5 ps at SS), and the
views carry the arcs from ``rst_n`` to ``sym_ready`` and from ``apb_presetn``
to ``apb_pready``. The other port figures move by under 1 ps.

Release 2.0 is the slice at 1.2 GHz, on a new base with release 1.4's
function, and drops into the chip's floorplan in place of release 1.x. What
the chip sees change:

* ``clk`` is 833.33 ps (1.2 GHz); ``apb_pclk`` stays at 4 ns and scan shift
  at 100 MHz. Latencies in cycles are release 1.4's: the search loop is 11
  cycles, a frame 320, and a frame leaves 320 x 833.33 ps = 266.7 ns after
  the last, four samples a cycle, 4.8 GS/s.
* The port budgets are unchanged in ns (``sym_*`` 455 ps each way,
  ``out_*`` 320 ps, ``apb_*`` 1.8 ns), so they take a larger share of the
  period.
* The bounds from the reset pins to the ready ports follow the period:
  ``rst_n`` to the source's register 1.67 ns (two periods) with the source's
  455 ps, to the word register 0.83 ns, ``apb_presetn`` to the master's
  register 3 ns as before. Inside the slice the paths take
  429.9 ps to ``sym_ready``, 547.2 ps to the word register and 196.2 ps
  from ``apb_presetn`` to ``apb_pready`` at SS, and 231.4, 286.6 and
  107.5 ps at FF (run R15, ``make reset-times``).
* ``rst_n`` must still be held for 40 ``clk`` cycles, now 33.3 ns; the
  specification's lengths are in cycles and still cover every synchronizer,
  pipe and handshake (Campion-CFR specification, section Resets).
* Virus power is 248.5 mW for the slice (25.4 mW a
  lane), against 232.6 mW at 1.1 GHz (run R9), and the sustained workload
  draws 233.2 mW (``make workload-power`` on R14's build); the drop at 1.25
  times virus power is 2.191% (run R15).
* The views are new: Liberty, LEF, netlist, SPEF and SDC of both levels
  (``make views``), at 833.33 ps. The top's outline, pins, pin order and
  bumps are release 1.2's; the lanes keep their outline and have a new
  inside.
* ``ID`` still reads 0x43465232, so software cannot tell release 2.0 from
  release 1.4 by ``ID``.

Sign-off times without coupling between wires, and the slice has had no
noise analysis. Release 1.2's long nets, the lanes' buses over the spine
among them, carry no buffers against coupling. In release 2.0 the nets
from ``rst_n`` and ``apb_presetn`` to the reset synchronizers' asynchronous
pins and to the gates of ``sym_ready``, the word register and
``apb_pready`` are routed at double spacing (12 nets). The long net classes
are protected as follows: the lanes' buses over the spine by their timing
margin alone and their registers at both ends (in R15's flat timing the
worst path across the lanes' boundary, a transmit bus, has +29.38 ps of
setup at SS and the worst such hold +30.22 ps at FF); the reset
branches by double spacing; ``scan_en`` by its buffer tree and the scan
mode's 10 ns period, since it is held low in func. The chip's noise
analysis should include the slice.

Outline and pins
----------------

The outline is a 1.6:1 rectangle less a northeast notch of 40% of its width
by 35% of its height (run T9: 423.870 x 264.919 um, notch 169.548 x 92.700 um
from x = 254.322 um and y = 172.219 um). The slice routes signals on M1 to M7
and uses M8 and M9 for its supply mesh, so no layer over the slice is free for
the chip's wiring. The notch is empty on every layer in the LEF and in the
GDS of T9, and the combiner may use all layers there. Release 1.2 keeps the
outline and the pins of T9: the pin section of its DEF (run R7) is the same,
shape for shape. So does release 2.0: the pin section of R10's top DEF
equals that of release 1.2's floorplan, rebuilt from its commit cca5447, in
every pin's name, direction, layer, shape and place, and in their order
(only the nets behind ``scan_out[32]`` to ``scan_out[36]`` have the scan
port buffers' names); its bump list is the same file.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - place on T9 (um)
   * - ``sym_valid``, ``sym_first``, ``sym_data``, ``sym_ready``
     - west
     - M4
     - y 122.7 to 142.2, the middle 20 um of the spine
   * - ``out_valid``, ``out_first``, ``out_data``
     - notch's south edge, inside the outline
     - M5
     - x 255.5 to 287.2, pins 0.6 um long ending at y 172.219
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - south
     - M7
     - x 208.4 to 212.9, at the middle of the die
   * - ``apb_*``, ``scan_in`` and ``scan_out`` 32 to 36
     - south
     - M7
     - x 274.7 to 333.6, under lane 3
   * - ``scan_in`` and ``scan_out`` ``4l`` to ``4l+3``
     - south
     - M7
     - under lane ``l``'s column, the lower lane in the west half and the
       upper lane in the east half (x 6.9 to 356.2)

The ``out_*`` pins sit on M5 tracks and end on the notch's edge, so the
combiner reaches them from the north. While routing the slice, its own
blockage in the notch stood 0.1 um back from the pin ends on M5 and on the
edge on every other layer, and the router left no marker (runs T6 to T9 and R7). The
combiner should keep its other M5 shapes at least that far from the pin ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``clk``
     - 833.33 ps (1.2 GHz; 909.09 ps in releases 1.0 to 1.4)
     - 10 ns
   * - ``apb_pclk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

The slice's clock tree has the insertion delay given in its Liberty views
(below), so the chip's tree takes the slice's ``clk`` and ``apb_pclk`` pins as
sinks with that delay, as the slice does with its lanes.

Skew is measured as the Campion-CFR specification, section Clocks, defines
it, by flat timing through the hierarchy. The clock tree's own latency report
is not the measure. On release 2.0's layout the worst pair is
16.5 ps at SS and 10.9 ps at FF, against the limit of
100 ps (run R15; release 1.2 had 15.7 and 16.3 ps, run R7).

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

Slack
-----

The slice meets setup and hold at every corner in both modes at 833.33 ps
(release run R15). Flat timing (``make flat-timing``) links every lane as
its own netlist and parasitics. The sign-off command times the lanes by
their Liberty views.

.. list-table::
   :header-rows: 1

   * - slack
     - flat timing, R15
     - sign-off, R15
     - release 1.4 at 909.09 ps, flat and sign-off (R9)
   * - setup at SS
     - +17.60 ps
     - +29.5 ps
     - +16.21 ps, +26.3 ps
   * - hold at SS
     - +27.31 ps
     - +26.5 ps
     - +27.16 ps, +27.1 ps (R7)
   * - hold at FF
     - +9.06 ps
     - +8.9 ps
     - +10.26 ps, +10.1 ps

The worst flat setup paths of run R15 end inside the lanes, in each lane's
transmit slot shift (+17.60 ps), which the top's sign-off sees only through
the lane's views. Across the lanes' boundary the worst is lane 7's transmit
slot shift over the spine into the top's transmit sum (+29.38 ps). The worst
hold path at FF is in the clipper's delay line (+9.06 ps).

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

The mean clock arrival that the budgets count from, by the sign-off report
of run R15, is the same in both modes (release 1.2 to 1.4: 348.3 ps and
198.3 ps at SS, run R7).

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 375.2 ps
     - 274.4 ps
     - 218.7 ps
   * - ``apb_pclk``
     - 214.9 ps
     - 156.5 ps
     - 124.4 ps

The chip times the slice with its Liberty views, which are written in func
mode. The table below is generated from release 2.0's views of R14, whose
layouts R15 repeats (``make integration-tables``) and gives the worst of each port group at the
slice's pins, with no input slew and 5 fF on each output. It counts from the
edge at the slice's clock pin, so the clock tree rows are the insertion delay
that the chip's tree must balance. The resets' figures stand for their bound
on the assertion, not for a register's setup. From release 1.4 the views
also carry arcs through gates alone from ``rst_n`` to ``sym_ready`` and from
``apb_presetn`` to ``apb_pready``. Against release 1.4's views (R9), the
``clk`` tree is 21.3 ps longer at SS (375.3 ps latest), the APB inputs' setup
figure fell from 809.1 to 602.6 ps and ``rst_n``'s from 293.5 to 180.9 ps,
and ``sym_ready``'s latest clock to output from 576.6 to 527.3 ps, since the
gates that release 1.4 joined from spare cells are now synthesized with the
rest; the APB outputs' latest rose from 674.8 to 798.5 ps, within their
budget.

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

1. Clear ``CONTROL.run`` and read ``STATUS`` until one read shows ``run`` 0
   and ``empty`` 1.
2. Write 1 to ``BIST_CONTROL.start``.
3. Write 0 to ``CONTROL.run`` until the write ends without ``apb_pslverr``.
   From then on ``BIST_STATUS`` shows the outcome of this start.
4. Read ``BIST_STATUS``. If ``refused`` is 1, go back to step 1. Otherwise
   ``done`` is 1, ``pass`` is 1 when every SRAM passed, and bit
   ``16 + 2l + b`` of the fail map is set when SRAM ``b`` of lane ``l``
   failed.
5. Set ``CONTROL.run`` again.

A start with ``run`` high or frames buffered is refused and sets
``BIST_STATUS.refused``. Step 1 takes both fields from one read, because
``empty`` alone can be read before the core holds ``run`` low. A start can
still be refused, by a frame whose first word comes just before the core
holds ``run`` low, or after a snapshot older than a recent write of ``run``
1, so step 4 returns to step 1. In step 3, polling ``done`` could return the last run's
outcome, which ``done`` and ``pass`` keep until the core takes the next
start. A write to ``CONTROL.run`` instead ends with ``apb_pslverr`` from the
start's write until ``BIST_STATUS`` shows that start's outcome.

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
typical model only and count 4 mW each on top of what their Liberty view
gives, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - part
     - virus (``+test=virus``), release 2.0 at 1.2 GHz (R15)
     - sustained workload (``+test=workload``), release 2.0 (``make workload-power`` on R14's build)
     - virus, release 1.4 (R9)
     - virus, release 1.3 (R8)
     - sustained workload (``+test=workload``), release 1.3 (P2)
     - virus, release 1.2 (R8)
     - virus, release 1.1 (R6)
   * - lane, each
     - 25.4 mW
     - 24.5 mW
     - 23.9 mW
     - 23.9 mW
     - 23.1 mW
     - 23.9 mW
     - 28.9 mW
   * - top without the lanes
     - 45.2 mW
     - 37.5 mW
     - 41.4 mW
     - 41.4 mW
     - 34.5 mW
     - 41.5 mW
     - 43.9 mW
   * - slice
     - 248.5 mW
     - 233.2 mW
     - 232.6 mW
     - 232.6 mW
     - 219.0 mW
     - 232.7 mW
     - 275.5 mW

Release 2.0 draws 7.1% more than release 1.4 at 9.1% more clock: the lane
without its SRAMs' added 8 mW rose by 10.0% and the top without the lanes by
9.0% (run R10, whose layouts R12 repeats byte for byte, by kind in its
record). On the sustained workload release 2.0 draws 233.2 mW, 6.5% more
than release 1.3 (``make workload-power`` on R14's build; 233.9 mW on R10's
layouts, run P3); most of the virus's excess over the workload is
in the top's clipper and comb. The lane's saving against release 1.1 is its SRAM
clock gates, and the top's is the crosstalk buffers that its repair no
longer adds. Run P1 gives
release 1.1's power by unit and kind, and run R7 release 1.2's. Run P2 is
``make eco-workload-power`` on the working build of release 1.3, whose
final layouts are those of R8 file for file: the power check alone, with the
workload test, on the lane and on release 1.3's top, the slice being the
top's logic plus eight lanes. The workload sends 64-QAM frames at the
default clip level, the input at 85% of its rate after two frames, which
still keeps the output busy. The virus sends full-scale random symbols with
the clip level at its floor, so the clipper and the comb act on most samples;
most of the difference is in the top. Release 1.0 drew 28.2 mW a lane and
262.0 mW for the slice on the same workload (layouts L4 and T9).

The slice takes the whole static IR budget of 3% of each rail at 1.25 times
virus power, measured from its bumps. The package and the bumps themselves are
the chip's. Inside the slice the budget is shared as below.

.. list-table::
   :header-rows: 1

   * - level
     - share at virus power
     - release 2.0 (R15)
     - release 1.2 (R7)
     - release 1.1 (R6)
   * - lane
     - 0.8%
     - 0.419% on VDD, 0.438% on VSS
     - 0.417% on VDD, 0.435% on VSS
     - 0.689%
   * - top
     - 1.6%
     - 1.315% (9.20 mV) on VDD, 1.006% (7.04 mV) on VSS
     - 1.184% (8.29 mV) on VDD, 0.839% (5.88 mV) on VSS
     - 1.262% on VDD, 0.963% on VSS
   * - slice at 1.25 times virus power
     - 3%
     - 2.191%
     - 2.024%
     - 2.439%

The top's worst VDD point is a clock buffer at the hub's north-east corner,
under the notch's east end, which is the farthest point from a VDD bump
(R15: ``clkbuf_leaf_104__2964_`` at (415.6, 169.8) um). Release 1.4's
drop at 1.25 times virus power was 2.018% (R9).

Supply and bumps
----------------

The slice has one supply, VDD at 0.7 V nominal, and one ground, VSS. Its grid
ends in M9 straps under the bumps. The 34 bumps, 17 of each net, stand at a
50 um pitch in a checkerboard of VDD and VSS, and none is over the notch.
Each bump owns a 50 um cell of the array and lands on M9 with a 25 um pad in
the middle of the cell, so pads of the two nets stay 25 um apart. The drop
figures above feed each bump only into the M9 straps of its net under that
pad. The list below gives the bump centres. It is written from the floorplan
by ``scripts/bumps.tcl`` and ``make integration-tables``, and follows the
floorplan in the build when it is generated again.

.. csv-table::
   :file: bumps.csv
   :header-rows: 2

Hand-off views
--------------

``make views`` writes, for each level, the routed DEF, the GDS (the top's
merged with the lanes), the LEF abstract, the final netlist, the SPEF of each
corner, Liberty views and the constraints of each mode. ASAP7 has one set of
extraction rules, so the three SPEF files of a level are one extraction. The
top's netlist instantiates ``cfr_lane``, whose netlist is in the lane's
folder. Each Liberty view is written from the routed database in a session
of its own, with the derates off and no driving cell on the clock pins.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>_<corner>.lib``
     - func mode at SS, TT and FF
   * - ``<level>_shift_<corner>.lib``
     - shift mode at SS and FF
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode, plain SDC, port delays at SS
   * - ``<level>.func.fast.sdc``, ``<level>.shift.fast.sdc``
     - the same at FF

The shift views are written with the shift constraints, both clocks at
100 MHz, but with ``scan_en`` and ``test_mode`` left free instead of held
high. Both pins then have setup and hold arcs, so the chip can time
``scan_en`` switching between shift and capture as well as the 37 chains,
and the arcs of the other ports cover either value of the two pins.

The constraints stand alone. They are written by the timer from the
project's constraints on the routed database, one file at SS and one at FF
for each mode, with propagated clocks,
and contain no ``source`` and none of the sign-off command's procedures, so
any timer reads them with the netlist and nothing else. Where the project's
budgets count from the mean clock arrival, that arrival at SS is added into
the number, and every port delay is a plain figure against its clock edge.
These figures hold for the routed tree at the file's corner. The timer also
gives a budget
that counts from a register's clock pin some reconvergence credit at the
outputs, which a plain figure cannot carry, so the files leave the output
ports less margin than the project's constraints do (at SS, func mode, up to
32.6 ps at the lane and 40.4 ps at the top).

The top goes to ``build/handoff/cfr_top`` and the lane to
``build/handoff/cfr_lane``. Release 2.0's func constraints carry release
1.4's bounds on the paths from the reset pins, restated for the new period,
so its hand-off constraints and views carry them too. Releases 1.2 to 1.4
write their views from their own commits.

``make views-check`` checks each view against its source once:

* the pins of the LEF, the DEF and each Liberty view against the netlist's
  ports, by name and direction, and the Liberty buses against its ranges
* the DEF's die area, the LEF's shapes and the GDS's top cell and bounding
  box against the LEF's size
* each Liberty view's corner against the kit's, an arc on every port that
  the mode's constraints time, and in the shift views also on ``scan_en``,
  ``test_mode`` and every scan port
* every setup, hold, clock-to-output and clock tree figure of each Liberty
  view, and every arc through gates alone from an input to an output,
  against the routed database timed at the same corner and in the same
  mode, with no input slew and 5 fF on each output, within 2 ps
* every net of each SPEF against the netlist, and every loaded net of the
  netlist in the SPEF
* every kit cell in the GDS defined once and drawn as in the kit, and no
  shape in the notch
* each constraints file free of ``source``, reference pins and the sign-off command's
  SDC procedures, and read in a session where ``source`` fails
* the arrival, required time and slack at every port that each constraints
  file gives at its corner (SS or FF) against those of the project's
  constraints at that corner on the same
  database, within 0.01 ps when both are timed without reconvergence
  credit, and with the credit no slack larger than the project's

The top's resets and scan inputs are left out of the func timing comparison,
because its views keep their timing exceptions. ``make
views-check-selftest`` feeds the check eight broken copies of the lane's
views, and each is refused under the item it breaks:

* a pin taken out of the LEF
* the TT view in place of the SS view
* the func view in place of the SS shift view
* a net taken out of the SPEF
* a kit cell drawn twice
* func constraints with one output delay 5 ps larger
* func constraints for FF with one minimum output delay 5 ps smaller
* func constraints with a ``source`` of the sign-off SDC library, which the session
  refuses as well

The views of release 2.0 were written and checked on run R14's build, whose
final DEFs R15 repeats byte for byte, from its checkout at commit 61efbb4;
no layout stage ran again. Every item of the lane's views passed, and every
item of the top's but two. The func views agreed with the routed databases
within 1.79 ps at SS, TT and FF at both levels, and the lane's shift views
too. In the top's shift views three hold figures at SS, up to 4.55 ps
(``test_mode`` hold fall against ``apb_pclk``, view -140.85 ps, database
-145.40 ps), and two at FF, up to 2.03 ps, are larger than the routed
database's own timing, over the check's 2 ps, so ``views-check`` fails on
them (listed in ``signoff/pending``). Each view asks for more hold than the
database, so a chip timed with the view is not led to pass a miss. On
release 2.0's earlier layout the same kind of figures came from the model
writer's joint-input timing, which it applies to every early path through
one AO21 gate ahead of the APB side's BIST registers, where the database's
timer applies none (run V1); the project's view script cannot set it right,
and turning it off made the views optimistic elsewhere by up to 24 ps. The
gate on R15's layout has not been traced again.

The plain constraints gave the project's port timing within 0.01 ps at SS
and at FF. Against the project's constraints with the reconvergence credit,
they leave the top's outputs at most 36.5 ps less slack at SS and 21.9 ps at
FF. No shape of the top's LEF or GDS lies in the notch. Release 1.4's views
(run R9) passed every item.

Release 3.0
-----------

Release 3.0 is a second product built from the same sources, with its frame
store in fakeram7_256x34 and a parity bit on each half of every stored word
(Campion-CFR specification, section Release 3.0 with parity SRAMs). It
departs on purpose from the two 256x32 SRAMs a lane that the requirements
name, and release 2.0 remains the product that meets them. Its levels are
``cfr_lane_parity``, placed eight times as ``u_lane0`` to ``u_lane7``, and
``cfr_top_parity``. Ports, port budgets, clocks, modes, frame rate and
output are release 2.0's, and for any input without a corrupted SRAM bit its
output equals release 2.0's bit for bit. Its release run is R15: setup
+28.99 ps (lane) and +30.20 ps (top) at SS, hold +12.81 and +9.97 ps at FF,
flat timing +22.11 ps setup at SS and +10.08 ps hold at FF, virus power
250.1 mW for the slice (25.56 mW a lane), sustained workload 235.1 mW
(``make PARITY=1 workload-power`` on R15's build), and a drop of 2.079% at
1.25 times virus power. ``rst_n`` reaches ``sym_ready`` in 457.1 ps and the
word register in 526.5 ps, and ``apb_presetn`` reaches ``apb_pready`` in
194.8 ps at SS (``make PARITY=1 reset-times``).

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 3.0
   * - lane outline
     - 79.974 x 105.570 um
     - 80.892 x 106.920 um
   * - top outline
     - 423.870 x 264.919 um
     - 428.460 x 267.788 um
   * - notch
     - 169.548 x 92.700 um from (254.322, 172.219)
     - 171.384 x 93.700 um from (257.076, 174.088)
   * - ``sym_*`` (west, M4)
     - y 122.7 to 142.2
     - y 124.2 to 143.6
   * - ``out_*`` (notch's south edge, M5)
     - x 255.5 to 287.1, pins ending at y 172.219
     - x 258.3 to 289.9, pins ending at y 174.088
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` (south, M7)
     - x 208.5 to 212.9
     - x 210.7 to 215.2
   * - ``apb_*``, ``scan_*`` 32 to 36 (south, M7)
     - x 274.7 to 333.6
     - x 277.7 to 337.2
   * - ``scan_*`` 0 to 31 (south, M7)
     - x 6.9 to 356.2
     - x 7.0 to 359.8
   * - bumps
     - 34, ``bumps.csv``
     - 34, ``bumps_parity.csv``
   * - ``ID``
     - 0x43465232
     - 0x43465250
   * - 0x028
     - unused, reads 0
     - ``PARITY``, RW1C
   * - SRAMs
     - 16 fakeram7_256x32
     - 16 fakeram7_256x34, 4 mW each in the power and drop analysis

The pins keep release 2.0's edges, layers, order and rules, and move with
the wider lanes. ``PARITY`` collects the parity events of the 16 SRAMs, lane
``l`` SRAM ``b`` at bit ``2l + b`` (Campion-CFR interface, sections APB
registers and Where requests meet). After power-up or scan, ``PARITY`` and
``ERROR`` read 0 when the chip asserts ``rst_n`` before it releases
``apb_presetn``, whichever of the two falls first. If the APB reset ends
first, software must clear both registers after the resets.

The bumps of release 3.0 follow release 2.0's rules on the wider die.

Release 3.0's port figures below are generated like release 2.0's (Port
timing), from its views of run R14, whose layouts R15 repeats byte for
byte. Its views pass every item but the top's shift views, which carry the
same kind of pessimistic hold figures as release 2.0's (three at SS up to
4.55 ps, two at FF up to 2.02 ps, ``test_mode``).

.. csv-table::
   :file: port_timing_parity.csv
   :header-rows: 2

Known weaknesses
----------------

* The bound from ``rst_n`` to the source's ready register is two periods,
  1.67 ns with the source's 455 ps, against 1.82 ns at 1.1 GHz.
* ``ID`` reads 0x43465232 in releases 1.3, 1.4 and 2.0, so software cannot
  tell the 1.2 GHz grade from release 1.4 by ``ID``.
* Eight mutants of release 2.0's draw survive, four at each level (28 of
  30 and 18 of 20 in control at both, run R15). No input sequence we found
  tells them apart at the ports; the design review argues each (DR-15,
  DR-16, DR-56 to DR-59, run K1).
* The lane's equivalence check in CI pairs registers freely, not one to one,
  and leaves the scan outputs out.
* Hold at FF is the thinnest margin, +9.06 ps in flat timing and +8.9 ps
  by the sign-off command (run R15).
* Sign-off has no crosstalk or noise analysis, and the long nets carry no
  buffers against coupling (Releases).
* The drop analysis loads each lane supply pin at the middle of its M6 shape,
  where the lane really draws its current all along the pin (run D1), so the
  top's figures at the lanes' pins are conservative.
* The plain hand-off constraints give each port budget as a figure for the
  routed tree at SS or FF, without the reconvergence credit at the outputs,
  so they leave the outputs up to 36.5 ps less margin than the project's
  constraints (the top at SS, views of R14's build).
* Three hold figures of the top's shift views at SS and two at FF are up
  to 4.55 ps more pessimistic than the routed database's timing, in both
  products (Hand-off views); on the earlier layout of run V1 the cause was
  the model writer's joint-input timing.
* The zero outside frames needs a core reset with ``clk`` running after
  power-up and after scan shift (Releases).
* The three SPEF files of each level are one extraction, so the wires'
  parasitics are the same at every corner.
* From release 1.4 ``sym_ready`` falls with ``rst_n``, asynchronously, and
  ``apb_pready`` with ``apb_presetn``; a word or an access within the bounds
  of the Releases section can still complete and is lost, and the source's
  or master's ready register can go metastable unless it is reset with the
  pin (DR-43, DR-45). A stray start less than 10 ``apb_pclk`` cycles before a
  core reset can still leave ``ERROR.first_early`` clear.
* The APB side sees a core reset up to about 20 ns late, and core register
  accesses completing before then return snapshots from before the reset; a
  ``BIST_CONTROL.start`` among them runs after the reset only as the
  interface's Where requests meet gives it for accesses while the APB side
  sees the core in reset (DR-47).
