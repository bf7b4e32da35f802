Runs
====

Every run below is ``make`` on the commit named, with ``FLOW_THREADS=8``,
in a build folder outside the repository. Timing is at the slow corner in
``func`` with ideal clocks before the clock tree, so placed figures are
estimates. Overflow is the global router's total after three congestion
iterations with layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5, unless a row says otherwise.

=====  =========  ==================  ========  =========  ==========  ===========  ======  =============  ============
run    commit     stage reached       WNS (ns)  TNS (ns)   hold (ns)   overflow     DRC     cell area um2  instances
=====  =========  ==================  ========  =========  ==========  ===========  ======  =============  ============
P1     0639d41    detailed placement  -0.008    -0.015     -0.282      not routed   n/a     685,684        37,192
P2     0639d41+   detailed placement  -0.020    -0.066     -0.282      94,686       n/a     651,633        32,505
P3-5   9778858-   global placement    failed    n/a        n/a         n/a          n/a     n/a            n/a
P6     9778858-   detailed placement  -0.030    -0.030     -0.278      108,875      n/a     665,168        32,876
P7     9778858    detailed placement  +0.089    0          -0.293      1,427        n/a     661,743        32,547
P7     9778858    global route        -0.91     -13.46     not read    1,427        n/a     661,743        32,547
P9     38a375e    detailed placement  +0.179    0          -0.294      see below    n/a     662,176        32,526
F2     06ebad8    detailed placement  -0.006    -0.011     -0.294      1,439        n/a     671,116        33,755
T1     06ebad8    detailed placement  +0.166    0          -0.293      1,578        n/a     669,388        33,616
F2     06ebad8    global route        -0.53     -8.80      not read    1,439        n/a     671,116        33,755
T1     06ebad8    global route        -0.42     -11.68     not read    1,578        n/a     669,388        33,616
F2     06ebad8    clock tree          -0.004    -0.004     +0.009      n/a          n/a     n/a            n/a
F4     a6ef75a    clock tree          -0.257    -1.935     +0.024      n/a          n/a     n/a            n/a
F4     a6ef75a    global route        -0.891    -7.485     -0.149      0            n/a     n/a            n/a
F4a    3c6208c-   global route        +0.057    0          +0.009      0            n/a     n/a            n/a
F4a    3c6208c-   sign-off            -0.730    -26.57     -0.319      n/a          0       see below      see below
F4     3c6208c    global route        +0.052    0          +0.028      0            n/a     n/a            n/a
F4     3c6208c    finish, extracted   -0.918    -36.06     -0.301      n/a          0       n/a            n/a
F4     3c6208c    sign-off, partial   -0.918    -36.94     -0.301      n/a          0       n/a            n/a
M1     9b5b332-   detailed placement  +0.181    0          -0.293      not routed   n/a     702,746        35,994
R1     64bd214    detailed placement  +0.114    0          -0.297      not routed   n/a     712,491        36,363
R1     64bd214    global route        stopped   n/a        n/a         1,151 (3)    n/a     n/a            n/a
R2     5862fe1    global route        not read  n/a        n/a         904          n/a     n/a            n/a
R2     a7b72aa    detailed placement  +0.133    0          -0.297      99           n/a     711,633        36,339
R2     a7b72aa    global route        failed    n/a        n/a         GRT-0232     n/a     n/a            n/a
R3     a59ef23    global route        stopped   n/a        n/a         57           n/a     n/a            n/a
R4     378516d    detailed placement  +0.179    0          -0.293      0            n/a     709,552        36,177
R4     6c7777f    routed repair       +0.067    0          +0.028      0            0       n/a            n/a
S1b    cf61be0    sign-off, base      +0.049    0          +0.024      0            0       823,064        41,148
S2     5440537    sign-off, late ch.  +0.023    0          +0.023      0            0       826,330        n/a
=====  =========  ==================  ========  =========  ==========  ===========  ======  =============  ============

Hold is read before any hold repair, which waits for the clock tree. The
instance count is every placed standard cell with the macros apart (no
filler exists before routing), from ``make flow-count``. A commit with a
``+`` or ``-`` ran with the working-tree change that the record below
describes and that the named commit then landed.

Size and TAPS
-------------

Synthesis alone (``make flow-synth``, ORFS with the project's script) at
three values of TAPS, with the top's ``TAPS`` edited in a copy of the RTL:

=====  =================  ==========================
TAPS   synthesized cells  chip area with macros, um2
=====  =================  ==========================
2      25,666             1,235,991
3      28,370             1,267,573
4      36,205             1,351,819
=====  =================  ==========================

Placement adds about 4,100 cells to TAPS = 3 (repair buffers and the tie
cells of flops without a reset), which gave 32,526 placed instances in P9.
TAPS = 2 would land near 29,800 and TAPS = 4 above 40,000, so TAPS stays
at 3. The mapping with unit-named cells (P7 on) gives 28,390 cells at
TAPS = 3.

P1: first placement of the real RTL
-----------------------------------

The first run on the full netlist placed 37,192 cells. Global placement
stopped its routability loop without reaching its target:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 378.9051
   [INFO GPL-0042] Number of overflowed tiles: 15903 (28.69%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The cell list showed 6,399 ``sg13g2_tiehi`` and 1,261 ``sg13g2_tielo``,
one for each tied pin, because every flop of the kit has a reset pin and
``repair_tie_fanout`` gives each load its own tie. The repair stage now
shares a tie between the loads in one 20 um bin, up to the fanout limit of
eight (P2: 7,660 ties down to 2,972, 37,192 instances down to 32,505).

P2: global route on the first placement
---------------------------------------

.. code-block:: text

   Metal2          151090        104389           69.09%             1 /  7 / 17681
   Metal3          270315        167849           62.09%            12 /  2 / 7262
   Metal4          376600        271922           72.20%             1 / 13 / 65631
   Metal5          427331        180447           42.23%            11 /  1 / 4112
   Total          1225336        724607           59.14%            25 / 23 / 94686

Binning the congestion report by location put almost all vertical overflow
over the west stack's macro pairs, where Metal2 and Metal4 have no
capacity. The placement picture showed the units spread across several
channels: both engines in the middle region, the window fill in both window
channels, and the cross-check room (a partial blockage at its cells'
centroid) sitting empty in the candidate channel with cells packed to 100%
along its edges.

P3 to P6: engines fenced into their channels
--------------------------------------------

Synthesis now maps each unit apart and flattens at the end, so every cell
carries its unit's name (28,390 cells against 28,370). Global placement
fences each engine with its two window wrappers into its channel, reaching
260 um east of the stack, and drops the fences once placed. The engine
channels grew from 180 to 230 um so that each fence holds its cells at 49%.
The cross-check room was removed, since it emptied itself; the placement
density of 0.60 already leaves 40% of every bin free for the late change.

Three attempts failed in the placer before one ran:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing ...
   [ERROR GPL-0301] Utilization 244.466 % exceeds 100%.

The placer counted the notch's placement blockage (403,987 um2) into the
fixed area of every fence, and measured a fence of two boxes by its bounding
box, macros included. Fences are now single rectangles, and the notch
blockage is lifted during global placement (no row reaches into the notch)
and put back after it. P6 placed the engines in their channels, but global
route overflow rose to 108,875.

P7: scan chains across the stack
--------------------------------

Listing the nets whose pins lie on both sides of a west macro showed 297
nets from one engine's accumulator flops straight to the other engine's
cells. They were scan nets: the stitch sorted the flops by x and then by
band, when it meant band and then x, so each chain ran up and down the
whole die and crossed every macro. With the sort fixed, overflow fell from
108,875 to 1,427 and routed demand from 790,091 to 314,470 tracks.

The first global-route timing read -0.91 ns. The worst paths run through
``sg13g2_buf_1`` fanout trees that placement repair built, each stage
driving 0.2 pF with 1.2 ns slews (candidate generator to the motion
engine's macro address). Setup repair after the clock tree and at global
route is expected to resize these.

P9: outline from the scan-replaced area
---------------------------------------

``make flow-outline`` on the scan-replaced netlist:

.. code-block:: text

   standard cells                     673338 um2 (34504 cells)
   macros                             745444 um2 (8 macros)
   notched core area                 2728428 um2 at 52%
   die width                         2253.03 um
   die height                        1408.14 um

The floorplan snaps to the site and row grid, giving a 2253.12 x 1409.94 um
die. pdngen had also made supply pins on Metal1 and Metal5 at the die edge,
so only the TopMetal1 shapes are kept now. The crossing exceptions now
start from the other clock only, so same-clock paths into ``check_config``
and the register snapshots keep their setup and hold checks.

F2: the scan enable and the flow's own constraints
--------------------------------------------------

The first clock tree on P9 reported 6,968 slew violations, all on the
scan enable's 6,806 SCE pins (73 ns slew against 2.51 ns). Repair had left
the net alone because the functional constraints hold ``scan_en`` at 0. The
flow now reads ``constraints/frc_interp_flow.sdc``, which leaves both scan
controls free, and sign-off still reads the two mode files. The first try
timed the scan enable's ``clk_reg`` input delay against ``clk_core`` flops
(-6.78 ns, a pairing with no meaning for a static control), so that pairing
is cut in the flow constraints only, with its reason beside it. Placement
then added about 1,200 buffers (33,755 instances) and the tree had no slew
violation left.

Global routing of F2 with the stock adjustments (0.65, 0.5, 0.15, 0.15)
spent 30 congestion iterations at a time, and started again after each
clock net whose non-default rule it dropped (four rounds in 25 minutes).
The run was stopped, and the adjustments are now 0.45, 0.3, 0.1 and 0.1:
the design uses under a quarter of the tracks, and the remaining overflow
sat in a few spots over the macro pairs and over checked vector 1.

T1: timing-driven placement
---------------------------

F2 again with ``GPL_TIMING_DRIVEN=1``. Placed slack improved (+0.166 against
-0.006 ns), but at global route the difference shrank to 0.11 ns of worst
slack and total negative slack was worse (-11.68 against -8.80 ns), with
more overflow (1,578 against 1,439). Global placement took 3 minutes on
four threads against 46 s on eight. Timing-driven placement stays off.

F4: core inset, lower adjustments, repair at global route
---------------------------------------------------------

The rails of the outer rows and the TopMetal1 via stacks reached up to
0.63 um past the die edge, because the core filled the die. The core is now
inset by two rows and eight sites, and the TopMetal1 offset counts from the
core edge so that the straps keep their place on the die. An inset of one
row failed in pdngen (PDN-0179, unrepaired Metal1 channels beside the west
macros), because it swapped the nets of every rail.

Global routing then converged with no overflow (3,571,336 um of wire), but
timing at global route read -0.891 ns, with 0.149 ns of hold missed at the
slow corner. The worst path ends in the disparity engine's position
registers and starts in the candidate generator, where an
``sg13g2_a22oi_1`` drives 0.26 pF with a 3.3 ns slew. The global-route
stage now repairs slew, setup and hold on global-route parasitics and
routes the changed nets again.

F4a: the first routed database and the first whole sign-off
------------------------------------------------------------

With repair on global-route parasitics (``repair_design -max_wire_length
500``, setup and hold repair, and a second setup repair after the antenna
diodes), global route closed at +0.057 ns setup and +0.009 ns hold. F4a is
that database, made with the global-route script before its Metal4
adjustment over the SRAMs was added (not committed in that form), routed by
``flow/detail_route.tcl`` and finished by ``flow/finish.tcl`` by hand in a
folder of its own. Detailed routing ended with no violation and one antenna
violation after three repair rounds, so the stage now stops on router
violations only and leaves antennas to sign-off.

``signoff run signoff/frc_interp.toml -D flow=build/f4a --record`` gave:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  antenna      0 of 1 items passed      net13907, ratio 436.44 against 200
   FAIL  electrical   11 of 19 items passed    A_DIN slew 0.7834 ns (0.5952), A_DOUT load 93.37 fF (64)
   FAIL  slack        30 of 39 items passed    setup -0.72964 ns, 94 of 14324 endpoints
                                               hold -0.31914 ns slow, -0.18583 ns fast
   FAIL  equiv        4 of 6 items passed      scan not yet listed as inserted
   FAIL  clocks       13 of 16 items passed    port skew 0.61388 ns (0.5), clock slew 264 ps at typical (150)
   PASS  lock, design, size, bench, placement, grid, coverage, macros,
         parasitics, corners, routing, power, exceptions, constrained,
         sdc, ir, gatesim, lvs, mutants

The structure, crossing and equivalence failures were missing entries of
the configuration (constant and unread reserved bits, the handshake's
synchronizers and qualified words, scan inserted at layout), which are now
listed. The rest are design misses, entered in ``signoff/pending``:

- Setup. The worst paths start at the candidate generator's slot fields
  and end at the engines' macro address registers. These nets run from the
  candidate channel round the west stack into an engine channel, and
  extraction reads them about 0.8 ns slower than the global-route estimate.
- Hold and port skew. The extracted clock tree of the rerun F4 shows
  2.285 to 3.657 ns of insertion at the slow corner (1.373 ns of skew),
  against 0.906 ns of skew estimated after the tree. Hold misses are scan
  hops between registers on early and late leaves, and the pixel output
  registers sit on an early leaf.
- Electrical. Some window and vector-row capture registers are too far
  from their macro's pins, so the macro outputs see up to 93 fF.

F4: the committed back end
--------------------------

F4 reran the clock tree, global and detailed route and the finish with the
committed scripts, whose global route now keeps vertical routes off the
SRAMs' Metal4. It reached the same global-route figures (+0.052 ns setup,
+0.028 ns hold at the fast corner) and again one antenna violation after
detailed routing. The finish stage's own extracted timing reads -0.918 ns
setup and -0.301 ns hold at the slow corner.

After the configuration entries were added, partial runs on the F4
database (``--only structure`` and ``--only crossings,equiv``) passed:
structure 7 of 7 (7 constant outputs and 32 unread inputs listed),
crossings 7 of 7, and equivalence with the synthesized netlist 6 of 6 with
``scan_en`` held at 0. The ``rtl`` check of run F4a (final netlist against
the RTL) failed for the same want of the scan entry, after 43 minutes.

The KLayout DRC of run F4a found 2,580 ``M2.b`` markers on a line at
y = 881.8 um and 516 ``NW.b1`` markers between 808 and 955 um: the seams
where vector row 1 meets motion window 1 and disparity window 1 meets
vector row 0. The plan puts those pairs back to back, and the floorplan
abuts them exactly, so their edge shapes stand 0.05 um apart. Sign-off's
drc check passed (3 of 3, density not checked), since it takes the macros
as black boxes and these markers involve only macro shapes. The next
floorplan leaves a gap between the pairs.

The whole run ended ``SIGNOFF FAIL``: 21 checks passed; equiv, rtl,
structure, crossings, antenna, slack, clocks and electrical failed. Its
figures are in ``runs/signoff.csv`` (power 46.045 mW, setup -0.72964 ns,
hold -0.31918 ns).

``make scan-sim`` on the final netlist of F4 shifted 1,019 bits through
each of the seven ``clk_core`` chains (955 flops) and 1,776 through the
``clk_reg`` chain (198 flops) with no bit lost.

Shift mode on the F4 placement (``constraints/frc_interp_shift.sdc``, ideal
clocks, placement parasitics): setup +35.72 ns at the slow corner, hold
-0.291 ns at the fast corner before the hold repair that follows the
clock tree. After routing, sign-off's shift-mode hold misses are the same
scan hops as in the functional mode.

The whole sign-off on F4 (``-D flow=build/f4 --record``) had not ended at
landing. Its checks that had ended by then agree with F4a: setup
-0.91766 ns on 108 endpoints (candidate generator to the disparity
engine's macro address), hold -0.30064 ns at the slow corner, port skew
0.62802 ns, clock slew 253.89 ps at typical, SRAM pin slew 0.7973 ns and
load 97.79 fF, and one antenna net. Crossings, equivalence, LVS, IR drop,
gate-level simulation, routing and placement passed; structure failed
because the run started before the reserved port bits were listed.

Back-end trials in a separate build folder
------------------------------------------

The back-end stages were developed on copies of the placed database. Two
detailed routes stalled at 15 and 31 shorts, one or two clock nets against
the Metal5 straps over ``u_checked_vector_1``: global route had sent them up
the gcell column over the macro, whose Metal4 gaps it counts as room. The
global-route stage now keeps vertical Metal4 off every SRAM. From the F4
clock tree, that stage and detailed routing gave 0 violations and 0 antenna
violations after two rounds (48 minutes), but the finish stage's extracted
report read -1.275 ns setup and -0.173 ns hold at the slow corner, with
1.784 ns of clock skew and clock-pin slews up to 456 ps. The skew grows
from 0.77 ns on the placement estimate to 1.19 ns at global route and
1.78 ns extracted, which makes the routed clock tree the first item of
the next work.

The hand-off Liberty models are now written from the functional
constraints, and the hand-off folder gets both mode files instead of the
flow's own constraints.

The whole sign-off on F4 ended ``SIGNOFF FAIL`` with 23 checks passed. Its
figures replaced F4a's in ``runs/signoff.csv``. The ``rtl`` check failed
after 33 minutes: 38 of 7,100 registers' next states differ, all in the
candidate generator's spatial candidates, and every difference comes
through eight RTL register bits that synthesis replaced by constants
(``block_reach_high[2:0]`` and one bit of each engine's ``level1_entry``).

C1: estimate against extraction
-------------------------------

The same routed netlist of F4 was timed three ways, with placement
parasitics, with a fresh global route and its parasitics, and with the
extracted SPEF, on the 20 endpoints that extraction reads worst.

==========================================  =========  ============  =========  ====================
endpoint                                    placement  global route  extracted  launch clock, GR/ext
==========================================  =========  ============  =========  ====================
``u_motion_engine.address_macro1[3]``       -0.002     +0.138        -0.850     2.757 / 2.643 ns
``u_disparity_engine.address_macro1[3]``    +0.124     +0.132        -0.918     2.757 / 2.643 ns
``u_disparity_engine.position_x[0][6]``     +0.384     +1.002        -0.907     2.757 / 2.643 ns
``u_motion_engine.accumulator1[2][13]``     +0.220     +0.577        -0.724     2.902 / 2.953 ns
==========================================  =========  ============  =========  ====================

The clock arrivals at both ends agree within 0.15 ns in every mode, so the
gap of about 1 ns on these paths is in the data path. On the worst
extracted path (``slot_number[0]`` to ``u_motion_engine.address_macro1[3]``)
most nets read within 30% of the global-route estimate, but the long ones
read two to three times the estimate:

==============================  =================  ==========  =====
net driver                      global route (fF)  extracted   ratio
==============================  =================  ==========  =====
``u_candidate_gen.n2818/Y``     33.2               99.2        2.98
``rebuffer11933/X``             19.3               56.2        2.91
``wire13329/X``                 44.5               93.8        2.11
``wire13328/X``                 55.9               96.6        1.73
``fanout10633/X``               45.3               69.6        1.54
==============================  =================  ==========  =====

These are the nets from the middle round the west stack into the engine
channels, where the detailed routes run longer than their global routes.
A ``sg13g2_nand3_1`` drove 99 fF with 1.39 ns of slew. Two causes were
fixed: the engines now register these fields inside their channels
(commit 36573a6), and the flow's estimates take the corner scaling that
extraction and sign-off apply (capacitance times 1.12 at slow and 0.88 at
fast), which the platform's wire values left out. On the placed database
of M1 the scaled estimate reads setup 0.30 ns worse at the slow corner
(-0.119 against +0.181 ns). What detours remain on long nets is repaired
on extracted parasitics by the routed-repair stage.

M1: the new floorplan placed
----------------------------

M1 placed the frozen RTL on the new floorplan (macro gaps, snapped notch,
SRAM wrapper registers along the pin edges, region scan chains, long nets
buffered at placement). The floorplan check passed, with the notch at
788.64 x 567.00 um against 788.59 x 563.98 um of the die and the macros at
least 7.56 um apart. All 964 wrapper registers and clock gates stood at
their macros' pin edges. Placement repair now finds 1,294 slew and 449
long-wire violations against the 0.5 ns and 500 um limits and inserts 5,904
buffers (F4: 3,741), so M1 places 35,994 instances (F4: 33,800), with
setup +0.181 ns and hold -0.293 ns at placement before the corner scaling.

R1: global route on the new placement
-------------------------------------

R1 ran the whole flow on commit 64bd214 (new RTL, new floorplan, region
scan chains, corner-scaled estimates, the old clock tree). Placement gave
36,363 instances, setup +0.114 ns after detailed placement and hold
-0.297 ns before repair. Global routing did not converge: after 30
congestion rounds the router dropped the clock tree's spacing rule on
``clknet_2_3_2_clk_core_regs`` (GRT-0273) and started its rounds again, and
it did so again 30 rounds later, so the run was stopped after 18 minutes.
A route of the same database with 3 rounds left 1,151 overflow, 1,048 of it
on Metal2, and the new clock tree on the same placement still left 390
after 30 rounds:

==================================================  ===============================================
where                                               cause
==================================================  ===============================================
x 1,400 to 1,600 um, y 700 to 900 um                compensator logic placed in the request strip
                                                    above checked vector 1 and joined to logic below
                                                    it; the macro stands flush with the east edge,
                                                    so the route over it has no capacity
x 2,100 to 2,200 um over checked vector 1           the same, near the east edge, where the detour
                                                    round the macro's west end is 1.4 mm
x 400 to 600 um over the west stack                 clock and repair-buffer nets whose loads lie in
                                                    two channels
==================================================  ===============================================

Of the 370 overflowed gcells left by the new tree, 305 had no capacity at
all. A ten-round test on that database with the Metal4 keep-out stopped at
the macros' short ends lowered the overflow from 249 to 188. The fixes that
followed (commit 5862fe1): the request strip's rows are cut back to the
macro's west end during global placement and only the 45 request port
registers are moved in afterwards, the request pins stand 6 um apart at the
west end of the notch's lower edge, the Metal4 keep-out stops at the
macros' short ends, and the clock tree has no spacing rule.

R2: the request strip
---------------------

R2 ran commit 5862fe1 from an empty build folder with eight threads: the
new clock tree (insertion 1.81 to 2.43 ns, skew 0.613 ns slow and 0.318 ns
fast, clock pins at most 153 ps on the placement estimate, no clock net over
eight loads) and the 45 request port registers moved into the strip above
checked vector 1. Global route ended its 30 rounds with 904 overflow, 902
of the gcells over checked vector 1 and 796 of the overflow on Metal2:

::

    u_compensator.n1319: u_compensator.ref_req_current_addr[7]_reg/D@(1667,816)
                         u_compensator.n4753/Y@(1666,661)
    net8158: u_compensator.ref_req_current_addr[2]_reg/Q@(1637,820)
             u_compensator.ref_req_current_addr[1]_reg/SCD@(1631,816)
             u_compensator.n4763/A@(1454,740)

Each port register in the strip took its input, its hold feedback and its
scan input from logic below the macro, so three nets a register crossed
it. Commit 08c04f0 kept the port registers out of the strip as well, but
the placer spreads cells where no row lies: 146 cells stood in the strip
after detailed placement. Commit a7b72aa blocks the strip during
global placement as well, which left 4 cells at its edge after global
placement. The engine fences' density rose from 0.60 to 0.63 in the
placer's count (GPL-0302).

R2 and R3: global route with the strip blocked
----------------------------------------------

With the strip blocked during placement (R2 on commit a7b72aa), the first
global route left 99 overflow after 30 rounds, against 904 before:

==========================================  =======  ==========================================
where                                       gcells   note
==========================================  =======  ==========================================
x 1,400 to 1,500 um, y 800 to 900 um        10       the strip's entrance beside the notch corner
along the top edge of checked vector 0      47       gcells half over the macro, no capacity
x 700 to 900 um, y 600 to 800 um            22       the candidate channel's east mouth
==========================================  =======  ==========================================

Its incremental route after repair_design ran 50 minutes and stopped with
GRT-0232 (routing congestion too high). The gcells along checked vector 0
hold the pin wires of the wrapper registers, which filled the first row
beside the halo. R3 (commit a59ef23, stages 1 to 4 copied from R2) leaves
that row free: its first global route left 57 overflow, 14 of it along
checked vector 0, 21 at the candidate channel's mouth and 9 at the strip's
entrance. R3 was still in its incremental routes at landing. Both remaining
places need room, the candidate channel from the stack's 87 um of slack and
the strip's entrance from the pin order, and no detailed route has run on
the new floorplan.

Routed repair on F4
-------------------

The routed-repair stage was tried on F4's routed database
(``build/f4/11_detail_route.odb``). Its extraction session read setup
-0.918 ns and hold -0.301 ns at the slow corner, the figures of sign-off's
own run on F4 (-0.91766 and -0.30064 ns), so the stage times on what
sign-off will see. On those parasitics, the repair inserted 125 buffers on
long wires, resized 29 cells for setup (worst -0.918 to -0.376 ns in the
resizer's own count) and inserted 172 hold buffers (hold -0.301 to
+0.030 ns), then rerouted 642 nets around 322 new, moved or resized cells.
A rerun of the stage after its fixes repeated that round exactly, and the
next extraction read setup -0.747 ns and hold -0.076 ns at the slow
corner (-0.026 ns fast), against -0.918 and -0.301 ns before it.

R4: the wider candidate channel
-------------------------------

R4 (the candidate channel at 160 um from the stack's slack, and incremental
global routes that keep their result) passed the floorplan check and routed
globally without overflow after 12 congestion rounds, with 2% less routing
demand than R3 (360,441 against 383,380). R3 was stopped.

====================================  ==========================  ===================
figure                                R4                          F4
====================================  ==========================  ===================
clock insertion, slow (estimate)      1.909 / 2.134 / 2.490 ns    2.41 / 2.81 / 3.32
clock skew slow / fast (estimate)     0.581 / 0.262 ns            0.906 / 0.395
clock pin slew, slow (estimate)       146 ps                      166 ps
port skew (estimate)                  0.224 ns                    0.47
global route setup / hold             +0.031 / +0.011 ns          +0.052 / +0.028
detailed route                        0 violations, 0 antennas    0, 1 antenna
extracted setup, slow                 -0.143 ns                   -0.918
extracted hold, slow / fast           -0.136 / -0.202 ns          -0.301 / -0.181
after one routed-repair round         setup -0.250, hold +0.092   n/a
                                      slow and +0.005 fast
after two rounds                      setup -0.028, hold +0.092   n/a
                                      slow and +0.028 fast
after three rounds                    setup +0.067, hold +0.092   n/a
                                      slow and +0.028 fast
====================================  ==========================  ===================

Extraction now reads setup 0.17 ns below the global-route estimate, where
F4 read 0.97 ns below it. The routed-repair stage's first round closed hold
at both corners and rerouted 458 nets around 232 changed cells with 0
router and 0 antenna violations, but setup lost 0.11 ns. Its second round
stopped in the resizer (RSZ-0074, no tree from the global routes for
``u_compensator.n2079``) while rebuffering a routed net. Setup repair on the
routed database now sizes and swaps pins only (commit 6c7777f). Rerun
from R4's detailed route, the stage repeated round 0 exactly, and its
second round (64 cells, 125 nets rerouted, 0 router and 0 antenna
violations) brought the flow's extraction to setup -0.028 ns on one
endpoint at the slow corner and hold +0.092 ns slow, +0.028 ns fast. The
third round met both: setup +0.067 ns slow, hold +0.092 ns slow and
+0.028 ns fast on the flow's own extraction, 0 router and 0 antenna
violations, and the finish stage wrote the final database. On F4 the same
extraction read exactly what sign-off read. No whole sign-off has run on
R4.

R4 partial sign-off: the flow's port timing and the routed tree
---------------------------------------------------------------

A partial sign-off of R4 (``--only slack,clocks,electrical`` at commit
6c7777f) met setup at every corner and mode, output hold and every
electrical limit, and left three misses that the flow's own extraction had
not shown:

===================================  =====================================  ==============================
sign-off item                        figure                                 flow's own report on R4
===================================  =====================================  ==============================
hold, func, fast                     -0.105 ns, 20 endpoints, all from      +0.028 ns
                                     ``scan_in[0]``
port skew, func, slow                0.700 ns at                            0.700 ns (final clock report)
                                     ``u_motion_engine.address_macro0[1]``
clock pin slew, typical              160.95 ps at                           not measured at typical
                                     ``u_window_fill.g_window[1]``
                                     ``.evens[2][22]``
===================================  =====================================  ==============================

Hold. The port delays count from a reference register nearest the mean
clock arrival, and that register is chosen when the SDC is read. The flow
read the SDC before the SPEF, so it chose the register on unannotated
wires (no parasitics at all), and at the fast corner its reference arrived
about 0.13 ns later than sign-off's ``u_disparity_engine.level3_candidate[0]``.
Read again after the SPEF, the flow's extraction of the same database gives
hold -0.114 ns fast and -0.043 ns slow (sign-off -0.105 and -0.047). Every
session that reads SPEF now reads the SDC after it, the other sessions on a
built tree read it on the placement estimate, and hold repair on the routed
database sees the ``scan_in`` paths.

Port skew. ``scan_in[4]`` reaches the first register of chain 4 through
its scan input, so sign-off counts that register as a port register in the
functional mode. It sits on a leaf behind two tree buffers that drive
0.29 and 0.32 pF of wire round the west stack (0.57 and 0.46 ns at the slow
corner), which the placement estimate read as 0.22 ns from the mean. The
routed-repair rounds now move such a register to a nearby leaf whose
arrival is nearer the mean (doc/plan.rst, Clocking). On R4's extraction the
step finds 4 port registers over 0.45 ns and moves 9 of those over 0.35 ns,
the chain 4 register to a leaf about 0.16 ns from the mean.

Clock slew. The slow pin is the far end of a gated leaf net that spans
about 500 um to three buffered outliers and one register 193 um from its
driver, just inside the clock stage's 200 um span. The routed-repair rounds
now give a register clock pin over 170 ps at the slow corner (about 136 ps
at typical) a buffer of its own. R4's extraction has one such pin, this
one, at 201 ps.

S1: the whole flow from a clean checkout
----------------------------------------

S1 ran ``make -j2 -k signoff FLOW_THREADS=8`` in a new worktree with an
empty build folder, starting at commit 48171a2 at 07:55. The checkout was
moved forward four times while it ran, each time before the stage that the
new commit touched: the port-leaf step (bc24936) before the routed repair,
and the pending list, the late change's patch, netlist edit, cell budget
and configuration (e7e5137 to 4116142) before the late change started.
None of these commits changes an input of a stage that had already run.

Synthesis to detailed route repeated R4's figures (global route 0
overflow, setup +0.060 ns and hold +0.025 ns on the estimate, detailed
route 0 violations and 0 antennas after two rounds). The routed repair:

=====  ==========  ==========  ==================================================
round  setup (ns)  hold (ns)   port registers over 0.45 ns / clock pins over 170 ps
=====  ==========  ==========  ==================================================
0      -0.262      -0.129      4 / 0, then 8 moved and 208 cells repaired
1      -0.021      -0.300      0 / 0, 13 cells repaired
2      +0.051      +0.024      0 / 0, kept
=====  ==========  ==========  ==================================================

Hold fell to -0.300 ns after round 0 because the moved registers changed
their neighbours' clock arrival; round 1 repaired it. The final clock
report (extracted, slow corner) gives insertion 1.804 / 2.293 / 2.954 ns
and skew 1.149 ns for ``clk_core``, the farthest port register bus
0.420 ns from the mean (``ref_req_current_addr``), and clock pin slew at
most 155 ps at the slow corner.

The first sign-off of both revisions ran from the same make:

=============================  ===================================  ====================================
check                          base                                 late change
=============================  ===================================  ====================================
slack, every mode and corner   pass, setup +0.049, hold +0.024 ns   pass, setup +0.023, hold +0.021 ns
clocks                         pass                                 fail: port skew 0.678 ns at the new
                                                                    ``fvec_data[27]``, clock slew 258 ps
                                                                    at the new ``stage_data1[27]``
electrical, antenna, drc,      pass                                 pass
lvs, routing, grid  
power, ir                      pass (45.7 mW)                       error: the workload run lacked
                                                                    ``rule=eco``
frozen, goals                  n/a, pass                            pass (cells added within 411)
rtl                            fail: 38 registers fed by            the same
                               ``block_low[1]`` and
                               ``block_high[2:1]``
own checks                     scan shift could not write its       frozen checks, scan shift pass
                               netlist (no folder); xcheck and
                               loop check pass
=============================  ===================================  ====================================

The rtl misses come through three register bits that synthesis folds to
constants, as ``block_reach_high`` does, and both configurations now list
them under ``[[retimed]]`` (5659dfa). The late change's new bus bits now
take the clock leaf and place of their bus's nearest bit (2f71119), the
late-change configuration names its own workload run (cf61be0), and
``scan-sim`` makes its netlist folder. The sign-off runs were then made
again from the same build (S1b).

The stricter antenna deck of the kit (``signoff help closing``, the
antenna deck with diodes that only a higher metal joins left out) ran on
S1's final GDS in 13 minutes and reported no marker in any of its 32
categories, at the SRAM pins or elsewhere.

Mutant survivors
----------------

Three mutants of the base survive every bench run, and the prover of
``signoff run --only mutants`` gives up on them within its time limit. None
of them changes an output in any cycle, for the reasons below.

======  ==============================================  ===============================================
number  change                                          effect
======  ==============================================  ===============================================
26      ``u_motion_engine.shift_valid`` stuck at 1      extra motion entries between blocks
95      ``u_candidate_gen.motion_pair_vertical`` loads  the register differs in slots 5 and 6 only
        on every edge but the one after
        ``upper_place``
100     ``u_checked_vector_0.request_q`` is not reset   one extra macro read after a core reset
======  ==============================================  ===============================================

With ``shift_valid`` stuck, the motion engine's difference, accumulator and
comparator stages also run in the cycles between blocks, on the held flags
of slot 47, so the engine raises ``winner_valid`` there and can move its
winner. The candidate generator takes the winners only when both engines
raise ``winner_valid``. The disparity engine does so only on a block's real
slot 47, because both engines follow the same slot stream through the same
stages. A block's slots follow one another without a gap, so the extra
entries fall between blocks only. The first entry of each accumulator in a
block is a row 0 slot, which reloads it, and slot 7 reloads the best cost
and the winner, so every real entry meets the same state as without the
mutant.

The inputs of ``motion_update``, which are ``motion_candidate2`` and the
block's reach, change only at ``upper_place`` (slot 4) and at a block start.
The mutated register therefore holds the unmutated value from slot 7 to
slot 47. Only the read flags of slots 17 to 31 depend on it, and the engines
drop the read flag outside a block.

``write_q`` and ``read_pending`` are still reset. A core reset that arrives
while ``request_q`` is high turns the macro's next access into a read
(``A_MEN`` high, ``A_WEN`` low) where the unmutated wrapper has none, and a
read never changes the contents. With ``scan_mode`` low the reset
synchronizer holds the core in reset over at least two edges, in which
``request_q`` loads ``request``, which is low in reset. ``read_pending``
stays reset, so ``read_data`` keeps its value. With ``scan_mode`` high a pin
pulse between two edges can leave ``request_q`` high after the reset, and
the read then also loads ``read_data``. The compensator uses that word only
in ``FETCH_CAPTURE``, right after the word of its own read has been loaded,
and its first read after a reset waits for a checked row, so the extra word
is always replaced before it is used.
