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

The picture is the routed base of run S9 (`runs/runs.rst`), drawn from its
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

**Release 1.2** is commit d3aa77d. Run S9 was `make -j2 -k signoff
FLOW_THREADS=8` from a fresh clone of d3aa77d into an empty build folder,
in one go. It built both revisions to GDS and their hand-off views, and
gave **SIGNOFF PASS frc_interp** (29 checks passed, 5 not applicable) and
**SIGNOFF PASS frc_interp-eco** (30 checks passed, 4 not applicable), both with `--record`.
The project's own checks passed on both revisions. `signoff run
--release` on that build then gave **SIGNOFF PASS frc_interp** (30 passed,
4 not applicable) and **SIGNOFF PASS frc_interp-eco** (31 passed, 3 not
applicable), so the release bars leave nothing open. A second clean
clone (C14) matches S9 byte for byte from synthesis through detailed
routing. The figures below, `runs/signoff.csv`, the timing summaries
(`runs/timing_summary_base.rst`, `runs/timing_summary_eco.rst`), the
integration notes and the plan's size table come from S9. Commits after
d3aa77d record them, correct the SRAM clock lead's comment and the
plan's text on it, and add `make sram-lead`, a report; no setting of the
flow differs.

Main after release 1.2 aims each SRAM clock tap at the earliest register
that drives the macro's inputs, where the release aims at the block's
register mean. Run T19, a build folder seeded from S9 that reran the
clock stage and every later one, gives 670 hold buffers against S9's 811
(425 of the 512 macro data bits with one, against 494), skew 0.593 ns,
latest insertion 1.977 ns, port registers 0.224 ns from the mean, setup
+0.101 ns, hold +0.031 ns (sign-off) and 43.13 mW (12.82 mW clock, from
`scripts/clock_power.tcl` on its sign-off parasitics). Its base `signoff
run` (without `--record`) passed 29 checks and failed only `record`,
whose timed endpoints under exceptions read 2,222 against S9's 2,226. It is
not released: no clean `make signoff` of it has run, and its late change
was not built.

The earlier releases are 1.1 (8547290, run S7) and 1.0.1 (6af828f, run
S5); `runs/runs.rst` keeps their runs and the before-and-after table of
all three.

Release 1.2 recovers the clock power that release 1.1 spent on its tree.
Each gate copy drives its registers through leaf buffers sized to their
load, the copies number 403 (one per cluster of up to 24 registers within
120 um) in place of 944, and every leaf whose registers lie more than
0.05 ns from the register mean moves to a tree net that brings it nearer.
The SRAM clock pins lead the register mean by 0.75 ns at the slow corner,
so that the macros' write data need no chain of hold buffers. The late
change maps its logic with ABC's area mapper and fits 1% of the smaller
base. `runs/runs.rst` (T11 to T18, E1 to E7, C12, S8, C13, S9) has the
causes, the tries and the candidate runs.

| release 1.2 target | limit | S9 (d3aa77d), base | met |
|---|---|---|---|
| power at the specification's workload | at most 45.8 mW (S5) | 43.21 mW, 12.88 mW of it clock (sign-off `power_mw`, `clock_power_mw`); late change 43.32 mW | yes |
| global skew, `clk_core`, slow, extracted | at most 0.666 ns (plan: 0.4 ns) | 0.606 ns (sign-off `clock_skew_ns` and the final clock report); late change 0.599 ns | release 1.1's yes, plan's no |
| latest insertion | at most 2.199 ns (plan: 2.0 ns) | 1.992 ns, min 1.386, mean 1.664 | yes, both |
| clock pin slew, slow | at most 150 ps | 132 ps | yes |
| port registers from the mean, slow | at most 0.35 ns | 0.185 ns (`fill_data`) | yes |
| SRAM clock lead on its registers' mean, slow | 0.5 ns, or what the macros' input hold needs | 0.620 to 0.950 ns on each macro's 74 input registers, 0.652 to 0.993 ns on its output registers (`make sram-lead`); 0.577 to 0.842 ns on the register mean of the block. The write data hold needs about 0.7 ns on a bit's register, which `u_motion_window_0` (0.620 ns) misses on its mean and single bits miss elsewhere, so 494 of 512 data bits keep one hold buffer | 0.5 ns yes, the hold's lead not for every bit |
| hold buffers | at most S7's 942 | 811 (537 clock stage, 218 global route, 56 routed repair) | yes |
| routed repair setup margin | 50 ps kept | +0.139 ns setup, +0.030 ns hold | yes |
| power goal in both configurations | release figure plus 2% | `power_mw` at most 44.07 mW (T18's 43.21 mW, equal to S9's, plus 2%) | in place, passed |
| late change cell goal | 1% of the new base | 391 of 39,127; 337 added, 112 removed, 1 resized, 0 moved | yes |
| late change skew within the base's | new registers on leaves that keep it | 0.599 ns against 0.606 ns | yes |

| target | specification or plan | measured | run |
|---|---|---|---|
| core clock 133 MHz, setup | met at slow, every mode | +0.139 ns worst (slow, func) | S9 sign-off |
| hold | met at every corner | +0.030 ns (fast) worst | S9 |
| port budgets and port skew | budgets as specified, registers within 0.5 ns of the mean | 0.185 ns (`fill_data`, slow) | S9 |
| clock pin slew | 150 ps at typical | 83 ps | S9 |
| slew, capacitance, fanout, SRAM pins | Liberty and SDC limits | 0 over at every corner | S9 |
| routing | zero DRC, every macro pin reached | 0 router violations, 0 opens, KLayout deck 0 markers, LVS clean | S9 |
| antennas | zero | 0 (check_antennas) | S9 |
| static IR drop | at most 3% per rail | 0.139% at 43.2 mW | S9 |
| modes | functional and scan shift at 20 MHz | both met | S9 |
| equivalence | final netlist to synthesis and to RTL | equiv proved; rtl 6,888 of 7,170 register next states proved, the rest on 64 random runs of 20,000 cycles | S9 |
| block cycles, sustained workload | at most 48 | 48 | S9 bench |
| pixel pair cycles | at most 1.0 | 1.0 | S9 bench |
| spatial-candidate loop | at most 7 cycles | 7 | S9 own checks (`make loop-check`) |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | S9 |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | S9 |
| outline | 1.6:1, notch 35% x 40% of the die | 2253.12 x 1409.94 um, notch 788.64 x 567.00 um | S9 goals |
| instances | about 32,000 | 39,127 placed without fill (39,119 standard cells, 8 macros); 26,739 synthesized cells without buffers and ties | S9 |
| clock skew, `clk_core` | plan: 0.4 ns at slow, extracted | 0.606 ns (1.386 to 1.992 ns); missed | S9 final clock report |
| latest insertion, `clk_core` | plan: 2.0 ns at slow, extracted | 1.992 ns, mean 1.664 ns | S9 |
| port register offset from the mean | plan: 0.35 ns at slow | 0.185 ns (`fill_data`) | S9 |
| clock pin slew at slow | plan: 150 ps | 132 ps | S9 |
| SRAM clock lead on the register mean | plan: 0.5 ns at slow | 0.577 to 0.842 ns | S9 |
| SRAM clock lead on its data registers | plan: 0.7 ns at slow (write data hold) | 0.620 to 0.950 ns on the mean of each macro's input registers, 0.62 ns at `u_motion_window_0`; single bits lower (0.57 ns at bit 5 of `u_checked_vector_0`), so 494 of 512 data bits take a hold buffer; missed | S9 (`make sram-lead`, T18's path reports) |
| late change cells | within 1% of 39,127 (goal 391) | 337 added, 1 resized, 0 moved (goal 391 each), 112 removed | S9 |
| late change clock tree | frozen, new registers on existing leaves | no gate added, no register moved; 12 new registers on existing leaves; skew 0.599 ns | S9 frozen check |
| late change, every target above | as the base | SIGNOFF PASS, setup +0.074 ns, hold +0.021 ns, 43.32 mW, equivalent to the patched RTL (equiv and rtl) | S9 |

## What is closed and what is open

Closed:

- both revisions, signed off by one `make signoff` from a clean clone
  (S9), with their hand-off views, pin order file and timing summaries,
  and the release bars on that build;
- a flow that repeats itself: S9 and the clean build C14 match byte for
  byte from synthesis through detailed routing, which reaches zero
  violations at its 5th of 64 iterations, and T18 matches S9 from the
  clock stage through the final database;
- clock power: 43.21 mW at the specification's workload, 12.88 mW of it
  clock, against release 1.1's 56.10 and 25.51 mW and release 1.0.1's
  45.83 and 15.44 mW, with the breakdown by cell class for S5, S7, S8 and
  S9 (`scripts/clock_power.tcl`, which gives sign-off's `power_mw` and
  `clock_power_mw` to the last digit) and a power goal of 44.07 mW in both
  configurations;
- hold buffers: 811 against release 1.1's 942, since the SRAM clock lead
  now follows the macros' write data hold, and no data bit takes a chain
  of two;
- the plan's latest insertion (1.992 ns against 2.0 ns) and clock pin slew
  (132 ps against 150 ps) at the slow corner, and every SRAM clock pin at
  least 0.5 ns ahead of the register mean;
- the late change within 1% of the new base (337 cells added against 391),
  its logic mapped by ABC's area mapper (runs E1 to E7);
- stage stamps that cover each stage's settings, files and thread count;
- the cause of release 1.0.1's clock spread, written up with its tables,
  commands and picture (`runs/runs.rst`, K0);
- tie cells shared by proximity up to the fanout limit;
- the specification of both revisions, the interface, the review table,
  and the reference model with a rule switch.

Open:

- the plan's 0.4 ns skew at the slow corner on extracted parasitics is
  missed: 0.606 ns in S9 (0.518 ns at global route, and 0.09 ns more once
  extracted). No sign-off limit is missed, and hold repair covers it. The
  tries K1 to K14 (release 1.1) and T1 to T18 in `runs/runs.rst` are the
  attempts made; what is left is the balance of gated against ungated
  branches, done by the tool on its own estimate and then corrected leaf
  by leaf;
- the plan's lead of 0.7 ns on each SRAM's data registers, which the
  write data hold asks for at the slow corner: on their mean the leads are
  0.620 to 0.950 ns (`u_motion_window_0` under), but single data
  registers sit on gated leaves as much as 0.23 ns before the block's
  register mean (bit 5 of `u_checked_vector_0`, led by 0.57 ns), and the
  tap is chosen on the block's mean, so 494 of the 512 data bits still
  take one hold buffer each. Two attempts were made: T18 (the lead of
  release 1.2) and T19 on main (the tap aimed at the earliest input
  register, 425 data bits with a buffer), so this is not yet listed as a
  miss. The spread comes mostly from the balance's moves at global route,
  after the taps are placed. The repair puts sg13g2_dlygate4sd3_1 (0.58 ns
  at the slow corner) where about 0.1 ns would do;
- the late change reroutes base nets beside the clock trunk: in E7 (C13's
  base) `clknet_0_clk_core_regs` gained 0.054 pF of coupling and the
  revision's mean arrival rose by 0.036 ns and its skew by 0.008 ns. On
  S9's base the mean rises by 0.020 ns and the skew falls (0.599 against
  0.606 ns), so the target holds there, but the change's routing does not
  keep clear of the trunk;
- the late change's cell goal (391) and both power goals (44.07 mW) were
  set from S9's base; main's clock stage gives another base (T19: 38,985
  instances, 43.13 mW), and the next release run sets them from its own;
- seven tree loads that cross a macro column found no net in their band
  to move to in release 1.1 (K11c2's extracted table); this was not read
  again on S9;
- the flow's own limit report counts antenna diodes as loads and shows a
  clock net of eight leaf buffers and two diodes as a fanout violation,
  which sign-off leaves out (`signoff help timing`, electrical);
- three mutants survive in each revision (`sad_engine` line 236,
  `candidate_gen` line 491, `sram_256x64` line 24). `runs/runs.rst` argues
  that none changes an output, but the prover gives up on them, so the
  arguments are not proofs;
- the RTL equivalence leaves 282 of 7,170 register next states to 64
  random runs of 20,000 cycles (`rtl` check notes), not to a proof.

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs `make`,
`python3` and `patch` where they are missing and checks that the rest is
present.

## Test command

    make ci

`.ci/run` calls it, two targets at a time on four threads each. From a clean clone with an empty environment it passed in 12 minutes (731 s for `make ci`, commit db1de5b, beside two sign-off runs on the same machine). It runs:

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
