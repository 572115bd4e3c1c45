Campion-CFR interface
=====================

This is what is seen at the ports and registers of ``cfr_top`` and of the
hardened ``cfr_lane``. The arithmetic that turns symbols into output samples
is in the Campion-CFR specification, section Arithmetic.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.2 GHz (1.1 GHz in releases 1.0 to 1.4)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assertion
   * - ``sym_valid``
     - in
     - 1
     - west
     - word valid
   * - ``sym_first``
     - in
     - 1
     - west
     - first word of a frame
   * - ``sym_data``
     - in
     - 32
     - west
     - four symbols, symbol ``j`` in ``[8j+7:8j]``, I high nibble, Q low
   * - ``sym_ready``
     - out
     - 1
     - west
     - the word is accepted in a cycle where ``sym_valid`` and ``sym_ready`` are high
   * - ``out_valid``
     - out
     - 1
     - notch
     - output samples valid
   * - ``out_first``
     - out
     - 1
     - notch
     - first cycle of a frame
   * - ``out_data``
     - out
     - 80
     - notch
     - sample ``s`` in ``[20s+19:20s]``, I in the low 10 bits, Q in the high, sample 0 earliest
   * - ``apb_pclk``
     - in
     - 1
     - south
     - APB clock, 250 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - south
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - APB
   * - ``apb_paddr``
     - in
     - 12
     - south
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - south
     - APB
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 37
     - south
     - chain ``4l+j`` is lane ``l``'s chain ``j``, 32 to 35 the core chains, 36 the APB chain
   * - ``scan_out``
     - out
     - 37
     - south
     - as ``scan_in``

``out_data``, ``out_valid`` and ``out_first`` change only on ``clk``. Output
samples are two's complement in the range -511 to +511.

From release 1.1, ``out_data`` is zero in every ``clk`` cycle in which
``out_valid`` is low: between frames, during an output pause, during either
reset and after it. A core reset reaches the output registers through its
synchronizer and the reset pipe, so ``out_valid`` falls and ``out_data`` is
zero from the fourth rising edge of ``clk`` at which ``rst_n`` is low, and both
stay so until the first frame after the reset. Where ``rst_n`` falls less than
the synchronizer's clear delay and the first pipe register's setup before an
edge, that edge may miss it and the zero comes one edge later. Sign-off
bounds that delay by one ``clk`` period; at SS it is some hundreds of ps. Until then a frame in flight may still leave with ``out_valid`` high.

Before the first reset after power-up the outputs are unknown, and in that
reset the output clock gate may start closed, so the zero can come one edge
later again. The rule holds in functional mode once a core reset has been
applied. In scan shift the output registers are on the chains and ``out_data``
carries scan data, and after shift the rule holds again from the next core
reset. ``out_valid``, ``out_first`` and every valid sample are the same in both
releases.

In release 1.0 ``out_data`` is undefined while ``out_valid`` is low. Its
output registers load the flush of the clipper and the comb for up to 27
cycles after a frame and then hold the last value, which is most often not
zero.

Ports in reset
--------------

From release 1.4 each ready output is its ready register gated by its own
reset pin, through gates alone, so it falls as soon as the pin falls:

* ``sym_ready`` is the distributor's ready register and ``rst_n``, and the
  distributor's word register takes ``sym_valid`` and the same gated ready.
* ``apb_pready`` is the APB registers' ready register, held for one cycle
  as `Where requests meet`_ says, and ``apb_presetn``.

The pins are asynchronous, so the fall reaches the receiver's register some
time after the pin. Sign-off bounds that time at SS and FF, with the port's
own budget included. The times inside the slice are those of release 2.0's
routed top with the sign-off's extraction at SS (``make reset-times``, run
R15):

.. list-table::
   :header-rows: 1

   * - path
     - bound, budget included
     - port budget
     - time at SS inside the slice
   * - ``rst_n`` to ``sym_ready``
     - 1.67 ns (two ``clk`` periods; 1.82 ns in release 1.4)
     - 455 ps, the source's, so 1.21 ns inside the slice
     - 430 ps
   * - ``rst_n`` to the distributor's word register
     - 0.83 ns (one ``clk`` period; 0.91 ns in release 1.4)
     - none, the register is the slice's
     - 547 ps
   * - ``apb_presetn`` to ``apb_pready``
     - 3 ns
     - 1.8 ns, the master's, so 1.2 ns inside the slice
     - 196 ps

No word is therefore transferred at a ``clk`` edge at which ``rst_n`` has
been low for 1.67 ns or longer, which is every edge from the third after the
fall, and the word register takes no word at an edge at which ``rst_n`` has
been low for 0.83 ns or longer, every edge from the second. No APB access completes at an ``apb_pclk``
edge at which ``apb_presetn`` has been low for 3 ns or longer. Closer to the
pin's fall a word or an access may still complete, as in earlier releases:

* A word transferred at the first or second edge is discarded with the rest
  of the slice's frames, as every word taken before the reset is. Because
  the source and the word register see the fall at different times, one of
  them can count such a word and the other not. The source must treat every
  word offered from the pin's fall on as lost, and must take ``sym_ready``
  as an asynchronous input while ``rst_n`` can fall, or be reset with it.
* An access that completes at the first edge, because ``apb_presetn`` fell
  less than 3 ns before it, has no effect: the registers take their reset at
  that edge, so its write is lost.

In zero-delay simulation both gates act at once, so no word is transferred
and no access completes at any edge at which the pin is low.

In the tables below, edge k is the k-th rising edge of the clock concerned
after the reset pin falls, and a port's value at an edge is the value that
the receiver samples there, just before it. The tables give the behaviour
with the gates and the synchronizers acting at once, as in simulation; the
bounds above say how far before an edge the pin must fall for the gates to
hold there. Where ``rst_n`` falls less than one ``clk`` period before an edge
(sign-off's bound on the way to the synchronizer), that edge may miss it and
the core's own steps come one edge later.

``rst_n`` asserted alone, ``clk`` edges:

.. list-table::
   :header-rows: 1

   * - port
     - releases 1.4 and 2.0
     - releases 1.0 to 1.3
   * - ``sym_ready``
     - low at every edge, so no word is transferred (see the bounds above)
     - the ready register's value at edges 1 to 4, so words are
       transferred there, the last at the edge at which the distributor
       takes its reset, and all of them are discarded; low from edge 5
   * - ``out_valid``, ``out_first``, ``out_data``
     - as without the reset at edges 1 to 4, so a frame in flight goes on
       leaving; the output registers take their reset at edge 4, so from
       edge 5 ``out_valid`` and ``out_first`` are low and ``out_data`` is
       zero
     - the same (``out_data`` from release 1.1 on)
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - as without the reset until the APB side sees the core in reset, then
       as `Where requests meet`_ says for accesses while the core is in
       reset
     - the same, except that an access to a core register whose access
       phase follows that moment can still end without ``apb_pslverr``

``apb_presetn`` asserted alone, ``apb_pclk`` edges:

.. list-table::
   :header-rows: 1

   * - port
     - releases 1.4 and 2.0
     - releases 1.0 to 1.3
   * - ``apb_pready``
     - low at every edge, so no access completes (see the bounds above); an
       access held by the reset completes after it, once the APB reset
       synchronizer has released
     - the ready register's value at edge 1, so an access in its access
       phase completes there while the registers take their reset and its
       write is lost; low from edge 2
   * - ``apb_pslverr``, ``apb_prdata``
     - the values loaded for the access in flight at edge 1, zero from
       edge 2 on; they carry no transfer, since ``apb_pready`` is low
     - the same values, and those at edge 1 end the access there
   * - ``sym_ready``, ``out_valid``, ``out_first``, ``out_data``
     - not affected; the output runs on
     - the same

With both pins asserted each port follows its own table. The minimum lengths
are the plan's and do not change. After either reset ends, the ready
registers themselves are held low as in earlier releases: ``sym_ready``
rises only after the core has received a settings set, and ``apb_pready``
only after the APB reset synchronizer releases. In scan shift the tester
holds both pins high, so the gates pass the registers, which are on the
chains.

Lane ports
----------

Every lane port is registered inside the lane.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipe
   * - ``slot``
     - in
     - 3
     - lane index ``l``, tied in the top; the subcarrier is ``k = 2l - 7``
   * - ``wr_valid``
     - in
     - 1
     - a word to write
   * - ``wr_slot``
     - in
     - 4
     - frame slot of the word
   * - ``wr_word``
     - in
     - 5
     - the lane's word number, 0 to 31
   * - ``wr_data``
     - in
     - 32
     - four symbols as at ``sym_data``
   * - ``frm_start``
     - in
     - 1
     - start the search pass of ``frm_slot``
   * - ``frm_slot``
     - in
     - 4
     - frame slot
   * - ``srch_valid``, ``srch_last``
     - out
     - 1
     - search sample valid, last sample of the frame
   * - ``srch_data``
     - out
     - 64
     - sample ``s`` in ``[16s+15:16s]``, I in the low byte, unrotated
   * - ``tx_valid``, ``tx_first``
     - out
     - 1
     - transmit sample valid, first sample of the frame
   * - ``tx_data``
     - out
     - 96
     - sample ``s`` in ``[24s+23:24s]``, I in the low 12 bits, rotated
   * - ``rot_valid``
     - in
     - 1
     - the frame's turn is on ``rot_turn``
   * - ``rot_turn``
     - in
     - 2
     - quarter turns for the next transmit pass
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, start March C- on both SRAMs
   * - ``bist_done``
     - out
     - 1
     - high from the end of a BIST run until the next start or reset
   * - ``bist_fail``
     - out
     - 2
     - SRAM 1 and SRAM 0 failed, valid with ``bist_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the lane's four chains
   * - ``par_err``
     - out
     - 2
     - release 3.0 only: SRAM 1 and SRAM 0 failed the parity check of a pass
       read, high in the cycle after each failing word lands

``srch_valid`` rises ``SEARCH_LATENCY`` cycles after ``frm_start`` at the port, for
320 cycles. ``tx_first`` comes exactly 11 cycles after ``srch_last`` of the same
frame. ``rot_valid`` is high 9 cycles after ``srch_last`` (cycle 10 of the search
loop), and the turn applies to the whole transmit pass that begins two cycles
later. A lane's search samples never read -128 and its transmit
samples never -2048.

APB registers
-------------

Every access takes one access phase (no wait state) unless the APB domain is
in reset, when ``apb_pready`` stays low. After an APB reset, and after a core
reset once the APB side sees the core out of it, a read of ``STATUS``,
``CLIP_ACTIVE`` or ``BIST_STATUS`` also waits until the first status snapshot
taken after that reset has arrived. Once the APB side has seen the core in
reset, these three registers never return a value taken before that reset. An
address that is not word aligned ends with ``apb_pslverr``, reads 0 and writes
nothing.

A write to a read-only register completes without ``apb_pslverr`` and has no
effect, except that a core register still ends it with ``apb_pslverr`` while
the APB side sees the core in reset (`Where requests meet`_). Bits outside
the named fields read 0, and writes to them have no effect.

From release 1.3, an access to a word-aligned address that no register uses
(0x028, 0x02C, and 0x038 to 0xFFC) completes without ``apb_pslverr``, reads 0
and writes nothing. Every other rule of this section is unchanged. In releases
1.0 to 1.2 such an access ends with ``apb_pslverr``, reads 0 and writes
nothing. In release 3.0 the address 0x028 holds ``PARITY``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43465232
     - slice identifier, 0x43465231 in releases 1.0 to 1.2, 0x43465250 in
       release 3.0
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``run``: accept input frames
   * - 0x008
     - ``STATUS``
     - RO, core
     - n/a
     - bit 0 ``run`` as the core holds it, bit 1 ``empty``, bit 2
       ``bist_busy``, bits 8:4 frames buffered (0 to 16). ``empty`` is 1 when
       no slot is taken and no word was accepted in the cycle before. A frame
       holds its slot from its first word to the end of its transmit pass
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0x0
     - bit 0 ``first_missing``, bit 1 ``first_early``
   * - 0x010 to 0x01C
     - ``CANDIDATE0`` to ``CANDIDATE3``
     - RW
     - 0x0000, 0x4444, 0x8888, 0xE4E4
     - bits 15:0, lane ``l``'s quarter turns in ``[2l+1:2l]``
   * - 0x020
     - ``CLIP_LEVEL``
     - RW
     - 7168
     - bits 14:0, clip magnitude. A write stores bits 14:0 of the value
       written, or 1,024 where they are below 1,024, so 0x8000 stores 1,024
       and 0xFFFFFFFF stores 32,767
   * - 0x024
     - ``CLIP_ACTIVE``
     - RO, core
     - n/a
     - bits 14:0, the clip level of the set the core holds for the next
       frame. After a core reset it reads 7168 until the settings sent again
       have arrived
   * - 0x028
     - ``PARITY``
     - RW1C
     - 0x0
     - release 3.0 only: bits 15:0, parity error of lane ``l`` SRAM ``b`` at
       bit ``2l + b``; unused in release 2.0
   * - 0x030
     - ``BIST_CONTROL``
     - WO, core
     - 0x0
     - bit 0 ``start``, write 1 to start; reads 0
   * - 0x034
     - ``BIST_STATUS``
     - RO, core
     - n/a
     - bit 0 ``busy``, bit 1 ``done``, bit 2 ``pass``, bit 3 ``refused``,
       bits 31:16 fail map, lane ``l`` SRAM ``b`` at bit ``16 + 2l + b``.
       Reads 0 after a core reset. An accepted start sets ``busy`` and clears
       ``done``, ``pass`` and ``refused``, and the fail map is replaced when
       the run ends. A refused start sets ``refused`` and changes nothing
       else

Registers marked core are read through a status crossing that the core
refreshes continuously. A read returns the status that the core held at most
10 ``apb_pclk`` cycles before the edge that ends the read's setup phase, while
``clk`` runs at least three times as fast as ``apb_pclk``. ``ERROR`` collects
events sent from the core and is cleared by writing ones. An event sets its
bit at most 10 ``apb_pclk`` cycles and one ``clk`` cycle after the ``clk``
edge at which the word that caused it is accepted, with the same clock ratio,
and the bound covers an event that waits for the previous handshake of its
bit. Bounds through a crossing in this document allow one cycle for a
synchronizer that resolves late.

In release 3.0, ``PARITY`` collects the parity events of the 16 SRAMs in the
same way. A read returns it and a write clears the bits written as ones. An event that lands in
the cycle of the clearing write sets its bit again, and an event whose
crossing was under way when ``apb_presetn`` fell sets its bit just after the
APB reset ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - search read, transmit read and a write on one SRAM in one cycle
     - a write that has waited 7 cycles first, then search read, then
       transmit read, then the oldest write; a write waits at most 8 cycles
       and the write queue never overflows
   * - settings written while frames run
     - the set is sent as a whole, and its candidates and clip level are
       taken at the next frame's search start;
       a frame uses one set from its search to its last output sample; writes
       during a transfer are sent in the next transfer, and the last value
       written wins
   * - two writes to one setting in one transfer window
     - the later value is sent
   * - ``sym_first`` high on a word of an open frame
     - from release 1.3, the word is stored as the next word of the open frame
       in its slot, and ``ERROR.first_early`` is set. The frame ends at its
       256th word counted from the word that opened it, so a stray start on
       its last word also ends it. Where the source really did cut a frame
       short and start a new one, the open frame is filled up with the new
       frame's first words, and the new frame's remaining words arrive where a
       frame must start, so they are discarded and set
       ``ERROR.first_missing`` until the next ``sym_first``. In releases 1.0
       to 1.2 the frame restarts in the same slot with this word as word 0
   * - word without ``sym_first`` where a frame must start
     - accepted and discarded; ``ERROR.first_missing`` is set
   * - buffer full (16 slots taken)
     - ``sym_ready`` is low before word 0 of a new frame until a slot is freed;
       words of an open frame are never refused for lack of a slot. While the
       open frame awaits its last word, ``sym_ready`` can be low in alternate
       cycles, and the word is accepted when it comes
   * - buffer empty
     - ``frm_start`` waits; the output pauses with ``out_valid`` low after the
       last frame's tail
   * - ``CONTROL.run`` cleared in mid-frame
     - the rest of the open frame is accepted, then ``sym_ready`` stays low;
       buffered frames are all transmitted. While the open frame awaits its
       last word, ``sym_ready`` can be low in alternate cycles, and the word
       is accepted when it comes
   * - ``BIST_CONTROL.start`` with ``run`` high, or frames buffered
     - refused: ``BIST_STATUS.refused`` is set and stays set until the next
       accepted start
   * - ``BIST_CONTROL.start`` while BIST runs
     - ignored
   * - ``CONTROL.run`` written from the write of ``BIST_CONTROL.start`` until
       ``BIST_STATUS`` shows that run's outcome
     - ``apb_pslverr``, the write is ignored
   * - access to ``STATUS``, ``CLIP_ACTIVE``, ``BIST_CONTROL`` or ``BIST_STATUS`` while
       the APB side sees the core in reset
     - ``apb_pslverr``; reads return 0 and writes are ignored. The APB side
       sees the core in reset 3 or 4 ``clk`` edges and then 2 to 4
       ``apb_pclk`` edges after ``rst_n`` falls (at most about 20 ns). In
       simulation that is the second ``apb_pclk`` edge after the third
       ``clk`` edge of the reset, at which the reset pipe's last register
       falls. An access that completes before then completes as at any
       other time, and a read returns the last snapshot taken before the
       reset. A ``BIST_CONTROL.start`` that the core has not taken by the
       fourth ``clk`` edge after ``rst_n`` falls is kept and runs after the
       reset, where it is refused if ``CONTROL.run`` was 1 when it was
       written. One that the core took before ``rst_n`` fell is ended by the
       reset, while ``clk`` runs at most five times as fast as ``apb_pclk``.
       One taken at the first to third edges is ended and can run again after
       the reset
   * - access whose access phase falls in the ``apb_pclk`` cycle after the
       edge at which the APB side first sees the core in reset
     - from release 1.4, ``apb_pready`` is low for that cycle and the
       access is decided again, so an access to a core register ends one
       cycle later with ``apb_pslverr``, reads 0 and writes nothing, and any
       other access completes one cycle later. In releases 1.0 to 1.3 the
       access completes as decided at its setup edge, so a core register
       read can return a snapshot taken before the reset and a
       ``BIST_CONTROL.start`` can be accepted
   * - access to other registers while the core is in reset
     - completes normally
   * - access to a word-aligned address that no register uses, while the core
       is in reset or in the first cycles after either reset
     - from release 1.3, as at any other time: no ``apb_pslverr``, reads 0,
       writes nothing, with the wait of the first cycles after an APB reset
   * - APB access while ``apb_presetn`` is low, and in the first cycles after
       it rises
     - ``apb_pready`` is low until the APB reset synchronizer releases (two
       ``apb_pclk`` edges), then the access completes normally. A read of
       ``STATUS``, ``CLIP_ACTIVE`` or ``BIST_STATUS`` with the core out of reset
       ends at most 6 ``apb_pclk`` cycles later than an access to another
       register, because it waits for the first status snapshot after the reset
   * - access to a core register in the first cycle after ``rst_n`` rises
     - ``apb_pslverr`` until the APB side sees the core out of reset, which
       takes at most 4 ``apb_pclk`` cycles plus 5 ``clk`` cycles. After that a
       write completes normally. A read of ``STATUS``, ``CLIP_ACTIVE`` or
       ``BIST_STATUS`` holds ``apb_pready`` low until the first status snapshot
       taken after the reset has arrived, and returns that snapshot or a later
       one. It ends at most 3 ``apb_pclk`` cycles later than an access to
       another register. The core takes that snapshot 3 ``clk`` edges after it
       leaves reset, so while ``clk`` is stopped the read keeps waiting.
   * - words offered in the first cycle after ``rst_n`` rises
     - not accepted; ``sym_ready`` rises only after the core has received a
       settings set, at most 30 ``apb_pclk`` cycles later
   * - ``apb_presetn`` low during a settings transfer
     - the core keeps either the old set or the set in flight, never a mix,
       and then takes the defaults
   * - ``apb_presetn`` falling less than 3 ``apb_pclk`` cycles after a write
       of ``BIST_CONTROL.start`` ends
     - the start is lost, because the APB reset clears it before its set is
       sent. Where the start waits behind a settings transfer under way, it
       can be lost up to 9 ``apb_pclk`` cycles after its write ends,
       depending on when that transfer's handshake ends, while ``clk`` runs
       at least three times as fast as ``apb_pclk``
   * - release 3.0: a parity event and a write of one to its ``PARITY`` bit
       at the same ``apb_pclk`` edge
     - the bit stays set; the write clears only what was set before that edge
   * - release 3.0: ``apb_presetn`` low while a parity event crosses, or a
       parity event while it is low
     - an event whose handshake has not ended is delivered by the third
       ``apb_pclk`` edge after the APB reset synchronizer releases, so
       ``PARITY`` shows the bit after the reset; an event set 3 ``apb_pclk``
       cycles or more before the reset is not delivered again
   * - release 3.0: ``rst_n`` low while a parity event crosses
     - delivered if its ``par_err`` cycle came at least 10 ``apb_pclk`` cycles
       before ``rst_n`` fell, never delivered if it began at the third ``clk``
       edge after the fall or later, either outcome in between
   * - release 3.0: ``rst_n`` and ``apb_presetn`` low together while a parity
       event crosses
     - the event is dropped
