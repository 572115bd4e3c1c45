K1: the survivors of release 2.0's mutant draw
==============================================

Run R10's mutant checks left nine survivors: the lane's 15, 19, 98 and 103
and the top's 2, 23, 30, 99 and 100. The full draw with every bench run,
checked on 6cf860a once the testbench's ``core_down_access`` trial passed,
left the same nine. Each was looked at in the
RTL for an input sequence that changes a port, and each was run again on
R10's own mutant netlists, rebuilt against the new testbench, with every
output sample and APB access compared with the design's run. The design and
the draw did not change.

One new test kills top mutant 23. The other eight change no port in any
sequence we could find, and the design review argues each (DR-15, DR-16,
DR-56 to DR-59).

Top 23, the status crossing
---------------------------

The mutant reloads the held status at every ``clk`` edge of a handshake
instead of once at the acknowledge edge. Reads then return a fresher but
consistent status, which every older check accepted. The specification
makes the held status the one taken at the acknowledge edge, three edges
after the core leaves reset, and the interface lets a first read wait while
``clk`` is stopped. ``test_snapshot_edge`` stops ``clk`` after a 40-cycle
core reset one edge short of the snapshot edge, waits until the APB side
sees the core up and the resent set waits at the core, and reads ``STATUS``
(then ``CLIP_ACTIVE``) twice: once with only the snapshot edge given, once
with four edges more, which take the set into the core before the APB
side's refresh. Both reads must agree. The test runs after ``unlike_gap``.

.. code-block:: text

   mutant 23: ERROR cycle 5805 (4979.370 ns): first STATUS read after the core reset reads 00000003 with clk run 4 edges past the snapshot edge, 00000002 with clk stopped there
              ERROR cycle 5910 (5207.370 ns): first CLIP_ACTIVE read after the core reset reads 00000929 with clk run 4 edges past the snapshot edge, 00001c00 with clk stopped there
   no mutant: BENCH PASS

Mutants that no port shows
--------------------------

Three facts of the RTL carry most of the arguments. A lane receives at most
one write every eight cycles, since word ``w`` of a frame goes to lane
``w mod 8``. A pass starts with a fill burst of ten back-to-back reads,
of which only the search pass's first six have no slack. Each burst has its
SRAM to itself: measured over the 12 runs and 20 seeded runs, the other
pass's last read on that SRAM comes at least 79 cycles before a search pass
and 93 cycles before a transmit pass starts on it.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
     - row
   * - top 2
     - a write becomes urgent at age 6
     - it displaces the seventh read of a burst at the earliest, never one
       of the first six
     - DR-15
   * - top 30, 100
     - a transmit read wins over an urgent write; the oldest write never
       urgent
     - waits reach 10 cycles, the second entry takes the next write, and
       the frame's last write lands at least 20 cycles before its first read
     - DR-16
   * - top 99
     - SRAM 0's enable stuck at 1
     - the idle reads are never taken by a queue; power only
     - DR-56
   * - lane 19, 98
     - second write entry never valid; first always free
     - the second entry never takes a write in the design (0 of about
       95,000 writes)
     - DR-57
   * - lane 15
     - transmit saturation at 2031 instead of 2047
     - the transmit sums lie between -1825 and 1704
     - DR-58
   * - lane 103
     - BIST read steps write too
     - each extra write puts down the value written next, and the SRAM model
       returns the stored word in a write cycle
     - DR-59

``test_write_phase`` drives the closest reachable case of the write-queue
mutants: it shifts each lane's writes against the search and transmit fill
bursts by 0 to 15 idle cycles, so that every lane meets a burst at every
offset (a write at age 6 against the seventh search read, and writes that
wait the full seven cycles). It is not one of the sign-off runs, since it
catches nothing, and runs with ``+test=write_phase``. On R10's mutant
netlists every port equals the design's for the eight mutants in the 12
runs and in ``write_phase``; in RTL copies with each mutant in every lane
and counters in the lane buffer, in those runs and in 20 seeded runs of
``mix`` and ``both_resets``. The lane assertion on the write's wait fires
for mutants 30 and 100 in the RTL copies (144 times in ``write_phase``), and
the mutant check compiles the RTL without assertions.

Lane mutant 103 could be seen only with an SRAM model whose output shows the
word being written, or with a write-sensitive fault; the bench's SRAM model
is fixed, and whether the real macro behaves like it is for its data sheet.

Run list and check
------------------

The 12 runs keep their number: ``unlike_gap`` takes ``snapshot_edge`` as its
second test (about 1,400 more core cycles). The sign-off command's bench,
coverage and mutant checks of both levels on this testbench then gave:

.. code-block:: text

   cfr_lane  bench 15 of 15, lines 99.54%, branches 98.81%, mutants 28 of 30, 18 of 20 in control
   cfr_top   bench 16 of 16, lines 99.81%, branches 99.24%, mutants 28 of 30, 18 of 20 in control
   23,all,caught,"test=unlike_gap,then=snapshot_edge,period_ns=0.83333","rtl/cfr_status_xfer.sv:42: u_status_xfer.acknowledge stuck at 0 ..."

The lane's two uncovered lines are the second write entry's (DR-57).
