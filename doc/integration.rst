Campion-CFR integration notes
=============================

A slice is one hardened block, ``cfr_top``, with eight copies of the hardened
lane ``cfr_lane`` inside it. The chip carries 64 slices, 32 for each
polarization, and the transmit DSP deals frames to them round-robin. These
notes cover what the chip needs from a slice and what a slice needs from the
chip.

Outline and placement
---------------------

* The outline is a 1.6:1 rectangle less a northeast notch of 40% of its width
  by 35% of its height. The slice combiner sits in the notch. The notch is
  empty on every layer in the slice's LEF and GDS, so the combiner may use
  all layers there.
* ``out_*`` pins lie on the notch's south edge, next to the inner corner,
  inside the slice's bounding box. ``sym_*`` pins are on the west edge, and
  ``apb_*``, ``scan_*``, ``clk``, ``rst_n`` and ``test_mode`` on the south edge.
* The slice routes signals on M1 to M7 and uses M8 and M9 for power only.

Power
-----

* Bumps are 50 um pads at a 50 um pitch, VDD and VSS alternating, none over
  the notch. The slice's own grid ends on M9 straps under the bumps. The
  bump positions are written by ``scripts/bumps.tcl`` from the floorplan.
* The static IR-drop budget is 3% per rail at 1.25 times the power-virus
  power, shared as 0.8% for a lane and 1.6% for the top at virus power. The
  chip's package and bump drop come on top of that and are not part of the
  slice's budget.
* The virus is full-scale random symbols on every subcarrier with the clip
  level at its floor of 1,024. Its current gathers in the hub beside the
  notch.

Clocks and resets
-----------------

* ``clk`` is 1.1 GHz, ``apb_pclk`` 250 MHz and asynchronous to it. In scan
  shift both run at 100 MHz. The top's clock tree takes each lane's clock
  pin as a sink with the lane's own insertion delay.
* ``rst_n`` must be low for at least 40 ``clk`` cycles, and ``apb_presetn`` for
  at least 4 ``apb_pclk`` cycles. Both may be asserted asynchronously. What
  each does alone is given in the specification.

Bring-up
--------

1. Release ``apb_presetn`` and ``rst_n``. ``sym_ready`` rises once the settings
   have crossed to the core.
2. Write ``CANDIDATE0`` to ``CANDIDATE3`` and ``CLIP_LEVEL`` if the defaults do not
   suit. ``CONTROL.run`` is 1 after reset, so frames are accepted at once.
3. For memory test, clear ``CONTROL.run``, wait until ``STATUS.empty`` is 1,
   write ``BIST_CONTROL.start`` and poll ``BIST_STATUS`` until ``done``. A start
   with frames buffered is refused and sets ``BIST_STATUS.refused``.

Test
----

* 37 scan chains: chain ``4l+j`` is lane ``l``'s chain ``j``, chains 32 to 35
  the top's core domain and chain 36 its APB domain. ASAP7 scan flip-flops
  have an inverting output, so a chain inverts the data once per flop. The
  chain lengths are in the layout reports of each level.
* ``test_mode`` holds every SRAM disabled and passes both resets straight from
  their pins. ``scan_en`` opens every clock gate.

Hand-off views
--------------

``make views`` writes, for each level, the GDS, the LEF abstract, Liberty
views for the slow, typical and fast corners, the final netlist, the SPEF of
each corner and the constraints of each mode. The Liberty views of the lane
are written one corner a session, from constraints without a driving cell on
the clock, so the fast view carries fast clock-to-output delays.
