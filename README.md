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

The picture is the routed base of run S1 (`runs/runs.rst`), drawn from its
GDS by `flow/picture_routed.py`: Metal2 red, Metal3 green, Metal4 yellow,
Metal5 blue and the TopMetal1 grid violet, the eight SRAM macros in brown.
The west stack holds six window and vector-row macros with a gap between
each back-to-back pair and the engines in their channels; the two
checked-vector macros stand below the notch, with the request strip above
checked vector 1.

Two revisions ship: the base, and the late change (ECO) that gives a block
failing the left-right check its farther neighbour's vector and an
occlusion label (doc/plan.rst, Late change: occlusion rule). The late
change is a patch in `eco/` that `make eco` takes into the base's routed
database, with no change to macros, pins, grid or clock tree.

## Status

**Release 1.0** is the commit that adds this line. `signoff run --release`
gave SIGNOFF PASS on both configurations: `frc_interp` (30 passed, on the
S1 build at cf61be0) and `frc_interp-eco` (31 passed, on the S2 build at
5440537). The release bars leave nothing open.

The base revision is **signed off**: `make signoff` gave **SIGNOFF PASS
frc_interp** (29 checks passed, 5 not applicable) in run S1b, and the
project's own checks passed (scan shift through all eight chains,
four-state reset, loop check). S1 is the whole flow from an empty build
folder in a clean worktree, begun at commit 48171a2; S1b is `make signoff`
again on that build at commit cf61be0, after the first sign-off failed
only the `rtl` check on three register bits missing from `[[retimed]]`
(`runs/runs.rst`, S1). No layout input changed between S1 and S1b. The
figures are recorded in `runs/signoff.csv`, and the timing summary of the
base is `runs/timing_summary_base.rst`.

The late change is **signed off** too: its sign-off configuration gave
**SIGNOFF PASS frc_interp-eco** in run S2 (commit 5440537, `make eco
eco-check` on the S1 base, then `signoff run signoff/frc_interp_eco.toml
--record`), with the frozen and scan shift checks passing. S2 is the
third late-change build on S1: S1b failed only two port buffers, which the
placement step now adds (`runs/eco.rst`). Its timing summary is
`runs/timing_summary_eco.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock 133 MHz, setup | met at slow, every mode | +0.049 ns worst (slow, func) | S1b sign-off |
| hold | met at every corner | +0.024 ns worst (fast) | S1b |
| port budgets and port skew | budgets as specified, registers within 0.5 ns of the mean | 0.420 ns (`ref_req_current_addr[12]`, slow) | S1b |
| clock pin slew | 150 ps at typical | 123 ps | S1b |
| slew, capacitance, fanout, SRAM pins | Liberty and SDC limits | 0 over at every corner; worst SRAM clock slew 0.421 of 0.595 ns | S1b |
| routing | zero DRC, every macro pin reached | 0 router violations, 0 opens, KLayout deck 0 markers, LVS clean | S1b |
| antennas | zero | 0 (check_antennas); the kit's stricter deck, 0 markers | S1b; stricter deck on S1's GDS |
| static IR drop | at most 3% per rail | 0.089% VDD, 0.087% VSS at 45.7 mW | S1b |
| modes | functional and scan shift at 20 MHz | both met | S1b |
| equivalence | final netlist to synthesis and to RTL | equiv proved; rtl 6,890 of 7,170 register next states proved, the rest on 64 random runs | S1b |
| block cycles, sustained workload | at most 48 | 48 | S1b bench |
| pixel pair cycles | at most 1.0 | 1.0 | S1b bench |
| spatial-candidate loop | at most 7 cycles | 7 | S1b own checks (`make loop-check`) |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | S1b |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | S1b |
| outline | 1.6:1, notch 35% x 40% of the die | 2253.12 x 1409.94 um, notch 788.64 x 567.00 um | S1b goals |
| instances | about 32,000 | 41,148 placed without fill; 26,739 synthesized cells without buffers and ties | S1 |
| clock insertion and skew | plan targets 2.0 ns and 0.4 ns at slow | 1.80 to 2.95 ns, skew 1.149 ns | S1 final clock report |
| late change cells | within 1% of 41,148 | 410 added, 0 resized, 0 moved | S2 |
| late change clock tree | frozen | no gate added, no register moved; 12 new registers on existing leaves | S2 frozen check |
| late change, every target above | as the base | SIGNOFF PASS, equivalent to the patched RTL (equiv and rtl) | S2 |

## What is closed and what is open

Closed:

- the base revision, signed off by `make signoff` (S1b), with its hand-off
  views, pin order file and timing summary;
- the specification of both revisions, the interface, the review table,
  and the reference model with a rule switch;
- the floorplan (macro gaps, notch snapped outward, SRAM wrapper registers
  on the pin edges, request strip, scan chains in regions), the clock tree
  with its corrections on the routed database, and the routed-repair stage
  that ends with sign-off's figures;
- the late change's specification, patch, model, bench runs on both
  revisions, and `make eco` on the routed base with a frozen clock tree and
  within the 1% cell budget.

Open:

- the late change's sign-off came from a build by hand on the signed-off
  base (S2), not from the same `make signoff` as the base, because its last
  fix landed after that run;
- clock skew 1.149 ns and latest insertion 2.95 ns against the plan's
  targets of 0.4 ns and 2.0 ns (no sign-off limit; every sign-off limit is
  met);

- three base mutants survive, each with its reason in `runs/runs.rst`.


## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs `make` and
`python3` where they are missing and checks that the rest is present.

## Test command

    make ci

`.ci/run` calls it, two targets at a time on four threads each. From a clean clone with an empty environment it passed in 12 minutes (709 s, commit 8bf0afa). It runs:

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
