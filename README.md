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

The picture is the routed base of run S5 (`runs/runs.rst`), drawn from its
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

**Release 1.0.1** is commit 6af828f. Run S5 was `make -j2 -k signoff
FLOW_THREADS=8` from a fresh clone of 6af828f into an empty build folder,
in one go. It built both revisions to GDS and their hand-off views, and
gave **SIGNOFF PASS frc_interp** (29 checks passed, 5 not applicable) and
**SIGNOFF PASS frc_interp-eco** (30 checks passed, 4 not applicable), both with `--record`. The
project's own checks passed on both revisions. `signoff run --release` on
that build then gave **SIGNOFF PASS frc_interp** (30 passed, 4 not applicable) and **SIGNOFF PASS frc_interp-eco** (31 passed, 3 not applicable), so the release bars leave nothing open. The figures below, `runs/signoff.csv`, the
timing summaries (`runs/timing_summary_base.rst`,
`runs/timing_summary_eco.rst`) and the integration notes come from S5. The
commit that adds this section only records them.

Release 1.0 (3e48b0d) does not rebuild from a clean checkout. Its sign-off
rested on S1, a build whose checkout had moved while it ran. A fresh clone
of 3e48b0d stopped in detailed routing with one Metal5 short between VSS
and a window-fill clock leaf at the pin edge of the lowest west macro, and
so never reached a GDS. Two causes combined (`runs/runs.rst`, C0 to C2):

- The flow did not repeat itself. Synthesis numbered ABC's nets after the
  memory layout of the Yosys process and its thread count, so builds in
  other folders or on other machines placed and routed differently. The
  clock stage's `optimize_mirroring` gave different results in two
  sessions on the same database (a 6 um spread in wire length), following
  what the session had done before. The scan stitch removed tie cells in
  the order of their object handles, which carry memory addresses.
- The detailed router took the gaps between the SRAMs' Metal4
  obstructions, and the Metal5 above them, for room. The global router's
  layer adjustment kept routes off the macros, but the detailed router
  does not read it.

The synthesized nets are now named after their drivers and Yosys runs on
one thread, mirroring runs at the start of the global-route stage on the
database as read, the ties are removed in name order, and every SRAM gets
a Metal4 obstruction for the detailed router. Clean builds S3, C3 and S5
give byte-identical databases at every stage through detailed routing,
which reaches zero violations at its 6th of 64 iterations and then runs
its antenna rounds. OpenROAD's `optimize_mirroring` itself still depends
on its session's history, and the flow avoids that rather than cures it.
The first release run (S3, e8e3487) failed the base's sign-off on one more
fault: the routed repair had named five clock-pin buffers and their nets
alike, which made the final netlist unreadable. 6af828f names the nets
apart, and 9fcc23e set the late change's cell goal to 1% of the 40,958
instances that this flow's base has.

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, setup | met at slow, every mode | +0.061 ns worst (slow, func) | S5 sign-off |
| hold | met at every corner | +0.028 ns worst (fast) | S5 |
| port budgets and port skew | budgets as specified, registers within 0.5 ns of the mean | 0.279 ns (`u_compensator.queue_read[0]`, slow) | S5 |
| clock pin slew | 150 ps at typical | 102 ps | S5 |
| slew, capacitance, fanout, SRAM pins | Liberty and SDC limits | 0 over at every corner; worst SRAM clock slew 0.495 of 0.595 ns | S5 |
| routing | zero DRC, every macro pin reached | 0 router violations, 0 opens, KLayout deck 0 markers, LVS clean | S5 |
| antennas | zero | 0 (check_antennas); the kit's stricter deck, 0 markers on both revisions' GDS | S5 |
| static IR drop | at most 3% per rail | 0.108% VDD, 0.107% VSS at 45.8 mW | S5 |
| modes | functional and scan shift at 20 MHz | both met | S5 |
| equivalence | final netlist to synthesis and to RTL | equiv proved; rtl 6,890 of 7,170 register next states proved, the rest on 64 random runs | S5 |
| block cycles, sustained workload | at most 48 | 48 | S5 bench |
| pixel pair cycles | at most 1.0 | 1.0 | S5 bench |
| spatial-candidate loop | at most 7 cycles | 7 | S5 own checks (`make loop-check`) |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | S5 |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | S5 |
| outline | 1.6:1, notch 35% x 40% of the die | 2253.12 x 1409.94 um, notch 788.64 x 567.00 um | S5 goals |
| instances | about 32,000 | 40,958 placed without fill; 26,739 synthesized cells without buffers and ties | S5 |
| clock insertion and skew | plan targets 2.0 ns and 0.4 ns at slow | 1.87 to 3.36 ns, skew 1.491 ns | S5 final clock report |
| late change cells | within 1% of 40,958 | 402 added, 0 resized, 0 moved (goal 409) | S5 |
| late change clock tree | frozen | no gate added, no register moved; 12 new registers on existing leaves | S5 frozen check |
| late change, every target above | as the base | SIGNOFF PASS, setup +0.043 ns, hold +0.013 ns, equivalent to the patched RTL (equiv and rtl) | S5 |

## What is closed and what is open

Closed:

- both revisions, signed off by one `make signoff` from a clean clone
  (S5), with their hand-off views, pin order file and timing summaries,
  and the release bars on that build;
- a flow that repeats itself: three clean builds of the released flow
  match byte for byte through detailed routing, and the route reaches zero
  violations at its 6th of 64 iterations;
- the specification of both revisions, the interface, the review table,
  and the reference model with a rule switch;
- the floorplan (macro gaps, notch snapped outward, SRAM wrapper registers
  on the pin edges, request strip, scan chains in regions), the clock tree
  with its corrections on the routed database, and the routed-repair stage
  that ends with sign-off's figures.

Open:

- clock skew 1.491 ns and latest insertion 3.36 ns at the slow corner
  against the plan's targets of 0.4 ns and 2.0 ns (no sign-off limit;
  every sign-off limit is met). Both are larger than S1's 1.149 ns and
  2.95 ns. S5 is placed and routed differently from S1 from synthesis on,
  so the SRAM obstructions are not the only change, and the window fill's
  registers hold the whole spread (0.567 ns on the clock stage's estimate,
  1.491 ns extracted). In the late change a new
  cross-check register on an early leaf widens the skew to 1.757 ns. This
  is the next job;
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

`.ci/run` calls it, two targets at a time on four threads each. From a clean clone with an empty environment it passed in 8 minutes (490 s, commit 6af828f). It runs:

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
