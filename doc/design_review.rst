Design review
=============

The plan was reviewed twice by reading it against the requirements. Each row
below is a case that held for the plan, with the fix now in the
specification and the run, assertion or flow step that covers it. Bench runs
are named as in ``designs/cfr_top.json`` (``test=NAME``). A row whose cover
has not yet passed says so in the last column. Rows DR-14 to DR-18 were
found after the freeze, DR-14 by a probe of the resets and the rest by the
mutant check. For a mutant that no test can catch at the ports, the row
gives the argument. Rows DR-19 to DR-24 come from a review of the changed grid
and bump plan after run T7, which read only the requirements and the plan.
Rows DR-25 to DR-28 cover release 1.1, which holds ``out_data`` at zero outside
frames. DR-25 is the change itself, and DR-26 to DR-28 come from a review of
its specification that read only the requirements, the plan and the interface.
Rows DR-29 to DR-35 cover release 1.2, which recovers power and cells. DR-29
is the SRAM clock gate, and DR-30 to DR-34 come from a review of the
proposed changes (the gate, the router's crosstalk cures off, spare cells)
that read the requirements and the change, and ran the bench with the gate.
DR-35 comes from the mutant check of release 1.2. Rows DR-36 to DR-42 cover
release 1.3, a metal-only change of release 1.2's top. DR-36 is the stray-start
change, and DR-37 to DR-42 come from a review of the three requested changes
that read the requirements and the changes and worked the cases through the
proposed RTL, partly in simulation. It found the other cases it worked (stray
starts on words 1, 128 and 255, several in a frame, with the buffer full or
``run`` cleared, around a core reset, unused and misaligned addresses in every
reset state) to behave as the changes say. Rows DR-43 to DR-49 cover release
1.4, a second metal-only change, which keeps the ports from completing a
transfer while the logic behind them is in reset. DR-43 to DR-47 come from a
review that read the requirements, the plan's resets and the proposed change
and worked the cases partly in simulation. It reviewed a gate on the core
reset synchronizer's output; the change then took the reset pins themselves,
since the synchronizer's asynchronous set arc would have to be timed and its
clocked path to ``sym_ready`` did not fit the port budget (run E3). DR-48 and
DR-49 come from a second review of the final change and its specification,
which found the one-cycle hold of ``apb_pready`` correct for every access
kind it tried. Rows DR-50 to DR-59 cover release 2.0, the 1.2 GHz grade with
release 1.4's RTL. DR-50 to DR-54 come from a review of the plan, the
interface and the constraints at 833.33 ps that read only the requirements
and those files and recomputed every figure that follows the period; it
found the reset lengths, crossings, search loop, port budgets and SRAM hold
to hold. DR-55 comes from the testbench's run at the new period, and DR-56
to DR-59 argue the mutants of release 2.0's draw that no test at the ports
can catch (run K1). Rows DR-60 to DR-74 cover release 3.0, the derivative
with parity SRAMs. DR-60 to DR-64 come from a review of its plan, and DR-65
to DR-74 from a review of its specification that read the requirements, the
plan and release 2.0's specification, interface and RTL before release 3.0's
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Back-to-back frames: the transmit pass of frame n-1 ends while the
       search pass of frame n+1 starts, both in the same SRAM. Re-reading
       words 0 and 1 for the wrap puts two reads on one single-port SRAM in
       one cycle.
     - serious
     - Each pass reads each word once and keeps its first SPAN/2 symbols for
       the wrap. An arbiter per SRAM serves both reads and the write, with a
       four-word prefetch queue per pass. A write waits at most 8 cycles.
     - ``test=backtoback``, checked sample by sample. Lane assertions that an
       SRAM never gets two requests in a cycle and that no prefetch queue
       runs dry during a pass.
   * - DR-2
     - ``frm_start`` waited for the last pass to end, so a frame took at least
       329 cycles.
     - serious
     - ``frm_start`` comes exactly 320 cycles after the last one. Each
       interpolator has two symbol windows, and the latency from
       ``frm_start`` to the first sample is fixed.
     - ``test=workload`` gives ``FIGURE frame_cycles`` (goal at most 320).
       ``test=backtoback`` fails on any gap in ``out_valid``.
   * - DR-3
     - The first frame after reset reads words 30 and 31 first, the last
       ones written. With a write wait longer than one cycle a lane could
       read word 31 before its write.
     - serious
     - A frame counts as buffered 16 cycles after its last word left the
       distributor.
     - ``test=late_last``, checked against the model. Lane assertion that a
       read never reaches a word of the frame that was not written.
   * - DR-4
     - The guard comb's taps at a frame's ends read the neighbouring frame,
       which belongs to another part of the stream.
     - serious
     - Each frame is projected alone. Taps outside the frame read zero and a
       frame that no frame follows is flushed with zeros. The model follows
       the same rule.
     - ``test=unlike_gap``, first and last samples included.
   * - DR-5
     - A core reset in mid-pass closes the clock gates, so gated flops keep
       stale samples and valid bits, and BIST flags stay unknown from
       power-up.
     - serious
     - Every clock gate is held open while its domain is in reset.
     - ``test=core_reset`` (first frames after the reset checked against the
       model) and the four-state reset simulation of the netlist.
   * - DR-6
     - ``apb_presetn`` falls while the core captures a ``CLIP_LEVEL`` transfer,
       so the core can hold a mix of old value and default, below the floor.
     - serious
     - Holding registers of the crossing have no reset, the defaults are sent
       with a new handshake after the reset, and the core applies the floor
       again when it takes the value.
     - ``test=apb_reset``, with the reset asserted in each cycle of a
       transfer and ``CLIP_ACTIVE`` read after each.
   * - DR-7
     - ``BIST_CONTROL.start`` written during a core reset is accepted and lost,
       and ``CONTROL.run`` raised during BIST lets symbol writes reach SRAMs
       that BIST drives.
     - serious
     - BIST registers answer ``apb_pslverr`` while the core is in reset. A
       write to ``CONTROL.run`` answers ``apb_pslverr`` while BIST runs, and
       ``sym_ready`` stays low.
     - ``test=bist``, including a start accepted just as ``rst_n`` falls.
   * - DR-8
     - A transmit sample of -1500 + 1500j at a 45 degree slot phase saturates
       to -2048, and a half turn gives -2048 again.
     - serious
     - Every stage whose output can be negated saturates symmetrically.
     - ``test=corners`` and ``test=virus``. Lane assertions that no search
       sample is -128 and no transmit sample is -2048.
   * - DR-9
     - The plan's power total did not match its rows, and by its rows the
       hub was cooler than a lane.
     - minor
     - Total corrected. The top's figure is replaced by the first virus power
       run.
     - Virus power and drop at both levels in the release run R2: 28.9 mW a
       lane and 275.5 mW for the slice, drop 0.69% (lane) and 1.26% (top),
       within their shares. The top missed its share in T4 (run D1).
   * - DR-10
     - At 54% a 7,500 um2 lane holds about 26,000 cells, so the 52,000-cell
       ceiling can never bind before the outline does.
     - minor
     - No change. The ceiling bounds drift from synthesis settings, and SPAN
       sets the lane nearest 26,000 cells.
     - The size check at every synthesis (``runs/``).
   * - DR-11
     - With the comb acting on the composite, its zeroed taps remove part of
       the wanted signal at both ends of every frame, pilots included. A
       tone at an odd multiple of fs/16 leaves the comb at 0.75 of its level
       in the first and last 8 samples.
     - serious
     - The comb acts on the clip error, and its output is subtracted from
       the clipped composite. A frame that is not clipped passes intact.
     - ``test=unlike_gap`` with frames below the clip level, whose output
       must equal the rounded composite. The model encodes the same rule.
   * - DR-12
     - The outcome of a ``sym_first`` out of place was undefined. A reset in
       mid-frame followed by word 100, or an early ``sym_first``, could leave
       lanes on different frames.
     - serious
     - Words are discarded until ``sym_first``. An early ``sym_first``
       restarts the frame in the same slot (releases 1.0 to 1.2; release 1.3
       stores it in place, DR-36). Each write carries its slot and word
       number to the lane, so lanes keep no write counters.
     - ``test=settings`` (early and missing ``sym_first``) and
       ``test=core_reset`` (reset in mid-frame).
   * - DR-13
     - ``CONTROL.run`` had no defined effect. Clearing it in mid-frame either
       blocked BIST until a core reset or broke the rule that the output
       runs on through an APB reset.
     - serious
     - Clearing ``run`` lets the open frame finish, then holds ``sym_ready``
       low while buffered frames are transmitted. ``run`` resets to 1.
     - ``test=bist`` (run cleared in mid-frame before BIST) and
       ``test=apb_reset``.
   * - DR-14
     - After a core reset alone, a read of ``STATUS``, ``CLIP_ACTIVE`` or
       ``BIST_STATUS`` in the first cycles after the APB side sees the core
       out of reset could return the snapshot taken before the reset, because
       only an APB reset marked the snapshot stale.
     - moderate
     - The APB registers mark the snapshot stale while they see the core in
       reset, and such a read waits for the first snapshot taken after it, at
       most 3 ``apb_pclk`` cycles (plan, Resets). This is the one RTL change
       after the freeze.
     - ``test=core_reset``: back-to-back reads from the first ``apb_pclk``
       cycle after ``rst_n`` rises, at four phases, and the release with
       ``clk`` stopped. It fails on the RTL before the change.
   * - DR-15
     - Mutant: a lane's write ageing compare inverted in one bit, so a queued
       write goes ahead at a wait of 6 cycles, not 7.
     - none
     - No test can catch it at the ports. A write starts waiting only when a
       read burst starts, so it never displaces one of a search pass's first
       six reads, which have no slack, and the transmit pass has 16 cycles of
       margin. Waits then end at 6, inside the 8-cycle bound, and every port
       is the same in the 12 runs and in 50 random traffic seeds. Release
       2.0 (run K1): each fill burst has its SRAM to itself, the other
       pass's last read on it coming at least 79 cycles before a search
       pass and 93 before a transmit pass, so a write meets a burst at its
       first read at the earliest and reaches age 6 at the seventh read.
     - Argument, confirmed by simulation: ``test=write_phase`` drives the
       closest case (a write at age 6 against the seventh search read) in
       every lane, and the ports equal the design's in it, in the 12 runs
       and in 20 seeded runs (run K1). Survivor of the mutant check (top
       mutant 2 in release 2.0's draw, and in release 3.0's, run K2).
   * - DR-16
     - Mutants: a lane's transmit read served ahead of an urgent write, or
       its oldest write never made urgent. A write then waits up to 10
       cycles, against the 8 that the interface gives (Where requests meet).
     - low
     - Each breaks the specified bound, and the lanes' assertion that no
       write waits more than 8 cycles fails in the bench runs. The mutant
       check compiles the RTL without assertions and compares ports only. At
       the ports nothing changes, because a lane receives a write at most
       every 8 cycles, so the two-entry queue never fills, and the wait ends
       well inside the 16-cycle margin before a search reads the frame.
     - The lanes' write-wait assertion in every bench run. Survivors of the
       mutant check (top mutants 30 and 100 in release 2.0's draw, and in
       release 3.0's, run K2). In run
       K1 the waits reach 10 cycles, the second queue entry takes the next
       write, and the frame's last write still lands at least 20 cycles
       before its first read, in the 12 runs, 20 seeded runs and
       ``test=write_phase``.
   * - DR-17
     - Mutant: the status crossing reloads its held value while the
       acknowledge is high.
     - low
     - The reads then return a newer, consistent snapshot. The real hazard,
       bits changing while the other clock samples them, cannot be shown by
       zero-delay simulation. The specification makes the held status the
       one taken at the acknowledge edge, which the bench can see by
       stopping ``clk`` there.
     - ``test=snapshot_edge`` (after ``unlike_gap``): after a core reset with
       ``clk`` stopped, the first ``STATUS`` and ``CLIP_ACTIVE`` reads must
       equal with ``clk`` stopped at the snapshot edge and run four edges
       past it, through the resent set's capture. Kills top mutant 23 of
       release 2.0's draw (run K1). The crossing check takes
       ``u_status_xfer.hold`` as a qualified crossing by its structure.
   * - DR-18
     - Mutant: the test enable of a lane's transmit clock gate stuck at 1 in
       functional mode.
     - none at the ports
     - The gated registers then load while their enable is low, which changes
       ``out_data`` only in cycles where ``out_valid`` is low. The interface
       does not define ``out_data`` there, and the design itself changes it
       for up to 8 cycles after a frame. Valid samples, ``out_valid``,
       ``out_first`` and ``sym_ready`` are the same in every run.
     - Argument only; survivor of the mutant check, listed in the README.
       From release 1.1 the output registers load zero in exactly the cycles
       where this mutant could act, so in release 1.1 it cannot be seen at any
       port, in any run. The argument no longer rests on ``out_data`` being
       undefined there. The mutant costs only power.
   * - DR-19
     - Bumps were 50 um pads at a 50 um pitch, so a VDD pad touched its VSS
       neighbours (at x = 254.322 um, for one) and the feed covered 88% of
       the L.
     - serious
     - Each bump owns a 50 um cell and lands on M9 with a 25 um pad in its
       middle, and only the straps under that pad are fed (plan, Floorplan).
     - Top sign-off ir on the release layout, with the 25 um landings.
   * - DR-20
     - The plan gave no share of the 3% to each level, no virus power and no
       voltage for the drop.
     - moderate
     - The plan's drop budget gives the locked shares (lane 0.8%, top 1.6% at
       virus power and 0.7 V, 3% for their sum at 1.25 times) and the virus
       power of each level.
     - Sign-off ir at both levels and the target check's total.
   * - DR-21
     - Per net, bumps stand 70.7 um apart, so the die's corners and the hub's
       north-east corner lie 56 to 68 um from the nearest bump of one net,
       which an estimate put at 4 to 12 mV on the mesh alone.
     - moderate
     - No change. The analysis is made per net, and the plan names these
       corners. The hub's north-east corner is the top's worst point (0.91%
       on VDD in T7).
     - Top sign-off ir, both nets (runs T5 to T9 and the release run).
   * - DR-22
     - The M7 pair at the channel beside the notch, and the pairs at the
       die's edges, could reach into the notch or past the die.
     - moderate
     - pdngen keeps out of the blocked notch, and a hook clips every supply
       wire and supply pin to the die.
     - The floorplan check's rule that no supply wire enters the notch, and
       the views check's outline of the LEF and GDS.
   * - DR-23
     - The M6 straps in the spine take about 14% of its M6 tracks, where
       global routing once overflowed.
     - minor
     - No change. Global routing of the layouts with the grid in place
       overflows by 1 track.
     - Global route of runs T5 to T9.
   * - DR-24
     - The analysis loads each lane pin at its middle, so it would pass one
       M7 pair per lane as readily as eight, and cannot by itself set the M7
       pitch.
     - minor
     - The plan now derives the pitch from a load spread along the pins,
       which leaves about 0.24 ohm times a pin's current, and the pair
       astride each pin middle from the analysis's load.
     - Argument in the plan; sign-off ir.
   * - DR-25
     - Release 1.0 leaves ``out_data`` undefined while ``out_valid`` is low.
       It holds the flush of the clipper and comb and then the last value,
       so a combiner must gate every slice, and the bus toggles between
       frames. With the release 1.1 testbench check, every one of the 12
       bench runs fails on release 1.0's RTL (unknown value at cycle 20 in
       the four-state simulator). From zeroed flip-flops, ``test=workload``
       fails at cycle 4118 (``out_data`` ed8352088acbc5306830 with
       ``out_valid`` low), and ``test=core_reset`` fails at cycle 1376, the
       fourth edge of its reset.
     - moderate
     - Release 1.1: the output data registers load all ones (zero at the
       pins) whenever the output valid register loads low, as an RTL patch
       and a layout ECO of 80 OR gates and 4 buffers.
     - The testbench's idle-output check in every run, seen to fail on
       release 1.0. The ECO's sign-off (cfr_top-eco1) in runs E1 and R6.
   * - DR-26
     - The interface's fourth edge after ``rst_n`` falls is one edge early
       where ``rst_n`` falls a few tens of ps before an edge. The first
       reset pipe register then misses that edge, and the zero comes at the
       fifth.
     - minor
     - The interface states the later edge for that case. The zero-delay
       testbench drives ``rst_n`` away from the clock edge and checks the
       fourth.
     - Interface text. The case is not simulated with delays.
   * - DR-27
     - After scan shift without a core reset, the output clock gate can stay
       closed with ``out_valid`` low and ``out_data`` nonzero until the next
       frame. Before the first reset after power-up ``out_data`` is unknown.
       A combiner that adds slices without gating would take either value.
     - moderate
     - The interface and the plan (Output) state that the rule holds once a
       core reset has been applied with ``clk`` running, since power-up and
       since the last shift, and the integration notes ask the chip to
       sequence its resets so or keep the gating.
     - Documents only. The testbench checks from its first reset on.
   * - DR-28
     - The plan gave the gate's 27-cycle flush as the reason that the
       registers hold zero when it closes. The reason is that the zero shares
       the edge that lowers ``out_valid``, whatever the flush length.
     - minor
     - The plan's Output section gives the shared edge as the reason.
     - Documents only.
   * - DR-29
     - Each SRAM's Liberty view charges 1.345 pJ to its clock pin on every
       edge whatever ``ce_in`` is, 2.96 mW of its 3.09 mW computed power,
       while the virus workload accesses it in 11.7% of cycles (run P1).
     - moderate
     - Release 1.2: a clock gate (``cfr_clock_gate``) in front of each
       SRAM's clock, enabled by the SRAM's enable and opened by
       ``scan_en``. The read data register is used only two cycles after a
       granted read, so the held output in idle cycles changes nothing at
       the ports.
     - All bench runs, with the same SRAM access counts with and without
       the gate. Sign-off power in run R7.
   * - DR-30
     - The gate alone drives the SRAM's 25 fF clock pin with 173 ps and a
       357 ps edge at SS, over its own slew limit and the clock slew limit,
       and would clock the SRAM over 100 ps after its neighbours, past the
       skew limit and into hold misses at its inputs at FF.
     - major
     - A BUFx12f clock buffer at each SRAM pin, driven by the gate. The
       gate's clock pin is off the clock while the tree is built and joins
       it two levels above the nearest leaf, so gate and buffer take the
       place of two tree levels.
     - Clock tree hook of the lane; sign-off clocks and slack, and the flat
       skew of the own checks, in run R7.
   * - DR-31
     - With the crosstalk cures off, nothing keeps coupling off the nets
       from ``rst_n`` and ``apb_presetn`` to the reset synchronizers'
       asynchronous pins, where a glitch resets a clock domain in
       mid-traffic. Release 1.1's repair had also flagged these nets.
       Sign-off has no noise analysis.
     - major
     - The 11 nets from the two reset ports through their buffers to the
       synchronizers' set and reset pins route at twice the normal spacing
       on every layer. The lane inputs, which are registered, and all
       other nets are left to the integrator's noise analysis, which the
       integration notes ask for.
     - Global route hook of the top, which lists the nets. Not checked by
       any noise analysis.
   * - DR-32
     - Spare cells with tied inputs and open outputs serve no function,
       against the rule that every cell serves the function.
     - minor
     - They serve later metal-only fixes, which release 1.2 asks for. The
       plan (Spare cells) gives the reason, and the cell counts list them
       apart from the logic.
     - Documents; ``make cell-counts``.
   * - DR-33
     - The projected top cell count and power after the cures leave out
       that timing repair makes up part of the removed buffers: it resized
       about three times as many cells and added more hold buffers, and the
       SLVT share rose from 9.9% to 13.7% in a trial.
     - minor
     - Figures are taken from the layouts and sign-off of release 1.2, not
       projected.
     - Runs T10, T11 and R7; SLVT share in the target check.
   * - DR-34
     - The plan says that every clock gate is held open while its domain is
       in reset. The SRAM gates follow the SRAM enable and stay closed in
       reset.
     - minor
     - The plan (Resets) states the exception: the SRAMs hold no reset
       state, and their read data is used only after a granted read.
     - Bench runs ``test=core_reset`` and ``test=both_resets``.
   * - DR-35
     - The mutant that holds ``~test_mode`` at 1 in the SRAM enable, which
       now also opens the SRAM's clock gate, survives: in test mode the SRAM
       would follow the arbiters' scanned state. No bench run compares an
       SRAM access at the ports with ``test_mode`` high.
     - minor
     - None in release 1.2, whose testbench was locked. Since then the
       bench has a capture test: a frame offered with ``test_mode`` high and
       ``scan_en`` low is lost, and its slot keeps the frame stored before.
       The test passes on the design and fails on the mutant.
     - Bench run ``test=corners`` followed by ``test=capture``.
   * - DR-36
     - Release 1.3: a stray ``sym_first`` in an open frame restarted the
       frame, which lost the words already stored and shifted the rest.
     - change
     - Release 1.3 stores such a word as the next word of the open frame and
       still sets ``ERROR.first_early`` (Campion-CFR interface, Where
       requests meet). The distributor's word index is the word count alone.
       The reset, slot and ready rules are unchanged.
     - Bench run ``test=settings`` followed by ``test=stray`` (word 1, word
       128 of a cut frame, the last word, two in one frame, a full buffer),
       on release 1.3's configuration.
   * - DR-37
     - Release 1.3: the release 1.2 bench fails every run on the patched RTL
       (it expects ``apb_pslverr`` at unused addresses and a restart on a
       stray start).
     - major
     - The bench of release 1.3 is a patch beside the RTL patches, with the
       unused-address check, the frame model and the error counts changed.
     - Every run of release 1.3's configuration.
   * - DR-38
     - Release 1.3: the bench compared ``ID`` with the RTL package's value,
       which changes with the RTL, so a wrong ID could not fail.
     - minor
     - The bench holds the specification's value 0x43465232 itself.
     - Every run (register defaults); seen to fail on release 1.2's RTL.
   * - DR-39
     - Release 1.3: where the source really cuts a frame short and starts a
       new one, the open frame is filled up with the new frame's first
       words, and the rest of the new frame is discarded, so two frames are
       lost and ``ERROR`` reads 3.
     - minor
     - Follows from the change. The specification states it.
     - Bench run ``test=settings`` (cut after word 97 and a sweep, ``ERROR``
       reads 3) and ``test=stray`` (word 128).
   * - DR-40
     - For every release: ``sym_ready`` falls only at the fourth ``clk``
       edge at which ``rst_n`` is low, so words are still accepted at the
       edges before it and go to logic that is already in reset. A stray
       start accepted from one edge before the reset to that edge leaves
       ``ERROR.first_early`` clear, because the reset clears the event
       crossing (seen in a review simulation on release 1.2 and 1.3 RTL).
     - minor
     - Not changed in release 1.3. Fixed in release 1.4: ``sym_ready`` is
       the ready register gated by ``rst_n`` itself, and the word register
       takes the same gated ready (DR-43 to DR-45). A stray start just
       before a core reset can still leave ``ERROR.first_early`` clear,
       which the plan states.
     - Release 1.4: every bench run checks at each ``clk`` edge that no
       word is transferred while ``rst_n`` is low; ``test=reset_in_traffic``
       resets on words 0, 128 and 255 and between frames; both fail on
       release 1.3's RTL (``make eco3-bench-on-1-3``).
   * - DR-41
     - Release 1.3: the metal-only change of the ID bits, the reserved
       decode and the word index could differ from the patched RTL in a
       case the bench does not reach.
     - minor
     - The final netlist of the ECO is proved equal to the synthesized
       patched RTL, register by register.
     - Sign-off check ``equiv`` of ``cfr_top-eco2``.
   * - DR-42
     - Release 1.3: the settings run's stray-start sweep was built to put
       the cut word and the new word 0 into one lane in consecutive cycles.
       Stored words now always rotate through the lanes, so the top can no
       longer reach that lane case.
     - note
     - The sweep stays as a check of storage in place. The lane's coverage
       and mutant results come from its own configuration, which runs the
       release 1.2 bench.
     - Sign-off of ``cfr_lane``.
   * - DR-43
     - Release 1.4: ``sym_ready`` falls asynchronously with ``rst_n``. The
       word register sees the fall over a short path and the source only
       after the port path and its 455 ps budget, so for a fall in the last
       nanosecond or so before an edge the source can count a word that the
       slice does not take, or the reverse, and the source's ready register
       can go metastable (worked by hand and in a review simulation with a
       transport delay at the source).
     - serious
     - The change asks for ``sym_ready`` to be low from the moment ``rst_n``
       is asserted, so the fall stays asynchronous; a gate on a settled
       stage of the reset pipe, which the review proposed, would still
       transfer words at two edges after the assertion. The window is
       bounded by sign-off (1.82 ns from the pin to the source's register,
       budget included) and stated in the interface: no word from the third
       edge on, and every word offered from the fall on is lost. The
       integration notes ask that the source be reset with ``rst_n`` or take
       ``sym_ready`` as asynchronous while ``rst_n`` can fall.
     - Sign-off ``slack`` of ``cfr_top-eco3`` (the bound is a maximum
       delay); zero-delay behaviour in every bench run's port check.
   * - DR-44
     - Release 1.4: the bench of release 1.3 passed on release 1.3 and on
       the change alike, although release 1.3 transfers a word at the edge
       at which the distributor takes its reset (seen in simulation).
     - moderate
     - Port checks at every edge of both clocks in every run, and tests of
       resets in mid-traffic and in mid-access.
     - ``make eco3-bench-on-1-3``: the new checks fail on release 1.3's
       RTL; the same bench passes on release 1.4.
   * - DR-45
     - Release 1.3: ``apb_presetn`` falling in an access phase lets the
       access complete at the first ``apb_pclk`` edge while the registers
       take their reset, so a write that the master saw complete is lost
       (seen in simulation).
     - moderate
     - Release 1.4 gates ``apb_pready`` with ``apb_presetn`` itself. An
       access held by the reset completes after it. Falls in the last 3 ns
       before the edge keep the release 1.3 behaviour; sign-off bounds the
       time and the interface states it.
     - ``test=reset_in_access`` (setup, write and read access phases, a
       waiting status read; write read back after the reset); sign-off
       ``slack`` for the bound.
   * - DR-46
     - Release 1.3: an access to a core register is decided at its setup
       edge. When the APB side sees the core go into reset at that edge,
       the access still completes without ``apb_pslverr``: a ``STATUS`` read
       returns a snapshot from before the reset and a
       ``BIST_CONTROL.start`` is accepted and runs after it (seen in
       simulation).
     - moderate
     - Release 1.4 holds ``apb_pready`` low for the one cycle after the APB
       side first sees the core in reset, and the access is decided again.
       Four spare gates (two inverters, two NAND2) make it.
     - ``test=core_down_access`` (every register kind with its setup edge
       at each of six edges around that moment, 60 resets); fails on release
       1.3's RTL (``make eco3-bench-on-1-3``).
   * - DR-47
     - The interface said that core register accesses end with
       ``apb_pslverr`` while the core is in reset, but the APB side sees
       the core's reset 3 or 4 ``clk`` edges and then 2 to 4 ``apb_pclk``
       edges late, up to about 20 ns.
     - minor
     - Interface wording: the rule holds once the APB side sees the core in
       reset, and an access before then completes as at any other time. A
       faster view would need the pin in the APB domain without a
       synchronizer.
     - Bench runs ``test=core_reset`` (accesses during and after the reset)
       and ``test=core_down_access`` (accesses completing before that
       moment).
   * - DR-48
     - Release 1.4's first interface text said that no word is transferred
       and no access completes at any edge at which the pin is low, which
       only zero-delay simulation gives (second review, with path delays
       within the sign-off bounds in simulation).
     - moderate
     - Interface and plan state the bounds and the edges from which they
       hold, and what happens closer to the fall.
     - Review of the text; the bounds are sign-off's.
   * - DR-49
     - Release 1.4's first bound from ``apb_presetn`` to ``apb_pready`` was
       one ``apb_pclk`` period, budget included, which guarantees nothing at
       the first edge, the only edge at which release 1.4 differs.
     - moderate
     - The bound is 3 ns, budget included, 1.2 ns inside the slice.
     - Sign-off ``slack`` of ``cfr_top-eco3``.
   * - DR-50
     - The interface still gave release 1.4's reset-to-ready bounds, 1.82 ns
       and 0.91 ns. With ``rst_n`` falling 832 ps after edge 0, edge 3 comes
       1,668 ps later, under 1.82 ns, so the text no longer covered the
       third edge, and a layout with 1.3 ns inside the slice would pass the
       stated bound and transfer a word at edge 3.
     - moderate
     - The interface states two and one periods, 1.67 ns and 0.83 ns, and
       the slice's share (1.21 ns); the constraints hold them.
     - Sign-off ``slack`` of ``cfr_top``; ``make reset-times``.
   * - DR-51
     - The top port table called ``clk`` a 1.1 GHz clock, so a verifier
       would drive 909.09 ps and never exercise the shorter reset in ns.
     - minor
     - The table gives 1.2 GHz and names the earlier grade.
     - Review of the text.
   * - DR-52
     - The plan gave fs as 4.4 GS/s, which at 1.2 GHz puts the symbol rate at
       440 instead of 480 MBd and the slot spacing at 275 instead of
       300 MHz.
     - minor
     - fs is four times the clock, 4.8 GS/s at 1.2 GHz.
     - Review of the text.
   * - DR-53
     - The plan said the lane keeps a quarter period on each side of its
       ports, but the lane's input delay gives the top's launch and spine
       that quarter (208 ps) and the lane the rest, so a lane could close
       with a 500 ps input path and leave the top's broadcast 300 ps.
     - minor
     - The plan states the split as constrained. The broadcast paths are
       timed at the top with the lanes' views and by flat timing, not by the
       lane's own budget.
     - Sign-off ``slack`` of ``cfr_top``; ``make flat-timing``.
   * - DR-54
     - The 3-cycle bound on a status read after a core reset assumes the
       core's reset and the acknowledge reach their synchronizers within
       1.5 ns of each other; the constraints bound each by 4 ns, so a
       0.1 ns and a 1.7 ns path within them give 4 cycles.
     - minor
     - The constraints bound both paths by 1 ns, and the plan derives the
       3 cycles from that bound.
     - ``make status-wait`` (both paths at the bound plus the clock skew
       limit, 40 phases, in CI); its self-test fails at the 4 ns bound
       with 6 cycles.
   * - DR-55
     - The testbench's ``core_down_access`` trial with ``CLIP_ACTIVE`` at
       offset 3 writes ``CLIP_LEVEL`` after its access and expects
       ``rst_n`` still low. Its 40-cycle reset lasts 33.3 ns at 833.33 ps,
       and the write ends 35.3 ns after ``rst_n`` falls.
     - moderate
     - None in the design. Each trial's reset lasts until the bench has
       read ``rst_n`` after the trial's last access, at any ``clk`` period,
       and never less than 40 cycles. At 833.33 ps that trial holds 43
       cycles, and every other trial keeps its length. The minimum-length
       reset tests keep exactly 40 and 4 cycles.
     - ``core_down_access`` passes on release 2.0 at 833.33 and 909.09 ps
       and fails on release 1.3's RTL at both (run B1). With the length
       kept at 40, the set-up check fails as before. ``make reset-random``.
   * - DR-56
     - Mutant: SRAM 0's enable of a lane stuck at 1, so it reads at the
       write address in every idle functional cycle.
     - none at the ports
     - A granted read lands in the landing register at the next edge,
       before an idle read can change the macro's output, and the prefetch
       queues take it only at grant plus 2, from the granted read. Test
       mode still masks the enable. The mutant opens the SRAM's clock gate
       every cycle, so it costs power only.
     - Argument; ports equal the design's in the 12 runs on the mutant
       netlist and in RTL copies (run K1). Survivor (top mutant 99).
   * - DR-57
     - Mutants: the lane's second write-queue entry never valid, or the
       first always free.
     - none at the ports
     - A write leaves the queue by its eighth cycle, and a lane's next
       write comes at the earliest in that cycle (one word in eight goes to
       each lane), so the first entry is free again and the second never
       takes a write in the design. Both mutants change only the second
       entry.
     - Argument; no push into the second entry in about 95,000 writes over
       the 12 runs, 20 seeded runs and ``test=write_phase``, and ports equal
       on the mutant netlists (run K1). Survivors (lane mutants 19 and 98;
       21 and 98 in release 3.0's draw, run K2).
       The same lines are the lane's two uncovered lines.
   * - DR-58
     - Mutant: the transmit interpolator's upper saturation bound 2031 in
       place of 2047.
     - none at the ports
     - With 4-bit symbols the transmit sums lie between -1825 and 1704 for
       every phase (from the coefficient table), so neither bound is ever
       crossed.
     - Argument by arithmetic; ``test=corners`` reaches 1704 (run K1).
       Survivor (lane mutant 15; 17 in release 3.0's draw, run K2).
   * - DR-59
     - Mutant: the BIST's SRAM write stuck at 1, so its read steps write
       too.
     - none with the bench's SRAM model
     - Each read step writes the value that the element's write step writes
       next, or 0 over 0, and the model returns the stored word in a write
       cycle, so every March C- read and fail map is unchanged. A word left
       written early by a reset in mid-BIST is never read before a frame
       writes it. Only a model whose output shows the word being written, or
       a write-sensitive fault, could show it, and the SRAM model is fixed.
     - Argument; ports equal on the mutant netlist in the 12 runs (run K1).
       Survivor (lane mutant 103, and in release 3.0's draw, run K2, whose
       fakeram7_256x34 model also returns the stored word in a write
       cycle).
   * - DR-60
     - Release 3.0 carries a 34-bit word through the SRAM wrapper, buffer,
       prefetch queues and BIST, which release 2.0 shares. A wrapper around
       ``cfr_lane`` reaches none of them, and a package that switches a
       shared ``cfr_lane`` would give release 2.0's hardened lane the new pins.
     - serious
     - ``cfr_lane`` and ``cfr_top`` stay release 2.0's. The product modules
       ``cfr_lane_parity`` and ``cfr_top_parity`` set ``PARITY`` on the leaves
       that carry the word, whose default is release 2.0's, and the SRAM
       wrapper picks its macro from it. One product switch sets the macro
       for the flow and the constraints.
     - ``make release2-equiv``: release 2.0's synthesized lane and top proved
       equal to R12's register by register, in CI. The release run's final
       netlists and DEFs compared with R12's (run R13).
   * - DR-61
     - The constraints picked the SRAM derate by a quiet match on
       fakeram7_256x32 and named the crossings by instance, so with
       fakeram7_256x34 the derate would vanish and the parity crossings
       would be timed at the tightest edge pair.
     - serious
     - Every selection by name stops the read when it finds nothing. The
       top's derate applies where flat timing links the lanes and must find
       the product's SRAMs there. The 16 parity crossings take the error
       crossings' exceptions.
     - ``make constraints-check`` on both products and its self-test, which
       refuses three bad inputs, in CI. Flat timing of release 3.0 with the
       derate on the 256x34 macros (run R13).
   * - DR-62
     - Parity made on the macro's write data would store BIST's all-zero
       background with both parity bits set, so every SRAM would fail
       March C-.
     - minor
     - Parity is made on the frame word at the write queue's entry, ahead of
       the BIST multiplexer.
     - ``test=bist`` on release 3.0's RTL and netlists, and ``test=bist_fault
       +sram_stuck_parity``, whose stuck bit 33 fails fail-map bit 5.
   * - DR-63
     - An event whose request is up when ``apb_presetn`` falls is delivered
       after the reset, so ``PARITY`` can show a bit just after a reset that
       clears it.
     - minor
     - The specification states it, as for ``ERROR``.
     - ``test=parity_apb_reset``: the reset in each cycle of an event's
       crossing, with the stated outcome.
   * - DR-64
     - The requirements name two 256x32 SRAMs a lane.
     - minor
     - Release 3.0 departs from them on purpose, and release 2.0 remains the
       product that meets them.
     - README and the specification's section on release 3.0.
   * - DR-65
     - Both resets with a parity event in flight had two outcomes in the
       text, and an event during an APB reset had none.
     - serious
     - The outcome of each reset is stated, also with both together, and the
       interface lists the cases where requests meet.
     - ``test=parity_core_reset`` (``rst_n`` from 0.42 ns before to 44.6 ns
       after ``par_err``, both resets together) and ``test=parity_apb_reset``.
       Not covered: an event whose ``par_err`` begins at the reset's third
       ``clk`` edge or later, which the bench cannot place from the ports.
   * - DR-66
     - Nothing tied ``par_err`` or ``PARITY`` to what a testbench sees, so the
       clear against an event, the APB reset case and the core reset window
       could not be checked, and an event landing in a read's setup cycle
       could be cleared unseen.
     - serious
     - The specification bounds an event's arrival in ``PARITY`` (from the
       second ``apb_pclk`` edge to 10 cycles after ``par_err``), the end of its
       handshake (3 cycles after its bit is set), the read's and the clear's
       edges, and the reset windows in port terms.
     - The window checks of ``test=parity_flips`` and ``test=parity_stream``
       on every failing read, and ``test=parity_clear``, whose sweep meets an
       event before, with and after the clear.
   * - DR-67
     - Release 2.0 unchanged could not hold: the APB registers' new event
       input would float in ``cfr_top``, and the generate block that picks
       the macro renames release 2.0's SRAM instances.
     - serious
     - The event input defaults to zero, so ``cfr_top.sv`` is unchanged. The
       macro's instance is ``u_sram.g_macro.u_macro`` in both products. In
       release 2.0 this is the only difference from R12's netlist, and the
       comparison with R12 renames it in R12's copy and pairs every register
       by name.
     - ``make release2-equiv`` in CI; the release run's DEF comparison lists
       the renamed instances as the only difference (run R13).
   * - DR-68
     - Failing reads of one SRAM in consecutive cycles, such as a stuck
       column, keep ``par_err`` high for several cycles, against "high for one
       cycle".
     - minor
     - ``par_err`` is high in the cycle after each failing word lands.
     - ``test=parity_stream``: up to 10 failing reads of one SRAM in
       consecutive cycles, every one seen in ``PARITY``.
   * - DR-69
     - A check gated by the live ``test_mode`` is ambiguous for a read that
       lands after ``test_mode`` falls, and leaves the parity trees unseen by
       scan.
     - minor
     - Whether a word is checked is decided at its grant and carried by scan
       flip-flops.
     - ``test=capture`` on release 3.0 ends with ``PARITY`` at 0; the scan
       check shifts all 37 chains with the new flip-flops in them.
   * - DR-70
     - ``PARITY`` after power-up or shift can show a bit from scan or random
       state, delivered after the APB reset.
     - minor
     - The specification states when ``PARITY`` and ``ERROR`` read 0 after
       the resets, and when software must clear them.
     - The top's reset check reads ``PARITY`` as known after both resets
       (run R13). Not covered: the resets in each order from a random
       state.
   * - DR-71
     - The 4 mW of each SRAM was keyed to fakeram7_256x32, so release 3.0's
       drop could be judged on a third less lane current.
     - minor
     - The specification gives 4 mW for each fakeram7_256x34, and release
       3.0's limits carry it.
     - The power report of ``cfr_lane_parity`` (run R13).
   * - DR-72
     - A sticky ``PARITY`` hides a check made on one pass only, and a false
       report early in a run can be erased before its end.
     - minor
     - Each failing read of each pass must show in its bit within the
       window, and every bit that shows must have a failing read behind it.
     - ``test=parity_flips``, seen failing with the check on search reads
       only, with the check removed, with the SRAM bits swapped and with a
       false ``par_err``.
   * - DR-73
     - The product modules are copies of release 2.0's, so a later change to
       one would be found only if a run happened to hit it.
     - minor
     - The lines in which each product module differs from release 2.0's are
       kept in ``tests/products``.
     - ``make product-diff`` in CI, seen failing on a change made to one
       product alone, and every bench run on both products against one
       model.
   * - DR-74
     - The routed netlists of release 2.0 cannot be checked on every
       landing, and both products' checks one after the other would miss
       CI's 20 minutes.
     - minor
     - CI checks the synthesized netlists against R12's and runs the two
       products side by side. The release run compares the final netlists
       and DEFs with R12's.
     - CI record C9; run R13.
