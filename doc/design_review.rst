Design review
=============

The plan was reviewed twice by reading it against the requirements. Each row
below is a case that held for the plan, with the fix now in the
specification and the run, assertion or flow step that covers it. Bench runs
are named as in ``designs/cfr_top.json`` (``test=NAME``). A row whose cover
has not yet passed says so in the last column.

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
     - First virus power and IR run at both levels (runs L4 and T4): 28.9 mW a
       lane and 275.7 mW for the slice. The top's drop misses its share, see
       ``runs/``.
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
       restarts the frame in the same slot. Each write carries its slot and
       word number to the lane, so lanes keep no write counters.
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
