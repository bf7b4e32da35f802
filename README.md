# frc_interp

`frc_interp` is the depth-aided view-and-time interpolator of a stereo
frame-rate converter (1280x720 per eye, 60 to 120 Hz) in IHP SG13G2 at
133 MHz. It estimates motion and disparity on quarter-resolution luma with
two SAD engines over eight 256x64 SRAM macros, checks the two vector fields
against each other, and blends the in-between frame of each eye at two
pixels a cycle. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the review findings with their
fixes are in `doc/design_review.rst`.

No layout picture exists yet: the design has not been placed on the real
RTL (see What is open).

## Status

The design is **not signed off**. Figures below come from commit 667ce50,
with the runs named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| block cycles (sustained workload) | at most 48 | 48.000 | bench `test=workload`, Verilator on the RTL |
| pixel pair cycles | at most 1.0 | 1.0000 | bench `test=workload` |
| estimator held cycles | printed | 0 | bench `test=workload` |
| size | about 32,000 placed instances | 28,538 synthesized cells | runs/runs.rst, synth-real |
| core clock 133 MHz, slow corner | setup and hold met | not yet timed | none |
| register clock 50 MHz | met | not yet timed | none |
| outline, pins, grid, IR drop, DRC, LVS | specification | not yet built | none |

Closed: the specification, interface and review table; the reference model;
the full RTL at TAPS = 3 (all six units, register file, crossings, wrappers,
all eight macros); the self-checking testbench, whose runs pass on the RTL
except `test=domain_reset` (listed in `signoff/pending`); synthesis through ORFS
with the project's own script.

Open: placement on the notched floorplan with the real RTL (the flow scripts
for floorplan, scan replacement, grid and placement exist in `flow/` and
were exercised only on a stand-in), timing, the floorplan check in CI,
`signoff run --early`, mutants, coverage, clock tree, routing, GDS and the
full sign-off. The locked limits give `cells = 64000`, twice the
specification's estimate of 32,000 cells; this is recorded as the project's
own pending row `size_limit` in `signoff/pending`.

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

    make ci

This runs `signoff run signoff/frc_interp.toml --only lock,design,bench`
and synthesis. `.ci/run` calls it. Make `build/` a link to a folder under
/var/cache before you run anything.
