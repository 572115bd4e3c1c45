Run E3: release 1.4 as a second metal-only change of the top
===========================================================

Release 1.4 keeps every port from completing a transfer while the logic
behind it is in reset (Campion-CFR interface, Ports in reset). Up to release
1.3 ``sym_ready`` falls only at the fourth ``clk`` edge of a core reset, so
words are transferred into logic that is about to be reset (DR-40), and an
APB access can complete at the first ``apb_pclk`` edge of an APB reset while
its write is lost (DR-45). The change is made as a second metal revision of
release 1.2's top, on top of release 1.3: every cell keeps its master and its
place, and only spare gates' connections and the wiring change. ``rtl/``,
the flow and the configurations of releases 1.2 and 1.3 stay as they are.

The patches
-----------

``eco/release_1_4`` holds one patch a file, applied after release 1.3's to a
copy of ``rtl/``, ``model/`` and ``tb/`` by ``make eco3-sources``:

* ``cfr_distributor.patch``: the port's ready is the ready register and the
  ``rst_n`` pin, and the word register takes ``sym_valid`` and that gated
  ready. The look-ahead of the ready logic keeps the ungated register, which
  only matters in the edges before the distributor's own reset.
* ``cfr_top.patch``: ``apb_pready`` is the APB registers' ready and the
  ``apb_presetn`` pin; the distributor gets the pin.
* ``cfr_apb_regs.patch``: the ready that the bus and the register file's
  own sample and complete logic see is held low for the one cycle after the
  APB side first sees the core in reset (``core_up_last & !core_up``), so an
  access decided with the core up is decided again (DR-46).
* ``cfr_tb.patch``: release 1.4's bench, written from the specification by
  authors who did not write the RTL patches. The model needed no change.

Two reviews came first and after (DR-43 to DR-49). The first reviewed a gate
on the core synchronizer's output and found the asynchronous window at the
source (DR-43), the bench's blindness to the edge-4 transfer (DR-44), the
lost APB write (DR-45) and the core register access decided too early
(DR-46). The second reviewed the final change and its text and found that
the first bounds and wording promised more than sign-off holds (DR-48,
DR-49).

The constraints
---------------

The reset pins are asynchronous inputs, so each new path is bounded as any
asynchronous input is (``constraints/cfr_top.func.release_1_4.sdc``, read
after release 1.2's func constraints): a maximum delay without clock latency
and no hold check. The bounds include the port's own budget.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - stage's timing, SS
     - stage's timing, FF
   * - ``rst_n`` to ``sym_ready``
     - 1.82 ns, 455 ps of it the source's
     - 598.2 ps (+765.0)
     - 280.5 ps
   * - ``rst_n`` to the distributor's word register
     - 0.91 ns
     - 634.0 ps (+245.8)
     - 299.6 ps
   * - ``apb_presetn`` to ``apb_pready``
     - 3 ns, 1.8 ns of it the master's
     - 608.6 ps (+591.4)
     - 340.5 ps

The ECO script
--------------

``flow/top/eco_reset.tcl`` reads release 1.3's final top and its SPEF and,
like release 1.3's stage, finds everything by query and takes the nearest
free spare that can make each gate (``flow/top/eco_common.tcl`` holds the
queries and steps that both stages share):

* the ready registers, the word register, ``core_up`` and ``core_up_last``
  by their RTL names;
* each port's buffer and the net at its input, proved to carry the ready
  register and nothing else by evaluating its cone;
* the word register's D gate that reads the ready (``u_distributor._318_``),
  which must lie in the word register's D cone and reach nothing else, so
  the look-ahead keeps the ungated register;
* each reset pin where its input buffers end, by the synchronizers.

After the change the script evaluates every new cone over all values of its
support: ``sym_ready`` is the register and ``rst_n``, the word register's D
is its old function and ``rst_n``, each of the three APB readers sees the
held ready in its own polarity, and ``apb_pready`` is that and
``apb_presetn``. It fails by name on a missing register, cone, kind or spare
in reach; ``make eco3-selftest`` shows two refusals:

.. code-block:: text

   refused renamed_register: ECO FAILED: register u_distributor.sym_ready matches 0 cells
   refused no_spare_in_reach: ECO FAILED: nearest spare for buf (rst_pin) is 9.6 um away, beyond 1.0 um

Eight spares are in use, 413 left (ao22 41, aoi21 43, aoi22 45, buf 33, inv
85, nand2 40, nor2 40, oai21 42, oai22 44). Distances are from the spare's
centre to the middle of the cells it joins.

.. code-block:: text

   rst_pin          buf    spare_5_buf_0     BUFx2    9.6 um   (the reset pin beside the synchronizers)
   ready_gated      and2   spare_0_ao22_0    AO22x1   7.9 um   (drives sym_ready's buffer and _318_/B)
   core_up_last     inv    spare_6_inv_0     INVx1    3.6 um
   core_down_edge_n nand2  spare_6_nand2_0   NAND2x1  4.3 um
   access_ready_n   nand2  spare_6_oai21_0   OAI21x1  5.4 um
   access_ready     inv    spare_6_inv_1     INVx1    3.8 um
   apb_ready_gated  and2   spare_5_ao22_0    AO22x1  18.7 um   (drives apb_pready's buffer)
   far buffer       buf    spare_3_buf_0     BUFx2    9.5 um   (halfway to the distributor)

No original gate is left without loads. Fifteen nets were rewired, and the
detailed router routed them with 0 violations. Against release 1.3's final
DEF, 31 nets are routed differently (23 changed, 8 added), counted by
``scripts/rerouted_nets.py``; against release 1.2's, sign-off counts
116 (``nets_rerouted``, 88 for release 1.3).

Slack of the touched paths
--------------------------

From the stage's own timing (``eco_endpoints.rpt``): release 1.3 with its
SPEF, release 1.4 with the stage's extraction after routing. Setup at SS,
hold at FF, in ps.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup 1.3
     - setup 1.4
     - hold 1.3
     - hold 1.4
   * - ``sym_ready`` from the ready register
     - +171.1
     - +111.0
     - +48.7
     - +73.3
   * - distributor's word register
     - +142.8
     - +142.9
     - +37.3
     - +37.2
   * - ``apb_pready`` from the ready register
     - +1,818.3
     - +1,628.6
     - +151.0
     - +201.4
   * - 143 APB registers behind the ready, worst
     - +1,094.6
     - +1,094.5
     - +31.7
     - +31.7

The worst setup and hold paths of the whole top are untouched and the same
as release 1.3's in the stage's timing (+16.2 ps and +10.3 ps).

How the script got there
------------------------

The first versions gated ``sym_ready`` with the core synchronizer's second
stage, whose QN the pin sets at once, which is the change that the first review read:

* The timer has the set arc of a flip-flop off by default, so no path from
  ``rst_n`` through it to ``sym_ready`` existed, and a bound on it matched
  nothing. With the arcs on, every register behind either synchronizer
  becomes the end of an unbounded asynchronous path.
* The second stage's clocked path through 100 um of new wire to
  ``sym_ready`` missed the port budget by 14.9 ps, and by 20.6 ps with a
  spare buffer beside the stage, since the x1 flip-flop alone takes 121 to
  166 ps. It would have needed a multicycle exception.

Gating with the pin, where its input buffers end beside the synchronizers,
removed both. Two more faults were read off sign-off's electrical check and
the layout:

* The pin's last buffer is an INVxp33, and the new 95 um branch raised its
  output slew to 486 ps against 320. The branch now starts at a spare
  buffer beside it and gets a second one halfway.
* ``apb_presetn``'s net is driven from 90 um east of the synchronizers, so
  the long-branch rule put a spare buffer 49 um from the midpoint and the
  branch doubled back. A new load within 30 um of one of the net's old
  loads is no longer taken as far in this stage, since the wire already
  reaches there.

The APB hold of DR-46 was added after the first review: four spares from one
group by the APB ready register.

Tests
-----

Every bench run now checks at each edge of both clocks that no word is
transferred while ``rst_n`` is low and no APB access completes while
``apb_presetn`` is low, that the outputs are idle once the fourth edge of a
core reset has reset their registers, and that ``sym_ready`` stays low for
at least four edges after the reset. New tests, each added to an existing
run so that sign-off still runs twelve:

* ``reset_in_traffic``: ``rst_n`` for 40 edges with ``sym_valid`` high
  throughout, on word 0, 128 and 255 and between frames, each 0.1 ns after
  and before an edge, then both resets together with traffic on both ports;
  the frame offered after each reset must come out equal to the model.
* ``reset_in_access``: ``apb_presetn`` in the setup phase, in the access
  phase of a write and of a read, on a write that the master drops and
  during a waiting status read, and accesses in the first cycle after it.
* ``reset_in_bist``: ``rst_n`` while BIST runs.
* ``core_down_access``: reads of ``STATUS``, ``CLIP_ACTIVE``, ``BIST_STATUS``
  and ``CLIP_LEVEL`` and a ``BIST_CONTROL.start`` with their setup edge at
  each of the six ``apb_pclk`` edges around the one at which the APB side
  first sees the core in reset (60 resets, at the minimum length and
  longer); the bench finds that edge from the edges it drives.

``make eco3-bench-on-1-3`` runs them on release 1.3's RTL, where each fails,
and is in CI:

.. code-block:: text

   failed on release 1.3: ERROR cycle 9952 (9330.430 ns): word transferred at a clk edge with rst_n low (edge 1 of the reset)
   failed on release 1.3: ERROR cycle 14660 (13609.193 ns): 4 words transferred in a core reset at word 255, rst_n falling 0.1 ns after a clk edge
   failed on release 1.3: ERROR cycle 3245 (2949.370 ns): APB access completed at an apb_pclk edge with apb_presetn low (apb_pclk cycle 738)
   failed on release 1.3: ERROR cycle 3259 (2962.370 ns): write of 018 with apb_presetn falling in the setup phase after its edge completed at apb_pclk edge -3 counted from apb_presetn rising, expected 3 to 4
   failed on release 1.3: ERROR cycle 10966 (9968.094 ns): CLIP_LEVEL read with its access phase after edge E completed at edge E+1, expected E+2
   failed on release 1.3: ERROR cycle 11129 (10116.261 ns): STATUS read with its access phase after edge E ended without pslverr and returned 00000006
   failed on release 1.3: ERROR cycle 11594 (10539.370 ns): BIST start with its access phase after edge E ran after the core reset, BIST_STATUS 00000001

Given release 1.4's RTL instead, the same target fails, as it must. Checks
whose rule did not change (the idle outputs, ``sym_ready`` held after the
reset, the BIST reset) were seen to fail on altered copies of release 1.4's
RTL in the bench's development, which were not kept. ``make
eco3-reset-random`` runs the seven reset tests from three random two-state
starts of the top's registers each; all pass. Four checks of
``core_down_access`` were never seen to fail (a start that runs twice, wrong
data from reads completing before that edge, a read refused too long after
the reset, a refused read with data), nor the bench's own check that
``sym_valid`` is high at every edge of a reset in traffic.

Not checked
-----------

* The asynchronous fall itself is timed, not simulated: zero-delay
  simulation cannot show the window in which the source and the word
  register disagree (DR-43).
* No noise or crosstalk analysis, as for releases 1.2 and 1.3; the new
  reset branches do not keep the double spacing of the nets into the
  synchronizers.
* The ECO's own timing uses one session with both corners loaded; the
  figures that count are sign-off's.
