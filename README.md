# Campion-CFR

Campion-CFR is one slice of the transmit peak reducer of a coherent DSP, in
ASAP7 at 1.1 GHz. Eight hardened subcarrier lanes shape PCS-64QAM symbols with
a root-raised-cosine interpolator and move each to its own slot. The top picks,
for every frame, the one of four quarter-turn phase vectors that gives the
composite the lowest peak, sums the rotated lanes, clips the composite and
subtracts the guard-band part of the clipping error. A frame of 1,280 samples
leaves every 320 cycles as four complex 10-bit samples a cycle. The design has
two levels, the lane `cfr_lane` (placed eight times, two 256x32 SRAMs each) and
the top `cfr_top`.

![Routed slice: eight lanes in two rows, spine and hub, the northeast notch empty](runs/cfr_top_layout.png)

The picture is the routed top of release 1.4 (run R9) with the M8 and M9
mesh, their vias and the outline layers hidden (GDS layers 80, 85, 90, 100
and 235), drawn by `scripts/layout_picture.py`.

## Status

Main builds release 2.0, the 1.2 GHz grade of the slice (833.33 ps), with
release 1.4's function: releases 1.3 and 1.4's changes are folded into the
sources, and the ECO stages and their configurations are gone from main.
Run M1 measured release 1.4's RTL at the new period and found timing met at
both levels; the RTL is unchanged and the lane's synthesis aims at 1.09
times the period to hold its frozen outline at 54% utilization (run W3).
The locked testbench's `core_down_access` run cannot pass at 833.33 ps
(DR-55, `signoff/pending`), so neither level is signed off on it; coverage,
mutants and the netlist runs are measured without that run by each level's
`_bars` configuration. The release run of 2.0 is R10.

The figures below are release 1.4's (run R9), kept for its commit 9b06c76.

### Releases

| release | commit of the release run | release run | what it is |
|---|---|---|---|
| 1.0 | ed608bd | R4 | first release, RTL frozen at 7811cde |
| 1.1 | c4c0a8d | R6 | 1.0 with an ECO of the top that zeroes `out_data` outside frames |
| 1.2 | cca5447 | R7 | new implementation for power and cells, spare cells |
| 1.3 | 2da2f26 | R8 | 1.2 with a metal-only ECO of the top on its spare cells: ID, reserved addresses, stray frame starts |
| 1.4 | 9b06c76 | R9 | 1.3 with a second metal-only ECO of the top: no port completes a transfer while the logic behind it is in reset |

A release is rebuilt from its commit: clone the repository, `git checkout`
the commit, link `build/` to an empty folder, and run `make signoff
SIGNOFF_ARGS=--release` and then `make views views-check`. The commit's own
README and `runs/` describe that release. Releases are named by commit only.

## Targets and results

Figures of release 1.4 are from the release run R9, its own checks and
`make eco3-reset-times` in it, unless a row names another run; the columns
of releases 1.3 and 1.2 are from release 1.3's run R8, which signed off both. The lane of releases 1.3 and 1.4 is release 1.2's. Records of the
runs are in `runs/`.

| target | required | lane (1.2 to 1.4) | top 1.4 | top 1.3 | top 1.2 |
|---|---|---|---|---|---|---|
| clock | 1.1 GHz (909.09 ps) | setup +26.0 ps at SS | setup +26.3 ps at SS | +26.3 ps | +26.0 ps |
| hold | SS and FF, 8 ps uncertainty | +13.0 ps (FF) | +10.1 ps (FF) | +10.1 ps (FF) | +10.1 ps (FF) |
| flat timing through the hierarchy | no negative slack | | setup +16.21 ps at SS, hold +10.26 ps at FF | setup +16.21 ps at SS, hold +10.26 ps at FF | the same |
| clock skew through the hierarchy | at most 100 ps | 8.6 ps | 15.7 ps at SS, 16.3 ps at FF by flat timing | 15.7 ps at SS, 16.3 ps at FF by flat timing | the same |
| throughput | 320 cycles a frame | 320 | 320 | 320 | 320 |
| search loop | at most 12 cycles | 11 (top assertion) | | | |
| `out_data` outside frames | zero | | zero, checked in every bench run | the same | the same |
| no transfer while the logic behind the port is in reset | | | `rst_n` to `sym_ready` 581 ps at SS, bound 1.82 ns with the source's 455 ps; `apb_presetn` to `apb_pready` 588 ps, bound 3 ns with the master's 1.8 ns; checked at every edge of every bench run | words transferred at the first four edges of a core reset, an access at the first edge of an APB reset | the same |
| virus power (goal) | lane at most 28.0 mW, slice at most 264.5 mW | 23.9 mW (SRAMs at 4 mW each added) | 232.6 mW with the lanes, 41.4 mW without | 232.6 / 41.4 mW | 232.7 / 41.5 mW |
| sustained workload power | | 23.1 mW (run P2) | not measured | 219.0 mW with the lanes, 34.5 mW without (run P2) | not measured |
| metal-only change (goal) | no cell added, removed, moved or resized | | 0, 0, 0, 0; 47 spare gates joined, 116 nets rerouted against 1.2, 31 against 1.3 | 0, 0, 0, 0; 39 spare gates joined, 88 nets rerouted | |
| placed cells (goal) | lane at most 25,883, top at most 55,000 | 25,886, **missed by 3** | 50,826 | 50,826 | 50,826 |
| spare cells | about 1% of logic cells | 240 and 24 ties | 460 and 46 ties, 47 in use | 460 and 46 ties, 39 in use | 460 and 46 ties |
| cells in the slice | about 226,000 placed | | 257,914 placed (8 x 25,886 + 50,826) | the same | the same |
| lane utilization at the floorplan | 54% | 54.3% on the frozen outline | | | |
| outline | 1.6:1 less a 40% x 35% notch | 79.974 x 105.570 um | 423.870 x 264.919 um, notch 169.5 x 92.7 um | the same | the same |
| plain channels | at most 10 um | | 5.0 um, 2.3 um to the notch | the same | the same |
| edges | symbols west, output on the notch edges, APB and scan south | signal pins north, facing the spine | as required | the same | the same |
| layers | lanes to M6, top to M7, M8 and M9 power | M6 | M7, M8 and M9 supply only | the same | the same |
| SLVT share | at most 28% of cells | 16.3% | 11.4% | 11.4% | 11.4% |
| static IR drop at virus power | lane 0.8%, top 1.6% | 0.435% | 1.179% | 1.179% | 1.184% |
| static IR drop at 1.25 times virus power (goal) | at most 3%, and at most release 1.1's 2.44% | | 1.25 x (0.435 + 1.179) = 2.018% | 2.018% | 2.024% |
| DRC, LVS, router | no class of error beyond a stock block's | pass, 0 markers | pass, 0 markers | pass, 0 markers | pass, 0 markers |
| coverage | 90% of lines and branches | 100%, 100% | 99.8%, 99.2% | 99.8%, 99.2% | 100%, 99.7% |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% (29 and 18 caught; 93.3% in R7) | 90.0%, 90.0% | 90.0%, 90.0% | 90.0%, 90.0% |
| scan, reset | every chain shifts, no control output unknown after reset | 4 chains | 37 chains (lanes' included); `out_data` known after reset; reset tests from random starts | 37 chains | the same |

Power is at TT with the activity of the virus test unless a row names the
sustained workload. Release 1.3's top differs from release 1.2's only by
its 39 joined spares and 88 rerouted nets, and release 1.4's by 8 more
spares and 31 more rerouted nets, so their figures move by fractions of a
percent; their coverage is lower because the stray-start sweep no longer
reaches a lane write-queue case (DR-42). The lane's mutant score rose with
the capture test, which catches the SRAM gate enable's mutant (DR-35).
Against release 1.1 (run R6: lane 28.9 mW, slice 275.5 mW, top 62,908
placed cells, setup +44.9 ps at the top) the lane is lower mainly because
the SRAM clock gates take 5.2 mW off each lane, and the top's sign-off
margin fell once the repair no longer put its crosstalk buffers on the long
nets; flat timing through the hierarchy, which binds, is unchanged at 16 ps.

The placed counts leave out fill, decap, tap and spare cells. The
customer's 226,000 is the sum of the estimates (8 x 26,000 + 18,000). The
slice is 14% over it, the top 2.8 times its own estimate, because its
synthesized logic is 44,849 cells. By kind, from the final databases of
R9 for release 1.4, of R8 for releases 1.2 and 1.3 and of R6 for release
1.1 (`make cell-counts`):

| kind | lane 1.1 | lane 1.2 to 1.4 | top 1.1 | top 1.2 | top 1.3 | top 1.4 |
|---|---|---|---|---|---|---|
| logic from synthesis (as synthesized, resized, swapped to scan flops) | 24,037 | 24,132 | 43,711 | 44,501 | 44,501 | 44,501 |
| scan port buffers | 4 | 4 | 6 | 9 | 9 | 9 |
| clock tree (tree buffers, SRAM clock buffers) | 109 | 130 and 2 | 302 | 324 | 324 | 324 |
| repair: port buffers, rebuffering, slew and load, long wires, rebuilt logic | 224, 1,018, 2, 0, 0 | 224, 1,039, 0, 0, 0 | 60, 2,217, 13,953, 167, 1,257 | 203, 3,693, 446, 0, 26 | the same | the same |
| hold buffers | 489 | 355 | 1,062 | 1,535 | 1,535 | 1,535 |
| tie cells | 0 | 0 | 89 | 89 | 89 | 89 |
| ECO gates (1.1 on fill) | | | 84 | | | |
| placed cells | 25,883 | 25,886 | 62,908 | 50,826 | 50,826 | 50,826 |
| spare gates in use (not counted) | | | | | 39 | 47 |
| other spare cells and their ties (not counted) | | 264 | | 506 | 467 | 459 |
| tap cells and end caps (not counted) | 404 and 750 | 404 and 750 | 1,442 and 2,730 | 1,442 and 2,730 | the same | the same |

The SRAM's Liberty view charges its clock pin on every edge whatever the
enable, and no SRAM model here has more than a typical corner, so every
figure that touches the SRAMs is an estimate; a memory whose clock power
follows its enable would gain less from the gates.

## Building

The test command is `bash .ci/run`, which runs `make -k ci`:

* `signoff run --only lock,design,bench,coverage,mutants` for the lane and
  the top, side by side;
* the lane's flow through global placement, with checks that fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply, and the equivalence check of that netlist against
  the RTL;
* the lane's placement, its floorplan and scan targets, and the scan shift
  and reset checks of its netlist, each with a self-test on a broken copy;
* `signoff run --early` on the lane's and the top's placed DEF, and the
  top's floorplan targets on its placement.

Other targets:

* `make sim` runs every run of the testbench on `rtl/` in the simulator.
* `make signoff` rebuilds both levels from a clean checkout to GDS, runs
  the whole sign-off command on `cfr_lane` and `cfr_top`
  (`SIGNOFF_ARGS=--record` or `--release` are passed on), and then the
  project's own checks (flat timing, targets and drop goal, cell counts and
  their goals, scan shift and reset on the final netlists, the reset runs
  from random starts and the times from the reset pins with its self-test).
  It prints both verdicts and fails if a level or an own check failed.
* `make reset-random` runs the reset tests from three random two-state
  starts of the top's registers each.
* `make views` writes the hand-off views of the lane and the top (routed
  DEF, GDS, LEF, Liberty in func mode at SS, TT and FF and in shift mode at
  SS and FF, netlist, SPEF per corner, and plain SDC per mode that needs no
  Tcl library of the sign-off command) into `build/handoff/`, and
  `make views-check` checks them against their sources and the plain SDC
  against the project's constraints at both corners.
* `make cell-counts` breaks the final layouts' cells down by kind, spare
  cells apart, and checks the cell goals.

CI with an empty HOME passed on a clean clone of the release commit 9b06c76
in 21 min 10 s by the machine's clock (run C4), a little over its 20-minute
aim; the hand-off views of R9 were being written beside it for its first
5 minutes.

`doc/integration.rst` is written for the chip's integration.

The project needs the installed `signoff` command, which is its sign-off, the
OpenROAD flow scripts with the ASAP7 platform, KLayout, Verilator, `patch`
and the four project tools listed in [tools/README.rst](tools/README.rst)
with the step each one runs. `build/` is meant to be a link to a cache
folder; it is not committed. Settings given on make's command line enter the
stage stamps and restart the layout; set a thread count in the environment.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cfr_coef_pkg.sv` is written by `scripts/gen_rrc_coef.py` |
| `model/`, `tb/`, `tests/` | reference model, testbench, SRAM and cell models for simulation, fault patch |
| `constraints/` | func, shift and flow constraints of each level |
| `flow/` | floorplan, grid, spare cells, placement, clock tree, routing and report hooks of each level, the hand-off scripts and the make files |
| `signoff/` | sign-off configurations of the lane and the top, the locked limits, the bump sources and the pending list |
| `scripts/` | the project's own checks: floorplan, scan shift, reset, flat timing, targets, views, constraints, cell counts, bumps, drop breakdown, power and repair breakdown, pictures |
| `doc/` | specification, interface, integration notes with their generated tables, design review |
| `runs/` | run table, run records, sign-off figures, IR maps before and after the grid change |
| `tools/` | everything that names a project tool |

## Known weaknesses

* The lane misses its cell goal by 3 cells (25,886 against 25,883). The SRAM
  clock gates' RTL moved synthesis to 95 more logic cells, and the spare
  cells' fixed places moved the placement. Three layouts aimed at the count
  (runs L8, L10, L11) did not land a signed-off lane under it: L11, with
  RVT port buffers, reached 25,796 but left the lane 9.8 ps less setup in the
  flow's report and was not taken into this release. See `signoff/pending`.
* Sign-off has no crosstalk or noise analysis, and release 1.2 turned off
  the router's crosstalk buffering. Only the nets into the reset
  synchronizers' asynchronous pins keep a guard (double spacing); release
  1.4's new branches from the reset pins to the ready gates do not, and a
  glitch on them now reaches `sym_ready` and `apb_pready`. The other
  long nets, the lanes' buses over the spine included, are left to the
  chip's noise analysis.
* Five top mutants of release 1.1's draw survive without a test at the
  ports (DR-15 to DR-18). Release 1.2's draw caught 27 of 30 and 18 of 20 in
  control, as do release 1.3's (run R8) and release 1.4's (run R9); the
  survivors are listed in the sign-off reports. The tops' draws, which also
  cover the lanes' RTL,
  leave the same five survivors, four in the lanes' write arbiter and one in
  the status crossing.
* From release 1.4 `sym_ready` and `apb_pready` fall asynchronously with
  their reset pins. A word offered or an access completing within the
  bounds (1.82 ns before a `clk` edge, 3 ns before an `apb_pclk` edge) can
  still complete, and is lost; the source's or master's ready register can
  go metastable unless it is reset with the pin (DR-43, DR-45). Zero-delay
  simulation cannot show that window; sign-off bounds it.
* The APB side sees a core reset 3 or 4 `clk` edges and 2 to 4 `apb_pclk`
  edges late (up to about 20 ns). Core register accesses that complete
  before then complete as at any other time: a read returns a snapshot from
  before the reset and a `BIST_CONTROL.start` runs after it (DR-47). A stray
  start just before a core reset can still leave `ERROR.first_early` clear
  (DR-40).
* `ID` reads the same in releases 1.3 and 1.4, so software cannot tell them
  apart.
* In release 1.4's bench, four checks of `core_down_access` and the bench's
  own check that `sym_valid` is high through a reset in traffic were never
  seen to fail (run E3). The `both_resets` test draws two random numbers in
  one argument list, whose order the language leaves open, so the simulator
  and Verilator run different stimulus; both pass.
* In release 1.3's top the distributor's path from `word_count` through the
  new gate to `sym_ready` lost most of its margin (+159.7 ps to +21.9 ps at SS
  in the ECO stage's own timing, +28.9 ps in sign-off's; the top's worst
  sign-off slack, +26.3 ps, is on a path that the change does not touch).
  Spare gates are x1 cells, so the stage gives the most critical reader a
  gate of its own and buffers long branches.
* The capture test that catches the SRAM gate enable's mutant (DR-35)
  shows lost writes only; a mutant that let SRAM reads through in test mode
  alone would not be caught, and scan shift is not simulated at the ports.
* Hold at FF is the thinnest margin: +10.1 ps at the top's sign-off and
  +10.26 ps in flat timing.
* The top's VDD drop is 1.18% against its 1.6%, worst near the hub's
  north-east corner under the notch.
* The drop analysis hangs each lane pin's current on the middle of the pin
  (run D1), so the top's figure at the lanes is conservative.
* The zero outside frames holds only after a core reset with `clk` running,
  after power-up and after scan shift. The four-edge rule of a core reset is
  checked in zero-delay simulation only (DR-26, DR-27).
* The plain hand-off constraints give each port budget as a figure at SS for
  the routed tree, without the timer's reconvergence credit at the outputs,
  so they leave the outputs less margin than the project's constraints. The
  three SPEF files of a level are one extraction.
* The lane's equivalence check in CI compares registers freely, not one to
  one, and leaves the scan outputs out. The sign-off command's `equiv` and
  `rtl` checks cover the final netlists.
* One branch of release 1.2's top is not covered (the settings crossing's
  `rtl/cfr_settings_xfer.sv:123`), and in release 1.3's bench two lines and
  three branches of the lanes' write queue (`cfr_lane_buffer.sv:103`) are
  no longer reached from the top (DR-42); the lane's own run covers them.
* The lane's power is measured on one lane copy's activity and counted eight
  times in the slice.
