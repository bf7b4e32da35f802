# frc_interp

`frc_interp` is the depth-aided view-and-time interpolator of a stereo
frame-rate converter (1280x720 per eye, 60 to 120 Hz) in IHP SG13G2 at
133 MHz. It estimates motion and disparity on quarter-resolution luma with
two SAD engines over eight 256x64 SRAM macros, checks the two vector fields
against each other, and blends the in-between frame of each eye at two
pixels a cycle. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings with their
fixes are in `doc/design_review.rst`.

![routed frc_interp](runs/frc_interp_routed.png)

The picture is the routed base of run S7 (`runs/runs.rst`), drawn from its
GDS by `flow/picture_routed.py`: Metal2 red, Metal3 green, Metal4 yellow,
Metal5 blue and the TopMetal1 grid violet, the eight SRAM macros in brown.
The west stack holds six window and vector-row macros with a gap between
each back-to-back pair and the engines in their channels. The two
checked-vector macros stand below the notch, with the request strip above
checked vector 1.

Two revisions ship: the base, and the late change (ECO) that gives a block
failing the left-right check its farther neighbour's vector and an
occlusion label (doc/plan.rst, Late change: occlusion rule). The late
change is a patch in `eco/` that `make eco` takes into the base's routed
database, with no change to macros, pins, grid or clock tree.

## Status

**Release 1.1** is commit 8547290. Run S7 was `make -j2 -k signoff
FLOW_THREADS=8` from a fresh clone of 8547290 into an empty build folder,
in one go. It built both revisions to GDS and their hand-off views, and
gave **SIGNOFF PASS frc_interp** (29 checks passed, 5 not applicable) and **SIGNOFF PASS frc_interp-eco** (30 checks passed, 4 not applicable), both with `--record`.
The project's own checks passed on both revisions. `signoff run --release` on that build then gave **SIGNOFF PASS frc_interp** (30 passed, 4 not applicable) and **SIGNOFF PASS frc_interp-eco** (31 passed, 3 not applicable), so the release bars leave nothing open. The figures
below, `runs/signoff.csv`, the timing summaries
(`runs/timing_summary_base.rst`, `runs/timing_summary_eco.rst`), the
integration notes and the plan's size figures come from S7.
The commit that adds this section only records them.

The flow on main after release 1.1 is not released. Release 1.2 (clock
power recovery) has one candidate run, S8: `make -j2 -k signoff
FLOW_THREADS=8` from a fresh clone of 11ddd32 into an empty build folder.
Its base gave **SIGNOFF FAIL frc_interp** (28 passed; failed: slack), on a
slow-corner hold miss of -0.054 ns into `u_disparity_window_0.u_macro`
that the routed repair had mended in its first round and then dropped,
since it stopped at the first round that scored worse. e6419a1 fixes that
policy; C13, a byte-identical build of S8 through detailed routing taken
on with it, ended at +0.151 / +0.030 ns, and its base `signoff run`
(without `--record`) passed 29 checks and failed only `record`, which
compared it with release 1.1's `runs/signoff.csv`; slack passed at every
corner (+0.151 / +0.030 ns) at 43.16 mW. The late change on S8's base
placed 407 cells against the goal of 394 that S8 ran with (392 is 1% of
S8's 39,280 instances) and gave **SIGNOFF FAIL frc_interp-eco** (28
passed; failed: slack, goals: hold -0.043 ns on the failing base, 407
cells added), so it cannot pass on this base as it stands. Main's clock stage (runs T11 to
T17, C12, S8, C13 in `runs/runs.rst`):

| release 1.2 target | limit | S8 (11ddd32), base | met |
|---|---|---|---|
| power at the specification's workload | at most 45.8 mW | 43.14 mW, 12.80 mW of it clock (sign-off `power_mw`, `clock_power_mw`) | yes |
| global skew, `clk_core`, slow, extracted | at most 0.666 ns (plan: 0.4 ns) | 0.654 ns (final clock report; sign-off clocks passed) | release 1.1's yes, plan's no |
| latest insertion | at most 2.199 ns (plan: 2.0 ns) | 2.048 ns, min 1.394, mean 1.670 | release 1.1's yes, plan's no |
| clock pin slew, slow | at most 150 ps | 138 ps | yes |
| port registers from the mean | at most 0.35 ns | 0.189 ns (`fill_data`) | yes |
| SRAM clock lead on the register mean | 0.5 ns, or what the macros' input hold needs | 0.381 to 0.615 ns; `u_disparity_window_0` (0.381 ns) carries S8's hold miss, so 0.381 ns is not enough there without hold buffers | no |
| hold buffers | at most S7's 942 | 994 (878 clock stage, 116 global route, 0 routed repair) | no |
| routed repair setup margin | 50 ps kept | +0.059 ns, but hold -0.054 ns (S8); +0.151 / +0.030 ns in C13 | S8 no, C13 yes |
| power goal in both configurations | release figure plus 2% | `power_mw` at most 44.0 mW (S8's 43.14 mW plus 2%, 7b22483); S8 itself ran with 44.1 mW from C12's estimate | in place |
| late change cell goal | 1% of the new base | 392 (7b22483); S8's late change placed 407 | no |

The clocking table of `doc/plan.rst` describes main's clock stage; the
plan's planned size table and `doc/integration.rst` still give release
1.1's figures (S7), which stay the hand-off figures until release 1.2 is
declared.

Release 1.1 rebuilds the clock tree at its cause. In release 1.0.1 (run S5)
the window fill's gates each clocked 64 to 72 registers spread on both
sides of the west macro stack, and their branches ran round the macro
pairs on Metal2 and Metal3, which no vertical wire can cross. The clock
stage now clones each gate once per leaf cluster (84 gates give 1,028),
builds the tree from sg13g2_buf_16 levels with sg13g2_buf_8 leaves, routes
its upper levels on Metal4 and Metal5, and moves every tree load whose net
would run round a macro column to a net of its own band. Ties are shared
by proximity (1,116 instead of 3,062), and the late change's new registers
take clock leaves near the base's register mean. `runs/runs.rst` (K0 to
K14, K11c to S7) has the cause, the tries and the candidate runs.

| target | specification or plan | measured | run |
|---|---|---|---|
| core clock 133 MHz, setup | met at slow, every mode | +0.170 ns worst (slow, func) | S7 sign-off |
| hold | met at every corner | +0.030 ns (fast) worst | S7 |
| port budgets and port skew | budgets as specified, registers within 0.5 ns of the mean | 0.227 ns (`fill_data`, slow) | S7 |
| clock pin slew | 150 ps at typical | 126 ps | S7 |
| slew, capacitance, fanout, SRAM pins | Liberty and SDC limits | 0 over at every corner | S7 |
| routing | zero DRC, every macro pin reached | 0 router violations, 0 opens, KLayout deck 0 markers, LVS clean | S7 |
| antennas | zero | 0 (check_antennas) | S7 |
| static IR drop | at most 3% per rail | 0.106% at 56.1 mW | S7 |
| modes | functional and scan shift at 20 MHz | both met | S7 |
| equivalence | final netlist to synthesis and to RTL | equiv proved; rtl 23,233 of 23,510 compare points proved, the rest on 64 random runs | S7 |
| block cycles, sustained workload | at most 48 | 48 | S7 bench |
| pixel pair cycles | at most 1.0 | 1.0 | S7 bench |
| spatial-candidate loop | at most 7 cycles | 7 | S7 own checks (`make loop-check`) |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | S7 |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | S7 |
| outline | 1.6:1, notch 35% x 40% of the die | 2253.12 x 1409.94 um, notch 788.64 x 567.00 um | S7 goals |
| instances | about 32,000 | 41,528 placed without fill (41,520 standard cells, 8 macros); 26,739 synthesized cells without buffers and ties | S7 |
| clock skew, `clk_core` | plan: 0.4 ns at slow, extracted | 0.666 ns (1.533 to 2.199 ns); missed | S7 final clock report |
| latest insertion, `clk_core` | plan: 2.0 ns at slow, extracted | 2.199 ns, mean 1.775 ns; missed | S7 |
| port register offset from the mean | plan: 0.35 ns at slow | 0.227 ns (`fill_data`) | S7 |
| clock pin slew at slow | plan: 150 ps | 157 ps; missed by 7 ps | S7 |
| SRAM clock lead on the register mean | plan: 0.5 ns at slow | 0.261 to 0.581 ns; five of eight below 0.5 | S7 |
| late change cells | within 1% of 41,528 (goal 415) | 414 added, 4 resized, 3 moved (goal 415 each), 113 removed | S7 |
| late change clock tree | frozen, new registers on existing leaves | no gate added, no register moved; 12 new registers on existing leaves 0.02 to 0.15 ns from the base mean; skew 0.668 ns | S7 frozen check |
| late change, every target above | as the base | SIGNOFF PASS, setup +0.131 ns, hold +0.026 ns, equivalent to the patched RTL (equiv and rtl) | S7 |

## What is closed and what is open

Closed:

- both revisions, signed off by one `make signoff` from a clean clone
  (S7), with their hand-off views, pin order file and timing summaries,
  and the release bars on that build;
- a flow that repeats itself: the candidate K11c2 and the clean builds S6
  and S7 match byte for byte from synthesis through detailed routing,
  which reaches zero violations at its 7th of 64 iterations;
- the cause of release 1.0.1's clock spread, written up with its tables,
  commands and picture (`runs/runs.rst`, K0), and a tree that follows the
  floorplan: skew 0.666 ns against S5's 1.491 ns and the latest register
  at 2.199 ns against 3.364 ns, with 942 hold buffers against 1,243;
- the clock power breakdown by cell class for S5, S7 and S8
  (`scripts/clock_power.tcl`, which gives sign-off's `power_mw` and
  `clock_power_mw` to the last digit on all three), and a clock stage that
  takes 12.7 mW of clock power off release 1.1 at equal skew (S8, signed
  off in every check but slack);
- stage stamps that cover each stage's settings, files and thread count;
  S8 and C13 match byte for byte from synthesis through detailed routing,
  which reaches zero at its 8th of 64 iterations;
- tie cells shared by proximity up to the fanout limit;
- the specification of both revisions, the interface, the review table,
  and the reference model with a rule switch.

Open:

- the plan's clock targets at the slow corner on extracted parasitics are
  missed: skew 0.666 ns against 0.4 ns, latest insertion 2.199 ns against
  2.0 ns, clock pin slew 157 ps against 150 ps, and the SRAM clock lead of
  five macros below 0.5 ns (0.261 ns at `u_disparity_window_0`). No
  sign-off limit is missed, and hold repair covers the macros' inputs.
  What limits the tree is the tool's balancing, done on its own estimate
  and over two trees (gates and ungated registers) joined by a chain of
  five sg13g2_buf_16. The tries K1 to K14 in `runs/runs.rst` (gate
  cloning, stronger and longer levels, a subtree per macro band, moving
  loads across the column, moving branch buffers, a skew trim) are the
  attempts made. The floor of the latest insertion on this outline is
  about 0.9 ns, so the 2.0 ns target is reachable in principle. These are
  release 1.1's figures; main's clock stage gives 0.654 ns, 2.048 ns and
  138 ps in S8, still above the plan's 0.4 ns and 2.0 ns;
- seven tree loads that cross a macro column find no net in their band
  to move to, and one of them carries the latest register (K11c2's
  extracted table);
- release 1.1 spends 56.1 mW at the specification's workload against
  S5's 45.8 mW. Main's clock stage takes it to 43.14 mW (S8, 12.80 mW
  clock power against 25.51 mW) with 0.654 ns of skew, but release 1.2 is
  not declared: S8's base failed sign-off on hold (-0.054 ns, fixed in the
  flow by e6419a1 and shown in C13, not yet in a clean `make signoff`),
  and the late change does not fit 1% of the smaller base (407 cells
  placed against 392). The late change's plan alone adds 359 cells and
  its nets need 39 buffers for the fanout and slew limits, so the change
  itself has to shrink, or the goal has to be read against another count;
  neither is done. The next release run is one clean `make -j2 -k signoff`
  of a commit that fixes the late change, with the two-build digest table
  and `signoff run --release` on that build;
- hold buffers: 994 in S8 against S7's 942, from one attempt only (the
  tree's balance), where three different attempts are due before this is
  listed as a miss. The balance moves whole leaves by up to 0.3 ns, so
  registers that talk to each other land on leaves further apart in
  arrival, and the clock stage's hold repair needs 137 more buffers than
  S7's; the cause was not read path by path;
- the SRAM clock leads of `u_disparity_window_0` (0.381 ns) and
  `u_motion_window_0` (0.409 ns) lie under 0.5 ns in S8, and the first
  carries S8's hold miss. What lead the macros' input hold needs was not
  worked out as a figure;
- the flow's own limit report counts antenna diodes as loads and shows a
  clock net of eight leaf buffers and two diodes as a fanout violation,
  which sign-off leaves out (`signoff help timing`, electrical);
- the late change keeps the base's skew (0.668 ns against 0.666 ns) but
  not the plan's 0.4 ns, since the base misses it. Its new registers take
  leaves 0.02 to 0.15 ns from the base mean, up to 443 um away;
- three mutants survive in each revision (`sad_engine` line 236,
  `candidate_gen` line 491, `sram_256x64` line 24). `runs/runs.rst` argues
  that none changes an output, but the prover gives up on them, so the
  arguments are not proofs.

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs `make` and
`python3` where they are missing and checks that the rest is present.

## Test command

    make ci

`.ci/run` calls it, two targets at a time on four threads each. From a clean clone with an empty environment it passed in 10 minutes (597 s, commit 716156d, beside two flow runs on the same machine). It runs:

- `signoff run --only lock,design,bench,mutants,coverage` on both
  configurations, `signoff/frc_interp.toml` and `signoff/frc_interp_eco.toml`
  (the late change's patched RTL, made by `make eco-rtl`);
- `make loop-check`, the spatial-candidate loop measured on two bench runs;
- synthesis and the flow through global placement and scan stitching;
- the floorplan check (utilization on the notched area, keep-outs, notch
  size, macro gaps, pin sides, macro orientation, chains and routing
  layers) and the constraint check in the flow, functional and shift
  constraints;
- the same two checks on deliberately broken inputs, each of which must fail;
- `signoff run --early` on the stitched placement.

Make `build/` a link to a folder under /var/cache before you run anything.

## Other targets

| target | what it does |
|---|---|
| `make flow` | synthesis to detailed placement, the floorplan check and the placed picture |
| `make flow-route`, `make flow-final`, `make gds` | clock tree, global and detailed routing, fill, the final database and the GDS |
| `make handoff` | LEF, Liberty for each corner, netlist, SPEF, SDC, pin order file and chain list in `build/flow/handoff` |
| `make -j2 signoff` | both revisions from a clean checkout to GDS, the whole `signoff run` of each with `--record`, and the own checks |
| `make flow-routed-repair` | repair rounds on extracted parasitics after detailed routing |
| `make eco` | the late change on the base's final database, to GDS and hand-off views in `build/eco_flow` |
| `make timing-summary` | the timing summary of a finished sign-off run (`SUMMARY_SIGNOFF`, `SUMMARY_REVISION`, `SUMMARY_RUN`) |
| `make flow-routed-picture` | the routed picture from the GDS |
| `make check-own` | the project's own checks: scan shift through every chain, four-state reset simulation, the loop check |
| `make flow-outline`, `make flow-count`, `make power-sources` | the derived outline, the placed instance count, and the supply feed points |

## Own checks

`signoff` makes every sign-off check. The project's own scripts cover only
what it doesn't measure:

- `scripts/scan_shift`: shifts a pattern through all eight chains of a
  netlist and fails on a lost bit or a wrong chain length;
- `scripts/xcheck`: an Icarus four-state run of the RTL in which no control
  output may be unknown after both resets;
- `scripts/check_floorplan.tcl` and `flow/check_constraints.tcl`: the
  floorplan and constraint checks in CI;
- `scripts/count_cells.tcl`: the placed instance count against the
  specification's estimate of 32,000.

The design has one level, so flat timing is the timing that `signoff`
reports, and no script of the project's own repeats it.
