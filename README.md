# Campion-CFR

Campion-CFR is one slice of the transmit peak reducer of a coherent DSP, in
ASAP7. Release 2.0 runs at 1.2 GHz; releases 1.0 to 1.4 run at 1.1 GHz.
Eight hardened subcarrier lanes shape PCS-64QAM symbols with a
root-raised-cosine interpolator and move each to its own slot. The top picks,
for every frame, the one of four quarter-turn phase vectors that gives the
composite the lowest peak, sums the rotated lanes, clips the composite and
subtracts the guard-band part of the clipping error. A frame of 1,280 samples
leaves every 320 cycles as four complex 10-bit samples a cycle. The design has
two levels, the lane `cfr_lane` (placed eight times, two 256x32 SRAMs each) and
the top `cfr_top`.

Release 3.0 is a second product built from the same sources beside release
2.0: the same slice at 1.2 GHz with its frame store in fakeram7_256x34 and a
parity bit on each half of every stored word, reported in a `PARITY`
register (levels `cfr_lane_parity` and `cfr_top_parity`). It departs on
purpose from the two 256x32 SRAMs a lane that the requirements name, and
release 2.0 remains the product that meets them (design review DR-64).

![Routed slice: eight lanes in two rows, spine and hub, the northeast notch empty](runs/cfr_top_layout.png)

The picture is the routed top of release 2.0 (run R15) with the M8 and M9
mesh, their vias and the outline layers hidden (GDS layers 80, 85, 90, 100
and 235), drawn by `scripts/layout_picture.py`. Release 3.0's routed top of
run R15, drawn the same way, is `runs/cfr_top_parity_layout.png`.

## Status

Main builds two products. Release 2.0, the 1.2 GHz grade of the slice (`clk`
at 833.33 ps), keeps release 1.4's function, ports, outline, pins, bumps and
frame rate in cycles. Release 3.0 adds parity to the frame store (see
below). `make signoff`, `make views` and `make views-check` build both, and
`PARITY=1` on make's command line picks release 3.0 alone
(`flow/products.mk`).

**Both products are signed off by run R15**: `make -j 2 signoff
SIGNOFF_ARGS=--release` on a clean clone of 50a1fd2 with an empty `build/`
(2 h 31 min), SIGNOFF PASS at all four levels with every own check passing
(`runs/R15_release.rst`):

```
SIGNOFF PASS cfr_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
SIGNOFF PASS cfr_lane_parity: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS cfr_top_parity: 31 passed; not applicable: frozen, antenna, rebuilt
own checks: exit 0 (both products)
PASS  cfr_top func SS setup 17.60 ps, skew 16.5 ps; func FF hold 9.06 ps, skew 10.9 ps (flat)
PASS  cfr_top_parity func SS setup 22.11 ps, skew 29.9 ps; func FF hold 10.08 ps, skew 17.4 ps (flat, 16 fakeram7_256x34 derated)
PASS  ir/total: 1.25 x (0.438 + 1.315) = 2.191%; release 3.0 1.25 x (0.355 + 1.309) = 2.079% (at most 3.0%, goal 2.44%)
PASS  slvt/lane 24.5%, slvt/top 15.6%; release 3.0 18.5%, 13.2% (at most 28%)
PASS  cfr_lane 26,503 and cfr_top 51,959 placed cells; cfr_lane_parity 27,279 and cfr_top_parity 52,496 (within their goals)
PASS  status wait after a core reset: worst 2 extra apb_pclk cycles at the 1 ns bound (limit 3); self-test refused the 4 ns bound (6)
core_reset crossing at slow: slack 851.1 ps; status_acknowledge crossing at slow: slack 843.4 ps (release 3.0: 877.2, 842.9)
reset tests from random starts: 21 of 21 pass in each product
views-check (on R14's build, the same layouts): lanes pass; both tops fail on pessimistic hold figures of their shift views (signoff/pending)
```

R15 is the first release run with the top's constraints bounding the core
reset and the status acknowledge by 1 ns on their way to `apb_pclk`, so
that a status read after a core reset waits at most the interface's 3
`apb_pclk` cycles at every legal layout (run X1). The lanes' flows did not
change and their figures are those of R12 and R13, and the tops' layouts are new: with only those two bounds
changed, the top's repair took another course (setup +29.5 ps at SS and
hold +8.9 ps at FF at release 2.0's top, against R12's +19.7 and +10.0 ps),
which we have not traced. The first run of the change, R14 on 61efbb4,
failed only the record check of `cfr_top` (`max_delays_ns` 10.5 against the
recorded 9.5, the 1 ns bound being a new value); the rows of both tops were
renewed by `--record --only exceptions` on its build. R15's final DEFs of
all four levels equal R14's byte for byte, so the views, integration tables
and release 2.0's workload power made on R14's build hold for R15.

Release 2.0 was first signed off by run R12 on 85c2280, whose layouts are
R10's (`runs/R12_release_2_0.rst`). Run M1 measured release 1.4's RTL at
the new period before any change, found timing met at both levels and the
lane's synthesis over the SLVT share; the RTL is release 1.4's, and the
lane's synthesis aims at 1.09 times the period, so that it holds its frozen
outline at 54% utilization (runs W1 to W3). Release 3.0's first release run
R13 failed only its record check for want of record rows
(`runs/R13_release_3_0.rst`).

### Releases

| release | clock | commit of the release run | release run | what it is |
|---|---|---|---|---|
| 1.0 | 1.1 GHz | ed608bd | R4 | first release, RTL frozen at 7811cde |
| 1.1 | 1.1 GHz | c4c0a8d | R6 | 1.0 with an ECO of the top that zeroes `out_data` outside frames |
| 1.2 | 1.1 GHz | cca5447 | R7 | new implementation for power and cells, spare cells |
| 1.3 | 1.1 GHz | 2da2f26 | R8 | 1.2 with a metal-only ECO of the top on its spare cells: ID, reserved addresses, stray frame starts |
| 1.4 | 1.1 GHz | 9b06c76 | R9 | 1.3 with a second metal-only ECO of the top: no port completes a transfer while the logic behind it is in reset |
| 2.0 | 1.2 GHz | 50a1fd2 (first 85c2280, R12) | R15 | release 1.4's function at 833.33 ps on a new layout of both levels; same ports, outline, pins and bumps; from R15 the core reset and the status acknowledge are bounded by 1 ns, with a new top layout |
| 3.0 | 1.2 GHz | 50a1fd2 | R15 (R13 failed only its record check) | derivative with parity SRAMs (fakeram7_256x34), `PARITY` register and ID 0x43465250; lane and top outlines derived again |

A release is rebuilt from its commit: clone the repository, `git checkout`
the commit, link `build/` to an empty folder, and run `make signoff
SIGNOFF_ARGS=--release` and then `make views views-check`. The commit's own
README and `runs/` describe that release; releases 1.0 to 1.4 build their
ECO stages and configurations from their own commits. Releases are named by
commit only.

## Targets and results

Figures of releases 2.0 and 3.0 are from the release run R15 and its own
checks unless a row names another run; those of release 1.4 from its
release run R9. Records of the runs are in `runs/` (`runs/R15_release.rst`).

| target | required | lane 2.0 | top 2.0 | release 1.4 (R9): lane, top | release 3.0 (R15): lane, top |
|---|---|---|---|---|---|
| clock | 1.2 GHz (833.33 ps) in release 2.0, 1.1 GHz (909.09 ps) in 1.x | setup +22.0 ps at SS | setup +29.5 ps at SS | +26.0, +26.3 ps at 909.09 ps | +28.99, +30.20 ps at SS |
| hold | SS and FF, 8 ps uncertainty | +14.4 ps (FF), +40.8 ps (SS) | +8.9 ps (FF), +26.5 ps (SS) | +13.0, +10.1 ps (FF) | +12.81, +9.97 ps (FF) |
| flat timing through the hierarchy | no negative slack | | setup +17.60 ps at SS, hold +9.06 ps at FF | +16.21, +10.26 ps | +22.11, +10.08 ps (16 fakeram7_256x34 derated) |
| clock skew through the hierarchy | at most 100 ps | | 16.5 ps at SS, 10.9 ps at FF by flat timing | 15.7, 16.3 ps | 29.9, 17.4 ps |
| port budgets | symbol input 455 ps, output 320 ps, APB 1.8 ns | met (sign-off `slack`, `clocks`) | met | met | met |
| throughput | 320 cycles a frame | 320 | 320 (`bench_frame_cycles`) | 320 | 320 |
| search loop | at most 12 cycles | 11 (top assertion, every bench run at 833.33 ps) | | 11 | 11 |
| `out_data` outside frames | zero | | zero, checked in every bench run | zero | zero |
| no transfer while the logic behind the port is in reset | bounds at the new period | | `rst_n` to `sym_ready` 429.9 ps at SS, bound 1.67 ns with the source's 455 ps; to the word register 547.2 ps, bound 833 ps less setup; `apb_presetn` to `apb_pready` 196.2 ps, bound 3 ns with the master's 1.8 ns | 581.0, 617.8, 588.3 ps (bounds 1.82 ns, 909 ps, 3 ns) | 457.1, 526.5, 194.8 ps |
| virus power (goal) | lane at most 28.0 mW, slice at most 264.5 mW | 25.41 mW (SRAMs at 4 mW each added) | 248.5 mW with the lanes, 45.2 mW without | 23.9, 232.6 mW | 25.56, 250.1 mW |
| sustained workload power | none | 24.46 mW | 233.2 mW with the lanes, 37.5 mW without (`make workload-power` on R14's build, whose layouts R15 repeats) | release 1.3: 23.1, 219.0 mW (P2) | 24.63, 235.1 mW (top's logic 38.0 mW; `make PARITY=1 workload-power` on R15's build) |
| placed cells (goal) | lane at most 27,180, top at most 53,370 | 26,503 | 51,959 | 25,886, 50,826 | 27,279, 52,496 (goals 27,828, 54,513) |
| spare cells | about 1% of logic cells | 240 and 24 ties | 460 and 46 ties | the same | the same |
| cells in the slice | about 226,000 placed | | 263,983 placed (8 x 26,503 + 51,959) | 257,914 | 270,728 placed |
| lane utilization at the floorplan | 54% | 54.4% on the frozen outline | | 54.3% | 54.2% |
| outline | 1.6:1 less a 40% x 35% notch | 79.974 x 105.570 um | 423.870 x 264.919 um, notch 169.5 x 92.7 um | the same | 80.892 x 106.920, 428.460 x 267.788 um |
| top pins, pin order, bumps | release 1.2's | | release 1.2's: R10's pin section, and so R12's, equals that of release 1.2's floorplan rebuilt from cca5447, pin for pin, and the bump list is the same file | the same | release 2.0's rules on the wider die |
| plain channels | at most 10 um | | 5.0 um, 2.4 um to the notch | 5.0, 2.3 um | 5.0, 2.4 um |
| edges | symbols west, output on the notch edges, APB and scan south | signal pins north, facing the spine | as required | the same | the same |
| layers | lanes to M6, top to M7, M8 and M9 power | M6 | M7, M8 and M9 supply only | the same | the same |
| SLVT share | at most 28% of cells | 24.5% | 15.6% | 16.3%, 11.4% | 18.5%, 13.2% |
| static IR drop at virus power | lane 0.8%, top 1.6% | 0.438% | 1.315% | 0.435%, 1.179% | 0.355%, 1.309% |
| static IR drop at 1.25 times virus power (goal) | at most 3%, and at most release 1.1's 2.44% | | 1.25 x (0.438 + 1.315) = 2.191% | 2.018% | 1.25 x (0.355 + 1.309) = 2.079% |
| DRC, LVS, router | no class of error beyond a stock block's | pass, 0 markers | pass, 0 markers | pass | pass, 0 markers |
| coverage | 90% of lines and branches | 99.54%, 98.81% | 99.81%, 99.24% | 100%, 100%; 99.8%, 99.2% | 99.55%, 98.84%; 99.82%, 99.26% |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 90.0% (28 of 30, 18 of 20) | 93.3%, 90.0% (28 of 30, 18 of 20) | 96.7%, 90.0%; 90.0%, 90.0% | 93.3%, 90.0%; 93.3%, 95.0% |
| bench runs at the design's period | every run passes | 12 of 12 at 833.33 ps | 12 of 12 | 12 of 12 at 909.09 ps | 12 of 12 at 833.33 ps, parity runs included |
| netlist runs (gatesim) | every run from every start | pass, synthesized and final netlists | pass | pass | pass |
| scan, reset | every chain shifts, no control output unknown after reset | 4 chains | 37 chains (lanes' included); the seven reset tests pass from three random starts each | the same | 37 chains; reset tests 21 of 21 |

Power is at TT with the activity of the virus test. Against 9.1% more
clock, the lane's power without its SRAMs' added 8 mW rose by 10.0% and the
top's without the lanes by 9.0%; the lane's repair buffers rose most (0.91
to 1.36 mW), which fits its layout's repair closing what synthesis leaves at its
aim of 1.09 times the period (run R10 against R7, by kind in R10's record;
R12's layouts are R10's).

The placed counts leave out fill, decap, tap and spare cells. The
customer's 226,000 is the sum of the estimates (8 x 26,000 + 18,000). By
kind, from the final databases of R15 for release 2.0 (the lane's counts are R12's) and of R9 for release
1.4 (`make cell-counts`):

| kind | lane 1.4 | lane 2.0 | top 1.4 | top 2.0 |
|---|---|---|---|---|
| logic from synthesis (as synthesized, resized, swapped to scan flops) | 24,132 | 24,141 (12,815, 7,924, 3,402) | 44,501 | 45,172 (16,256, 17,617, 11,299) |
| scan port buffers | 4 | 4 | 9 | 10 |
| clock tree (tree buffers, SRAM clock buffers) | 130 and 2 | 126 and 2 | 324 | 359 |
| repair: port buffers, rebuffering, slew and load, long wires, rebuilt logic | 224, 1,039, 0, 0, 0 | 224, 1,509, 0, 0, 118 | 203, 3,693, 446, 0, 26 | 163, 3,897, 567, 0, 82 |
| hold buffers | 355 | 379 | 1,535 | 1,620 |
| tie cells | 0 | 0 | 89 | 89 |
| placed cells | 25,886 | 26,503 | 50,826 | 51,959 |
| spare gates in use (not counted) | | 0 | 47 | 0 |
| other spare cells and their ties (not counted) | 264 | 264 | 459 | 506 |
| tap cells and end caps (not counted) | 404 and 750 | 404 and 750 | 1,442 and 2,730 | 1,442 and 2,730 |

The SRAM's Liberty view charges its clock pin on every edge whatever the
enable, and no SRAM model here has more than a typical corner, so every
figure that touches the SRAMs is an estimate.

## Building

The test command is `bash .ci/run`, which runs `make -k ci`. CI runs the
two products side by side, each in a make of its own whose log follows the
other's. In each, after `signoff lock`, the sign-off command's function
checks run in the background beside the lane's flow and the early runs, and
their report follows:

* `signoff run --only lock,design,bench,coverage,mutants` for the lane
  and the top side by side, at four and six cores (the top's mutant check
  is the longest);
* the lane's flow through global placement, with checks that fail on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply, and the equivalence check of that netlist against
  the RTL;
* the lane's placement, its floorplan and scan targets, and the scan shift
  and reset checks of its netlist, each with a self-test on a broken copy;
* `signoff run --early` on the lane's and the top's placed DEF, and the
  top's floorplan targets on its placement;
* the constraints read on both levels' netlists, where every selection by
  name must find something, with a self-test on three bad inputs (DR-61);
* in release 2.0's part, `make release2-equiv`, which proves release 2.0's
  synthesized lane and top equal to R12's register by register
  (`tests/release_2_0`), and `make product-diff`, which holds the product
  modules to the lines in which they differ from release 2.0's
  (`tests/products`), each with a self-test.

Other targets:

* `make sim` runs every run of the testbench on `rtl/` in the simulator, at
  `+period_ns=0.83333` like every bench run of the project.
* `make signoff` rebuilds both levels from a clean checkout to GDS, runs
  the whole sign-off command on `cfr_lane` and `cfr_top`
  (`SIGNOFF_ARGS=--record` or `--release`, or both, are passed on), and then
  the project's own checks (flat timing, targets and drop goal, cell counts
  and their goals, scan shift and reset on the final netlists, the reset runs
  from random starts, the times from the reset pins with its self-test, and
  the status wait with its self-test).
  It prints every verdict and fails if a level or the own checks failed or
  left no exit. The top's sign-off plants the project's fault patches
  (`tests/faults/`) in copies of the project, and each must fail its test
  with the message of the check that it is aimed at (run F2).
* `make workload-power`, after `make signoff`, runs the power check alone
  with the bench's sustained workload on both levels and gives the slice's
  figure.
* `make bench-core-down-access` and `make bench-reset-in-traffic` run the
  bench run that holds the reset checks and print its errors
  (`BENCH_PERIOD_NS` sets the period, 0.83333 by default).
* `make reset-random` runs the reset tests from three random two-state
  starts of the top's registers each, all of them, and then fails if any
  failed.
* `make reset-times` times the paths from `rst_n` and `apb_presetn` to the
  ready ports and the word register on the routed top with sign-off's
  extraction, against the bounds of the func constraints, and gives the
  slack of the core reset and the status acknowledge against their 1 ns
  bound.
* `make status-wait` simulates the status crossing and the APB registers
  with the core reset, the status acknowledge, or both, late by the largest
  bound that the top's constraints give them plus the clock skew limit at
  both clocks, and fails where a status read after a core reset waits more
  than the interface's 3 `apb_pclk` cycles. `make status-wait-selftest`
  must see it fail with the two bounds at 4 ns. Both run in CI.
* `make views` writes the hand-off views of the lane and the top (routed
  DEF, GDS, LEF, Liberty in func mode at SS, TT and FF and in shift mode at
  SS and FF, netlist, SPEF per corner, and plain SDC per mode that needs no
  Tcl library of the sign-off command) into `build/handoff/`, and
  `make views-check` checks them against their sources and the plain SDC
  against the project's constraints at both corners.
* `make cell-counts` breaks the final layouts' cells down by kind, spare
  cells apart, and checks the cell goals.

CI with an empty HOME passed on a clean clone of b1f4189 in 18 min 39 s by
the machine's clock with nothing else running (run C12), with the function
checks of all four levels and both products side by side; beside release
run R14 at the lowest priority it took 37 min 34 s (run C11).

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
| `model/`, `tb/`, `tests/` | reference model, testbench, SRAM and cell models for simulation, fault patches, R12's netlists of release 2.0, the product modules' own lines |
| `constraints/` | func, shift and flow constraints of each level |
| `flow/` | floorplan, grid, spare cells, placement, clock tree, routing and report hooks of each level, the hand-off scripts and the make files |
| `signoff/` | sign-off configurations of the lane and the top, the locked limits, the bump sources and the pending list |
| `scripts/` | the project's own checks: floorplan, scan shift, reset, flat timing, targets, views, constraints, cell counts, bumps, drop breakdown, power and repair breakdown, path classes, pictures |
| `doc/` | specification, interface, integration notes with their generated tables, design review |
| `runs/` | run table, run records, sign-off figures, IR maps |
| `tools/` | everything that names a project tool |

## Known weaknesses

* The status-wait check simulates each synchronizer as resolving at once;
  a late resolution is covered only as an arrival one step of its 40-phase
  sweep later (100 ps), and `apb_pclk` runs at 4 ns alone (run X1). The
  tops' layouts moved with the 1 ns bound more than two paths with over
  0.8 ns of slack explain, and the cause is not traced (run R15).
* The interface's bounds through the crossings (snapshot age, `ERROR`
  events, settings, the BIST run and its `done`, a start lost to
  `apb_presetn`) are derived from the RTL and were confirmed by short
  simulations outside the repository; no project test holds them. The
  integration notes' BIST procedure can see a start refused and then
  restarts it, which those simulations exercised but no bench run does.
* Parity finds an odd number of flipped bits in a half-word; two flips in
  one half are not reported (`test=parity_flips` checks it).
* The cycle of `par_err` cannot be seen at the slice's ports, and the bench
  may not look inside the design, so a `par_err` one or two cycles late
  would pass; only the bound from `par_err` to `PARITY` is checked.
* An event whose `par_err` begins at the third `clk` edge of a core reset or
  later is specified as never delivered, and no bench run places one there
  (DR-65). The resets in each order from a random start are not simulated
  with a `PARITY` read (DR-70).
* Release 3.0's lane repairs timing without threshold swaps, release 2.0's
  with them (run Q3); the products' flows differ in that one setting.
* Release 2.0's SRAM instances are now named `u_sram.g_macro.u_macro`, so
  its lane's DEF differs from R12's in those names (DR-67).
* Release 3.0's lane die is 8,648.97 um2 against its goal of 8,650.
* `make PARITY=1 views-check` fails on the top's shift views: three hold
  figures at SS up to 4.55 ps and two at FF up to 2.02 ps larger in the
  view than in the routed database (`test_mode`), over the check's 2 ps,
  pessimistic like release 2.0's (`signoff/pending`, views of R14's build,
  whose layouts R15 repeats). The lane's views pass.

* The lane's synthesis aims at 1.09 times the period and leaves the last 9%
  to the layout's repair, which takes the lane to 24.5% SLVT
  against the 28% bar (counts by the DEF's cell names, run R12); a lane
  synthesized at the period itself took 29.2% at synthesis (run M1).
* The bound from `rst_n` to the source's ready register is now two periods,
  1.67 ns with the source's 455 ps, against 1.82 ns at 1.1 GHz; the chip's
  source must meet the shorter bound.
* `ID` reads 0x43465232 in releases 1.3, 1.4 and 2.0, so software cannot
  tell the 1.2 GHz grade from release 1.4 by `ID`.
* Hold at FF is the thinnest margin: +8.9 ps at the top's
  sign-off and +9.06 ps in flat timing (run R15).
* Sign-off has no crosstalk or noise analysis, and the router's crosstalk
  buffering is off. The reset branches, to the synchronizers and to the
  ready gates, are routed at double spacing (12 nets); the lanes' buses over
  the spine rely on their timing margin and their registers at both ends,
  and `scan_en` on its buffer tree and the shift mode's 10 ns period. The
  chip's noise analysis should include the slice.
* Eight mutants of release 2.0's draw survive, and no input sequence we
  found tells them apart at the ports: the top's 2, 30, 99 and 100 in the
  lanes' write queue and SRAM enable, and the lane's 15 (an unreachable
  saturation bound), 19 and 98 (the write queue's second entry, which the
  design never uses, so its two lines stay uncovered) and 103 (a BIST write
  that only an SRAM model showing the word being written could reveal).
  The design review argues each (DR-15, DR-16, DR-56 to DR-59), with
  port-by-port runs on the mutant netlists (run K1).
* `sym_ready` and `apb_pready` fall asynchronously with their reset pins. A
  word offered or an access completing within the bounds (1.67 ns before a
  `clk` edge, 3 ns before an `apb_pclk` edge) can still complete, and is
  lost; the source's or master's ready register can go metastable unless it
  is reset with the pin (DR-43, DR-45). Zero-delay simulation cannot show
  that window; sign-off bounds it.
* The APB side sees a core reset 3 or 4 `clk` edges and 2 to 4 `apb_pclk`
  edges late (up to about 20 ns). Core register accesses that complete
  before then complete as at any other time: a read returns a snapshot from
  before the reset, and a `BIST_CONTROL.start` runs after the reset only as
  the interface's Where requests meet gives it for accesses while the APB
  side sees the core in reset (DR-47). A stray
  start just before a core reset can still leave `ERROR.first_early` clear
  (DR-40).
* The check that a read is not refused too long after a core reset fires
  in `core_down_access` only for an extra delay of four or five `apb_pclk`
  cycles; shorter delays are caught by `core_reset` instead (run F2). The
  `both_resets` test draws two random numbers in one argument list, whose
  order the language leaves open, so the simulator and Verilator run
  different stimulus, and it does not set the bench's release time, which
  its first reads cover.
* `access_during_core_reset` ends its refused access 1.15 ns before a
  40-cycle reset ends at 833.33 ps, so that test would need the same kind
  of change as `core_down_access` (DR-55) below a period of about 0.8 ns
  (run B1).
* The capture test that catches the SRAM gate enable's mutant (DR-35)
  shows lost writes only; a mutant that let SRAM reads through in test mode
  alone would not be caught, and scan shift is not simulated at the ports.
* `make views-check` fails on the top's shift views: three hold figures
  at SS up to 4.55 ps and two at FF up to 2.03 ps (`test_mode` against
  `apb_pclk`) are larger in the view than in the routed database's timing,
  over the check's 2 ps (`signoff/pending`, views of R14's build). On the
  earlier layout of run V1 the model writer applied joint-input timing to
  every early path through one AO21 gate ahead of the APB side's BIST
  registers, where the database's timer applies none; each figure is
  pessimistic, and turning the setting off made the views optimistic
  elsewhere by up to 24 ps, so it stays on. The gate on R15's layout has
  not been traced again.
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
  `rtl` checks cover the final netlists; the lane's `rtl` check rests 866 of
  10,461 compare points on 20,000 random cycles instead of a proof (R12).
* The lane's power is measured on one lane copy's activity and counted eight
  times in the slice.
