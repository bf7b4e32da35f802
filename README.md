# frc_interp

`frc_interp` is the depth-aided view-and-time interpolator of a stereo
frame-rate converter (1280x720 per eye, 60 to 120 Hz) in IHP SG13G2 at
133 MHz. It estimates motion and disparity on quarter-resolution luma with
two SAD engines over eight 256x64 SRAM macros, checks the two vector fields
against each other, and blends the in-between frame of each eye at two
pixels a cycle. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings with their
fixes are in `doc/design_review.rst`.

![placed frc_interp](runs/frc_interp_placed.png)

The picture is the placed design of run F4 (`runs/runs.rst`): the west
stack of six window and vector-row macros with the engines in their
channels, the middle region, and the checked-vector pair below the notch.

## Status

The design is **not signed off**. Figures below come from commit
3c6208c (runs F4 and F4a in `runs/runs.rst`; `runs/signoff.csv` holds the recorded sign-off figures), with the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| block cycles, sustained workload | at most 48 | 48 | bench `test=workload` (RTL, and both netlists in sign-off F4a) |
| pixel pair cycles | at most 1.0 | 1.0 | bench `test=workload` |
| estimator held cycles | printed | 0 | bench `test=workload` |
| placed instances | about 32,000 | 33,800 (TAPS = 3) | F4, `make flow-count` after detailed placement |
| core clock 133 MHz, setup at slow | met | -0.730 ns, 94 endpoints | sign-off F4a |
| hold, every corner | met | -0.319 ns slow, -0.186 ns fast | sign-off F4a |
| register clock 50 MHz | met | met | sign-off F4a |
| port budgets and skew | met | budgets met; port skew 0.614 ns against 0.5 ns on 8 pixel registers | sign-off F4a (clocks) |
| slew and capacitance | Liberty limits | 8 macro input slews, 11 macro output loads over | sign-off F4a (electrical) |
| outline | 1.6:1, notched 35% x 40%, 52% from scan-replaced cells | 2253.12 x 1409.94 um, 51.9% on the notched core | F4, `make flow-check` |
| pins, layers, grid on Metal5 and TopMetal1 | specification | met | F4, `make flow-check`, sign-off grid |
| routing DRC | zero | 0 router violations, routing check passed | sign-off F4a |
| antennas | zero | 1 net over (ratio 436 against 200) | sign-off F4a |
| static IR drop | at most 3% per rail | 0.18% VDD, 0.10% VSS, fed at 150 um TopMetal2 crossings | sign-off F4a |
| DRC and LVS (KLayout decks) | clean | both clean, macros as black boxes; 2,580 M2.b and 516 NW.b1 markers where macro pairs abut (own row `macro_seams`) | sign-off F4a |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | `make ci` |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | `make ci` |

## What is closed and what is open

Closed:

- the specification, interface and review table, with a run or check named
  for every finding, and the reference model;
- the full RTL at TAPS = 3, frozen as of commit 374f05a (doc/plan.rst, RTL
  freeze), and the outline derived from it: a 2253.12 x 1409.94 um die
  with a 788.64 x 563.22 um notch;
- the self-checking testbench: all ten runs pass on the RTL, on the
  synthesized netlist and on the final netlist (sign-off gatesim), with
  27 of 30 and 18 of 20 mutants caught and 99.6% line coverage;
- the flow from synthesis to GDS and hand-off views in the project's own
  Tcl stages, with the engines fenced into their window channels, global
  routing without overflow and detailed routing without violations;
- the project's own checks: floorplan, constraints, scan shift through all
  eight chains, four-state reset simulation, each seen to fail on a bad
  input;
- in the whole sign-off of run F4a (21 checks passed): placement, grid,
  macros, routing, static IR drop, DRC and LVS, power (46.0 mW on the
  sustained workload), gate-level simulation, mutants, coverage,
  constraints and exceptions.

Open (each with its figure in `signoff/pending`):

- setup at the slow corner (-0.730 ns on 94 endpoints), from the candidate
  generator's slot fields to the engines' macro addresses;
- hold (-0.319 ns slow, -0.186 ns fast), clock slew at the typical corner
  and port skew at the pixel outputs, all from an extracted clock tree with
  1.37 ns of skew (F4) where 0.9 ns was estimated;
- slew and load at some SRAM pins, whose capture registers are placed too
  far away;
- one antenna violation left after three repair rounds;
- the back-to-back macro pairs of the west stack abut: sign-off's DRC
  passes with the macros as black boxes, but the deck marks 2,580 Metal2
  and 516 n-well spacing places along the two seams, so the pairs need a
  gap;
- `make signoff` has not yet been run from a clean checkout in one go: the
  F4 database was built stage by stage with the same targets, and F4a was
  finished by hand (see its record);
- the late change (ECO) has not started.

The sign-off configuration now lists the scan inserted at layout, the
handshake's crossings and the reserved port bits. Run F4a failed structure,
crossings, equivalence and the RTL comparison only for want of these
entries; on the F4 database, partial runs then passed structure, crossings
and equivalence. The RTL comparison with the scan entry has not been run to
its end yet.

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs `make` and
`python3` where they are missing and checks that the rest is present.

## Test command

    make ci

`.ci/run` calls it. It runs, in 16 minutes on four cores (950 s from an empty build folder and an empty HOME, commit bae33a1):

- `signoff run signoff/frc_interp.toml --only lock,design,bench,mutants,coverage`;
- synthesis and the flow through global placement and scan stitching;
- the floorplan check (utilization on the notched area, keep-outs, pin
  sides, macro orientation, chains and routing layers) and the constraint
  check in the flow, functional and shift constraints;
- the same two checks on deliberately broken inputs, each of which must fail;
- `signoff run --early` on the stitched placement.

Make `build/` a link to a folder under /var/cache before you run anything.

## Other targets

| target | what it does |
|---|---|
| `make flow` | synthesis to detailed placement, the floorplan check and the placed picture |
| `make flow-route`, `make flow-final`, `make gds` | clock tree, global and detailed routing, fill, the final database and the GDS |
| `make handoff` | LEF, Liberty for each corner, netlist, SPEF and SDC in `build/flow/handoff` |
| `make signoff` | everything from a clean checkout to GDS, then the whole `signoff run` |
| `make check-own` | the project's own checks: a scan shift through every chain and a four-state reset simulation |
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
