First synthesis and the choice of SPAN
======================================

Both levels were synthesized at full size from the first complete RTL, at
the SS corner with RVT, LVT and SLVT cells and the 909.09 ps clock, with
registers kept by policy. Cells are counted without the SRAM macros' own
area unless stated.

Lane and SPAN
-------------

The lane's size moves with the interpolator span. We synthesized the lane one
unit at a time at three spans, with the RTL as it stood on the first
compiling lane (run S1, per-unit builds):

.. list-table::
   :header-rows: 1

   * - SPAN
     - lane cells
     - against 26,000
   * - 12
     - 21,454
     - 17% under
   * - 16
     - 22,924
     - 12% under
   * - 20
     - 24,653
     - 5% under

SPAN 20 comes nearest the estimate and is the largest the specification
allows, so SPAN is 20. SPAN 14 and 18 were not tried, since the count moves
by about 400 cells a step and neither could come nearer than 20. The lane
stays 5 to 7% under its estimate, and we did not pad it. The two
interpolators hold three quarters of its cells, so the estimate's margin sits
there. We did not look further into why the estimate was high.

Lane cells by unit at SPAN 20, flat synthesis of the flow (run S2, the RTL
of commit 3abd077 with the prefetch queue listed):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - transmit interpolator
     - 12,509
     - 1,722
   * - search interpolator
     - 6,069
     - 858
   * - transmit slot shift
     - 2,106
     - 307
   * - search slot shift
     - 1,425
     - 208
   * - prefetch queues (two)
     - 829
     - 151
   * - write queue and arbiters
     - 310
     - 63
   * - sequencer
     - 292
     - 51
   * - BIST
     - 155
     - 19
   * - SRAM wrappers (two, with their input buffers)
     - 196
     - 5 (and 702 of macros)
   * - clock gates (three)
     - 11
     - 1
   * - lane glue and port registers
     - 305
     - 32
   * - **lane**
     - **24,207**
     - **3,418 (4,120 with SRAMs)**

There are 3,402 flip-flops, all RVT, and 3 clock gates. SLVT is 15.7% of the
cells (limit 28%).

Top
---

The top's own logic, with the lanes as black boxes (run S3, flow synthesis
of commit 3abd077):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - search multiplexer
     - 11,941
     - 1,803
   * - clipper
     - 8,980
     - 1,348
   * - guard comb
     - 8,789
     - 1,768
   * - peak trackers (four)
     - 7,232
     - 963
   * - transmit sum
     - 2,072
     - 335
   * - frame sequencer
     - 1,167
     - 179
   * - output
     - 747
     - 91
   * - settings and status crossings
     - 786
     - 127
   * - APB registers
     - 484
     - 78
   * - distributor
     - 246
     - 43
   * - chooser
     - 263
     - 38
   * - top glue, reset pipe, synchronizers
     - 641
     - 7
   * - **top**
     - **43,348**
     - **6,781**

The top is 2.4 times its estimate of 18,000 cells. It stays under the
sign-off ceiling (1.5 times the 36,000 of the limits). The excess is
registers: the top holds about 10,800 flip-flops, and an ASAP7 flip-flop
has an inverted output only, so a kept register costs about two cells. The
four candidate composites of four samples a cycle, the guard comb's delay
line of the clip error over 64 samples and the clipper's pipeline account
for most of them. The function is what the specification asks, so we neither
padded nor cut it.
