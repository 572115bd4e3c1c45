P1: power and repair cells of release 1.1
=========================================

The slice is eight cfr_lane blocks, each with two 256x32 SRAMs, placed in
cfr_top. This record takes release 1.1 as signed off in run R6 (the release
run, a clean checkout with an empty build) and splits its power at the virus
workload by unit and by kind. It then follows the buffers that the layout
flow added, at both levels, to the nets they serve. Nothing was rebuilt. We
read R6's files and ran only OpenSTA on R6's sign-off database.

Power check of R6
-----------------

The sign-off computes power with OpenSTA from the final database and the TT
parasitics of each level. It reads the TT Liberty of all three thresholds
(RVT, LVT, SLVT) and the SRAM's own Liberty, whose only corner is TT at 0.7 V
and 25 C. Activity is set on every pin (100 % annotated, 101,826 pins in the
lane and 233,329 in the top). It comes from a zero-delay simulation of the
gate netlist at the test ``virus`` (seed 1, clk at 0.909 ns, 5764 cycles,
5239.37 ns), so glitch power is left out. The lane's activity is taken from
the copy ``u_lane0`` in the top's testbench, and the other seven copies are
not measured.

Two figures are not computed by OpenSTA:

* The lane's locked limits add 4.0 mW to each SRAM. The lane's macro power
  is therefore 2 x 3.092 mW computed plus 8.0 mW added, 14.184 mW.
* The top counts each lane at the lane run's own power, 28.946 mW, so
  8 x 28.946 = 231.564 mW enters the top as macro power. The lane instances
  carry no power in the top's instance table.

The power_mw of R6 is 28.946 mW for the lane and 275.455 mW for the top,
which contains the eight lanes.

Method
------

Every instance of the power check's instance table is assigned to one kind:

* clock tree cells: internal power of ``clkbuf_*`` and of the clock gates
* clock wires: switching power of the nets driven by those cells (every net
  marked as a clock net in the layout has such a driver). It includes the
  clock pin capacitance of the loads.
* register clock pins: internal power that each register draws from its
  clock pin alone
* registers, rest: the rest of their internal power, and the switching power
  of their outputs
* repair buffers, rebuilt logic and hold buffers, by the flow's naming rules
  (``load_slew``, ``rebuffer``, ``split``, ``max_length``, ``input``,
  ``output``, ``remap``, ``hold``)
* combinational logic: every other standard cell
* leakage of all standard cells, by threshold voltage (cell suffix)
* SRAMs, computed and added, and the lanes at the top

For the register clock pins we reran the sign-off's power script in OpenSTA
on the same database, Liberty, parasitics, port loads and activity, but with
the activity of every pin of every register and SRAM set to zero, except the
clock pin (each pin keeps its duty). The internal power of a register is then
its clock pin's alone. The same run gives the SRAMs' clock pin power.

Power by kind
-------------

All figures in mW, R6, virus workload, TT.

==========================  =========  =========
Kind                        cfr_lane   cfr_top
==========================  =========  =========
clock tree cells                0.532      1.646
clock wires                     1.122      3.872
register clock pins             3.473     12.148
registers, rest                 1.883      8.054
combinational logic             6.689      8.460
repair buffers                  0.936      9.095
repair, rebuilt logic               0      0.187
hold buffers                    0.088      0.352
leakage R                       0.002      0.005
leakage L                       0.006      0.012
leakage SL                      0.030      0.059
SRAMs, computed                 6.184          0
SRAMs, added (2 x 4.0)          8.000          0
lanes (8 x 28.946)                  0    231.564
sum of the parts               28.946    275.455
power_mw of R6                 28.946    275.455
==========================  =========  =========

The parts add up to power_mw within 0.01 % at both levels.

Over the whole slice the clock network (tree cells, clock wires and register
clock pins at both levels) draws 8 x 5.127 + 17.666 = 58.7 mW, and the SRAMs
draw 8 x 14.184 = 113.5 mW, of which 64.0 mW is the locked adder. The cells
added by repair and hold draw 8 x 1.024 + 9.634 = 17.8 mW.

Power by unit
-------------

Clock is the sum of the three clock kinds. Flow-added cells without a
hierarchical name are grouped in their own rows.

.. table:: cfr_lane, mW

   ========================  =====  =====  =========  =====  ======  ======  =====
   Unit                      Cells  Clock  Registers  Logic  Repair  SRAMs   Total
   ========================  =====  =====  =========  =====  ======  ======  =====
   u_buffer                   1334  0.570      0.035  0.044       0  14.184  14.833
   u_tx_interp               12383  1.174      0.775  4.138       0       0   6.111
   u_search_interp            6042  0.838      0.378  1.501       0       0   2.722
   clock tree                  109  1.649          0      0       0       0   1.650
   u_tx_shift                 2103  0.377      0.349  0.592       0       0   1.320
   repair and hold cells      1737      0          0      0   1.024       0   1.030
   u_search_shift             1424  0.270      0.236  0.360       0       0   0.867
   u_seq                       292  0.175      0.061  0.018       0       0   0.255
   other, no hierarchy         295  0.069      0.049  0.035       0       0   0.152
   clock gates, u_mbist        166  0.003          0  0.002       0       0   0.005
   ========================  =====  =====  =========  =====  ======  ======  =====

.. table:: cfr_top, mW

   ========================  =====  =====  =========  =====  ======  =======
   Unit                      Cells  Clock  Registers  Logic  Repair  Total
   ========================  =====  =====  =========  =====  ======  =======
   u_lane0 to u_lane7 each       1      0          0      0       0   28.946
   repair and hold cells     18722      0          0      0   9.634    9.675
   u_guard                    9098  4.109      3.363  1.444       0    8.921
   u_scmux                   11644  3.343      2.188  2.541       0    8.077
   clock tree                  302  5.517          0      0       0    5.518
   u_clip                     9471  1.666      1.245  2.151       0    5.071
   u_txsum                    2328  0.932      0.639  0.564       0    2.138
   g_peak[0] to g_peak[3]     7046  1.168      0.455  1.521       0    3.152
   u_frame_seq                1066  0.375      0.011  0.010       0    0.397
   u_out                       787  0.095      0.077  0.177       0    0.351
   u_distributor               255  0.138      0.074  0.030       0    0.243
   u_settings_xfer             521  0.144          0      0       0    0.144
   other units                1584  0.181      0.001  0.021       0    0.204
   ========================  =====  =====  =========  =====  ======  =======

Leakage is left out of the unit tables' columns but is in the totals.

SRAMs
-----

The SRAM's Liberty gives its clock pin 1.345 pJ per edge, whatever ce_in
is. At the lane's clock activity this is 2.959 mW for each SRAM, almost all
of its computed internal power.

=============================  =========  ========  =========  =======  ========  ==========  ===========
SRAM                           Clock pin  Other     Switching  Leakage  Computed  ce_in duty  Clock pin,
                                          internal                                            ce_in low
=============================  =========  ========  =========  =======  ========  ==========  ===========
u_buffer.g_sram[0].u_sram      2.959      0.003     0.0008     0.129    3.092     0.117       2.614
u_buffer.g_sram[1].u_sram      2.959      0.003     0.0007     0.129    3.092     0.117       2.614
=============================  =========  ========  =========  =======  ========  ==========  ===========

The duty of ce_in is 11.66 % at both SRAMs. Because every clock edge costs
the same energy, 88.3 % of the clock pin energy (2.61 mW of 2.96 mW for each
SRAM, 41.8 mW over the slice) falls in cycles where ce_in is low. The duty is
a share of time, and we take it as the share of cycles. The added 4.0 mW per
SRAM does not depend on activity at all.

Repair cells at the top
-----------------------

The repair after global routing in R6 checked 56,434 nets and added 13,595
buffers on 12,772 of them, with 5,350 cells resized and 1,035 long wires
found. Its own account counts 15,330 nets as running into or over the lanes.
The timing repair of the same stage then took out 739 buffers, added 9, and
added 816 hold buffers. With the router's crosstalk cures switched off, the
same stage on the same database added 3 buffers instead of 13,595. In that
run the timing repair of the stage added 646 buffers and 925 hold buffers,
and its report gives a worst setup slack of 30.5 ps, against 34.2 ps in R6's
report of the same stage.

``scripts/repair_nets.py`` traces every added buffer of the final layout
back through other added buffers to the original driver, and forward to the
final loads. A tree is one original net with all its added buffers. The
half-perimeter is taken over the driver and the final loads (lane pins at
their place on the lane's edge), the routed length is that of the layout's
routes of all nets of the tree. A tree runs over a lane when a routed
segment enters a lane's outline by more than 0.5 um, and into a lane when a
load or the driver is a lane pin.

.. table:: cfr_top, R6 final layout, buffer trees

   ============================  =====  ======  =========  ====  ========  ========  =====  =========  ========  ============
   Class                         Nets   Repair  load_slew  Hold  HPWL um   Routed    Over   Over or    Power mW  Main layers
                                                                           um        lane   into lane
   ============================  =====  ======  =========  ====  ========  ========  =====  =========  ========  ============
   lane outputs into the top       885    1701       1401   539    75,434    83,293     32        885     1.591  M4 M6 M5
   top outputs into lane inputs    108     815        655     0    27,701    36,555     33        108     0.664  M4 M6 M7
   scan enable                       1    1211       1033     0       578    12,403      1          1     0.008  M3 M2 M4
   resets                           15      57         47     5     1,267     1,656      2          2     0.002  M4 M2 M7
   comb/guard filter              1449    1673       1490   109    25,872    27,960      0          0     0.987  M4 M6 M3
   fan-out trees (16 loads up)     400    1245        851    14    22,518    32,337      0          0     0.250  M3 M4 M6
   top input ports                  67     234        176   121     9,903    10,401     34         34     0.072  M7 M4 M6
   top output ports                120     731        525    17    11,816    23,495     38         38     0.459  M4 M6 M7
   other                          7221    8730       7775   257   150,614   158,863      0          0     5.450  M4 M6 M2
   all                           10266   16397      13953  1062   325,703   386,963    140       1068     9.483
   ============================  =====  ======  =========  ====  ========  ========  =====  =========  ========  ============

The lane outputs that are buffered are mostly srch_data (1543 buffers,
hold included) and tx_data (369), then scan_out (222). The choice and the
writes sent back to the lanes take wr_data (349), scan_in (156), rot_turn,
wr_slot and wr_word (58, 56, 56) and frm_slot (49). The single scan_en net
carries 1211 buffers. The "other" class is almost all nets inside one unit:
u_scmux (2715 buffers), u_clip (1516), u_txsum (1183), the four peak finders
(1059) and u_frame_seq (283).

Of the 10,266 buffered nets, 140 (1.4 %) run over a lane and 1068 (10.4 %)
run over or into one. They hold 4779 of the 17,459 added buffers (27.4 %)
and 3425 of the 13,953 load_slew buffers. The other three quarters of the
buffers sit on nets that stay clear of the lanes. The layout does not bear
out the repair's own count of 15,330 nets into or over the lanes.

Repair and hold cells in the lane
---------------------------------

The lane has no buffers from the repair after global routing (its 2
load_slew buffers come from placement). It holds 1010 rebuffers, of which the
logs account for 170 at clock tree synthesis. The stage that added the others
was not traced. 57 input and 167 output buffers sit at the ports, and 489
hold buffers were added (426 at clock tree synthesis, 63 after global
routing).

.. table:: cfr_lane, R6 final layout, buffer trees

   ===================  ====  ======  =====  ======  ======  ========  ============
   Class                Nets  Repair  Hold   HPWL    Routed  Power mW  Main layers
                                             um      um
   ===================  ====  ======  =====  ======  ======  ========  ============
   lane input ports       59      55    197     600     808     0.069  M3 M4 M2
   lane output ports     167     167      0   2,191   2,123     0.152  M5 M3 M4
   SRAM inputs            30       0     36   1,819     945     0.003  M5 M3
   scan enable             3     170      0     361   5,152     0.000  M3 M4 M5
   resets                  8       1     10      22      25     0.000  M3 M2
   fan-out trees         309     661      6  12,322  27,789     0.693  M4 M3 M5
   other                 334     182    240   3,981   4,738     0.111  M3 M5 M4
   all                   910    1236    489  21,298  41,581     1.028
   ===================  ====  ======  =====  ======  ======  ========  ============

The hold buffers sit as follows: 187 between input ports and the port
registers (mostly wr_data, wr_word and wr_slot), 174 on scan paths ahead of
a scan input, 36 ahead of SRAM inputs (22 on wd_in, 10 on addr_in, 3 on we_in,
1 on ce_in) and 92 ahead of other register data inputs. The fan-out trees are
mostly in u_tx_interp (371 buffers) and from u_seq into both interpolators
(123).

Plan for release 1.2
--------------------

Each change below comes from the tables above, with its projected saving,
written before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - change
     - cause in the figures
     - projected saving
   * - A clock gate in front of each SRAM's clock, enabled by the SRAM's own
       enable (RTL, lane)
     - Each SRAM's clock pin draws 2.96 mW whatever ``ce_in`` is, and 88% of
       it falls in cycles without an access.
     - 2.6 mW an SRAM, 5.2 mW a lane (28.9 to about 23.8 mW), 41.8 mW over
       the slice, less the gate's and a pin buffer's own clock power
   * - The router's crosstalk cures off at both levels (layout settings)
     - The repair after global routing added 13,595 buffers on 12,772 top
       nets to sharpen edges against coupling, which no limit asks for and
       sign-off does not time. Three quarters of them sit on nets that stay
       clear of the lanes. With the cures off, the same stage on the same
       database added 3 buffers (the timing repair of the stage then added
       646 buffers and 925 hold buffers).
     - The top's placed cells from 62,824 to about 50,000. Most of the
       9.1 mW of the top's repair buffers, less what resizing adds back.
   * - Double spacing on the nets into the reset synchronizers' asynchronous
       pins (layout, top)
     - With the cures off, nothing in the flow keeps coupling off the nets
       whose glitch would reset a domain.
     - None; it keeps the reset nets as safe as before.
   * - Spare cells at both levels
     - A later fix should be possible in metal alone.
     - None; 240 cells a lane and about 460 at the top, leakage only.

Directions that the figures drop:

* Threshold-voltage recovery. Leakage is 0.04 mW a lane and 0.08 mW at the
  top, so swapping cells with slack to higher thresholds saves almost
  nothing at TT.
* Hold fixing at its cause. The lane's hold buffers draw 0.09 mW and the
  top's 0.35 mW.
* Rewriting delay lines and enables as clock gates. The register clock pins
  draw 3.5 mW a lane and 12.1 mW at the top, but the SRAM gate and the cures
  alone are projected to meet the targets (lane at most 28.0 mW, slice at
  most 264.5 mW), and each such change costs the review and verification of
  an architecture change. They stay as the next step if a target is missed.
* Planned repeaters for the long buses. The buffers on lane outputs into the
  top draw 1.6 mW and are left to the repair once the cures are off.

What was run
------------

We ran, on R6's files:

* OpenSTA (openroad, one thread) with the sign-off's power inputs and data
  activity set to zero, once per level, for the clock pin power
* ``scripts/power_breakdown.py`` on each level's instance table, report,
  final layout, activity and the clock pin table
* ``scripts/repair_nets.py`` on each level's final layout, with the ASAP7
  cell LEFs, the SRAM's LEF and, at the top, the lane's layout

For the top, with REL11 set to R6's build folder::

  scripts/power_breakdown.py --instances $REL11/signoff/cfr_top/power/instances.tsv \
      --report $REL11/signoff/cfr_top/report.json --def $REL11/top/final/cfr_top.def \
      --activity $REL11/signoff/cfr_top/activity/activity.tcl \
      --block cfr_lane=$REL11/signoff/cfr_lane/report.json \
      --power-tcl $REL11/signoff/cfr_top/power/power.tcl --clock-pins top/clock_pins.tsv
  scripts/repair_nets.py --def $REL11/top/final/cfr_top.def --block $REL11/lane/final/cfr_lane.def \
      --lef "$PLATFORM_DIR/lef/asap7sc7p5t_28_[RLS]*_1x_220121a.lef" \
      --lef $PLATFORM_DIR/lef/fakeram7_256x32.lef \
      --instances $REL11/signoff/cfr_top/power/instances.tsv

What was not checked
--------------------

* The lane's power is that of ``u_lane0`` alone, and the top counts it eight
  times. The other lanes' activity was not measured.
* The SRAM's power is what its Liberty states, plus the locked 4.0 mW. The
  SRAM Liberty has no power that depends on ce_in, and the clock pin figure
  stands only as far as that model does.
* The clock pin run sets data activity to zero on the pins of registers and
  SRAMs only, and only their internal power was read from it.
* Routed lengths and the lane overlap come from the final layout, after the
  timing repair had taken out 739 buffers. The global routes on which the
  repair decided were not examined.
* The classes are set by rules of the script: lane pins first, then resets
  and scan enable by name or by most loads, then the guard by its driver, then
  ports, then trees of 16 loads or more. The reset lines into the lanes
  (rst_n, 22 buffers) fall in the class of top outputs into lane inputs.
