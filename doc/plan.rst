frc_interp design plan
======================

``frc_interp`` is the depth-aided view-and-time interpolator of a stereo
frame-rate converter. The chip converts 1280x720 stereo video (one picture per
eye) from 60 to 120 Hz and carries one copy of the block. The block estimates
motion and disparity on quarter-resolution luma of both eyes, checks the two
vector fields against each other, and builds the in-between frame of each eye
at full resolution. It runs on one 133 MHz core clock (``clk_core``) with a
50 MHz register clock (``clk_reg``), in IHP SG13G2, with eight 256x64 SRAM
macros in a notched outline.

This document is the specification. The ports, stream formats and registers
are in the interface specification (``doc/interface.rst``). Where the two
differ, the interface specification is right about what is seen at the pins.

Geometry and rates
------------------

Estimation uses 640x360 luma per eye, half the full resolution in each
direction. A block is 8x8 estimation pixels, so a block row has 80 blocks and
an eye has 45 block rows. Block rows alternate between eyes in the order left
row 0, right row 0, left row 1, and so on, so a frame pair has 90 block rows
and 7,200 blocks.

You will see these indices throughout:

=============  ==================================================  ==========
index          meaning                                             range
=============  ==================================================  ==========
``R``          block row in the frame pair, in estimation order    0 to 89
``e``          eye of block row ``R``, ``R mod 2`` (0 is left)     0, 1
``r``          eye row, ``R div 2``                                0 to 44
``n``, ``b``   block column in the row                             0 to 79
``K``          block in the frame pair, ``80 R + n``               0 to 7199
``T``          taps per engine (parameter ``TAPS``)                1 to 5
=============  ==================================================  ==========

A quarter-resolution block covers 16x16 full-resolution pixels.

=============================  =================================  =====================================
figure                         value                              basis
=============================  =================================  =====================================
core clock                     133 MHz, 7.518 ns                  specification
estimator slot                 48 cycles a block                  6 candidates x 8 rows
blocks per frame pair          7,200                              80 x 45 x 2
estimation load                20.7 Mcycle/s                      15.6% of the clock
compensated pixels             110.6 Mpixel/s                     one new frame per eye per input frame
compensation load              55.3 Mcycle/s at 2 pixels/cycle    41.6% of the clock
=============================  =================================  =====================================

Vectors
-------

A vector ``(x, y)`` is a displacement in estimation pixels, from the current
block to the place of its best match. For motion the match is in the prior
frame of the same eye. For disparity the match is in the current frame of the
other eye. ``x`` is an 8-bit two's complement number and ``y`` a 4-bit one.

An object that moves right by 4 estimation pixels from the prior frame to the
current frame therefore has motion ``x = -4``. Its full-resolution
displacement is -8 pixels, and the in-between picture sees it half way, so
the compensator reads the prior frame at ``position + x`` and the current
frame at ``position - x`` full-resolution pixels (see Compensator).

Units
-----

The top ``frc_interp`` holds six units and the shared memories. The parameter
``TAPS`` is set once, in the top, to 3, the planned value. The specification
estimates 32,000 cells. At 3 taps the release run (run S12 in the runs
record) places 38,445 instances without fill:

==============================================  =======  ======================================
cells                                           count    added by
==============================================  =======  ======================================
logic and registers                             26,561   synthesis (28,276 cells, of which 1,713
                                                         buffers and 2 ties that the flow replaces)
clock gate copies                               376      placement repair, one gate per cluster of
                                                         up to 24 registers within 120 um
tie cells                                       1,097    floorplan and scan stitch, shared by
                                                         proximity in the placement repair
timing buffers                                  7,014    placement repair (6,639), clock stage
                                                         (13), global route (343) and routed
                                                         repair (19)
clock tree cells                                2,716    clock stage (2,731), less 15 that the
                                                         balance at global route removed
hold buffers                                    637      clock stage (463), global route (122)
                                                         and routed repair (52)
antenna diodes                                  36       global route (21) and detailed route
                                                         (15)
SRAM macros                                     8
total                                           38,445
==============================================  =======  ======================================

The logic alone lies below the estimate, and the cells that the flow adds
(11,876) put 45% on top of it. The ties serve 7,854 tied pins, most of them
``RESET_B`` pins of scan flops whose registers have no reset (the kit has
no scan flop without one), the rest SRAM BIST, mask and unused data pins and
flop inputs. Each tie takes the nearest pins of its kind up to the fanout
limit of eight, as long as none lies more than 30 um from where the tie is
placed. At eight pins a tie they would need 982, and the reach leaves
sparse flops and the SRAM mask pins (11.24 um apart) in smaller groups.
Synthesis gave 25,666, 28,370 and 36,205 cells at 2, 3 and 4 taps before
the third change after the RTL freeze (runs record, Size and TAPS). At the
same share of added cells, 2 taps would place about 37,000
instances, still above the estimate, and its engines would test two rather
than the three horizontal taps that the specification requires of each SAD
engine. ``TAPS`` therefore stays at 3.

====================  ==========================  ======================================================
unit                  module                      function
====================  ==========================  ======================================================
window fill           ``window_fill``             takes the fill stream, writes both window pairs and the current-block buffer
candidate generator   ``candidate_gen``           takes temporal vectors, forms six candidates a block for each engine, sequences the engines, keeps the vector row buffers
motion SAD engine     ``sad_engine``              matches the current block against the motion window
disparity SAD engine  ``sad_engine``              matches the current block against the disparity window
cross-check           ``cross_check``             left-right consistency, motion against disparity change, depth-order labels, finished vectors out
compensator           ``compensator``             reference requests along half vectors, blending, pixels out
====================  ==========================  ======================================================

Support modules sit behind wrappers: ``sram_256x64`` (the macro with its input
and capture registers), ``clock_gate`` (sg13g2_slgcp_1), ``sync_2ff``,
``reset_sync``, ``handshake_sync`` (the configuration and status crossings) and
``reg_file`` in the register clock domain.

Memories
--------

Eight RM_IHPSG13_1P_256x64_c2_bm_bist macros (784.48 x 118.78 um, single
port) are used, each behind ``sram_256x64``. The wrapper registers the
request at its inputs, beside the macro pins, and captures every read in a
register beside the macro before any logic. A request sampled at edge ``t``
is performed by the macro at edge ``t+1`` and its read data is in the capture
register from edge ``t+2`` on. The capture register holds its value until the
next read. A_DLY is tied high and the BIST port is held inactive.

======================  =====================================  ==============================================
instances               contents                               word map
======================  =====================================  ==============================================
motion window 0, 1      prior frame of the current eye         line ``l``, ring slot ``s``: macro ``(s + l) mod 2``, address ``16 l + (s div 2)``
disparity window 0, 1   current frame of the other eye         as above
vector row 0, 1         left and right eye estimated vectors   address ``128 (r mod 2) + n``
checked vector 0, 1     left and right eye checked vectors     address ``128 (r mod 2) + n``
======================  =====================================  ==============================================

The macros' read time at the slow corner is 5.15 to 5.45 ns and their input
hold 0.85 to 1.05 ns, so the read data is captured within about 100 um of the
pins and the macro clock is early (see Floorplan and Clocks).

Window ring
~~~~~~~~~~~

A window holds 16 lines of 256 pixels, kept as a ring of 32 slots of one
column each. A column is 8 pixels wide and 16 lines high, so it is 16 words.
Line ``l`` of the window of block row ``R`` is picture line ``8 r - 4 + l`` of
that row's eye. Column ``j`` of block row ``R`` holds estimation pixels
``8 j`` to ``8 j + 7`` and lives in slot ``(80 R + j) mod 32``. Because
7,200 is a multiple of 32, every frame pair starts at slot 0.

Line ``l`` and line ``l + 1`` of one column lie in different macros, so a
column is written as 8 line pairs, one pair a cycle. Columns ``j`` and
``j + 1`` of one line also lie in different macros, so a 16-pixel read of two
adjacent words takes one cycle.

The reach of block ``n`` is columns ``n - 15`` to ``n + 15``, cut to the
picture (columns 0 to 79 of its own row). Column ``n + 16`` of the stream
(the next row's column ``n - 64`` for ``n >= 64``) shares its slot with column
``n - 16``, which no block from ``n`` on reaches. The fill unit may therefore
write column ``J`` (counted through the frame pair, ``J = 80 R + j``) once
every block up to ``J - 17`` has issued all its window reads. Block ``K``
may start once its current-block words are in and column
``80 R + min(n + 15, 79)`` is complete. Rows follow each other with no extra
cycles because the next row's first 16 columns arrive during the last 16
blocks of the row before.

Estimator
---------

Candidates
~~~~~~~~~~

Each engine tests six candidates per block, each at ``T`` horizontal taps, so
``6 T`` positions. The candidates of block ``n`` of row ``R`` are:

=====  =====================  ===========================================================================
index  name                   source
=====  =====================  ===========================================================================
0      temporal 1             first temporal vector word of the block
1      temporal 2             second temporal vector word of the block
2      upper-right spatial    vector of column ``min(n + 1, 79)`` in the same eye's row above
3      upper-right update     candidate 2 moved horizontally by ``T``, or vertically by one line
4      left spatial           winner of block ``n - 1``; for ``n = 0``, column 0 of the row above
5      left update            candidate 4 moved vertically by one line
=====  =====================  ===========================================================================

The motion engine takes the motion fields and the disparity engine the
disparity fields of each source. In eye row 0 the row above is not used and
its vectors read as zero. Note that the left spatial candidate of a row's
first block is the block above, because block ``n - 1`` in estimation order
belongs to the other eye.

Clamping and the tap group
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each base candidate (0, 1, 2 and 4) is clamped first. With ``x0 = 8 n``,
``lo = max(8 (n - 15), 0)`` and ``hi = min(8 n + 127, 639)``, the candidate's
horizontal position ``p = x0 + x`` is clamped to
``[lo + T - 1, hi - 7 - (T - 1)]`` and ``y`` is clamped to ``[-4, 4]``. Every
pixel of every tap then lies inside the reach and inside the picture.

The taps of a candidate are the ``T`` positions ``g`` to ``g + T - 1``, where
``g`` is the tap group's start. A tap group and its 8-pixel block need the
``T + 7`` pixels ``g`` to ``g + T + 6``, and one read returns the 16 pixels of
the words ``g div 8`` and ``g div 8 + 1``. So ``g mod 8`` must be at most
``9 - T``. The start is chosen as follows:

#. Take the centred start ``c = p - floor((T - 1) / 2)``.
#. If ``c mod 8 <= 9 - T``, then ``g = c``.
#. Otherwise ``g`` is the start in ``[p - T + 1, p]`` with ``g mod 8 <= 9 - T``
   that lies nearest to ``c``. On a tie the larger start is taken.

The candidate's own position is always one of its taps. At ``T = 3`` only
``c mod 8 = 7`` moves, and it moves one pixel right (``g = p``).

Updates
~~~~~~~

The upper-right update (candidate 3) is candidate 2's group moved right by
``T`` pixels when ``g mod 8 <= 9 - 2 T`` and ``g + 2 T + 6 <= hi``. Otherwise it
is moved left by ``T`` when ``g mod 8 >= T`` and ``g - T >= lo``. Otherwise it is
a vertical update. Both groups then lie in the same 16 pixels.

A vertical update keeps the group start and moves the line by ``+1`` when the
base ``y`` is at most 3, else by ``-1``. The left update (candidate 5) is
always vertical.

Winner
~~~~~~

The cost of a tap is the sum of absolute differences of the 64 pixels of the
current block against the window pixels at that tap and the candidate's
line. The winner is the tap with the least cost among all ``6 T``. On equal
cost the lower candidate index wins, and within a candidate the lower tap.
The winning vector is ``(g + t - x0, y)`` for tap ``t`` of a group starting at
``g``. The winning cost is kept only inside the engine.

Schedule
~~~~~~~~

Both engines run one schedule of 48 slots a block, one row of one candidate
a slot:

=============  ==================================  ====================
slots          work                                reads on each macro
=============  ==================================  ====================
0 to 7         candidate 0, rows 0 to 7            8
8 to 15        candidate 1, rows 0 to 7            8
16 to 31       candidates 2 and 3, row by row      8, or 9 if vertical
32 to 47       candidates 4 and 5, row by row      9
=============  ==================================  ====================

In a pair, slot ``16 + 2 i`` scores row ``i`` of the candidate on the upper
line (the base when both share a line) and the next slot scores row ``i`` of
the other. A slot in a pair reads only when its line or word differs from the
previous slot of the same pair; the first slot of every candidate always
reads. A block therefore reads at most 34 times per macro and leaves at least
14 slots for window writes, of which a column needs 8. The engines run the
next block's slot 0 right after slot 47 whenever that block may start.

Each engine reads one 128-bit row, selects ``T + 7`` pixels with a byte
shifter, forms ``8 T`` absolute differences against the matching row of the
current block, and adds each tap's sum into its accumulator. A pair uses two
accumulator sets. There are two pipeline stages between the capture register
and the accumulators.

The slot fields reach each engine from the candidate generator in the middle
round the west stack, so the engine registers them as they enter its channel,
before the window address is formed. Every stage of an engine therefore runs
one edge behind the slot counter. For a slot issued in cycle ``c``, the
registers below are loaded at edge ``c + k``:

=====  =============================================================
``k``  register
=====  =============================================================
1      slot fields in the engine
2      window address and read request
3      request register in ``sram_256x64``
4      the macro reads
5      read data captured beside the macro
6      shifted window row, and the current-block row
7      pair sums of the absolute differences
8      accumulators
9, 10  first two levels of the minimum tree
11     least cost of the candidate
12     winner, after slot 47
=====  =============================================================

The candidate generator sends the current-block row address four edges
behind the slot, so that the row leaves the current-block buffer at edge 5
and meets the window row at the shifter. Registering the selected fields one
slot early in the candidate generator would keep the engines' timing as it
was, but the wire round the stack would still end in the address adds, and
the generator would have to know one cycle ahead whether the next block
starts. A register at the engine's own end takes the whole wire and leaves
the adds a full cycle.

Spatial-candidate loop
~~~~~~~~~~~~~~~~~~~~~~

The loop from block ``n``'s winning cost to block ``n + 1``'s first window
data has the following registers:

====  ==============================================================
edge  register
====  ==============================================================
0     winning cost and vector in the engine
1     winner at the candidate generator
2     left spatial and update candidates, clamped, with their group starts
3     slot fields in the engine's channel
4     window address sum
5     request register in ``sram_256x64``, beside the macro pins
6     the macro samples the request
7     read data captured beside the macro
====  ==============================================================

The loop takes seven cycles, from edge 0 to edge 7, which is exactly the
limit of seven. It took six before edge 3 was added (see RTL freeze), so no
further register may be placed in it. Block ``n + 1`` needs the left
candidates from slot 32 on. With block ``n``'s slot 47 in cycle ``c``, they
are loaded at edge ``c + 14`` and are first selected in cycle ``c + 33``,
which leaves 19 cycles of margin in the schedule. What the edges fix is the
logic between registers, not the slot count.

Vector row buffers
~~~~~~~~~~~~~~~~~~

At the end of each block the candidate generator writes the two winners and
the block's prior-frame disparity (the disparity of temporal 1) into the
vector row buffer of the block's eye, at address ``128 (r mod 2) + n``. The
half ``r mod 2`` holds the row in progress and the other half the row above.

Block rows and the cross-check
------------------------------

Eye row ``r`` is checked as soon as both eyes' row ``r`` is estimated, while
left row ``r + 1`` runs, so the last row of a picture is never held back. The
estimator may start eye row ``r`` of either eye only after eye row ``r - 2`` of
both eyes has been checked, because it overwrites that half. The cross-check
may check eye row ``r`` of eye ``e`` only after the compensator has finished
eye row ``r - 2`` of eye ``e``, for the same reason. A frame pair has 45 eye
rows, an odd number, so eye row 0 shares its half with eye row 44 of the frame
pair before, which is one eye row back and not two. The estimator therefore
starts eye row 0 only after eye row 44 of the frame pair before has been
checked in both eyes, and the cross-check checks eye row 0 of eye ``e`` only
after the compensator has finished eye row 44 of eye ``e``. The estimator's
wait counts as held. With output running, the compensator paces the
estimator, which leads by about one row pair.

Cross-check
~~~~~~~~~~~

Eye ``e`` of eye row ``r`` is checked block by block, left eye first. For block
``b`` the cross-check reads the block's own vector word (motion ``m``,
disparity ``d``, prior-frame disparity ``q``) and then the other eye's word at
the counterpart column ``c = b + floor((d.x + 4) / 8)``. The counterpart
address depends on the first read, so the read, its capture, the address add
and the address register are four separate cycles. A column outside 0 to 79
is a missing counterpart and is never read. The unit reads block ``b + 1``
ahead while it checks block ``b``, and holds the nearness of block ``b - 1``'s
checked vector until ``b`` is done. The base revision reloads its output
register on every clock edge, so that register holds block ``b - 1``'s word
only until ``b``'s last check stage.

With the counterpart's motion ``m'`` and disparity ``d'``:

- The block is consistent when the counterpart exists and
  ``|d.x + d'.x| <= lr_tolerance``.
- A consistent block disagrees in motion when
  ``|(q.x - d.x) - (m'.x - m.x)| > md_tolerance``. Both sides are the change
  of disparity from the prior frame, and the relation holds for either eye.

The checked vector is formed by the base rule:

===============  ============================  ============================
case             vectors out                   flags
===============  ============================  ============================
consistent       ``m``, ``d``                  motion disagreement as tested
not consistent   ``m``, prior disparity ``q``  low confidence
===============  ============================  ============================

The occlusion label is 0 (none) in this revision. In the late-change revision a
block that is not consistent takes a neighbour's vector instead and is labelled
occluded (see Late change: occlusion rule).

The depth-order label compares the block's nearness with its neighbours'.
Nearness is ``-d.x`` in the left eye and ``d.x`` in the right eye, of the
disparity that goes out. The left neighbour is block ``b - 1``'s checked
vector, whose nearness is held, and the right neighbour is block ``b + 1``'s
estimated vector. A block is in front when its nearness exceeds every
neighbour's by more than ``depth_margin``, behind when it is below every
neighbour's by more than ``depth_margin``, and level otherwise. At the ends
of a row only the one real neighbour counts.

Each checked vector is written to the checked-vector buffer of its eye, at
address ``128 (r mod 2) + b``, and sent on the finished-vector stream in the
same order.

Late change: occlusion rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two revisions of the block ship. The base revision is the frozen RTL, and its
occlusion label is always 0. The late-change revision gives every block that
is not consistent, a missing counterpart included, the vector of one
horizontal neighbour and an occlusion label. A consistent block keeps its
vector and flags. Only its depth-order label can differ from the base
revision, when its left neighbour failed, because the label is judged against
the vector that the neighbour sent. The change is made in ``cross_check``
only, as a patch to a copy of the frozen RTL (see RTL freeze).

A block that is not consistent takes bits 23:0 of the chosen neighbour, that
is motion x and y and disparity x and y together. The neighbours are the two
that the depth-order label uses:

- The left neighbour is block ``b - 1``'s checked vector as it went out.
- The right neighbour is block ``b + 1``'s estimated vector, with its motion
  ``m`` and disparity ``d`` as estimated. Its own consistency is not known yet
  and is not used.

The block takes the farther neighbour, which is the one with the smaller
nearness. Nearness is as in the depth order (``-d.x`` in the left eye, ``d.x``
in the right eye). The left neighbour's nearness is that of the disparity it
sent, and the right neighbour's that of its estimated disparity. The label
is formed from the motion of both neighbours, whichever of them was taken,
with ``delta = m_left.x - m_right.x`` (signed):

==========================================  ==============  ==========
neighbours                                  label           bits 28:27
==========================================  ==============  ==========
none (consistent block)                     none            0
``delta < 0``                               covering        1
``delta > 0``                               uncovering      2
``delta = 0``, or only one real neighbour   occluded        3
==========================================  ==============  ==========

Because the compensator reads the prior frame at ``x + m.x`` and the current
frame at ``x - m.x``, ``delta > 0`` means that the left neighbour moves left
of the right one, so the two part and the background between them is seen in
the current frame only.

The following cases need care:

- When both neighbours have the same nearness, the left neighbour is taken.
- At a row end only the real neighbour is taken, the right one at ``b = 0``
  and the left one at ``b = 79``, and the label is 3. Note that at ``b = 0``
  the output register still holds the last block of the row before, which is
  never a neighbour.
- A left neighbour that itself failed the check is used with the vector and
  nearness that this rule gave it, and its motion x in ``delta`` is that
  vector's too. A run of failing blocks that each take the left neighbour
  therefore carries one vector from left to right.
- A block that takes a neighbour keeps its own frame start mark (bit 24).

Low confidence (bit 25) stays set, because the block failed the left-right
check, and motion disagreement (bit 26) stays 0. The depth-order label
(bits 30:29) is formed as in the base revision from the disparity that goes
out, which is now the neighbour's. The block's nearness then equals that of
the neighbour it took, and a difference of 0 is never more than
``depth_margin`` either way, so such a block is always level (0). The
prior-frame disparity ``q`` is no longer sent, but the motion test of
consistent blocks still uses it. The same word is written to the
checked-vector buffer and to the finished-vector stream.

The compensator is not changed. It builds the block from the motion that went
out, which for a failing block is the neighbour's, and still issues one
request with both addresses. A covering block uses the prior byte only and an
uncovering block the current byte only. Label 3 falls through to the base
rules (clamping, else the blend), because the two neighbours move alike or
only one of them is known.

In the RTL the neighbour is chosen at check stage 3 from the two nearness
registers, and the label is formed at stage 4 from the output register and the
word read ahead. The base reloads the output register (``checked_word``) on
every edge, so it no longer holds block ``b - 1``'s vector by the time block
``b`` needs it. The late change loads it on the last compute edge of each
block only, through a data enable, so that its registers keep their clock
leaves (the clock tree is frozen for the change). The vector bits are not
loaded when a failing block takes its left neighbour, because that vector is
already in the register.

The cost was measured with ``make flow-synth`` on the base RTL and on the
patched copy, counting the cells of ``u_cross_check`` in the netlist:

=====================  ======  ===========
cells                  base    late change
=====================  ======  ===========
flip-flops             398     410
clock gates            4       4
buffers                59      81
other logic            1,107   1,363
total                  1,568   1,858
=====================  ======  ===========

Three of the 12 added flip-flops are new (the neighbour choice and the label).
Eight carry the label through the output register, the two stream stage
entries and the port register, which synthesis removes in the base because
the label is constant there. The last is the low bit of ``out_near``, which
the base shares with the low bit of ``out_disparity``.

Compensator
-----------

The compensator builds full-resolution output in estimation order: for eye
row ``r``, 16 lines of the left eye (full-resolution lines ``16 r`` to
``16 r + 15``), then the same 16 lines of the right eye. A line is 640 pixel
pairs, and pair ``p`` (full-resolution ``x = 2 p``) lies in block
``b = p div 8``.

It reads each checked vector once per block and line, holds it and prefetches
the next, so it reads one cycle in eight and the cross-check's writes fit in
between. For each pair, with motion ``(mx, my)`` of its block:

- prior position ``(x + mx, y + my)`` and current position ``(x - mx, y - my)``,
  in full-resolution pixels,
- each clamped to ``0 <= x <= 1278`` and ``0 <= y <= 719``; a reference whose
  position had to be clamped is marked clamped.

One reference request carries both addresses. The 64-bit response comes
exactly four cycles after the request is accepted and cannot be refused, so
the compensator issues a request only when its output queue has room for
every response in flight.

Each of the four bytes of the output pair (Y0, Cb, Y1, Cr) is chosen as
follows:

=============================================  =====================================
condition                                      output byte
=============================================  =====================================
block labelled covering                        prior byte
block labelled uncovering                      current byte
only the prior reference clamped               current byte
only the current reference clamped             prior byte
otherwise                                      ``(prior + current + 1) >> 1``
=============================================  =====================================

The first matching row applies.

Clocks, resets and modes
------------------------

``clk_core`` is 133 MHz. ``clk_reg`` is 50 MHz and asynchronous to it. Every
crossing has a two-flop synchronizer behind ``sync_2ff`` and is bounded by
``set_max_delay`` with a false hold path, never by a clock group.

Configuration crosses from ``reg_file`` to the core by a toggle handshake in
``handshake_sync``. The register side loads its data register at the edge that
flips the toggle, holds it until the acknowledge comes back, and starts a new
transfer only when none is in flight. Status crosses back the same way, as a snapshot that is renewed
whenever the previous one has landed. The cross-check takes the configuration
that has landed when it starts eye row 0 of a frame pair, so a frame pair is
checked with one configuration from end to end.

Each domain has its own asynchronous reset, asserted at once and released
through ``reset_sync`` two edges after its pin rises. A reset of one domain
returns that domain to idle and drops its ready and acknowledge outputs while
the other domain runs on. Each end of a crossing is cleared by its own
domain's reset only. A register reset therefore never clears a flop clocked by
``clk_core``, and a core reset never clears one clocked by ``clk_reg``. The
two data registers that the other domain samples (``config_source`` and
``status_source``) have no reset at all. Each changes only at the edge that
starts its transfer and otherwise holds the last word sent.

=======================  ============================================================================
event                    outcome
=======================  ============================================================================
core reset alone         the core forgets its configuration and asks for it again. The register side sends the current registers as one transfer, and the estimator waits for it. The fill and temporal vector streams are read and dropped up to the next frame start mark. Reference responses in the first four edges after the reset ends are dropped.
register reset alone     the registers return to their reset values and are sent to the core as one ordinary transfer once the reset has ended. Until then the core keeps the configuration it last received. The core keeps running and takes the new values at its next frame pair.
=======================  ============================================================================

A register reset that falls while a transfer is in flight cannot corrupt the
core. The reset clears the toggle but not the data register, so whichever
toggle edges the core's synchronizer sees, each load takes the word of that
transfer, which is still held. The core therefore ends with either the word it
had or the word sent, never a mix, and the reset values follow in the transfer
after the reset ends. In the same way a core reset that falls while a status
transfer is in flight leaves the register side with either the old snapshot or
the counts sent, and the snapshots read 0 once the core's reset has reached
the register side.

=========  ==========  =======================================  ========================
mode       SDC         clocks                                   case analysis
=========  ==========  =======================================  ========================
``func``   functional  clk_core 7.518 ns, clk_reg 20 ns         scan_en 0, scan_mode 0
``shift``  scan shift  both 50 ns (20 MHz)                      scan_en 1, scan_mode 1
=========  ==========  =======================================  ========================

Full scan uses eight chains, seven on ``clk_core`` and one on ``clk_reg``, so
no chain crosses a domain and none needs a lockup latch. Chains are stitched
by placement, each inside one region, so that a hop joins registers on
nearby clock branches. One path per domain climbs the west half through the
stack's channels and comes down the east half, sweeping each region in
30 um columns, and is then cut into chains within 8% of the mean length.
No chain ends on a synchronizer's first stage. Register banks are
gated by ``clock_gate`` wrappers, mapped to sg13g2_slgcp_1 with the test
enable on ``scan_en``. In ``scan_mode`` the reset synchronizers pass the pin
reset.

Throughput figures
------------------

The compensator spends 128 cycles on a block's output (16 x 16 pixels of one
eye, two a cycle), and the buffers let the estimator lead by only about one
row pair. The estimator's own rate is therefore measured over the cycles in
which it works, and it counts those cycles itself (see the interface
specification, registers ``BLOCK_COUNT``, ``WORK_CYCLES`` and
``HELD_CYCLES``).

================================  =======================================================  =======
figure                            definition                                               limit
================================  =======================================================  =======
``FIGURE block_cycles``           ``WORK_CYCLES / BLOCK_COUNT``                            48
``FIGURE estimator_held_cycles``  ``HELD_CYCLES``                                          printed
``FIGURE pixel_pair_cycles``      cycles per output pair from the first to the last, with  1.0
                                  ``pix_ready`` high throughout
================================  =======================================================  =======

A work cycle is one from the start of the first block after a core reset in
which the estimator is neither held by the vector buffers nor starved. It is
starved when the block that waits lacks fill or temporal vector data while
that stream's ready is high and its valid low. Waiting for fill data that the
block itself refused counts as work, so a fill order that stalls the block is
seen in the figure.

At 128 cycles a block the output still runs 2.4 times faster than video needs
(308 cycles a block).

The sign-off workload runs 320 blocks of one frame pair with unrelated
temporal vectors. The same figures are also taken over a whole frame pair
followed by the next pair's first two eye rows with no pause between them
(``make join-check``), where the wait of eye row 0 for eye row 44 counts as
held. Both give 48 block cycles and 1.0 pixel pair cycles.

RTL freeze
----------

The RTL was frozen as of commit 374f05a. The outline below was derived from
that RTL's scan-replaced netlist and is fixed with it. A later change to the
RTL goes through the late-change flow, as a patch applied to a copy.

Three changes were made to the base RTL itself after the freeze, because both
revisions need them. The first, in commit 36573a6, is a timing change. The whole sign-off of the
routed design failed setup at the slow corner by 0.73 to 0.92 ns on 94 to
108 endpoints (runs record, F4a and F4). Every failing path ran from the
candidate generator's slot counter and slot fields, round the west stack, to
an engine's window address registers. Each engine now registers its slot
fields inside its own fence, and the candidate generator sends the
current-block row address one edge later to match (see Schedule). The change
adds 68 flip-flops, and synthesis gives 28,460 cells against 28,390 before.
After scan replacement the flip-flops should add about 4,400 um2, which
takes the cell and macro area from 52% to about 52.2% of the notched core
area, so the outline stays as derived.

The second, in commit 9160172, mends two faults of function. Without a pause
between frame pairs, the next pair's eye row 0 could overwrite the vectors of
eye row 44 before they were checked (see Block rows and the cross-check), so
the estimator now waits for eye row 44 before it starts eye row 0. A reset of
one clock domain could clear a crossing's data register while the other
domain loaded it (see Clocks, resets and modes), so those two registers now
have no reset. The change adds two terms to one comparison and takes the
reset off 116 flip-flops, so it adds no flip-flop and leaves the outline as
derived.

The third, in commit af04e89, lets the equivalence check of the final
netlist against the RTL prove every register rather than leave some to
random simulation. Registers without reset held bits whose next state is a
constant: the low bits of the block bounds, the top shift bit of a placed
candidate, the tap numbers of the comparator tree, the data bits that no
unit writes at the vector and checked-vector macros, bit 31 of the checked
word and bits 23:22 of the reference addresses. Synthesis replaces such a
bit by its constant, so the netlist has no register to match it with. Each
bit is now left out of its register, or, where the tap count decides it,
reset to its constant. Bits 28:27 of the checked word stay registers in the
base, because the late change drives them. Synthesis removed all these bits
before, so the change adds no flip-flop, puts a reset on 14, and leaves the
outline as derived.

Floorplan
---------

The outline is a 1.6:1 rectangle with its upper-right corner notched, 35% of
the width by 40% of the height, for a neighbouring block's reference cache.
The notch is a keep-out on every layer. The area is fixed so that the
standard-cell area after scan replacement plus the macro area is 52% of the
notched core area. ``make flow-outline`` derives it from the scan-replaced
netlist:

======================================  ===================
figure                                  value
======================================  ===================
standard cells after scan replacement   673,338 um2
macros, 8 x 784.48 x 118.78 um          745,444 um2
notched core area at 52%                2,728,428 um2
die (snapped to sites and rows)         2253.12 x 1409.94 um
bounding box                            3,176,764 um2
notch, upper right (snapped outward)    788.64 x 567.00 um
======================================  ===================

The core is inset from the die by 3.84 um at the left and right and by
7.56 um at the bottom and top (Integration notes, Outline and pins), so the
cell and macro area is about 52.7% of the notched core area, not the 52% of
the table. Sign-off measures utilization on the bounding box,
so the project's floorplan check measures it on the notched area. The notch
is snapped outward to the site and row grid, so that it is at least 35% of
the die's built width (788.59 um) and 40% of its built height (563.98 um).

========================================  ==============================================
region                                    contents
========================================  ==============================================
west stack, x 60 to 845 um                disparity window 0 (MX), disparity engine channel (230 um), disparity window 1 (R0), 7.56 um gap, vector row 0 (MX), candidate channel (160 um), vector row 1 (R0), 7.56 um gap, motion window 1 (MX), motion engine channel (230 um), motion window 0 (R0)
west pin channel, x 0 to 60 um            fill and vector pins and their routes
middle                                    window fill, current-block buffer, candidate generator, cross-check, register file near the south pins
east, below the notch                     checked vector 0 and 1 flush right, compensator between them up to the notch's inner corner
========================================  ==============================================

Each SAD engine is fenced with its two window wrappers into its channel
during global placement, and the fence reaches 260 um east of the stack to
meet the middle. The west macros block Metal1 to Metal4, so a unit that
spreads over two channels has to route round the stack. The engine channels
are 230 um wide so that each fence holds its cells at about 50%. The
fences are dropped once cells are placed, so that later buffers need no
group. Placement density is 0.60 everywhere, which leaves about 40% of
every bin free for the cells of the late change beside the cross-check.

Macros whose pins face away from each other stand back to back with a gap
of 7.56 um. Each macro draws n-well and Metal2 up to its boundary, and the
kit asks 1.8 um between n-wells of different nets, so abutted macros break
its spacing rules along the seam. The gap lies inside both macros' 4 um
halos and holds no rows.

Each ``sram_256x64`` wrapper's request and capture registers are placed in
four rows along its macro's pin edge, each beside the pin it serves. The
row next to the halo is left for the pin wires, the capture registers take
the next two rows, the address, write data and control registers the two
after, and each clock gate stands amid its registers. Every macro output then drives one capture register over a few
micrometres, and every macro input is driven from the same strip, which
holds the pins' load and slew limits at every corner.

Checked vector 1 stands flush with the east edge, 36 um below the notch,
so the request strip above it is reached only round the macro's west end.
The request pins therefore stand 6 um apart at the west end of the notch's
lower edge. The strip's rows are cut back to the macro's west end during
global placement, so that neither compensator logic nor the request port
registers, whose inputs, hold feedback and scan come from below the macro,
land there. The port registers stand beside the macro's west end, and only
their output wires and the ready input enter the strip.

Macros are R0 or MX only, so their Metal4 power pins stay upright and Metal5
straps cross them. Signals use Metal1 to Metal5. The grid is Metal1 rails,
Metal5 horizontal straps over the core and across each macro's Metal4 pins,
and TopMetal1 vertical straps that are the block's supply pins. TopMetal2
belongs to the chip.

Clocking
--------

``clk_core`` enters on the south edge at x = 858 um and clocks about 6,750
registers, 83 clock gates of the RTL and the eight SRAM clock pins.
``clk_reg`` clocks about 200 registers near the south pins and needs no
planning beyond the tool's own tree. The tree for ``clk_core`` is built by
the tool from the settings below, around gate copies, a root and SRAM taps
that the flow places itself, so it follows the placement and needs no
coordinates.

The west macro stack splits the core into horizontal bands that no
vertical wire can cross: the SRAMs own Metal2 and Metal3, Metal4 is blocked
over them and Metal5 runs horizontally. A band is reached only from the
stack's east side or along the die edge. The tree is therefore kept from
connecting two bands of one column directly.

==================================  ===========================================================
element                             placement and purpose
==================================  ===========================================================
root buffer (sg13g2_buf_16)         first row above the ``clk_core`` pin, so that the port drives a stub
trunk to the top buffer             north from the root along the stack's east edge, to the tree's top buffer near the registers' centre (about 1,080, 650 um)
clock gates                         each RTL gate is cloned in the placement repair until every copy clocks at most 24 registers within 120 um and no fewer than eight (84 gates give 487)
below the gates                     each copy drives its registers through its own leaf buffers, one on each cluster of up to eight registers within 60 um, the smallest of sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 that drives its load to 120 ps; a copy whose leaves lie apart or number nine or more drives them through a driver buffer beside it; the tool builds nothing below a gate
upper levels                        the tool's H-tree over the register clusters and over gate clusters of eight within 150 um, sg13g2_buf_16 at most 600 um apart, so that short levels need no buffer
gated and ungated branches          balanced by the tool at the gates' clock pins, which delays the ungated register tree with a chain of sg13g2_buf_16 at the root; then every leaf (a gate copy, or a buffer that drives registers alone) whose registers' mean arrival lies more than 0.05 ns from the register mean moves to a tree net within 200 um of its own band that brings it nearer, in three rounds on the tree's estimate and two more on global-route parasitics; a late gate that finds none gets the buffers below it one size up, an early leaf an sg13g2_buf_1 in front
loads across a macro column         a tree load whose net would run more than 150 um round a column moves to a tree net of its own band within 400 um whose arrival matches within 50 ps, or to an earlier one through sg13g2_buf_16 of 0.11 ns each
leaves                              eight registers at most within 60 um, the Liberty fanout limit, driven by sg13g2_buf_4; the tree's leaves that drive gates, whose clusters span up to 150 um, by sg13g2_buf_8
far registers                       a register more than 200 um from its tree net's driver gets an sg13g2_buf_4 of its own beside it
crowded tree nets                   a tree buffer left with more than eight loads gets a copy beside it on its own input net, and the loads are shared between the two in runs along the net
SRAM clock pins                     each fed by its own sg13g2_buf_8 from an ungated tree net, chosen so that the pin leads the earliest register that drives the macro's inputs (or the register mean, if earlier) by 0.75 ns at the slow corner
==================================  ===========================================================

The SRAM clock pins are planned sinks with a lead on purpose. At the slow
corner the macros' write data hold is about 1.0 ns and a register's
clock-to-output 0.31 to 0.35 ns, so with the 0.05 ns uncertainty a clock
pin must lead the registers that drive its data by about 0.7 ns, or every
data bit takes a hold buffer. The fast corner asks for 0.30 ns (a hold of
0.38 ns against 0.13 ns), and its lead is 0.34 to 0.51 times the slow one.
Some data registers sit on gated leaves 0.23 ns before the register mean,
so the clock stage aims at 0.75 ns before the earliest register that drives
the macro's inputs, or before the register mean if that is earlier. It
disconnects the pins before the tree is built, measures the arrivals on
the built tree and taps each pin within 0.1 ns of its target, from a net
at most 800 um away.
You can check the lead of each macro at both corners in the clock report.

Clock wires
~~~~~~~~~~~

A trunk net is a clock net that clocks no register directly. The router
takes the trunk nets ahead of the signals and keeps them on Metal4 and
Metal5, and leaf nets are routed with the signals on Metal2 to Metal5. On
Metal2 to Metal5 the router had put three quarters of the tree's wire on
Metal2 and Metal3, whose resistance is two to four times that of Metal4
and Metal5. No clock net has a spacing rule. With double spacing on every
trunk net, or on the 20 nets nearest the port, the router gave up the rule
on a congested net after its overflow rounds and then ran all the rounds
again, once for each such net. The clock stage can still give the rule to
the top levels of the tree (``FRC_CLOCK_NDR_LEVELS``). Metal5 is shared
with the grid's 2 um straps at a 75.6 um pitch.

The tree is built and timed with a clock wire of 0.83 ohm and 0.18 fF a
micron at the nominal corner, fitted to the Metal4 and Metal5 wire of the
extracted trunk nets of the first routed database. The capacitance is scaled by 1.12 at the slow corner
and 0.88 at the fast corner, as in the final parasitics. Leaf nets are
estimated with the signal wire value.

Targets
~~~~~~~

The targets hold at the slow corner on extracted parasitics unless the
table says otherwise. Sign-off checks the limits at every corner.

========================================  ==========  ==============================
figure                                    target      sign-off limit
========================================  ==========  ==============================
insertion delay, latest register          2.0 ns      none
global skew, ``clk_core`` registers       0.4 ns      none (hold repair covers it)
port register offset from the mean        0.35 ns     0.5 ns at every corner
clock pin slew, slow corner               150 ps      150 ps at the typical corner
loads on a clock net, both clocks         8           8 at every corner (Liberty)
SRAM clock lead on the register mean      0.5 ns      none (macro input hold)
SRAM clock lead on its data registers     0.7 ns      none (macro write data hold)
========================================  ==========  ==============================

A slew under 150 ps at the slow corner keeps the typical corner, where the
limit is checked, about a quarter under it. The port target leaves 0.15 ns
for the growth from the placement estimate to extraction.

Corrections on the routed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement estimate does not show every late branch. On R4 it put every
port register within 0.22 ns of the mean, and extraction found the first
register of scan chain 4 (``u_motion_engine.address_macro0[1]``) 0.70 ns
late on a tree branch whose wire ran round the west stack. The first and
last register of each chain count as port registers, since ``scan_in`` and
``scan_out`` are timed ports in the functional mode too.

The repair rounds on the routed database therefore correct two things on
extracted parasitics, after timing repair in each round:

* A port register more than 0.35 ns from the mean at the slow corner, on a
  net of the ungated tree, moves to the leaf within 150 um whose arrival
  is nearest the mean, if that gains at least 0.1 ns and the leaf has
  fewer than eight loads. Registers behind a clock gate stay on their gate.
* A register clock pin slower than 170 ps at the slow corner gets an
  sg13g2_buf_4 of its own beside it, as the clock stage gives registers
  beyond its span.

The next round times both changes, and a round counts each port register
over 0.45 ns and each slow clock pin as 0.1 ns of miss, so the rounds go on
while any remain.
