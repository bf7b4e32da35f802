frc_interp design review
========================

The plan was reviewed before design work by reading it against the
specification and working concrete cases through it step by step. Each row
below is a fault that was shown with a failing case, the fix that the design
plan now carries, and the bench run or flow run that shows the fix at work.
Bench runs are named by their plusargs (``test=NAME``, see design.json).

First review
------------

=====  ========  =============================================================  ===============================================================  ==========================================
id     severity  failing case                                                   fix                                                              covered by
=====  ========  =============================================================  ===============================================================  ==========================================
R1     serious   At ``T = 3`` a centred tap group over a zero vector at x = 80  A group starts at byte ``9 - T`` or lower of its first word and  ``test=taps``
                 needs pixels 79 to 88, which lie in words 9, 10 and 11. Words  moves to the nearest start that keeps the candidate among its
                 9 and 11 share a macro, so one read can't return them.         taps. Plan and model share the rule.
R2     serious   Six distinct candidates read 96 words a block per macro, all   Each spatial candidate is paired with an update inside the same  ``test=workload``
                 96 port cycles, and a new column needs 16 more. Every slot     16 pixels or one line away, scored from one held read. A block
                 stretches to 56 cycles.                                        reads at most 34 times per macro.
R3     serious   The ring holds 32 columns and two blocks reach 33. A column    Reach is 31 columns after clamping, the next column goes into    ``test=taps``, ``test=random``
                 written early overwrites one still read, one written late is   the one free slot, and a block starts only when its newest
                 read stale.                                                    column is complete. Rows overlap with no extra cycles.
R4     serious   With the output running the estimator is paced to 128 cycles   The estimator counts its own work cycles (``WORK_CYCLES``),      ``test=workload``, ``test=frame``
                 a block, so a mean over the run reads 120 to 128 against 48.   leaving out held and starved cycles. Held cycles are printed.
R5     serious   A ready registered at the pin is one cycle late, so with       An output stream's ready drives its output register's load       ``test=random``
                 ``pix_ready`` high, low, high, high, a pair is lost and the    enable directly with a two-entry stage behind it. Input skid
                 next one sent twice.                                           buffers hold the word accepted after ready falls.
R6     serious   After a one-cycle core reset at full request rate, responses   Responses in the first four edges after the core reset ends are  ``test=core_reset``
                 to requests from before the reset arrive and shift the line.   dropped. The interface specification states the window.
R7     serious   After two configuration writes the toggles are equal again,    After a core reset the core asks for a reload and waits for it.  ``test=domain_reset``, ``test=core_reset``
                 so a core-only reset never reloads and the registers read      After a register reset the defaults go to the core as one
                 back values the core is not using.                             transfer.
R8     serious   The late occlusion rule needs both neighbours' vectors. In     The cross-check reads ``b + 1`` ahead and writes ``b - 1`` late  ``test=edges``, ``test=inconsistent``
                 the base they drive nothing and are removed, and the change    from its output register, and the depth-order label uses both
                 would need 20 to 30 flops.                                     neighbours.
R9     serious   Reading the checked vector on every pixel pair leaves the      The compensator reads each checked vector once per block and     ``test=workload``
                 cross-check's 80 writes a row no free cycle: 1.008 cycles a    line and prefetches the next.
                 pair.
M1     minor     The first block of a row took the other eye's last winner as   The first block of a row uses the block above.                   ``test=taps``, ``test=workload``
                 its left candidate.
M2     minor     An odd half vector starts the reference pair on an odd pixel.  The interface specification states the chroma of an odd pair.    ``test=edges``
M3     minor     Configuration taken at one frame start reached units still     Only the cross-check uses configuration, and it takes it when    ``test=frame``, ``test=random``
                 working on the previous frame.                                 it starts a frame pair.
M4     minor     A counterpart column outside the row (column -3) read          A counterpart outside the row is missing and never read.         none, unreachable (see below)
                 unwritten words.
M5     minor     A reference at x = 0 with a half vector of +124 fell onto the  Both coordinates are clamped to the picture.                     ``test=edges``
                 previous line.
M6     minor     Checking row ``r`` only after left row ``r + 1`` started left  A row is checked as soon as both eyes' row is estimated.         ``test=frame``
                 a frame's last row waiting for the next frame.
M7     minor     The notch's lower edge lay above the flush-right checked-      Checked vector 1 sits 30 to 40 um below the notch, with a strip  ``make flow-check``
                 vector column, so the request pins had no room.                for the request registers.
M8     minor     The west stack needs about 1,235 um, which needs at least      The plan states the floor, and the outline is derived at RTL     ``make flow-outline``
                 0.35 mm2 of cells at 52% and 1.6:1.                            freeze.
=====  ========  =============================================================  ===============================================================  ==========================================

Second review
-------------

=====  ========  ==============================================================  ===============================================================  ==========================================
id     severity  failing case                                                    fix                                                              covered by
=====  ========  ==============================================================  ===============================================================  ==========================================
S1     serious   An object moving right from x = 100 to 104 wins vector -4, and  A vector is the displacement from the current block to its       ``test=moving_object``
                 a compensator that reads prior at position minus the half       match. The prior frame is read at position plus the half vector
                 vector and current at position plus it misses the object.       and the current frame at position minus it.
                 A model from the same sentences agrees, so only an
                 independently computed picture shows it.
S2     serious   A register reset alone cleared the core-side crossing flops     Each end of a crossing is cleared by its own domain's reset      ``make crossing-check``, ``test=domain_reset``
                 asynchronously, so the core's load enable could pulse at an     only, and the two data registers (config_source, status_source)
                 edge while the data was also being reset. The register side's   have no reset. Each changes only at the edge that starts its
                 data register was cleared by the same reset, so a load at that  transfer, so every load takes a whole word.
                 edge could take a mix of two words.
S3     serious   After a core-only reset in mid-frame the block restarted at     The fill and temporal streams carry a frame start mark. After a  ``test=core_reset``
                 block 0 while the sources went on with row 10, and the          core reset both are dropped up to the mark, and the first
                 temporal vectors stayed misaligned for good.                    finished vector carries the mark.
S4     serious   Block 79 reached columns 80 to 94, which hold the next row      The reach is cut to the picture's columns of the block's own     ``test=taps``, ``test=edges``
                 (the other eye), so a +8 candidate could match the wrong eye.   row before clamping.
S5     minor     "Left neighbour" could mean the estimated or the checked        The left neighbour is the checked vector in the output           ``test=inconsistent``, ``test=edges``
                 vector, and the hardware keeps only the checked one.            register, the right neighbour the estimated one.
S6     serious   With the fill source never late, the temporal slots stall the   Current-block words come first, then motion and disparity line   ``test=workload``
                 stream, the next block waits for its column, and the wait was   pairs alternate into a four-word queue per window. Waiting on
                 left out of the figure as starvation.                           fill counts as starvation only while ready is high and valid
                                                                                 low.
=====  ========  ==============================================================  ===============================================================  ==========================================

Faults found after the RTL freeze
---------------------------------

These were found in the frozen design and mended in its RTL (design plan, RTL
freeze), so both revisions carry the fix.

=====  ========  ==============================================================  ===============================================================  ==========================================
id     severity  failing case                                                    fix                                                              covered by
=====  ========  ==============================================================  ===============================================================  ==========================================
F1     serious   Without a pause between frame pairs, the next pair's eye row 0  The estimator starts eye row 0 only after eye row 44 of the      ``make join-check``
                 started once eye row 43 was checked and wrote its winners into  pair before has been checked in both eyes, and counts the wait
                 the half that eye row 44 still held, because 45 eye rows make   as held.
                 eye row 0 and eye row 44 share a half. All 160 finished
                 vectors of eye row 44 then carried the next pair's estimates.
=====  ========  ==============================================================  ===============================================================  ==========================================

Coverage notes
--------------

``test=moving_object`` compares twelve in-between pixel pairs and every
finished vector with values typed by hand from the scene and the plan's
rules, so neither the model nor the bench's own expectation stands between
the rule and the check. ``test=taps`` also compares the object's pairs with
the scene at half time. ``test=inconsistent`` places two low-confidence
blocks side by side, so their depth-order labels differ when either
neighbour is taken from the wrong vector.

No bench run can show M4. Because the reach is cut to the picture (S4),
every estimated disparity of block ``b`` lies between ``-8 b`` and
``632 - 8 b``, so the counterpart column is always 0 to 79. The
missing-counterpart path of the cross-check is kept as protection only.

The floorplan check (``make flow-check``, also in CI) holds the request
pins to the notch's lower edge and the keep-outs on every layer (M7). The
outline derivation (``make flow-outline``) gave a 1409.94 um high core
for the full netlist, against a stack of 1,293 um (M8).

A zero-delay simulation of the RTL always gives a whole word, so the bench
runs named for S2 show only its outcome. ``make crossing-check`` runs the
bench with a probe on the two data registers and resets each domain while a
transfer of its crossing is in flight. It fails when either register changes
at any time other than the edge that starts its transfer, and it is seen to
fail on a copy of the RTL with the reset put back.
