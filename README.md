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

The picture is the routed top of run T9 (release 1.0; release 1.1 adds 84
cells at the output registers) with the M8 and M9 mesh hidden, drawn
by `scripts/layout_picture.py`.

## Status

Release 1.1. All three levels are signed off: the lane `cfr_lane`, release
1.0's top `cfr_top`, and release 1.1's top `cfr_top-eco1`, an ECO of release
1.0's routed top. The release run R6, `make signoff SIGNOFF_ARGS=--release`
on a clean checkout of commit c4c0a8d with an empty `build/`, rebuilt every
level from the RTL to GDS, the ECO included, gave SIGNOFF PASS for all three
with nothing open, and the project's own checks passed on both tops: flat
timing through the hierarchy, the target check with the drop total at 1.25
times virus power, the scan shift of all 37 chains and the four-state reset
check. `make views views-check` then wrote and checked the hand-off views of
the lane and of both tops there. `signoff/pending` is empty. Later commits
change only the run records, the documents, this file and CI's package
list (it installs `patch`).

Release 1.1 changes one thing at the ports: `out_data` is zero in every
cycle in which `out_valid` is low, once the slice has had a core reset with
`clk` running (`doc/interface.rst`, Top ports). Release 1.0 leaves it
undefined there. The ECO adds 80 OR gates and 4 buffers on fill at the
output registers and reroutes 165 nets; no cell moved or was removed, and
timing, drop and power are those of release 1.0. Release 1.0's RTL,
testbench and layout scripts are unchanged, and `make` still rebuilds and
signs off its top. The RTL and testbench changes are the patches in
`eco/output_zero/`, which make applies to a copy (run E1 in `runs/`). The
hand-off views of release 1.1's top are in `build/handoff/cfr_top_eco1`.

Release 1.0 was signed off in runs R2 (`--record`) and R4 (`--release`).
Its RTL was frozen at commit 7811cde, with one change after the freeze
(DR-14, commit 03cd6b0).

## Targets and results

Figures come from the release run R6 unless a row names another run. The
lane and release 1.0's top are the same layouts as in R2 and R4, with the
same figures. Records of the runs are in `runs/`.

| target | required | lane | top, release 1.0 | top, release 1.1 | run |
|---|---|---|---|---|---|
| clock | 1.1 GHz (909.09 ps) | setup +19.6 ps at SS | setup +44.9 ps at SS | setup +44.9 ps at SS | R6 |
| hold | SS and FF, 8 ps uncertainty | +10.6 ps (FF) | +8.7 ps (FF), +25.5 ps (SS) | +8.7 ps (FF), +25.5 ps (SS) | R6 |
| flat timing through the hierarchy | no negative slack | | setup +16.07 ps at SS, hold +9.20 ps at FF | the same | own check in R6 |
| clock skew through the hierarchy | at most 100 ps | 22.6 ps | 27.8 ps at SS by flat timing, the measure the plan sets (Clocks) | 27.8 ps | R6 |
| throughput | 320 cycles a frame | 320 | 320 | 320 | bench `test=workload`, R6 |
| search loop | at most 12 cycles | 11 (top assertion) | | | bench, every run |
| `out_data` outside frames | zero (release 1.1) | | undefined; the new check fails all 12 runs | zero, checked in every bench run | E1, R6 |
| ECO | at most 150 cells added, none moved or removed | | | 84 added, 0 moved, 0 removed, 0 resized, 165 nets rerouted | R6 |
| cells | 26,000 a lane and 18,000 top (estimates), about 226,000 placed | 24,205 synthesized, 25,883 placed | 45,579 synthesized, 62,824 placed | 62,908 placed | `make cell-counts` on R6's layouts |
| cells in the slice | about 226,000 placed | | 269,888 placed (8 x 25,883 + 62,824), 283,292 with taps | 269,972 placed | `make cell-counts` on R6's layouts |
| lane utilization at the floorplan | 54% | 54.0% | | | target check in R6 |
| outline | 1.6:1 less a 40% x 35% notch | 79.974 x 105.570 um | 423.870 x 264.919 um, notch 169.5 x 92.7 um | the same | R6 |
| plain channels | at most 10 um | | 5.0 um, 2.4 um to the notch | the same | target check in R6 |
| edges | symbols west, output on the notch edges, APB and scan south | signal pins north, facing the spine | as required, `out_*` on M5 tracks | unchanged (frozen pins) | target and floorplan checks |
| layers | lanes to M6, top to M7, M8 and M9 power | M6 | M7, M8 and M9 supply only | the same | target check in R6 |
| SLVT share | at most 28% of cells | 16.1% | 9.9% | 9.9% | target check in R6 |
| static IR drop at virus power | lane 0.8%, top 1.6% | 0.69% | 1.26% (VDD), 0.96% (VSS) | 1.26% (VDD), 0.96% (VSS) | R6 |
| static IR drop at 1.25 times virus power, both levels | at most 3% per rail | | 1.25 x (0.689 + 1.262) = 2.44% | 2.44% | target check in R6 |
| virus power | | 28.9 mW (SRAMs at 4 mW each) | 275.5 mW with the lanes | 275.5 mW | R6 |
| DRC, LVS, router | no class of error beyond a stock block's | pass, 0 markers | pass, 0 markers | pass, 0 markers | R6 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.7% | 100%, 99.7% | R6 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | 86.7%, 95.0% | 86.7%, 95.0% | R6 |
| scan, reset | every chain shifts, no control output unknown after reset | 4 chains | 37 chains (lanes' included); `out_data` may stay unknown | 37 chains; `out_data` known after reset | own checks in R6 |

The placed counts leave out fill, decap and tap cells. The customer's
226,000 is the sum of the estimates (8 x 26,000 + 18,000), and we read it as
the same kinds: logic from synthesis (scan flops included), scan port
buffers, the clock tree, and repair and hold buffers. The slice is 19% over
it. The lanes are on their estimate; the top is 3.5 times its own, because
its synthesized logic is 45,579 cells and repair after global routing added
13,953 slew buffers (`load_slew*`). The top by kind, from its final
database (`make cell-counts`):

| kind | release 1.0 | release 1.1 |
|---|---|---|
| logic from synthesis, as synthesized | 16,156 | 16,156 |
| logic from synthesis, resized | 16,256 | 16,256 |
| logic from synthesis, swapped to scan flops | 11,299 | 11,299 |
| scan port buffers | 6 | 6 |
| clock tree | 302 | 302 |
| repair: port buffers, rebuffering, slew and load, long wires, rebuilt logic | 60, 2,217, 13,953, 167, 1,257 | the same |
| hold buffers | 1,062 | 1,062 |
| tie cells | 89 | 89 |
| ECO gates and buffers | | 84 |
| placed cells | 62,824 | 62,908 |
| tap cells and end caps (not counted) | 1,442 and 2,730 | the same |
| fill and decap (not counted) | 34,856 and 57,277 | 34,852 and 57,193 |

The top's drop before the grid change was 3.15% (VDD) and 3.89% (VSS), 5.73%
in total at 1.25 times (run T4). Runs D1 and T5 to T9 in `runs/` give the
cause, the change and the maps before and after at one colour scale.

SRAM timing and power rest on a typical-only model, derated 10%, so every
figure that touches the SRAMs is an estimate.

## Building

The test command is `bash .ci/run`, which runs `make -k ci`:

* `signoff run --only lock,design,bench,coverage,mutants` for the lane,
  release 1.0's top and release 1.1's top, side by side, after `make
  eco-sources` has applied the patches of `eco/output_zero/` to a copy of the
  sources;
* the lane's flow through global placement, with checks that fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply, and the equivalence check of that netlist against
  the RTL;
* the lane's placement, its floorplan and scan targets, and the scan shift
  and reset checks of its netlist, each with a self-test on a broken copy;
* `signoff run --early` on the lane's and the top's placed DEF, and the
  top's floorplan targets on its placement.

Other targets:

* `make sim` runs the testbench.
* `make signoff` rebuilds every level from a clean checkout to GDS, runs the
  ECO of release 1.1 on release 1.0's routed top (`eco-sources`,
  `eco-synth`, `eco-layout`, `eco-final`), runs the whole sign-off command on
  `cfr_lane`, `cfr_top` and `cfr_top-eco1` (`SIGNOFF_ARGS=--record` or
  `--release` are passed on), and then the project's own checks on both tops
  (flat timing, targets, scan shift and reset on the final netlists). It
  prints the three verdicts and fails if any level failed.
* `make views` writes the hand-off views of the lane and of both tops (routed
  DEF, GDS, LEF, Liberty in func mode at SS, TT and FF and in shift mode at
  SS and FF, netlist, SPEF per corner, and plain SDC per mode that needs no
  Tcl library of the sign-off command) into `build/handoff/`, and `make
  views-check` checks them against their sources and the plain SDC against
  the project's constraints.
* `make cell-counts` and `make cell-counts-eco1` break the final layouts'
  cells down by kind.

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
| `rtl/` | SystemVerilog of release 1.0, one module a file; `cfr_coef_pkg.sv` is written by `scripts/gen_rrc_coef.py` |
| `eco/` | release 1.1's patches to the RTL and the testbench |
| `model/`, `tb/`, `tests/` | reference model, testbench, SRAM and cell models for simulation, fault patch |
| `constraints/` | func, shift and flow constraints of each level |
| `flow/` | floorplan, grid, placement, clock tree, routing, ECO and report hooks of each level, the hand-off scripts and the make files |
| `signoff/` | sign-off configurations of the three levels, the locked limits, the bump sources and the pending list |
| `scripts/` | the project's own checks: floorplan, scan shift, reset, flat timing, targets, views, constraints, cell counts, bumps, drop breakdown, pictures |
| `doc/` | specification, interface, integration notes with their generated tables, design review |
| `runs/` | run table, run records, sign-off figures, IR maps before and after the grid change |
| `tools/` | everything that names a project tool |

## Known weaknesses

* Five top mutants survive without a test at the ports, in both releases
  (26 of 30 caught, 19 of 20 in control, in R6). The design review gives the
  argument for each (DR-15 to DR-18). Two of them, which let a lane's write
  wait 10 cycles against the specified 8, are caught by the lanes' write-wait
  assertion in the bench, which the mutant check does not compile. In
  release 1.1 the mutant of DR-18 cannot be seen at any port.
* No mutant of release 1.1's draw fell in the new branch of the output
  register. Two altered copies of the patched RTL (zero one edge late, reset
  one edge late) were run by hand and each failed the new check (run E1);
  they are not part of a make target.
* The slice has 269,888 placed cells against about 226,000, 19% over. The
  top's repair after global routing added 13,953 slew buffers.
* Hold at FF is the thinnest margin: +8.7 ps at the top's sign-off and
  +9.2 ps in flat timing.
* The top's VDD drop is 1.26% against its 1.6%, worst at the hub's
  north-east corner under the notch, the farthest point from a VDD bump.
  The bumps are read as a 50 um pitch with 25 um landings on M9; a larger
  landing would lower the figure.
* The drop analysis hangs each lane pin's current on the middle of the pin
  (run D1), so the top's figure at the lanes is conservative, and the M7
  pairs are placed for that model.
* Release 1.1's zero outside frames holds only after a core reset with `clk`
  running, after power-up and after scan shift. The four-edge rule of a core
  reset is checked in zero-delay simulation only, with `rst_n` driven away
  from the clock edge (DR-26, DR-27).
* The plain hand-off constraints give each port budget as a figure at SS for
  the routed tree, without the timer's reconvergence credit at the outputs,
  so they leave the outputs up to 40 ps less margin than the project's
  constraints. The three SPEF files of a level are one extraction.
* The lane's equivalence check in CI compares registers freely, not one to
  one, and leaves the scan outputs out. No equivalence check of the top's
  placed netlist runs in CI; the sign-off command's `equiv` and `rtl` checks
  cover the final netlists.
* One branch of the top is not covered (the settings crossing's
  `rtl/cfr_settings_xfer.sv:123`).
* CI runs the mutants of three levels side by side and is at its 20-minute
  aim: `.ci/run` with an empty HOME passed on the tagged commit b988d07 in
  20 min 42 s (18773d2: 20 min 47 s, with run R6 sharing the machine).
