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

The picture is the routed top of run T4 with the M7 to M9 power mesh hidden,
drawn by `scripts/layout_picture.py`.

## Status

The lane is signed off: the whole sign-off command gives SIGNOFF PASS on it
(runs L4 and L5, the second on the frozen RTL). The top is **not signed off**. Its open items stand in
`signoff/pending` with their figures, and the main one is static IR drop at
virus power (3.9% against the top's share of 1.6%). The RTL is frozen at
commit 7811cde; later RTL changes need a reason from a report, a review or a
failing test.

## Targets and results

Figures name the run that gave them. Records of the runs are in `runs/`.

| target | required | lane | top | run |
|---|---|---|---|---|
| clock | 1.1 GHz (909.09 ps) | setup +19.6 ps at SS | setup +27.8 ps at SS | L4, T4 sign-off |
| hold | SS and FF, 8 ps uncertainty | +10.6 ps | +9.1 ps | L4, T4 sign-off |
| flat timing through the hierarchy | no negative slack | setup +16.1 ps at SS, hold +5.8 ps at FF | | flat timing on T4 |
| clock skew through the hierarchy | at most 100 ps | 22.6 ps | 23.2 ps by flat timing (22.3 ps across a lane boundary), 88 ps by the tree's own report | L4, flat timing on T4, T4 |
| throughput | 320 cycles a frame | 320 | 320 | bench `test=workload` |
| search loop | at most 12 cycles | 11 (top assertion) | | bench, every run |
| cells | 26,000 a lane, 18,000 top (estimates) | 24,205 | 44,471 | S2, T4 |
| lane utilization at the floorplan | 54% | 54.0% | | L4 |
| outline | 1.6:1 less a 40% x 35% notch | 79.974 x 105.570 um | 423.870 x 264.919 um, notch 169.5 x 92.7 um | L4, T4 |
| plain channels | at most 10 um | | 5.0 um, 2.4 um to the notch | target check on T4 |
| layers | lanes to M6, top to M7, M8 and M9 power | M6 | M7, M8 and M9 supply only | target check on T4 |
| SLVT share | at most 28% of cells | 16.1% | 10.0% | target check on T4 |
| static IR drop at virus power | lane 0.8%, top 1.6% (3% at 1.25 times, both levels) | 0.69% | 3.89% (VSS), 3.15% (VDD) | L4, T4 sign-off |
| virus power | | 28.9 mW (SRAMs at 4 mW each) | 275.7 mW with the lanes | L4, T4 sign-off |
| DRC, LVS | no class of error beyond a stock block's | pass | pass | L4, T4 sign-off |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 99.7% | L5, coverage run with the bench of commit 0e5a01d |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90.0% | 86.7%, 95.0% | L5, M1 |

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
* `signoff run --early` on the lane's placed DEF and the top's placed DEF.

Other targets: `make sim` runs the testbench in the four-state simulator,
`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off command, `make views` writes the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF per corner and SDC per mode) into
`build/handoff/`, and `make flat-timing target-check` run the project's own
checks through the hierarchy.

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
| `scripts/` | the project's own checks: floorplan, scan shift, reset, flat timing, targets, bumps, pictures |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures |
| `tools/` | everything that names a project tool |

## Known weaknesses

* The top misses its IR share, and with it the 3% total at 1.25 times virus
  power (target check on T4: 5.7%). The drop gathers at the lanes' supply pins
  in the upper row beside the notch.
* Top mutants: 26 of 30 caught, at the bar. Four survivors have no test that
  catches them: the lanes' write ageing (inverted age compare, and the urgent
  write never taking precedence), the status crossing's acknowledge stuck at 0,
  and a clock gate's test pin stuck high.
* After a core reset alone a core register read can return the snapshot from
  before the reset for about one `apb_pclk` cycle.
* The lane's equivalence check in CI compares registers freely, not one to
  one, and leaves the scan outputs out.
* No equivalence check of the top's placed netlist runs in CI; the sign-off
  command's `equiv` and `rtl` checks cover the final netlist.
* Hold at FF is +5.8 ps in flat timing, thinner than either level alone.
* The two measures of skew through the hierarchy disagree (23.2 ps by the
  project's flat timing, 88 ps by the clock tree's report); both are under
  100 ps, and the difference was not tracked down.
* The router leaves 244 markers at the `out_*` pins, which lie off the M5
  track grid; the sign-off command's routing check passes.
