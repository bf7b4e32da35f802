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

The picture is the routed base of run S10 (`runs/runs.rst`), drawn from its
GDS by `flow/picture_routed.py`: Metal2 red, Metal3 green, Metal4 yellow,
Metal5 blue and the TopMetal1 grid violet, the eight SRAM macros in brown.
The west stack holds six window and vector-row macros with a gap between
each back-to-back pair and the engines in their channels. The two
checked-vector macros stand below the notch, with the request strip above
checked vector 1.

Two revisions ship: the base, and the late change (ECO) that gives a block
failing the left-right check its farther neighbour's vector and an
occlusion label (design plan, Late change: occlusion rule). The late
change is a patch in `eco/` that `make eco` takes into the base's routed
database, with no change to macros, pins, grid or clock tree.

## Status

**Release 1.3** is commit 1f63e4e. Run S10 was `make -j2 -k signoff
FLOW_THREADS=8` from a fresh clone of 1f63e4e into an empty build folder,
in one go. It built both revisions to GDS and their hand-off views. The
base gave **SIGNOFF PASS frc_interp** (29 checks passed, 5 not
applicable) with `--record`, and `signoff run --release` on that build
gave SIGNOFF PASS frc_interp as well. The late change gave **SIGNOFF OPEN
frc_interp-eco**: every check passed but `rtl`, whose random runs moved
none of the 38 registers that rest on them in the default draw. That item
stands in `signoff/pending` as a fault of the command (see Open below),
so the late change is not signed off and fails the release bars. The
project's own checks passed on both revisions. The candidate run C15 (a
clean build of the mended RTL, 9160172) matches S10 byte for byte from
synthesis through the final databases of both revisions. The figures below,
`runs/signoff.csv`, the timing summaries (`runs/timing_summary_base.rst`,
`runs/timing_summary_eco.rst`), the integration notes and the plan's size
table come from S10. Commits after 1f63e4e record these figures and add
the other draws to the reason of the pending row; no setting of the flow
or of sign-off differs.

Release 1.3 carries the estimator's start rule for eye row 0, which waits
until eye row 44 of the pair before has been checked in both eyes, and the
crossing data registers `config_source` and `status_source` without reset
(design plan, RTL freeze). `make join-check` and `make crossing-check`
test both on every revision. The hand-off SDC of each mode is written by
`write_sdc` from the final database and loads from the hand-off folder
alone (`make handoff-sdc-check`). The clock stage aims each SRAM clock tap
at the earliest register that drives the macro's inputs, and the goals
follow its base: `power_mw` at most 43.84 mW in both configurations and
the late change's cells at most 390.

The earlier releases are 1.2 (d3aa77d, run S9), 1.1 (8547290, run S7) and
1.0.1 (6af828f, run S5); `runs/runs.rst` keeps their runs and the
before-and-after tables.

| target | specification or plan | measured | run |
|---|---|---|---|
| core clock 133 MHz, setup | met at slow, every mode | +0.072 ns worst (slow, func) | S10 sign-off |
| hold | met at every corner | +0.030 ns (fast) worst | S10 |
| port budgets and port skew | budgets as specified, registers within 0.5 ns of the mean | 0.192 ns (`fill_data`, slow) | S10 |
| clock pin slew | 150 ps at typical | 84 ps | S10 |
| slew, capacitance, fanout, SRAM pins | Liberty and SDC limits | 0 over at every corner | S10 |
| routing | zero DRC, every macro pin reached | 0 router violations, 0 opens, KLayout deck 0 markers, LVS clean | S10 |
| antennas | zero | 0 (check_antennas) | S10 |
| static IR drop | at most 3% per rail | base 0.129% at 42.99 mW, late change 0.129% at 43.10 mW | S10 sign-off, `ir` |
| modes | functional and scan shift at 20 MHz | both met | S10 |
| equivalence | final netlist to synthesis and to RTL | base: equiv proved, rtl 6,892 of 7,170 register next states proved and the rest on 64 random runs of 20,000 cycles; late change: equiv proved, rtl open (see Open) | S10 |
| block cycles, sustained workload | at most 48 | 48 (sign-off workload); 48.000 over two frame pairs joined back to back (`make join-check`) | S10 bench, own checks |
| pixel pair cycles | at most 1.0 | 1.0; 1.0000 over the joined frame pairs | S10 bench, own checks |
| spatial-candidate loop | at most 7 cycles | 7 | S10 own checks (`make loop-check`) |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | S10 |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | S10 |
| power at the specification's workload | goal 43.84 mW (C15's base plus 2%) | 42.99 mW, 12.61 mW of it clock; late change 43.10 mW | S10 |
| outline | 1.6:1, notch 35% x 40% of the die | 2253.12 x 1409.94 um, notch 788.64 x 567.00 um | S10 goals |
| instances | about 32,000 | 39,065 placed without fill (39,057 standard cells, 8 macros); 26,743 synthesized cells without buffers and ties | S10 |
| clock skew, `clk_core` | plan: 0.4 ns at slow, extracted | 0.598 ns (1.360 to 1.958 ns); missed | S10 final clock report |
| latest insertion, `clk_core` | plan: 2.0 ns at slow, extracted | 1.958 ns, mean 1.656 ns | S10 |
| port register offset from the mean | plan: 0.35 ns at slow | 0.192 ns (`fill_data`) | S10 |
| clock pin slew at slow | plan: 150 ps | 136 ps | S10 |
| SRAM clock lead on the register mean | plan: 0.5 ns at slow | 0.557 to 0.865 ns | S10 final clock report |
| SRAM clock lead on its data registers | plan: 0.7 ns at slow (write data hold) | 0.635 to 1.047 ns on the mean of each macro's 74 input registers, `u_motion_window_0` (0.635 ns) and `u_disparity_window_0` (0.664 ns) under; single bits not read on S10; missed | S10 (`make sram-lead`) |
| hold buffers | release 1.1's 942 at most | 732 (clock stage 549, global route 129, routed repair 54) | S10 |
| late change cells | within 1% of 39,065 (goal 390) | 339 added, 3 resized, 3 moved (goal 390 each), 109 removed | S10 |
| late change clock tree | frozen, new registers on existing leaves | no gate added, no register moved; 12 new registers on existing leaves; skew 0.596 ns | S10 frozen check |
| late change, every other target | as the base | setup +0.058 ns, hold +0.023 ns, 43.10 mW, equiv proved; SIGNOFF OPEN on `rtl` | S10 |
| hand-off constraints | each mode's SDC loads from the hand-off folder alone | both modes in both revisions, 2 clocks, 226 of 228 inputs and 160 of 160 outputs with a delay | S10 own checks (`make handoff-sdc-check`) |

## What is closed and what is open

Closed:

- the base revision, signed off by one `make signoff` from a clean clone
  (S10), with its hand-off views, pin order file and timing summary, and
  the release bars on that build;
- the two RTL faults, each with a check that fails on the RTL before the
  mend and passes on both revisions after it;
- hand-off constraints that load from the hand-off folder alone, in both
  revisions;
- a flow that repeats itself: S10 and the candidate C15 match byte for
  byte from synthesis through the final databases of both revisions;
- clock power: 42.99 mW at the specification's workload, 12.61 mW of it
  clock (release 1.1: 56.10 and 25.51 mW), with a power goal of 43.84 mW
  in both configurations;
- hold buffers: 732 against release 1.2's 811 and release 1.1's 942;
- the plan's latest insertion (1.958 ns against 2.0 ns) and clock pin
  slew (136 ps against 150 ps) at the slow corner, and every SRAM clock
  pin at least 0.5 ns ahead of the register mean;
- the late change within 1% of the base (339 cells added against 390),
  its logic mapped by ABC's area mapper (runs E1 to E7);
- stage stamps that cover each stage's settings, files and thread count;
- the specification of both revisions, the interface, the review table,
  and the reference model with a rule switch.

Open:

- the late change is not signed off. Its `rtl` check fails in the random
  runs: in the default draw none of the 38 candidate generator registers
  behind `[[retimed]]` changed, so the check stops. The same check on the
  same database with `--seed 2` moved 34 of them and passed, the base's
  default draw moved 29 of them and passed, and the late change does not
  touch the candidate generator. Of the draws 1 to 5 on the late change,
  2 and 4 pass and 1, 3 and 5 fail, and the base's own database fails
  with draw 5 in the same way, so the base's pass also rests on its draw. This is listed in `signoff/pending` as
  a fault of the command (`frc_interp-eco:rtl:run`). A reset on the
  candidate generator's block bound registers might let the check prove
  them instead; that is a change to the frozen RTL, and it was neither
  made nor tried. What stands in for it
  is the late change's `equiv` (proved against its resynthesized RTL),
  `gatesim` (every bench run on its final netlist) and the base's `rtl`.
  `signoff run --release` on S10's build therefore gives SIGNOFF FAIL
  frc_interp-eco (30 passed, failed: rtl);
- the standard-cell Liberty in the kit (`$PDK_ROOT`, revision 0.1.4)
  reads about 0.1 ns slower on the worst setup path than the copy in the
  flow's platform (revision 0.1.3) that the flow and sign-off use: the
  base's hand-off reads -0.036 ns (late change -0.063 ns) at the slow
  corner with 0.1.4, against +0.072 ns with 0.1.3. The block is not
  signed off with 0.1.4;
- the plan's 0.4 ns skew at the slow corner on extracted parasitics is
  missed: 0.598 ns in S10. No sign-off limit is missed, and hold repair
  covers it. The tries K1 to K14 (release 1.1) and T1 to T19 in
  `runs/runs.rst` are the attempts made; what is left is the balance of
  gated against ungated branches, done by the tool on its own estimate and
  then corrected leaf by leaf;
- the plan's lead of 0.7 ns on each SRAM's data registers, which the
  write data hold asks for at the slow corner: on the mean of each
  macro's input registers the leads are 0.635 to 1.047 ns in S10, with
  `u_motion_window_0` (0.635 ns) and `u_disparity_window_0` (0.664 ns)
  under. Three attempts were made (T18, T19 and main's flow in S10), so
  this is a miss with its best figure. The spread comes mostly from the
  balance's moves at global route, after the taps are placed. The repair
  puts sg13g2_dlygate4sd3_1 (0.58 ns at the slow corner) where about
  0.1 ns would do;
- the late change reroutes base nets beside the clock trunk: in E7 (C13's
  base) `clknet_0_clk_core_regs` gained 0.054 pF of coupling and the
  revision's mean arrival rose by 0.036 ns. In S10 the late change's mean
  arrival is 0.011 ns later than the base's and its skew is lower (0.596
  against 0.598 ns), so the target holds, but the change's routing does
  not keep clear of the trunk;
- seven tree loads that cross a macro column found no net in their band
  to move to in release 1.1 (K11c2's extracted table); this was not read
  again since;
- the flow's own limit report counts antenna diodes as loads and shows a
  clock net of eight leaf buffers and two diodes as a fanout violation,
  which sign-off leaves out (`signoff help timing`, electrical);
- three mutants survive in each revision (`sad_engine` line 236,
  `candidate_gen` line 494, `sram_256x64` line 24). `runs/runs.rst` argues
  that none changes an output, but the prover gives up on them, so the
  arguments are not proofs;
- the base's RTL equivalence leaves 278 of 7,170 register next states to
  64 random runs of 20,000 cycles (`rtl` check notes), not to a proof.

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs `make`,
`python3` and `patch` where they are missing and checks that the rest is
present.

## Test command

    make ci

`.ci/run` calls it, two targets at a time on four threads each. From a clean clone with an empty environment it passed in 8 minutes (467 s for `make ci`, commit 2e80e32, beside the release run S10 on the same machine). It runs:

- `signoff run --only lock,design,bench,mutants,coverage` on both
  configurations, `signoff/frc_interp.toml` and `signoff/frc_interp_eco.toml`
  (the late change's patched RTL, made by `make eco-rtl`);
- `make loop-check`, the spatial-candidate loop measured on two bench runs;
- `make crossing-check`, the crossing data registers through a reset of
  each domain with its transfer in flight;
- `make join-check`, the sustained workload on two frame pairs joined back
  to back, on both revisions and on the old eye row start rule (three bench
  builds of about 50 s on three threads and three runs of about 4 s);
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
| `make check-own` | the project's own checks: scan shift through every chain, four-state reset simulation, the loop, crossing and joined workload checks, the hand-off constraint load |
| `make sram-lead` | the SRAM clock lead on the mean of each macro's own input and output registers, on the final slow parasitics |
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
- `make crossing-check`: a probe around the bench
  (`tb/frc_interp_crossing_tb.sv`) that resets each clock domain while its
  crossing is in flight and fails when `config_source` or `status_source`
  changes anywhere but at the edge that starts its transfer. It must also
  catch a copy of the RTL with their asynchronous clears put back
  (`tests/cases/crossing_reset.patch`);
- `make join-check`: the workload test of a patched copy of the sign-off
  bench (`tb/frc_interp_tb_join.patch`) on the joined case in
  `tests/cases/join`, which `python3 model/frc_model.py --join` writes. A
  whole frame pair runs with no pause, and the next pair's columns 0 to 15
  ride on its blocks 7184 to 7199. The next pair's temporal 1 of block K is
  offered as soon as finished vector K is out. Both revisions must pass with
  `block_cycles` at most 48 and `pixel_pair_cycles` at most 1.0, and the base
  must fail at eye row 44 on the start rule that
  `tests/cases/join_row_limit.patch` puts back;
- `scripts/handoff_sdc`: loads each mode's hand-off SDC in sta from a copy
  of the hand-off folder with the slow Liberty that sign-off uses, and fails
  on an error, an unmatched name or a file read from outside the copy;
- `scripts/count_cells.tcl`: the placed instance count against the
  specification's estimate of 32,000.

The design has one level, so flat timing is the timing that `signoff`
reports, and no script of the project's own repeats it.
