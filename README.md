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

The picture is the routed base of run S12 (`runs/runs.rst`), drawn from its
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

**Release 1.4** is commit 6d1d93a. Run S13 was `make -j2 -k signoff
FLOW_THREADS=8` from a fresh clone of 6d1d93a into an empty build folder,
in one go. It built both revisions to GDS and their hand-off views, and
gave **SIGNOFF PASS frc_interp** (29 checks passed, 5 not applicable) and
**SIGNOFF PASS frc_interp-eco** (30 checks passed, 4 not applicable) with
`--record`. The project's own checks passed on both revisions. Run S12,
the same command on another fresh clone, built the same databases byte for
byte. On S12's build, `signoff run --release` gave SIGNOFF PASS for both
revisions, and the `rtl` check run alone passed on draws 1 to 5 (`--seed`)
of both. Both revisions are signed off.

Release 1.4 carries RTL in which no register without reset holds a bit
whose next state is a constant, except the two occlusion label bits of the
checked word that the late change drives (design plan, RTL freeze). The
`rtl` check therefore needs no list of registers left to random runs: it
proves 22,970 of the base's 22,974 compare points, and the four left are
those label bits at the checked-vector write registers. The routed repair
sizes up any driver that the extracted load holds over its capacitance
limit. The design carries the start rule of eye row 0, which waits until
eye row 44 of the pair before has been checked in both eyes, and crossing
data registers without reset (`make join-check`, `make crossing-check`).
The hand-off SDC of each mode is written by `write_sdc` from the final
database and loads from the hand-off folder alone (`make
handoff-sdc-check`).

The figures below, `runs/signoff.csv`, the timing summaries
(`runs/timing_summary_base.rst`, `runs/timing_summary_eco.rst`), the
integration notes and the plan's size table come from S12 (the late
change's from S12b, a second sign-off on S12's build, `runs/runs.rst`).
S13's sign-off figures equal them all but the RTL simulation's run time.
The earlier releases are 1.3 (1f63e4e, run S10), 1.2 (d3aa77d, run S9),
1.1 (8547290, run S7) and 1.0.1 (6af828f, run S5);
`runs/runs.rst` keeps their runs and the before-and-after tables.

| target | specification or plan | measured | run |
|---|---|---|---|
| core clock 133 MHz, setup | met at slow, every mode | base +0.124 ns, late change +0.023 ns worst (slow, func) | S12 sign-off |
| hold | met at every corner | base +0.029 ns, late change +0.020 ns (fast) worst | S12 |
| port budgets and port skew | budgets as specified, registers within 0.5 ns of the mean | 0.227 ns (`fvec_data`, slow) | S12 |
| clock pin slew | 150 ps at typical | 86 ps | S12 |
| slew, capacitance, fanout, SRAM pins | Liberty and SDC limits | 0 over at every corner | S12 |
| routing | zero DRC, every macro pin reached | 0 router violations, 0 opens, KLayout deck 0 markers, LVS clean | S12 |
| antennas | zero | 0 (check_antennas) | S12 |
| static IR drop | at most 3% per rail | base 0.118% at 42.74 mW, late change 0.118% at 42.87 mW | S12 sign-off, `ir` |
| modes | functional and scan shift at 20 MHz | both met | S12 |
| equivalence | final netlist to synthesis and to RTL | equiv proved in both; rtl proves 22,970 of 22,974 compare points of the base (the rest on 64 random runs of 20,000 cycles) and passes on draws 1 to 5 of both revisions | S12 |
| block cycles, sustained workload | at most 48 | 48 (sign-off workload); 48.000 over two frame pairs joined back to back (`make join-check`) | S12 bench, own checks |
| pixel pair cycles | at most 1.0 | 1.0; 1.0000 over the joined frame pairs | S12 bench, own checks |
| spatial-candidate loop | at most 7 cycles | 7 | S12 own checks (`make loop-check`) |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | S12 |
| coverage | 90% lines and branches | 99.6% lines, 99.2% branches | S12 |
| power at the specification's workload | goal 43.84 mW (C15's base plus 2%) | 42.74 mW, 12.39 mW of it clock; late change 42.87 mW | S12 |
| outline | 1.6:1, notch 35% x 40% of the die | 2253.12 x 1409.94 um, notch 788.64 x 567.00 um | S12 goals |
| instances | about 32,000 | 38,445 placed without fill (38,437 standard cells, 8 macros); 26,561 synthesized cells without buffers and ties | S12 |
| clock skew, `clk_core` | plan: 0.4 ns at slow, extracted | 0.541 ns (1.378 to 1.918 ns); missed | S12 final clock report |
| latest insertion, `clk_core` | plan: 2.0 ns at slow, extracted | 1.918 ns, mean 1.634 ns | S12 |
| port register offset from the mean | plan: 0.35 ns at slow | 0.227 ns (`fvec_data`) | S12 |
| clock pin slew at slow | plan: 150 ps | 135 ps | S12 |
| SRAM clock lead on the register mean | plan: 0.5 ns at slow | 0.552 to 0.973 ns | S12 final clock report |
| SRAM clock lead on its data registers | plan: 0.7 ns at slow (write data hold) | 0.658 to 1.032 ns on the mean of each macro's input registers, `u_motion_window_0` (0.658 ns) and `u_disparity_window_0` (0.680 ns) under; single bits not read; missed | S12 (`make sram-lead`) |
| hold buffers | release 1.1's 942 at most | 637 (clock stage 463, global route 122, routed repair 52) | S12 |
| late change cells | within 1% of 38,445 (goal 384) | 318 added, 2 resized, 2 moved (goal 384 each), 115 removed | S12b |
| late change clock tree | frozen, new registers on existing leaves | no gate added, no register moved; 12 new registers on existing leaves; skew 0.543 ns | S12b frozen check |
| late change, every other target | as the base | setup +0.023 ns, hold +0.020 ns, 42.87 mW, equiv proved, rtl proved in full | S12b |
| hand-off constraints | each mode's SDC loads from the hand-off folder alone | both modes in both revisions, 2 clocks, 226 of 228 inputs and 160 of 160 outputs with a delay | S12 own checks (`make handoff-sdc-check`) |

## What is closed and what is open

Closed:

- both revisions, signed off by one `make signoff` from a clean clone
  (S13), with their hand-off views, pin order file and timing summaries,
  and the release bars on the identical build of S12;
- RTL equivalence on every draw: no register without reset holds a
  constant bit but the late change's two label bits, and `rtl` passes on
  draws 1 to 5 of both revisions (it failed on draws 1, 3 and 5 of the
  late change and draw 5 of the base before, runs C15, S10 and A1);
- the two RTL faults of release 1.3, each with a check that fails on the
  RTL before the mend and passes on both revisions after it;
- hand-off constraints that load from the hand-off folder alone, in both
  revisions;
- a flow that repeats itself: S13 matches S12 byte for byte through the
  final databases of both revisions, S12 matches S11 through detailed
  routing and T20 through the routed repair;
- clock power: 42.74 mW at the specification's workload, 12.39 mW of it
  clock (release 1.1: 56.10 and 25.51 mW), with a power goal of 43.84 mW
  in both configurations;
- hold buffers: 637 against release 1.3's 732 and release 1.1's 942;
- the plan's latest insertion (1.918 ns against 2.0 ns) and clock pin
  slew (135 ps against 150 ps) at the slow corner, and every SRAM clock
  pin at least 0.5 ns ahead of the register mean;
- the late change within 1% of the base (318 cells added against 384),
  its logic mapped by ABC's area mapper (runs E1 to E7);
- stage stamps that cover each stage's settings, files and thread count;
- the specification of both revisions, the interface, the review table,
  and the reference model with a rule switch.

Open:

- the standard-cell Liberty in the kit (`$PDK_ROOT`, revision 0.1.4)
  reads slower than the copy in the flow's platform (revision 0.1.3) that
  the flow and sign-off use. On S12's hand-off views the base reads
  +0.023 ns of setup at the slow corner with 0.1.4 (+0.124 ns with
  0.1.3), and the late change -0.102 ns (+0.023 ns with 0.1.3). The
  block is not signed off with 0.1.4;
- the plan's 0.4 ns skew at the slow corner on extracted parasitics is
  missed: 0.541 ns in S12. No sign-off limit is missed, and hold repair
  covers it. The tries K1 to K14 (release 1.1) and T1 to T19 in
  `runs/runs.rst` are the attempts made; what is left is the balance of
  gated against ungated branches, done by the tool on its own estimate and
  then corrected leaf by leaf;
- the plan's lead of 0.7 ns on each SRAM's data registers, which the
  write data hold asks for at the slow corner: on the mean of each
  macro's input registers the leads are 0.658 to 1.032 ns in S12, with
  `u_motion_window_0` (0.658 ns) and `u_disparity_window_0` (0.680 ns)
  under. Three attempts were made (T18, T19 and main's flow in S10), so
  this is a miss with its best figure. The spread comes mostly from the
  balance's moves at global route, after the taps are placed. The repair
  puts sg13g2_dlygate4sd3_1 (0.58 ns at the slow corner) where about
  0.1 ns would do;
- the late change reroutes base nets beside the clock trunk: in E7 (C13's
  base) `clknet_0_clk_core_regs` gained 0.054 pF of coupling and the
  revision's mean arrival rose by 0.036 ns. In S12b the late change's skew
  is 0.543 ns against the base's 0.541 ns, so the target holds, but the
  change's routing does not keep clear of the trunk;
- seven tree loads that cross a macro column found no net in their band
  to move to in release 1.1 (K11c2's extracted table); this was not read
  again since;
- the flow's own limit report counts antenna diodes as loads and shows a
  clock net of eight leaf buffers and two diodes as a fanout violation,
  which sign-off leaves out (`signoff help timing`, electrical);
- three mutants survive in each revision (`sad_engine` line 236,
  `candidate_gen` line 517, `sram_256x64` line 27). `runs/runs.rst` argues
  that none changes an output, but the prover gives up on them, so the
  arguments are not proofs;
- the base's `rtl` check leaves 4 of 22,974 compare points, the late
  change's label bits 28:27 at the two checked-vector write registers, to
  64 random runs of 20,000 cycles rather than a proof.

## Tools

You need the installed `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs `make`,
`python3` and `patch` where they are missing and checks that the rest is
present.

## Test command

    make ci

`.ci/run` calls it, two targets at a time on four threads each. From a clean clone with an empty environment it passed in 9 minutes (528 s for `make ci`, commit c74cee2, beside the release run S13 on the same machine). It runs:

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
