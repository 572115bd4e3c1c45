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

The picture is the routed top of run T9 with the M8 and M9 mesh hidden, drawn
by `scripts/layout_picture.py`.

## Status

Release 1.0. Both levels are signed off. The release run R2, `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 411459f with an empty
`build/`, gave SIGNOFF PASS for the lane and for the top, and the project's
own checks passed on it: flat timing through the hierarchy, the target check
with the drop total at 1.25 times virus power, the scan shift of all chains
and the four-state reset check of both final netlists. `signoff/pending` is
empty. Run R4, `make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit
ed608bd, passed the release bars at both levels (SIGNOFF PASS, nothing open)
with the same figures, and `make views views-check` built and checked the
hand-off views there. Later commits change only the run records and this
file.

The RTL was frozen at commit 7811cde. One change followed, with its reason in
the design review (DR-14): a status read after a core reset alone now waits
for a snapshot taken after the reset (commit 03cd6b0).

## Targets and results

Figures come from the release run R2 (`make signoff` on a clean checkout of
commit 411459f) unless a row names another run. Records of the runs are in
`runs/`.

| target | required | lane | top | run |
|---|---|---|---|---|
| clock | 1.1 GHz (909.09 ps) | setup +19.6 ps at SS | setup +44.9 ps at SS | R2 |
| hold | SS and FF, 8 ps uncertainty | +10.6 ps (FF) | +8.7 ps (FF), +25.5 ps (SS) | R2 |
| flat timing through the hierarchy | no negative slack | setup +16.1 ps at SS, hold +9.2 ps at FF | | flat timing in R2 |
| clock skew through the hierarchy | at most 100 ps | 22.6 ps | 27.8 ps at SS by flat timing, the measure the plan sets (Clocks) | R2 |
| throughput | 320 cycles a frame | 320 | 320 | bench `test=workload`, R2 |
| search loop | at most 12 cycles | 11 (top assertion) | | bench, every run |
| cells | 26,000 a lane, 18,000 top (estimates), 226,000 placed | 24,205 synthesized, 25,883 placed | 45,579 synthesized, 62,824 placed; 239,129 cells in the slice | R2 |
| lane utilization at the floorplan | 54% | 54.0% | | target check in R2 |
| outline | 1.6:1 less a 40% x 35% notch | 79.974 x 105.570 um | 423.870 x 264.919 um, notch 169.5 x 92.7 um | R2 |
| plain channels | at most 10 um | | 5.0 um, 2.4 um to the notch | target check in R2 |
| edges | symbols west, output on the notch edges, APB and scan south | signal pins north, facing the spine | as required, `out_*` on M5 tracks | target and floorplan checks |
| layers | lanes to M6, top to M7, M8 and M9 power | M6 | M7, M8 and M9 supply only | target check in R2 |
| SLVT share | at most 28% of cells | 16.1% | 9.9% | target check in R2 |
| static IR drop at virus power | lane 0.8%, top 1.6% | 0.69% | 1.26% (VDD), 0.96% (VSS) | R2 |
| static IR drop at 1.25 times virus power, both levels | at most 3% per rail | | 1.25 x (0.689 + 1.262) = 2.44% | target check in R2 |
| virus power | | 28.9 mW (SRAMs at 4 mW each) | 275.5 mW with the lanes | R2 |
| DRC, LVS, router | no class of error beyond a stock block's | pass, 0 markers | pass, 0 markers | R2 |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.7% | R2 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | 86.7%, 95.0% | R2 |
| scan, reset | every chain shifts, no control output unknown after reset | 4 chains | 37 chains (lanes' included) | own checks in R2 |

The top's drop before the grid change was 3.15% (VDD) and 3.89% (VSS), 5.73%
in total at 1.25 times (run T4). Runs D1 and T5 to T9 in `runs/` give the
cause, the change and the maps before and after at one colour scale.

SRAM timing and power rest on a typical-only model, derated 10%, so every
figure that touches the SRAMs is an estimate.

## Building

The test command is `bash .ci/run`, which runs `make -k ci`:

* `signoff run --only lock,design,bench,coverage,mutants` at both levels;
* the lane's flow through global placement, with checks that fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply, and the equivalence check of that netlist against
  the RTL;
* the lane's placement, its floorplan and scan targets, and the scan shift
  and reset checks of its netlist, each with a self-test on a broken copy;
* `signoff run --early` on the lane's and the top's placed DEF, and the
  top's floorplan targets on its placement.

Other targets: `make sim` runs the testbench; `make signoff` rebuilds both
levels from a clean checkout to GDS, runs the whole sign-off command on each
(`SIGNOFF_ARGS=--record` or `--release` are passed on), and then the project's
own checks (flat timing, targets, scan shift and reset on the final
netlists); `make views` writes the hand-off views of both levels (routed DEF,
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per
mode) into `build/handoff/`, and `make views-check` checks them against their
sources. `doc/integration.rst` is written for the chip's integration.

The project needs the installed `signoff` command, which is its sign-off, the
OpenROAD flow scripts with the ASAP7 platform, KLayout, Verilator and the four
project tools listed in [tools/README.rst](tools/README.rst) with the step
each one runs. `build/` is meant to be a link to a cache folder; it is not
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `cfr_coef_pkg.sv` is written by `scripts/gen_rrc_coef.py` |
| `model/`, `tb/`, `tests/` | reference model, testbench, SRAM and cell models for simulation, fault patch |
| `constraints/` | func, shift and flow constraints of each level |
| `flow/` | floorplan, grid, placement, clock tree, routing and report hooks of each level, and the make files |
| `signoff/` | sign-off configurations, the locked limits, the bump sources and the pending list |
| `scripts/` | the project's own checks: floorplan, scan shift, reset, flat timing, targets, views, bumps, drop breakdown, pictures |
| `doc/` | specification, interface, integration notes with their generated tables, design review |
| `runs/` | run table, run records, sign-off figures, IR maps before and after the grid change |
| `tools/` | everything that names a project tool |

## Known weaknesses

* Five top mutants survive without a test at the ports (26 of 30 caught,
  19 of 20 in control, in R2). The design review gives the argument for
  each (DR-15 to DR-18). Two of them, which let a lane's write wait 10
  cycles against the specified 8, are caught by the lanes' write-wait
  assertion in the bench, which the mutant check does not compile.
* Hold at FF is the thinnest margin: +8.7 ps at the top's sign-off and
  +9.2 ps in flat timing.
* The top's VDD drop is 1.26% against its 1.6%, worst at the hub's
  north-east corner under the notch, the farthest point from a VDD bump.
  The bumps are read as a 50 um pitch with 25 um landings on M9; a larger
  landing would lower the figure.
* The drop analysis hangs each lane pin's current on the middle of the pin
  (run D1), so the top's figure at the lanes is conservative, and the M7
  pairs are placed for that model.
* The lane's equivalence check in CI compares registers freely, not one to
  one, and leaves the scan outputs out. No equivalence check of the top's
  placed netlist runs in CI; the sign-off command's `equiv` and `rtl` checks
  cover the final netlist.
* The Liberty views are for func mode only, the three SPEF files of a level
  are one extraction, and the SDC copies source the sign-off command's
  helper.
* One branch of the top is not covered (the settings crossing's
  `rtl/cfr_settings_xfer.sv:123`).
