Late change: occlusion rule
===========================

Run E1
------

The occlusion rule of the cross-check (``eco/cross_check.patch``) was taken
into the routed database of run F4 by ``make eco``. The patched RTL was a
copy of the committed RTL with the patch applied, because the working tree
held unrelated edits to two other units at the time::

    make eco FLOW_BUILD=build/f4 ECO_BUILD=<build>/eco_real \
      ECO_RTL_DIR=<build>/rtl_real ECO_RTL_TARGET=

Every stage ran with four threads on a machine shared with other runs.

The change
~~~~~~~~~~

Resynthesis gave 28,494 cells against the base's 28,382. Random simulation
of both netlists (16,384 patterns, leaves named by register, macro pin and
port) found these differences against the base database:

==================================  =====
item                                count
==================================  =====
endpoints whose input differs       59
registers added                     12
clock gates added                   2
base registers moved to a new gate  29
base cells removed                  143
cells added by the plan             286
==================================  =====

The changed endpoints are the 29 checked-word registers, ``out_near``,
``left_difference``, ``right_difference``, ``left_near[0]``, the checked
vector buffers' bits 27 and 28, and the ports ``fvec_data[28:27]``. The
resynthesized cross-check keeps ``out_near[0]`` as a register of its own
(the base merged it into ``own_word``), so both 10-bit subtractors behind
it are rebuilt. That, and not the occlusion logic, is most of the 286
cells.

First placement: one gate per enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first plan kept one copy of each new clock gate and buffered the
vector gate's 24 registers with three ``sg13g2_buf_4``. Those registers sit
by the two checked-vector macros, about 1,000 um apart, so the gated net
crossed the core::

    3    0.34    2.14    1.53    2.95 ^ u_cross_check.u_vector_gate.u_cell/GCLK (sg13g2_slgcp_1)
    8    0.08    0.21    1.13    4.09 ^ eco_clkbuf266/X (sg13g2_buf_4)

The registers were clocked 2.6 ns after their old leaf at the slow corner,
which left the
occlusion compare 2.0 ns short and the checked-word captures 0.56 ns
short of hold at the fast corner. The plan now copies a new gate for each
group of up to eight sinks within 100 um of each other, and places each
copy beside its group on the nearest leaf with room. The vector gate
became six copies and the checked gate three. A leaf that feeds an SRAM
clock pin is no longer a candidate, since it runs ahead of the registers.

The second placement also runs ``repair_timing -setup`` on the new nets,
which the first did not. Repair on the new nets held the base nets with
dont_touch. With the base
cells held as well, ``repair_design`` stopped with RSZ-3006 when it had to
buffer in front of a held load. Base cells that a new net reaches are
now left free, and one of them was resized.

=============================================  ===========  ===========
figure, global-route estimate                  one gate     gate copies
=============================================  ===========  ===========
worst setup through the change, slow (ns)      -2.009       +0.243
worst hold through the change, fast (ns)       -0.557       +0.120
cells added after repair                       350          309
base cells resized                             0            1
=============================================  ===========  ===========

Routed result
~~~~~~~~~~~~~

The detailed route of the second plan was clean after its optimization
iterations. Three antenna rounds followed, each a further route of about
nine minutes, and left one violation, which is the base's own (net13902,
ratio 436 on Metal2). No pin without access point (DRT-1231) was met.

=============================  =====================  =====================
stage                          wall time              result
=============================  =====================  =====================
dumps, synthesis, plan         1.5 min                286 cells planned
edit, placement, repair, GRT   1.5 min                no overflow
detailed route and antennas    63 min                 0 violations, 1 antenna
final views, GDS, hand-off     5 min                  392 of 392 ports labelled
frozen check (own)             1 min                  8 macros, 51,500 supply shapes unchanged
=============================  =====================  =====================

The final report of the late change, against the same report of run F4::

    == slow corner: setup worst -1.055 ns, total -62.923 ns, hold worst -0.520 ns, total -5.310 ns
    == fast corner: setup worst 2.062 ns, total 0.000 ns, hold worst -0.184 ns, total -4.854 ns
    == limits: 21 slew, 19 capacitance, 2 fanout violations

=========================  ==========  ==========
figure                     run F4      late change
=========================  ==========  ==========
setup worst, slow (ns)     -0.918      -1.055
setup total, slow (ns)     -36.06      -62.92
hold worst, slow (ns)      -0.301      -0.520
hold worst, fast (ns)      -0.181      -0.184
slew violations            9           21
capacitance violations     14          19
=========================  ==========  ==========

The worst setup path is now the occlusion compare (``check_cv_data[5]`` to
``occlusion[0]``, -1.06 ns). It starts 0.60 ns late behind a gate copy
and crosses the core on ``sg13g2_nor3_2`` and ``sg13g2_a21oi_1`` stages
of over 1 ns each, which the global-route estimate put at +0.24 ns. The
worst hold misses are captures of ``check_cv_data[6:11]`` at the slow
corner, behind the same gate delay. The new slew misses are the enable net
of the six vector-gate copies (3.49 ns against 2.51 ns) and one base net,
``own_word[2]``, that took new loads (0.43 pF against 0.30 pF).

Sign-off of the late change, with ``-D eco=<build>/eco_real -D flow=build/f4``:

=======  ======  =================================================================
check    result  notes
=======  ======  =================================================================
lock     PASS
design   PASS    14 of 14 items
equiv    PASS    42 s, compared with ``scan_en = 0``
frozen   PASS    79 s, 50 clock-tree changes allowed by frozen.except
goals    PASS    the three frozen-figure goals; the others need runs not made here
rtl      FAIL    725 s, 38 registers unmatched and 241 undecided, none in the
                 cross-check; run F4's own sign-off fails on the same 38
=======  ======  =================================================================

The ``rtl`` check ran on a copy of this configuration whose design file
lists the patched copy of the committed RTL, since ``design_eco.json``
names ``build/eco/rtl``, which then held the working tree's unrelated
edits. Its unmatched registers are the candidate generator's
``disparity_candidate2``, ``motion_candidate2`` and their neighbours, which
synthesis merges. The base fails the same way, so the miss is not the late
change's.

==============  =====  ===========
figure          value  goal (max)
==============  =====  ===========
cells_added     309    399
cells_removed   143    none
cells_resized   1      399
cells_moved     1      399
nets_rerouted   1,273  none
==============  =====  ===========

The eight chains were traced through the final netlist against the updated
chain report: 6,895 scan flops, every one on a chain, and the four chains
that took new flops are 957 to 959 long with their ends unchanged.

Not checked
~~~~~~~~~~~

The shift simulation (``make eco-scan``) was not run, nor the sign-off
checks other than those above (timing, layout, DRC and LVS among them).

Timing is not closed. A repair round on the routed database with the
extracted parasitics is the next step: the enable of the gate copies and
the overloaded ``own_word[2]`` need buffers, and the compare path needs
sizing or a placement that keeps its cells between its two operand
registers. The antenna rounds re-route three times for the base's one
leftover violation; they should run only on violations that the change
adds.

The occlusion rule changes the clock tree, which the requirements freeze:
the patch gates the checked word, so 29 base registers move from their
leaves to new gate copies. The [frozen] table allows these changes by name
with a reason. Writing the hold of the checked word as a data enable would
keep those registers on their leaves.

Run E2
------

The same change on the same base, after the placement, repair and antenna
fixes below::

    make eco FLOW_BUILD=build/f4 ECO_BUILD=<build>/eco \
      ECO_RTL_DIR=<build>/rtl_f4 ECO_RTL_TARGET=

The patched copy was made from the RTL that run F4 was synthesized from.
The committed RTL has since registered the slot fields in each engine's
channel, and resynthesizing it against the F4 base found 257 changed
endpoints and stopped on a changed cone that reads a clock net.

Placement by cone
~~~~~~~~~~~~~~~~~

E1 put each new cell at the mean of its neighbours and chose each leaf as
the nearest buffered copy of the base net with the right value. The
compare read ``check_cv_data[5]`` through ``wire13928`` at x = 664 um, its
cells spread from x = 316 um to x = 931 um, and the new ``occlusion``
registers went with them. Each new cell now sits
at the median of the registers, ports and base cells that its cones start
and end at, with a leaf traced back through the base's buffers to its
register. The compare and both ``occlusion`` registers now sit beside
``check_cv_data[7:0]`` and ``next_word[7:0]`` at x = 16 to 100 um.

Repair at placement now also frees the nets of the 65 base cells that the
plan rewires (the re-clocked registers, the changed endpoints and the
scan neighbours), so that
hold on the re-clocked registers' scan inputs can be repaired, and it
buffers wires over 500 um with 20% slew and capacitance margins. Pin swaps,
buffer removal and cloning are off in ``repair_timing``: on a free base
cell beside a held net they stopped the session with ODB-0372.

::

    [INFO RSZ-0038] Inserted 45 buffers in 20 nets.
    [INFO RSZ-0094] Found 143 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 35 hold buffers.
    == placed: 379 cells added, 143 removed, 6 base cells resized, 3 moved
    == slow corner, worst setup path through the change: slack 0.232 ns at u_cross_check.fvec_data[28]_reg/D

Antenna rounds
~~~~~~~~~~~~~~

The base dump now lists the base's antenna nets (``net13902`` only), and a
round runs only while the route leaves a violation on another net. One
round ran, for five nets that the change had rerouted: the two
stage-clock leaves that took the new ``stage_data`` bits, the leaf that
feeds a vector-gate copy, and two signal nets, one of them ``net11760``
of the scan-enable tree. It left only ``net13902``.

Repair on extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` now has a stage, ``eco-repair``, between the detailed route
and the final views. Each round extracts in one session and repairs in a
second that reads the round's SPEF per corner. The second session compares
the database with the base dump and holds with dont_touch every net that
no new or changed cell touches, and every base cell that no free net
reaches. It runs ``repair_design`` with the wire limit,
``repair_timing -setup`` and then ``repair_timing -hold``, the last with
only the room that the 399-cell goal leaves (fill and antenna diodes
counted out, as the goal counts them). Only new and resized cells move in
legalization; the nets of new, moved and resized cells lose their wires
and are routed again, incrementally in global route and then in detailed
route, with the antenna rounds above. The rounds stop when the change's
own setup and hold are met, when a round gains less than 10 ps on them, or
after three.

The first pass of this stage kept the unrepaired database: its driver set
each session's inputs through ``::env`` and restored them with
``array unset``, after which Tcl no longer hands ``::env`` to child
processes, so the second extraction read the routed database again and
the repaired one was overwritten. The settings now go on the session's
command line through ``env``.

Results
~~~~~~~

The repair stage ran three extractions and two repair rounds. The first
round fixed the limits on the change's nets and most of its hold; its new
scan-enable buffer cost setup, and the second round resized seven cells
and added three hold buffers. The
third extraction found the change's own paths met at both corners, so the
rounds stopped there. Worst paths that start at, pass or end at a new or
changed cell, from the extraction sessions::

    == round 0: change setup -0.210 ns, hold -0.233 ns; design setup -0.954 ns, hold -0.332 ns (88 s)
    == repair: room for 7 more cells within the budget of 399
    == round 1: change setup -0.275 ns, hold -0.054 ns; design setup -0.977 ns, hold -0.332 ns (84 s)
    == repair: room for 3 more cells within the budget of 399
    == round 2: change setup 0.053 ns, hold 0.035 ns; design setup -0.976 ns, hold -0.332 ns (108 s)

The final report, as for the table in E1::

    == slow corner: setup worst -0.976 ns, total -38.607 ns, hold worst -0.332 ns, total -1.964 ns
    == fast corner: setup worst 2.058 ns, total 0.000 ns, hold worst -0.196 ns, total -3.323 ns
    == limits: 9 slew, 15 capacitance, 4 fanout violations

==================================  ========  ========  ===========  ========
figure                              run F4    E1        E2, routed   E2
==================================  ========  ========  ===========  ========
setup worst, slow (ns)              -0.918    -1.055    -0.954       -0.976
setup total, slow (ns)              -36.06    -62.92    -38.71       -38.61
hold worst, slow (ns)               -0.301    -0.520    -0.332       -0.332
setup worst, fast (ns)              2.333     2.062     1.919        2.058
hold worst, fast (ns)               -0.181    -0.184    -0.196       -0.196
change's setup worst, slow (ns)     --        -1.055    -0.210       +0.053
change's hold worst, slow (ns)      --        -0.520    -0.233       +0.067
change's hold worst, fast (ns)      --        -0.148    -0.081       +0.035
slew / capacitance / fanout         9/14/2    21/19/2   25/19/5      9/15/4
cells added                         --        309       379          399
base cells resized / moved          --        1/1       6/3          12/6
==================================  ========  ========  ===========  ========

"E2, routed" is the detailed route before the repair stage. The four
fanout misses of the flow's report are antenna diodes, which the sign-off
check does not count as fanout.

Sign-off of E2, with ``-D eco=<build>/eco -D flow=build/f4`` and
``--only lock,design,frozen,equiv,slack,electrical``:

==========  ======  ==============================================================
check       result  notes
==========  ======  ==============================================================
lock        PASS
design      PASS    14 of 14 items
frozen      PASS    90 s, 50 clock-tree changes allowed by frozen.except
equiv       PASS    106 s, compared with ``scan_en = 0``
electrical  OPEN    211 s; 9 slew and 15 capacitance misses at slow, all on SRAM
                    pins; run F4's sign-off has the same 9 and 14 of the 15, the
                    other being ``u_vector_row_0.u_macro/A_DOUT[18]`` (74.7 fF
                    against 64 fF)
slack       OPEN    212 s; setup -0.976 ns slow, hold -0.332 ns slow, -0.248 ns
                    typical, -0.196 ns fast (F4: -0.918, -0.301, -0.227, -0.181),
                    on base paths
==========  ======  ==============================================================

==============  =====  ===========
figure          value  goal (max)
==============  =====  ===========
cells_added     399    399
cells_removed   143    none
cells_resized   12     399
cells_moved     6      399
nets_rerouted   1,585  none
==============  =====  ===========

The goals group itself was not run.

=========================================  =========  ===============================
stage                                      wall time  result
=========================================  =========  ===============================
base dump with antenna check               20 s       1 antenna net
synthesis, patched dump, plan              1 min      294 cells planned
edit, placement, repair, global route      1 min      379 cells added
detailed route and one antenna round       34 min     0 violations, base's antenna only
repair stage, three extractions, two       56 min     change met at both corners
rounds (32 and 19 min)
final views, hand-off, GDS, frozen check   6 min      392 of 392 ports labelled
=========================================  =========  ===============================

Failed or repeated on the way: a synthesis of the committed RTL (stopped
at the plan, above), a placement stopped by ODB-0372, a repair stage that
stopped on held fill cells, the pass that kept the unrepaired database, and
one that counted antenna diodes against the cell goal and so left no room
for hold buffers. The sign-off run before the repair stage gave setup
-0.954 ns and hold -0.332 ns slow, with 25 slew and 19 capacitance misses
on the change's nets and the SRAM pins.

Left open
~~~~~~~~~

The change's own paths meet timing, but the base's worst paths are 15 to
58 ps worse than in run F4, so the change does not yet leave the block's
worst slack where it was.

* ``slot_number[0]`` to ``address_macro1[3]`` (-0.976 ns) changes no cell.
  Its launch clock is 30 ps later, a few picoseconds a level down the
  ``clk_core_regs`` tree, and its data 40 ps slower, most of it on the long
  wire through ``wire13384``. The capture clock of ``pair_sum[6][7]`` (hold
  -0.332 ns) is 30 ps later along the branch through ``wire11961`` and
  ``wire12006``, which also feeds ``delaynet_50_clk_core``, the leaf that
  two vector-gate copies hang on. These are the extracted wires and loads
  around the change, not its cells; a repair round on them would have to
  free base cells.
* The cell goal is used up: 399 of 399. The placement repair took 85 of
  the 105 cells left after the plan, and the routed rounds had room for 7
  and 3 hold buffers.
* The new output-stage bits sit away from their buses. ``fvec_data[28:27]``
  and ``stage_data0/1[28:27]`` landed at (868, 588) um beside the checked
  flags, since the median of a chain of new registers follows the chain,
  while the rest of ``fvec_data`` sits at the top-left by its ports. The
  stage-clock leaves took 13 antenna diodes on the longer routes to them,
  and ``fvec_ready`` to ``fvec_data[28]`` was the change's worst path
  before repair. A new bit of a bus that the base has should be placed with
  the base's other bits, which would also free cells for hold.
* A net that takes an antenna diode reads one more load to the resizer:
  ``net11760`` of the scan-enable tree was split for that in the first
  round. The flow's own round driver restores ``::env`` the same way as the
  first pass of this stage did.

Not run: the shift simulation (``make eco-scan``) and the sign-off checks
other than those listed, among them goals, routing, antenna, DRC and LVS.

The checked word by data enable
-------------------------------

Runs E1 and E2 held the checked word with two new clock gates, which moved
29 base registers from their leaves to gate copies where the requirements
freeze the clock tree. The patch now holds the word by a data enable on the
same edge, and the synthesis script infers no clock gates, so the 29
registers keep their leaves and only the 12 added registers join existing
ones. The bench passes its 15 runs on the patched RTL.

The enable costs a multiplexer on each of the 32 bits, and resynthesis
maps the whole unit again, so the first plan on R4's base added 441 cells
and removed 209. Most of the removed cells computed values that the new
cones still need (the consistency, the depth order and the nearness
differences), so the netlist edit now keeps any base cell whose output
equals a net of the change on the random patterns, with the cells that feed
it. On the same base and netlists:

=================================  ================  ===================
plan on R4's base                  without keeping   keeping base cells
=================================  ================  ===================
changed endpoints                  64                64
registers added                    12                12
registers moved to another clock   0                 0
base cells removed                 209               114
base cells kept for the change     n/a               95
cells added                        441               359
=================================  ================  ===================

A kept cell is only as right as the match on random patterns, so the
sign-off ``equiv`` and ``rtl`` checks of the late change decide it. The cell
goal is now 1% of R4's 41,240 instances (412), against 399 from F4's.

The late change on S1
---------------------

The late change ran three times on S1's signed-off base, from ``make
signoff`` and then by hand in a second worktree:

=========================  ===========================  ===========================  ===========================
figure                     S1, first (4116142)          S1b (cf61be0)                S2 (5440537)
=========================  ===========================  ===========================  ===========================
cells added by the plan    359, 112 removed, 95 kept    359, 112 removed, 95 kept    359, 112 removed, 95 kept
cells added in all         405 (budget 411)             408 (budget 411)             410 (budget 411)
flow extraction, design    setup +0.019, hold +0.021    setup +0.026, hold +0.023    setup +0.027, hold +0.023
sign-off slack             pass (+0.023 / +0.021 ns)    pass                         pass (+0.023 / +0.023 ns)
sign-off clocks            port skew 0.678 ns at        pass                         pass
                           ``fvec_data[27]``, clock
                           slew 258 ps at
                           ``stage_data1[27]``
sign-off electrical        pass                         ``fvec_data[28:27]`` have    pass
                                                        no port buffer
frozen, goals, equiv       pass                         pass                         pass
rtl                        the base's 38 registers      pass                         pass
=========================  ===========================  ===========================  ===========================

In the first run the netlist edit put the new bits of the finished vector
and the stage registers on the nearest leaf with room, which for
``fvec_data[27]`` was 0.68 ns early and for ``stage_data1[27]`` a long
gated leaf. A new bit of a bus that the base has now takes the leaf and
place of the bus's nearest bit (2f71119), which cleared both. The base
drives ``fvec_data[28:27]`` from tie cells, which need no port buffer, and
the new registers drove the ports directly; the placement step now gives
each output port that a new cell drives an ``sg13g2_buf_4`` (5440537). The
power check of the first run failed only because the workload named the
base's bench run, which the late change's bench does not hold.

S2 gave SIGNOFF PASS frc_interp-eco (30 checks passed, 4 not applicable),
recorded in ``runs/signoff.csv``, with the frozen checks and the scan shift
through all eight chains passing in ``make eco-check``.

The late change in S5
---------------------

The release run S5 (6af828f) made the late change on its own base of
40,958 instances, with the cell goal at 409. The plan added 359 cells and
removed 115, hold repair brought the change to 402 added, 0 resized and 0
moved, and one repair round met the change's timing (change setup
+0.494 ns, hold +0.039 ns, design setup +0.043 ns, hold +0.013 ns on the
flow's extraction). Its sign-off gave SIGNOFF PASS frc_interp-eco, and
the frozen checks and the scan shift passed. The runs record (S5) gives
its figures beside the base's.
