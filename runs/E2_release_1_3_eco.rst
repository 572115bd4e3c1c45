Run E2: release 1.3 as a metal-only change of release 1.2's top
================================================================

Release 1.3 changes three things at the top (Campion-CFR interface): ``ID``
reads 0x43465232, a word-aligned address that no register uses completes
without ``apb_pslverr``, and a stray ``sym_first`` in an open frame is stored
as the frame's next word instead of restarting it. The change is made as on
a taped-out part: every cell of release 1.2's top keeps its master and its
place, fill and decap included, and only spare gates' connections and the
wiring change. The lanes are release 1.2's. ``rtl/``, the flow and the base
configurations stay as they are, so ``make`` still rebuilds release 1.2.

The stage was developed on the working build (run W2 below) and then run
again, unchanged, inside the release run R8. Its reports are the same in
both: the same 39 spares, the same 62 nets and the same slacks.

The patches
-----------

``eco/release_1_3`` holds one patch a file, applied to a copy of ``rtl/``,
``model/`` and ``tb/`` by ``make eco-sources``:

* ``cfr_pkg.patch``: ``ID_VALUE`` is 0x43465232.
* ``cfr_apb_regs.patch``: an access is refused when it is not word aligned,
  instead of when it matches no register. Reads of an unused address are
  already 0, and every write strobe needs a register's select.
* ``cfr_distributor.patch``: the word index is the word count alone. Start,
  restart (which still sets ``first_early``), drop, slot and ready logic are
  unchanged.
* ``cfr_tb.patch``: release 1.3's testbench (written from the specification
  by an author who did not write the RTL patch). The model needed no change,
  because the bench assembles each frame's words itself.

A review of the three changes came first (DR-36 to DR-42). It found that
the release 1.2 bench fails every run on the patched RTL, that the bench
compared ``ID`` with the RTL package's value, that a frame the source
really cuts short now costs two frames, and that ``sym_ready`` falls only at
the fourth edge of a core reset in every release. The first three are fixed
in the bench and the specification. The last is stated in the plan and
listed as a weakness, since it lies outside the three changes.

The ECO script
--------------

``flow/top/eco_spares.tcl`` reads release 1.2's ``6_final.odb`` and its
SPEF and finds everything by query:

* registers by their RTL names (``u_distributor.word_first``,
  ``word_valid``, ``first_early``, ``word_count[0..7]``,
  ``u_apb_regs.pslverr``, ``prdata[0]``, ``prdata[1]``, ``pready``);
* the APB ports' nets where their input buffers and hold delay cells end, so
  that the port paths keep their hold delay (``apb_paddr[2]`` ends on an
  inverter and is taken through a spare inverter);
* the base's ``word_count == 0`` net (``_3028_``), found among the gates that
  read only the count and proved by evaluating its cone over all 256 counts;
* the input of the ``first_early`` register's D gate that carries
  ``word_first & word_valid`` (``u_distributor._334_/A``), proved the same
  way.

It then builds each new gate from the nearest free spare that can make it
(a NOR2 from an AOI21 or AOI22 with joined pins, a NAND2 from an OAI21 or
OAI22, an AND2 from an AO22 whose second product stays tied), and fails by
name on a missing register, cone, kind or spare in reach. ``make
eco-selftest`` shows both failures:

.. code-block:: text

   refused renamed_register: ECO FAILED: register u_distributor.word_first matches 0 cells
   refused no_spare_in_reach: ECO FAILED: nearest spare for inv (first_raw) is 10.6 um away, beyond 1.0 um

The logic:

* Stray starts. Every reader of ``word_first``'s output except scan data
  gets ``~(word_first & (word_count == 0))``, so a start in an open frame
  leaves the index, slot and counters as for any other word. The reader with
  the least setup slack (the inverter ``u_distributor._194_``) gets a NAND2
  of its own. ``first_early``'s gate input gets ``word_first & word_valid``
  from a new NOR2 of the two registers' QN outputs, so the error flag still
  sees every stray start.
* Reserved addresses. ``pslverr``'s D becomes ``D & (sample_n |
  reserved_n)``, one AO22, with ``sample_n`` from ``psel``, ``penable`` and
  ``pready`` and ``reserved_n`` low for a word-aligned address with
  ``paddr[11:6] != 0`` or ``paddr[5] & paddr[3]``.
* ID. A read of address 0 loads ``prdata[0]`` with 0 and ``prdata[1]`` with
  1. The old D of ``prdata[0]`` is 1 in exactly such a read out of reset, so
  it also gates the new 1 of ``prdata[1]`` with the APB reset.
* Branches over 30 um from their driver get a spare buffer halfway along
  (11 buffers). The address logic sits near the ports' path ends and the
  registers 60 to 130 um west of them.

No original gate was left without loads. The nets whose pins changed lose
their wires, the incremental global route gives them guides, and the
detailed router routed them with 0 violations in its fifth iteration, in
seconds. No antenna repair was needed.

Spares used
-----------

39 of the top's 460 spare gates are in use (28 gates and 11 buffers), 421 are left (ao22 43, aoi21 43,
aoi22 45, buf 35, inv 87, nand2 41, nor2 40, oai21 43, oai22 44). Distances
are from the spare's centre to the middle of the cells it joins.

.. code-block:: text

   first_raw      inv    spare_1_inv_0     INVx1    10.6 um
   first_gated_n  nand2  spare_1_nand2_0   NAND2x1   7.7 um   (drives u_distributor._194_ only)
   first_gated_other_n nand2 spare_0_nand2_0 NAND2x1 12.3 um
   restart_word   nor2   spare_0_nor2_0    NOR2x1   10.8 um
   paddr_2        inv    spare_9_inv_0     INVx1     8.8 um
   penable_n      inv    spare_10_inv_0    INVx1     2.0 um
   sample_n       oai21  spare_9_oai21_0   OAI21x1   9.9 um
   aligned        nor2   spare_12_nor2_0   NOR2x1   12.9 um
   low_23         nor2   spare_9_nor2_0    NOR2x1    9.5 um
   low_45         nor2   spare_10_nor2_0   NOR2x1   10.3 um
   low_67         nor2   spare_10_aoi21_0  AOI21x1   3.3 um
   low_89         nor2   spare_13_nor2_0   NOR2x1   16.4 um
   low_1011       nor2   spare_13_aoi21_0  AOI21x1  15.5 um
   high_any       nand2  spare_12_nand2_0  NAND2x1  10.5 um
   word_any       nand2  spare_10_nand2_0  NAND2x1  10.8 um
   middle_any     nand2  spare_11_nand2_0  NAND2x1  11.5 um
   id_part        nor2   spare_11_nor2_0   NOR2x1    0.4 um
   id_part_n      inv    spare_11_inv_1    INVx1     0.8 um
   select_id      nor2   spare_11_aoi21_0  AOI21x1   1.0 um
   gap_n          nand2  spare_10_oai21_0  OAI21x1   3.8 um
   upper_gap      nand2  spare_11_oai22_0  OAI22x1   9.7 um
   reserved_n     oai21  spare_12_oai21_0  OAI21x1   7.6 um
   pslverr_d      ao22   spare_8_ao22_0    AO22x1    8.7 um
   read_sample    nor2   spare_9_aoi22_0   AOI22x1   9.0 um
   id_read_n      nand2  spare_10_oai22_0  OAI22x1   1.5 um
   id_read        inv    spare_10_inv_1    INVx1     2.7 um
   prdata0_d      and2   spare_7_ao22_0    AO22x1    1.6 um
   prdata1_d      ao22   spare_6_ao22_0    AO22x1   10.1 um
   11 buffers     buf    spare_N_buf_0 of groups 6 to 12, 25, 26, 27, 30   BUFx2   0.4 to 30.6 um

The full list, with the nets each buffer splits, is the stage's
``build/eco2/reports/eco_gates.txt``; the 62 rewired nets are in
``eco_nets.txt`` beside it. Sign-off counts 88 rerouted nets
(``nets_rerouted``), because the router also moves some neighbours' wires.

Slack of the touched paths
--------------------------

From the stage's own timing (``eco_endpoints.rpt``): release 1.2 with the
flow's SPEF, release 1.3 with the stage's extraction after routing. Setup at
SS, hold at FF, in ps, over the 45 registers behind a changed net.

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup 1.2
     - setup 1.3
     - hold 1.2
     - hold 1.3
   * - 42 distributor registers (``clk``), worst
     - +159.7
     - +21.9
     - +49.1
     - +49.1
   * - ``u_distributor.sym_ready``
     - +159.7
     - +21.9
     - +53.9
     - +53.6
   * - ``u_distributor.wr_slot[1]``
     - +186.3
     - +44.2
     - +109.0
     - +109.1
   * - ``u_distributor.wr_valid[3]``
     - +231.2
     - +88.9
     - +143.2
     - +142.9
   * - ``u_apb_regs.pslverr``, ``prdata[0]``, ``prdata[1]`` (``apb_pclk``), worst
     - +1,359.4
     - +1,094.6
     - +52.9
     - +83.7

The distributor's worst path now starts at ``word_count``, through the
base's zero test and the new NAND2 into the inverter ``_194_`` and on to
``sym_ready``. Sign-off times that path at +28.9 ps at SS. Its worst setup
slack of the whole top is +26.3 ps and its worst hold slack +10.1 ps, both
on paths that the change does not touch.

How the script got there
------------------------

Four versions of the stage were laid out and read on the working build, the
first two in the first item:

* The first took the nearest spare of any kind that makes a gate. The
  gated ``word_first`` came from an OAI22 used as a NAND2, slow and loaded
  with eight readers: ``sym_ready`` at -18.9 ps at SS in the stage's
  timing. The named kind is now preferred (a substitute counts 8 um
  further), and the reader with the least slack gets a gate of its own:
  +27.9 ps.
* A version with its own zero test of the count, from eight spares, was
  slower: spares 10 to 36 um apart, each an x1 gate driving a long wire,
  gave -228 ps, so the base's zero test stayed.
* Sign-off's electrical check then failed on that layout: input slew up to
  0.98 ns at spare pins and 39.6 fF on hold delay cells at the end of two
  address port paths, because the address logic sat by the registers and
  its wires ran back 60 to 130 um to the ports' path ends, and a port
  (``apb_paddr[2]``) met logic with no buffer because its path ends on an
  inverter. Gates are now placed by the cells that drive their inputs as well
  as those they drive, long branches get a spare buffer halfway, and a port
  path that ends on an inverter goes through a spare inverter. The
  electrical check then passed, with setup +21.9 ps on ``sym_ready`` in the
  stage's timing.

Tests
-----

The bench of release 1.3 passes every run on the patched RTL. Its new checks
run in the settings run (stray starts: word 1, word 128 of a cut frame, the
last word, two in one frame, a full buffer, every sample compared and
``ERROR.first_early`` read) and in the APB reset run (unused and misaligned
addresses in every reset state, every register read back after all-ones
writes). ``make eco-bench-on-base`` runs them on release 1.2's RTL, where
each fails, and is in CI:

.. code-block:: text

   failed on release 1.2: ERROR cycle 61 (55.370 ns): register 000 reads 43465231, expected 43465232 (mask ffffffff)
   failed on release 1.2: ERROR cycle 2512 (2283.370 ns): first access after APB reset: pslverr 0 data 43465231
   failed on release 1.2: ERROR cycle 206 (187.370 ns): read of unused address 028 ended with pslverr
   failed on release 1.2: ERROR cycle 233 (211.370 ns): write of unused address 02c ended with pslverr
   failed on release 1.2: ERROR cycle 4916 (4469.048 ns): frame 9 does not match the model
   failed on release 1.2: ERROR cycle 5531 (5027.370 ns): register 00c reads 00000002, expected 00000003 (mask 00000003)
   failed on release 1.2: ERROR cycle 50173 (45607.370 ns): STATUS shows 0 frames buffered, expected 1 to 1

Given the patched RTL instead, the same target fails, as it must. Some of the
new checks cannot fail on release 1.2, because their rule did not change
(misaligned addresses, the read-back of registers, the wait through an APB
reset). They were seen to fail on two altered copies of the patched RTL in
the bench's development (an address decode of ``paddr[4:0]`` only, which
aliases unused addresses onto registers, and an 8-slot buffer), which were
not kept.

The base bench gained the capture test that DR-35 asked for. The lane's
mutant check of the working build (``--only mutants``) no longer lists the
SRAM gate enable among its survivors.

Not checked
-----------

* No noise or crosstalk analysis, as for release 1.2.
* ``sym_ready`` falling at the fourth edge of a core reset (DR-40) has no
  bench check.
* The ECO's own timing uses one session with both corners loaded; the
  figures that count are sign-off's.
