Campion-CFR specification
=========================

Campion-CFR is one slice of the transmit peak reducer of a coherent DSP. A
slice takes frames of 1,024 PCS-64QAM symbols, eight subcarriers of 128
symbols each. Every subcarrier is shaped by a root-raised-cosine
interpolator and moved to its own slot in a lane. For each frame the slice
picks the one of four quarter-turn phase vectors that gives the composite the
lowest peak, sums the rotated lanes, clips the composite and subtracts the part
of the clipping error that falls in the guard bands. A frame of 1,280 samples
leaves every 320 cycles, four complex 10-bit samples a cycle, at 833.33 ps
(1.2 GHz) in ASAP7 from release 2.0, and at 909.09 ps (1.1 GHz) in releases
1.0 to 1.4.

The slice has two levels. ``cfr_lane`` is hardened once and placed eight times
(``u_lane0`` to ``u_lane7``). ``cfr_top`` holds the lanes and the shared logic.
Port, register and request-ordering details are in the Campion-CFR interface.

Frame and rates
---------------

* An input word carries four symbols. Symbol ``j`` is ``sym_data[8j+7:8j]``,
  with I in the upper nibble and Q in the lower, both 4-bit two's complement.
  The code -8 is legal and is passed on as -8.
* A frame is 256 words. Word ``w`` goes to lane ``w mod 8`` as that lane's word
  ``w div 8``. Lane symbol ``n`` (0 to 127) is symbol ``n mod 4`` of lane word
  ``n div 4``.
* A lane holds 32 words of a frame. One pass over a frame gives 1,280 samples
  at four a cycle, so a pass lasts 320 cycles. The search pass of frame ``n``
  and the transmit pass of frame ``n-1`` run at the same time.
* Sustained operation needs 256 input words in 320 cycles, so ``sym_valid`` may
  idle 20% of the time.
* Lane ``l`` sits at slot ``k = 2l - 7``, in units of fs/16 with fs the output
  sample rate, four times the clock: 4.8 GS/s at 1.2 GHz (4.4 GS/s in
  releases 1.0 to 1.4). The symbol rate is fs/10. With a roll-off of 0.2
  each subcarrier occupies 0.12 fs, so the guard bands at multiples of fs/8
  stay clear.

Arithmetic
----------

Every value below is an integer. ``a >>> k`` is an arithmetic shift right
(rounding towards minus infinity), so ``(a + 2^(k-1)) >>> k`` rounds half up.
``sat(a, M)`` limits ``a`` to the range -M to +M. Every stage whose output can
later be negated saturates symmetrically, so a quarter turn never wraps.

Interpolator
~~~~~~~~~~~~

Output sample ``t = 10n + p`` of a frame (``n`` the symbol, ``p`` the phase,
0 to 9) is

.. code-block:: none

   acc[t] = sum over m = 0 .. SPAN-1 of  c[p][m] * x[(n + m - SPAN/2 + 1) mod 128]

applied to I and Q alike. Shaping is circular within the frame, so a frame
depends on its own symbols alone. The coefficients are

.. code-block:: none

   c[p][m] = round(S * h(p/10 - (m - SPAN/2 + 1)) / h(0))

with ``h`` the root-raised-cosine pulse of roll-off 0.2 (time in symbols),
rounding half away from zero, ``S = 1024`` for the transmit interpolator and
``S = 64`` for the search interpolator. The package ``cfr_coef_pkg`` holds the
tables for every even SPAN from 12 to 20 and is written by
``scripts/gen_rrc_coef.py``. The outputs are

.. code-block:: none

   search[t] = sat((acc_search[t] + 4) >>> 3, 127)
   tx[t]     = sat((acc_tx[t] + 4) >>> 3, 2047)

A unit symbol gives 128 at the transmit output and 8 at the search output.
With SPAN = 20 the largest sum of absolute coefficients is 1,882 (transmit)
and 114 (search), so neither interpolator saturates on legal symbols.

Slot shift
~~~~~~~~~~

Each interpolator output is multiplied by ``exp(j 2 pi k t / 16)``, with ``t``
counted from the frame's first sample. The angle index is
``a = (k * t) mod 16`` (0 to 15), the quadrant ``q = a >> 2`` and the fine step
``f = a & 3``.

.. code-block:: none

   C = {256, 237, 181, 98}        S = {0, 98, 181, 237}
   u = I*C[f] - Q*S[f]            v = I*S[f] + Q*C[f]
   I1 = sat((u + 128) >>> 8, M)   Q1 = sat((v + 128) >>> 8, M)

``M`` is 127 on the search path and 2047 on the transmit path. The quadrant
then multiplies by ``j^q``: ``(I1, Q1)``, ``(-Q1, I1)``, ``(-I1, -Q1)`` or
``(Q1, -I1)`` for ``q`` = 0, 1, 2, 3.

Transmit rotation
~~~~~~~~~~~~~~~~~

The chosen vector gives each lane a quarter turn ``r`` (0 to 3), applied as
``j^r`` in the same way to the slot-shifted transmit sample, in the lane's
transmit output register. The rotation covers the whole frame, pilots
included, so the far end can absorb it from the pilots that open the frame.
Search samples leave the lane unrotated.

Multiplexer, trackers and choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Candidate ``c`` (0 to 3) is a table of eight two-bit turns, lane ``l`` in bits
``2l+1:2l`` of ``CANDIDATEc``. Its composite is the exact sum of the eight
search samples, each turned by ``j^T[c][l]`` (11 bits, at most 1,016 in
magnitude). Its tracker keeps the frame peak ``P[c]``, the largest
``I*I + Q*Q`` over the frame's 1,280 samples (21 bits). The choice is the
candidate with the lowest peak, ties going to the lower index, and every lane
receives its own two bits of that candidate's table.

Transmit sum and clipper
~~~~~~~~~~~~~~~~~~~~~~~~

The composite ``x = sum of the eight rotated transmit samples`` is exact
(15 bits signed, at most 16,376 in magnitude). The clipper limits its
magnitude to ``L``, the frame's clip level, and keeps its phase:

.. code-block:: none

   m2 = I*I + Q*Q                         (29 bits unsigned)
   if m2 <= L*L:   g = 1024
   else:
       b   = bit length of m2
       s   = (30 - b) >> 1
       idx = (m2 << 2s) >> 24              (16 to 63)
       T   = round(4096 / sqrt(idx + 0.5)) (table of 48 entries, half away from zero)
       g   = min(1023, (L * T[idx] << s) >> 14)
   Ic = (I*g + 512) >>> 10                 Qc = (Q*g + 512) >>> 10

``L`` is the frame's ``CLIP_LEVEL`` after the floor of 1,024. The clip
error is ``e = (Ic - I, Qc - Q)``, zero for every sample that is not clipped.

Guard-band projection
~~~~~~~~~~~~~~~~~~~~~

The guard bands sit at multiples of fs/8, exactly between subcarriers. The
projection is a symmetric comb with nine taps 8 samples apart, the binomial
weights ``b = {1, 8, 28, 56, 70, 56, 28, 8, 1}``, whose response is 1 at the
guard bands and has an eighth-order zero at every subcarrier centre. It acts
on the clip error, and its output is subtracted from the clipped composite:

.. code-block:: none

   G[t] = (sum over k = 0..8 of b[k] * e[t + 8k - 32] + 128) >>> 8
   z[t] = (Ic[t], Qc[t]) - G[t]
   out[t] = sat((z[t] + 8) >>> 4, 511)

Each frame is projected alone. A tap that would read a sample of another
frame, or of no frame, reads zero. A frame that no frame follows is flushed
with zeros, so its last samples leave without waiting for more input.

Feeding the comb with the clip error, not the composite, keeps a frame
that is not clipped exactly intact, first and last samples included. The
zeroed taps at a frame's ends then touch only the error term.

Lane
----

The lane holds the frame buffer, both interpolators, both slot shifts, the
transmit rotation, its sequencer and its memory BIST.

Frame buffer
~~~~~~~~~~~~

Two 256x32 single-port SRAMs hold 16 frame slots. Slot ``s`` lives in SRAM
``s[0]`` at address ``{s[3:1], word[4:0]}``. The distributor sends each word
with its slot and word number (``wr_slot``, ``wr_word``), so the lane keeps no
write counter of its own, and the framing rules of the distributor (a restart
in releases 1.0 to 1.2, a stray start stored in place from release 1.3)
cannot shift its words.

Writes enter a queue of two words. Each SRAM has an arbiter that serves, in
this order, a queued write that has waited 7 cycles, the search pass's read,
the transmit pass's read and the oldest queued write, one request a cycle. A
write waits at most 8 cycles. Each pass reads every word of its frame exactly
once, starting with the word that holds symbol ``128 - SPAN/2 + 1`` and
wrapping from word 31 to word 0, through a prefetch queue of four words. The
interpolator keeps the symbols that it read first (the frame's last
``SPAN/2 - 1`` symbols, the few before them in the same word, and the first
``SPAN/2 + 1`` of the frame) for the wrap at its end, and has two symbol
windows, so that the next frame fills one while the current frame ends on the
other.

A pass never finds its prefetch queue empty when it needs a word, and an SRAM
never receives two requests in one cycle. Both are lane assertions.

Pass sequencing
~~~~~~~~~~~~~~~

``frm_start`` with ``frm_slot`` starts the search pass of that slot. Its first
sample leaves on ``srch_data`` exactly ``SEARCH_LATENCY`` cycles after
``frm_start`` is high at the lane's port (``cfr_pkg``), ``srch_valid`` stays high
for 320 cycles, and ``srch_last`` marks the last. The transmit pass of the same
slot follows at a fixed offset, so that ``tx_first`` is high at the lane's port
exactly ``LOOP_CYCLES`` = 11 cycles after ``srch_last``, and ``tx_valid`` then
stays high for 320 cycles. ``frm_start`` never comes less than 320 cycles after
the one before.

Search loop
~~~~~~~~~~~

The choice for frame ``n`` must reach every lane before the first transmit
sample of frame ``n`` is registered there. Each step registers at the end of
its cycle:

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 0
     - lane
     - last search sample of frame n in the search output register
   * - 1
     - hub
     - hub input register
   * - 2
     - hub
     - candidate quarter turns and sums of lane pairs
   * - 3
     - hub
     - sums of four lanes
   * - 4
     - hub
     - four candidate composites
   * - 5
     - hub
     - I*I and Q*Q
   * - 6
     - hub
     - I*I + Q*Q, and the larger of each pair of the cycle's four samples
   * - 7
     - hub
     - running peak from the larger of the two pairs, final for frame n
   * - 8
     - hub
     - lowest of four peaks, candidate index
   * - 9
     - hub
     - chosen vector from the frame's table, driving every lane's ``rot_valid``
       and ``rot_turn``
   * - 10
     - lane
     - ``rot_turn`` input register
   * - 11
     - lane
     - first transmit sample of frame n, rotated, in the transmit output register

So ``srch_last`` is on the lane's port in cycle 1, ``rot_valid`` in cycle 10
and ``tx_first`` in cycle 12: the loop takes 11 cycles against the
specification's bound of 12. Cycle 1 is the one spare stage. It registers the
lanes' search samples, ``srch_valid`` and ``srch_last`` and does nothing else,
because the lanes' output to the hub is the longest wire in the loop. The spare
stage was moved there from a broadcast register after the chosen vector. The
broadcast of 16 turn bits and a valid is a pure wire into each lane's input
register, so it meets timing from the chosen-vector register, which drives all
eight lanes at the same depth. A top assertion checks, for every lane and
frame, that ``tx_first`` follows ``srch_last`` at the lane's port by exactly
``LOOP_CYCLES`` = 11 cycles and never by more than ``LOOP_LIMIT`` = 12.

Top
---

Distributor
~~~~~~~~~~~

The distributor accepts a word when ``sym_valid`` and ``sym_ready`` are both
high, counts 256 words a frame and sends each to its lane with slot and word
number. A frame starts only on a word with ``sym_first`` high. Words that
arrive while no frame is open (after reset, after a full frame, or after
``CONTROL.run`` fell) without ``sym_first`` are accepted and discarded, and set
``ERROR.first_missing``. From release 1.3 a word with ``sym_first`` high in
an open frame sets ``ERROR.first_early`` and is stored as the next word of that
frame, so the frame still ends at its 256th word and every slot holds exactly
the words of one frame. In releases 1.0 to 1.2 such a word restarts the frame
in the same slot as its word 0, and the words of the cut frame are overwritten
or left unread.

Frame sequencer
~~~~~~~~~~~~~~~

The sequencer tracks the 16 slots in order. A slot is taken when its word 0 is
accepted, counts as buffered 16 cycles after its last word left the
distributor (which covers the lanes' write queues and arbiters), and is freed
when its transmit pass ends. ``frm_start`` for the next frame comes exactly
320 cycles after the last one, or later if that frame is not yet buffered.
``sym_ready`` is low while a new frame would need a slot and none is free.

Output
~~~~~~

``out_valid`` is high for the 320 cycles of each frame, ``out_first`` in its
first cycle. Back-to-back frames leave with no gap. A frame that arrives with
the output idle and no other frame buffered leaves with ``out_first`` 390
cycles after the cycle in which its last word is accepted. The output path is
clock-gated between frames once the last frame's tail has been flushed.

From release 1.1 the output registers load zero in every cycle in which they
load ``out_valid`` low, and in reset, so ``out_data`` is zero whenever
``out_valid`` is low. The zero is loaded at the same gated edge as the low
``out_valid``, so the registers still hold it when the gate closes, however
long the flush. Release 1.0 leaves ``out_data`` undefined there (the flush of
the clipper and the comb, then the last value loaded). The change is made as
an ECO of the release 1.0 layout.

The slice combiner can then add the slices' outputs without gating each by
its own ``out_valid``, and the 80-bit bus to it does not toggle between
frames, provided that every slice has had a core reset with ``clk`` running
since power-up and since the last scan shift. Before that reset ``out_data``
is unknown or holds scan data with ``out_valid`` low, so the chip must either
sequence its resets so or keep the gating.

Settings
--------

``CANDIDATE0`` to ``CANDIDATE3``, ``CLIP_LEVEL`` and ``CONTROL.run`` are written over
APB and sent to the core as one set through a four-phase request and
acknowledge handshake. The holding registers of the set have no reset, so an
APB reset cannot change them while the core samples them. The core holds a
set with the written value at most 9 ``apb_pclk`` cycles and 4 ``clk`` cycles after the
write ends, a transfer already under way included, while ``clk`` runs at
least three times as fast as ``apb_pclk``. ``CONTROL.run`` acts on the
distributor as soon as the core receives the set. The candidates and the
clip level of the latest set are taken at each frame's search start and then
travel with that frame, to the chooser and later to the clipper, so one frame
never sees two settings. The core applies the clip floor of 1,024 again
when it takes the set. A write below 1,024 to ``CLIP_LEVEL`` stores 1,024.

Resets
------

Both resets are asserted asynchronously and released synchronously by
``cfr_reset_sync`` (two stages), then piped to the lanes at equal depth. All
other flip-flops take the synchronized reset as a synchronous reset, so every
clock gate in front of flip-flops is held open while its domain is in reset.
The SRAMs' clock gates follow the SRAM enable and stay closed in reset, since
the SRAMs hold no reset state and their read data is used only two cycles
after a granted read.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 40 ``clk`` cycles
     - Empties the frame buffer and every pipeline, holds ``sym_ready`` low and
       ends APB accesses to core status, ``CLIP_ACTIVE``, ``BIST_CONTROL`` and
       ``BIST_STATUS`` with ``apb_pslverr``. Once the APB side sees the core
       out of reset, reads of ``STATUS``, ``CLIP_ACTIVE`` and ``BIST_STATUS``
       wait for the first status snapshot taken after the reset. The APB
       settings survive and are sent to the core again. The core can first
       take a set that was in flight when ``rst_n`` fell, and then takes the
       registers as they are. ``sym_ready`` rises
       only after the core has received a set since the reset ended. From
       release 1.1, ``out_valid`` is low and ``out_data`` zero from the fourth
       ``clk`` edge of the reset. The synchronizer asserts at once, and the
       three registers of the reset pipe and the output register each take
       one edge. From release 1.4 ``sym_ready`` is the ready register gated
       by ``rst_n`` itself, so it falls with the pin, and no word is
       transferred from the third edge of the reset on, or earlier as the
       pin's fall allows (Campion-CFR interface, Ports in reset). In
       releases 1.0 to 1.3 it falls at the same fourth edge, so words
       accepted up to that edge, the last of them at the edge at which the
       distributor takes its reset, are lost with the rest of the frame. An ``ERROR`` event less than 10
       ``apb_pclk`` cycles before ``rst_n`` falls can be lost with the event
       crossing that the reset clears, since it can wait there behind the
       previous handshake of its bit.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - Returns the APB registers to their defaults and holds ``apb_pready``
       low. From release 1.4 ``apb_pready`` is the ready register gated by
       ``apb_presetn`` itself, so it falls with the pin, and no access
       completes at an edge 3 ns or more after the pin's fall. In releases
       1.0 to 1.3 it falls at the first ``apb_pclk`` edge of the reset, which
       can still complete an access whose write the reset then discards. After
       the reset ends the defaults are sent with a new handshake, and the
       core takes their candidates and clip level at the next frame's search
       start. The output
       runs on. A set caught by the core during the reset is the old set or
       the new, never a mix.

The 40 cycles cover the synchronizer and the pipe to the lanes (5 cycles) and
leave the APB side, at the slowest ``apb_pclk`` ratio in func mode (4.8 ``clk``
cycles a ``apb_pclk`` cycle at 1.2 GHz, 4.4 at 1.1 GHz), at least three ``apb_pclk`` edges to see the core in
reset and send the set again. The 4 ``apb_pclk`` cycles cover the two-stage
synchronizer and one cycle of synchronous reset.

The status crossing keeps running on the APB side through a core reset, so a
handshake in flight when the reset starts can still load the snapshot with
status from before it. The APB registers therefore mark the snapshot stale
while they see the core in reset, and take it as valid again only at a
refresh that comes after they see the core out of reset. Any acknowledge
seen then is one the core raised after the reset, because the reset holds
the acknowledge low far longer than the two synchronizer stages take to
flush. The wait after a core reset is bounded as follows:

* The reset lasts at least 8 ``apb_pclk`` cycles (33.3 ns at 1.2 GHz), and the request is high
  again within about 4 of them, so it is waiting when the core leaves reset.
* The acknowledge then rises 3 ``clk`` cycles after the core's reset is
  released (two stages of request synchronizer and the acknowledge
  flip-flop), and the holding register captures the status at the same edge.
* Both the core's reset and the acknowledge cross to ``apb_pclk`` through
  two-stage synchronizers. The constraints bound each of the two paths by
  1 ns from its launching edge, clock latency aside. The acknowledge leaves
  3 ``clk`` cycles (2.5 ns at 1.2 GHz) after the reset, so it reaches its
  synchronizer no earlier than the reset reaches its own, and the APB side
  sees the core out of reset no later than it sees that acknowledge. The
  refresh that the acknowledge brings is therefore taken.
* The 3 ``clk`` cycles and the 1 ns bound together are shorter than an
  ``apb_pclk`` cycle, so the acknowledge is sampled at most one edge later
  than the reset. The refresh and the valid flag add one cycle, and a
  synchronizer that resolves late can add one more.

A status read therefore waits at most 3 ``apb_pclk`` cycles once the APB side
sees the core out of reset, with ``clk`` at 1.1 or 1.2 GHz and ``apb_pclk`` at
250 MHz or slower. ``make status-wait`` simulates the status crossing and the
APB registers with either path, or both, late by the constraints' largest
bound plus the clock skew limit at each clock, over 40 phases of
``apb_pclk``, and fails above 3 cycles. A path late by more than 3 ``clk``
cycles against the other would let the first refresh arrive while the core
is still seen in reset, and the read would then wait for a second handshake
(6 cycles in that simulation at a 4 ns bound). In run R15 the two paths
have 851 and 843 ps of slack against the bound at SS in release 2.0's top,
and 877 and 843 ps in release 3.0's (``make reset-times``).

Modes, scan, clock gating and BIST
----------------------------------

Modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift`` (both high).
In shift the tester drives ``clk`` and ``apb_pclk`` at 100 MHz. While
``test_mode`` is high the SRAMs' ``ce_in`` is held low and both reset
synchronizers pass their reset pin straight through.

Full scan: every flip-flop is a scan flip-flop except the reset synchronizers'
asynchronous stages. The lane has 4 chains. The top has 4 chains in the core
domain and 1 in the APB domain, and the slice 37 at ``scan_in`` and
``scan_out``: chain ``4l+j`` is lane ``l``'s chain ``j``, 32 to 35 are the top's
core chains, 36 is the APB chain. No chain mixes the domains or ends on a
synchronizer's first stage. The RTL declares the scan ports and ties the
outputs low. Chains are stitched after the first placement.

Clock gates (``cfr_clock_gate``, with ``scan_en`` on the cell's test enable) stop
each interpolator and slot shift outside its pass, the top's output path
between frames, the BIST engines while idle, and from release 1.2 each SRAM
in the cycles without an access. The SRAM's Liberty view charges 1.345 pJ to
its clock pin on each edge whatever ``ce_in`` is, 3.23 mW at 1.2 GHz, and the
virus workload accesses each SRAM in 11.7% of cycles, so the gate saves about
2.8 mW an SRAM. A memory whose view charges its clock only with the enable
high would save less. The gate cannot drive the SRAM's 25 fF clock pin
alone, so a clock buffer at the pin drives it, and the pair joins the clock
tree two levels above its leaves, which leaves the SRAM clocked with the
registers around it.

Each lane runs March C- over both of its SRAMs at once, with all-zero and
all-one words:

.. code-block:: none

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

A failing read sets that SRAM's bit of ``bist_fail``. ``BIST_CONTROL.start``
starts every lane, and is accepted only while ``CONTROL.run`` is low in the core
and the frame buffer is empty. While BIST runs, ``sym_ready`` stays low and a
write to ``CONTROL.run`` ends with ``apb_pslverr``. A run takes 2,567 ``clk``
cycles from the edge at which the core takes the start to ``done`` in the
core, 2,560 of them for March C-. ``BIST_STATUS`` shows ``done`` at most 19
``apb_pclk`` cycles and 2,571 ``clk`` cycles after the start's write ends,
settings and status crossings included, while ``clk`` runs at least three
times as fast as ``apb_pclk``. At 1.2 GHz and 250 MHz that is 2,663 ``clk``
cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 833.33 ps (1.2 GHz); 909.09 ps (1.1 GHz) in releases 1.0 to 1.4
     - 10 ns
   * - ``apb_pclk``
     - ``apb_pclk``
     - 4 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in both
modes. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, with 5%
on-chip variation. The SRAMs have a typical view only and are derated 10%,
so figures that rest on them are estimates. Port budgets count from the mean
clock arrival: ``sym_*`` 455 ps each way, ``out_*`` 320 ps, ``apb_*`` 1.8 ns
each way, every port driven by a ``BUFx4_ASAP7_75t_R`` into 5 fF. In shift
every port has 4 ns each way. Clock skew is at most 100 ps between any
launching and capturing registers, pairs across a lane boundary included.

The skew is measured by flat timing through the hierarchy
(``make flat-timing``), which times the top's netlist with every lane linked
as its own netlist and parasitics, one corner and one mode a session, with
propagated clocks. A register's arrival is taken midway between its early
and late arrival, and the skew of a pair is the launching register's arrival
less the capturing one's, for every pair on one clock that a timed path
joins, the lanes' own registers and SRAM clock pins included. On-chip
variation and uncertainty stay in the slack, where they are counted once,
and clock gates are timed by their gating checks, not as registers. The
clock tree's own latency report is not the measure, because it takes the
earliest early and the latest late arrival of any two sinks, related or not,
so the derate counts twice. It also sees a lane only through the earliest
and latest internal sinks of its timing view, and reports the falling edge,
on which no register is clocked. The flat run pairs only the worst paths to
each endpoint. The spread of midway arrivals over all registers of one clock
bounds every pair, so it covers a pair that the search missed.

Sign-off times with extracted parasitics and 5% on-chip variation, without
coupling between wires, and no limit asks for crosstalk margin. From release
1.2 the router's repair no longer buffers nets against coupling (the tool
notes in ``tools/`` give the setting), which in release 1.1 put 13,595
buffers on the top's nets into and over the lanes. The nets from ``rst_n``
and ``apb_presetn`` to the reset synchronizers' asynchronous pins are routed
at twice the normal spacing on every layer, because a glitch there would
reset a clock domain. Every other net is left to an integrator's noise
analysis (see the integration notes).

Release 3.0 with parity SRAMs
-----------------------------

Release 3.0 is a second product built from the same sources as release 2.0.
Its frame store uses fakeram7_256x34 in place of fakeram7_256x32 and adds a
parity bit to each half of every stored word, so that a bit flipped in a
stored frame is reported. This departs on purpose from the two 256x32 SRAMs a
lane that the requirements name. Release 2.0 remains the product that meets
them, and it keeps building and signing off unchanged beside release 3.0.

Ports, port budgets, clocks (``clk`` at 833.33 ps), modes, frame rate, search
loop, output and every other rule of this specification are release 2.0's.
For any input without a corrupted SRAM bit, the output of release 3.0 equals
release 2.0's bit for bit.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 3.0
   * - levels
     - ``cfr_lane``, ``cfr_top``
     - ``cfr_lane_parity`` (``u_lane0`` to ``u_lane7``), ``cfr_top_parity``
   * - SRAMs
     - 16 fakeram7_256x32, 8.36 x 42 um
     - 16 fakeram7_256x34, 8.93 x 42 um, same pins on M4 along the left edge
   * - SRAM power in the power and drop analysis
     - 4 mW each
     - 4 mW each
   * - lane ports
     - as listed in the interface
     - adds ``par_err[1:0]``
   * - ``ID``
     - 0x43465232
     - 0x43465250
   * - 0x028
     - unused (reads 0, no error)
     - ``PARITY``, RW1C
   * - outlines
     - lane at 54% at the floorplan, top from the lane
     - derived again by the same rules from the wider macros

Word layout
~~~~~~~~~~~

Bits 31:0 of a stored word are release 2.0's word. Bit 32 is odd parity over
bits 15:0 and bit 33 odd parity over bits 31:16, so each parity bit covers two
symbols and a word read as all zeros fails both checks.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:0
     - four symbols as at ``wr_data``
   * - 32
     - ``~^word[15:0]``
   * - 33
     - ``~^word[31:16]``

Both parity bits are computed from the frame word as it enters the write
queue, ahead of the multiplexer that gives BIST the SRAMs' write data. BIST
therefore writes its own 34-bit all-zero and all-one backgrounds, and the
stored parity of a frame word never depends on BIST.

Parity check
~~~~~~~~~~~~

Every word that a search or transmit pass reads is checked in its landing
register, the register that takes the SRAM's read data two cycles after the
read is granted, and only there. Reads in cycles without a pass request are
never checked, nor are BIST's reads. A read granted while ``test_mode`` is
high is not checked either. This is decided in the cycle of the grant and
carried to the landing register by a flip-flop, never by ``test_mode`` at
the check, so that scan captures the check's logic like any other.

A failing word raises that SRAM's bit of ``par_err[1:0]`` in the cycle after
the word is in its landing register, three cycles after the grant, whichever
half or both failed. Each failing pass read gives one such cycle, so failing
reads of one SRAM in consecutive cycles keep the bit high. Every read of a
pass is granted after ``frm_start`` of that pass's frame at the lane's port
and before the pass's last sample leaves the lane. ``par_err`` is a
registered lane output and is cleared by the lane's reset. The word itself
goes on unchanged, because the lane only detects.

Parity finds any odd number of flipped bits in a half. Two flipped bits in one
half cancel and are not reported, which is the known limit of the scheme.

Parity events and PARITY
~~~~~~~~~~~~~~~~~~~~~~~~

The top turns each of the 16 ``par_err`` bits into an event sent from the
core to the APB side through its own crossing, built as the ``ERROR``
crossings are. An event that arrives while the previous one of the same bit
is crossing is kept and sent with it, so events of one bit that come close
together can show as one, and no event is lost. ``PARITY`` holds lane ``l``
SRAM ``b`` at bit ``2l + b``, the order of the BIST fail map. An event sets
its bit no sooner than the second ``apb_pclk`` edge and at most 10
``apb_pclk`` cycles after its ``par_err`` cycle at the lane port, while
``clk`` runs at least three times as fast as ``apb_pclk``. The bound covers an
event that waits for the previous handshake of its bit. The handshake of a
delivered event ends at most 3 ``apb_pclk`` cycles after its bit is set.

``PARITY`` is cleared by ``apb_presetn`` and by writing ones. A read returns
the value that the register holds just before the ``apb_pclk`` edge that
ends the access's setup phase, so an event that sets its bit at that edge
shows in the next read. A clearing write takes effect at the edge that ends
its access phase, and an event that reaches the register at that same edge
sets its bit again.

A core reset clears the core side of every crossing at the fourth ``clk``
edge after ``rst_n`` falls, and an APB reset clears the APB side. The outcomes
are:

* An event whose ``par_err`` cycle comes at least 10 ``apb_pclk`` cycles before
  ``rst_n`` falls is delivered. One that comes later can be lost with its
  crossing, and one whose ``par_err`` cycle begins at the third ``clk`` edge
  after ``rst_n`` falls or later is never delivered.
* An event whose handshake has not ended when ``apb_presetn`` falls, or whose
  ``par_err`` cycle comes while the APB side is in reset, is delivered after
  the APB reset ends, by the third ``apb_pclk`` edge after the APB reset
  synchronizer releases. This holds for an event whose ``par_err`` cycle
  comes less than 2 ``apb_pclk`` cycles before ``apb_presetn`` falls, and
  also for an event already delivered whose handshake is still under way. An
  event whose bit was set at least 3 ``apb_pclk`` cycles before
  ``apb_presetn`` falls is not delivered again. So ``PARITY`` can show a bit
  just after an APB reset, as ``ERROR`` can.
* With both resets asserted together, the core reset reaches the crossings
  long before the APB side leaves reset (at least 4 ``apb_pclk`` cycles), so
  events not yet delivered are dropped.

After power-up or scan, ``PARITY`` and ``ERROR`` read 0 when ``rst_n`` is
asserted before ``apb_presetn`` is released, whichever of the two falls
first. If the APB reset ends first, a bit can show that came from the state
left by power-up or shift, and software must clear both registers after the
resets.

BIST, scan and reset
~~~~~~~~~~~~~~~~~~~~

March C- runs over all 34 bits of both SRAMs, and the fail map keeps its
meaning. A stuck parity bit therefore fails its SRAM. Parity checking is off
while BIST runs, because BIST's reads are not pass reads.

The new flip-flops are scan flip-flops in the existing chains, which stay 4 a
lane and 37 in the slice. They take the same synchronous resets as the rest of
their domain.

Sources
~~~~~~~

``cfr_lane`` and ``cfr_top`` stay release 2.0's. Release 3.0 has its own
product modules, ``cfr_lane_parity`` and ``cfr_top_parity``, because the lane
gains a port and each hardened lane is instantiated without a parameter
override. The modules that carry the stored word (``cfr_sram``,
``cfr_lane_buffer``, ``cfr_prefetch_queue`` and ``cfr_mbist``) and the APB
registers take a parameter ``PARITY`` whose default is release 2.0's, and the
SRAM wrapper picks its macro from it. The flow and the constraints take the
SRAM's name from one variable for each product.

Floorplan
---------

The die is a 1.6:1 rectangle less a northeast notch of 40% of its width by
35% of its height, where the slice combiner sits. The notch is blocked on
every layer and carries no rows, straps or bumps.

.. code-block:: none

   264.9 +-------+-------+-------+
         |  L5   |  L6   |  L7   |     notch (slice combiner)
         |  MX   |  MX   |  MX   |
   172.2 |       |       |       +---- out_* on the notch's south edge ----+
   157.4 +-------+-------+-------+                                         |
  sym_* > spine: distributor, write-bus registers, search repeaters | hub  |
   107.6 +-------+-------+-------+-------+-------+------------------------+
         |  L0   |  L1   |  L2   |  L3   |  L4   |
         |  R0   |  R0   |  R0   |  R0   |  R0   |
       0 +-------+-------+-------+-------+-------+
            scan_*     clk rst_n     apb_*             (die 423.87 x 264.92 um)

The sizes are derived in this order:

* Lane. The synthesized lane (3,432 um2 of cells and 702 um2 of SRAMs at
  SPAN 20) fills 54% of a 7,660 um2 core. The two SRAMs (8.36 x 42 um) stand
  in R0 against the east edge, one grid step apart, their M4 pins facing the
  logic, with a 4.32 um strip at half density for hold buffers at the pins.
  Signal pins lie on the north edge, which faces the spine in both rows. With
  2.16 um margins the lane is 79.974 x 105.570 um. This outline is frozen,
  and each new netlist is placed in it. Release 1.2's lane, with the SRAM
  clock gates, fills 54.3% (run R7).
* Spine. The top's logic came out at about 44,500 cells, and horizontal wires
  in the spine have only M2, M4 and M6, since over the lanes the top has only
  M7. Global routing after placement overflowed 66,000 tracks with a 36 um
  spine and 2,300 with 50 um, so the spine needs about 50 um.
* Die. Five lanes with 5 um channels and 2 um edges give the width,
  423.87 um, and the 1.6:1 ratio the height, 264.92 um. Two lane rows then
  leave a 49.8 um spine, which is why the lane's core has an aspect of 0.75
  and not the 0.68 of a first estimate. The upper lanes end 2.4 um short of
  the notch's west edge, so the notch is 169.5 x 92.7 um and the hub under it
  is 169.5 x 64.6 um.
* Power. The top's rows have M1 rails and 0.12 um M5 and 0.288 um M6
  straps at a 5.4 um pitch. M7 straps cross the lanes onto their M6 supply
  pins, and an M8/M9 mesh covers the whole L. The drop analysis loads each
  lane supply pin at the middle of its M6 shape, and a 0.288 um pin carries
  that current to a V6 at 1.3 ohm a micron, so every lane column gets a VSS
  and a VDD strap of 0.544 um, 0.2 um apart, astride the pin middle. The
  other M7 pairs keep the same pitch, an eighth of the lane pitch
  (10.622 um), since a lane's current really enters its pins all along them
  and a pair every 10.6 um leaves about 0.24 ohm times a pin's current. M8
  and M9 carry no signals, so they take the widest strap that the rules
  allow (2 um) at the wide-metal spacing (1 um), a pitch of 6 um, which
  gives each net a third of both layers. Supply shapes are clipped to the
  die, and none enters the notch.
* Bumps. They stand at a 50 um pitch, VDD and VSS alternating in a
  checkerboard, and none is over the notch. Each bump owns a 50 um cell of
  the array and lands on M9 with a 25 um pad in the middle of it, so that
  neighbouring bumps of the two nets stay 25 um apart. The current is
  densest in the upper lane row and in the hub beside the notch's inner
  corner, so the array is anchored there. The top row of cells ends at the
  north edge and one column ends at the notch's west edge, and rows and
  columns step away from these while a whole cell fits on the die. This
  gives 5 rows of 8 columns less the 6 cells over the notch, 34 bumps
  (17 of each net), and leaves no strip wider than 19.6 um (east edge)
  without a cell. A net's own bumps stand 70.7 um apart on the diagonal, so
  the farthest points from a net's bumps are the die's corners and the
  hub's north-east corner under the notch (about 60 to 68 um). Each bump
  feeds every M9 strap of its net under its pad at five points.
  ``scripts/bumps.tcl`` derives the array from the floorplan and writes the
  feed points for sign-off.
* Drop budget. The locked limits share the 3% at 1.25 times virus power
  between the levels: 0.8% for the lane from its pins to its cells, and
  1.6% for the top from the bumps to its cells and to the lanes' pins, both
  at virus power and 0.7 V. At 1.25 times, their sum must stay within 3%.
  Virus power was 28.9 mW a lane (SRAMs at 4 mW each) and 275 mW for the
  slice in release 1.1 (run R6), and is 23.9 mW and 233 mW in release 1.2
  (run R7), with the SRAM clock gates.

Every lane port is registered at the lane boundary, so the lane keeps a
quarter of the period (208 ps at 833.33 ps) after the clock for its outputs,
and the top keeps the rest (625 ps) for the spine and its capture. Inputs
are constrained to arrive 208 ps after the clock, which gives the top's
launch and spine that quarter and the lane the rest, so the lane's own
constraints do not hold the top's broadcast into the lanes to a share. The
top times those paths with the lanes' views, and flat timing through the
hierarchy times them end to end. Hold at the SRAM pins needs about 50 ps at every corner.

Release 3.0's floorplan follows the same rules from its own lane:

* Lane. The synthesized parity lane (3,494 um2 of cells and 750 um2 of the
  8.93 x 42 um SRAMs) fills 54.0% of a 7,856 um2 core. Of the core sizes on
  the site and row grid at 54%, the one taken gives the top the spine
  nearest 50 um: 76.572 x 102.600 um, and with the same 2.16 um margins
  80.892 x 106.920 um. SRAMs, their pin strip, the pin edge and the
  orientations are release 2.0's.
* Die. Five lanes with 5 um channels and 2 um edges give 428.460 um, and
  1.6:1 gives 267.788 um. The spine is 49.948 um, the notch 171.4 x
  93.7 um. The hub's fence reaches west to 139 um, which keeps release
  2.0's hub area in the wider die.
* Rows. The write-bus slot, 4 um wide in the middle of the spine, ends the
  spine's rows at its edges. Its edges keep 0.3 um from the M5 straps,
  because an M2 rail that ends beside an M5 strap's vias breaks the
  end-of-line rule, so in release 3.0 the slot sits 0.324 um west of the
  middle. In release 2.0 it is in the middle. A supply strap that ends in
  a channel keeps the layer's spacing from the lane's obstruction.
* Bumps. The same rules give 34 bumps, 17 of each net.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their bases, so that a later fix can be made
in metal alone. The next change to the slice will be made with them.

The spares are placed in groups on a square grid over the area where rows may
hold logic. The grid starts half a pitch in from the core's lower left corner,
and a group is placed at every grid point that lies over a row. Where a tap
cell, a blockage or another group takes the spot, the group moves to the
nearest free place within half a pitch, and a point without one is skipped. At
least 90% of the points must receive their group. Groups keep 1.08 um from the
ends of their row and from placement blockages. They therefore stay off the
SRAMs and their halos, the hold buffer strip beside the SRAM pins, the top's
notch and the lanes, and inside the rows that the top keeps in the spine and
hub.

A group holds the following RVT cells, of the smallest drive that the levels
may use, side by side in one row:

* one TIELOx1,
* two INVx1,
* one each of BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1 and
  AO22x1.

The kit has no 2:1 multiplexer, so a multiplexer is built from the AO22x1 and
an inverter on the select. No flop is a spare, because a spare flop would need
a clock and a place on a scan chain, and the scan check expects every flop on
a chain.

Every input of a group is tied to the group's own tie-low cell, and every
output is left open, so the spares draw no clock and only leakage. They are
created after the power grid and before global placement, and are fixed, so
the placer and the legalizer work around them. The spares, their tie cells
and tie nets are dont_touch, to keep repair from resizing, buffering or
removing them. They are named ``spare_<group>_<kind>_<n>`` (for example
``spare_7_nand2_0``), with the tie cell ``spare_<group>_tie`` and the net
``spare_<group>_low``, and the cell count lists them in a row of their own.

.. list-table::
   :header-rows: 1

   * - level
     - pitch
     - groups
     - spare cells
     - logic cells
     - share
     - area
   * - ``cfr_lane``
     - 16 um
     - 24 (4 columns of 6)
     - 240
     - 24,303
     - 1.0%
     - 24.8 um2
   * - ``cfr_top``
     - 22 um
     - 46 (19 in each of two rows, 8 in a third row in the hub)
     - 460
     - 44,731
     - 1.0%
     - 47.6 um2

With eight lanes the slice holds 2,380 spare cells, or 2,618 with the tie
cells. The logic cells are those of run R7 as sign-off counts them.
