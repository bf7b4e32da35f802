frc_interp interface
====================

This is what you see at the ports and registers of ``frc_interp``. It is
complete enough to verify the block from. The algorithm behind the vectors and
pixels is in the design plan (``doc/plan.rst``), sections Estimator,
Cross-check and Compensator.

Ports
-----

Every functional input and output is registered next to its pin, except the
ready inputs of output streams, which drive the load enable of the output
register directly. All ports are timed on ``clk_core`` except the register
port, which is timed on ``clk_reg``.

=========================  =====  =====  =========================  ============================================
port                       dir    width  side                       function
=========================  =====  =====  =========================  ============================================
``clk_core``               in     1      south                      core clock, 133 MHz
``clk_reg``                in     1      south                      register clock, 50 MHz, asynchronous
``rst_core_n``             in     1      south                      core reset, asynchronous, active low
``rst_reg_n``              in     1      south                      register reset, asynchronous, active low
``fill_valid``             in     1      west                       fill word valid
``fill_ready``             out    1      west                       fill word accepted
``fill_data``              in     64     west                       eight pixels
``fill_tag``               in     8      west                       word kind and marks
``tvec_valid``             in     1      west                       temporal vector valid
``tvec_ready``             out    1      west                       temporal vector accepted
``tvec_data``              in     32     west                       temporal vector word
``fvec_valid``             out    1      west                       finished vector valid
``fvec_ready``             in     1      west                       finished vector accepted
``fvec_data``              out    32     west                       finished vector word
``ref_req_valid``          out    1      notch, lower inner edge    reference request valid
``ref_req_ready``          in     1      notch, lower inner edge    reference request accepted
``ref_req_prior_addr``     out    24     notch, lower inner edge    prior-frame pixel pair address
``ref_req_current_addr``   out    24     notch, lower inner edge    current-frame pixel pair address
``ref_rsp_valid``          in     1      notch, left inner edge     reference response valid
``ref_rsp_data``           in     64     notch, left inner edge     prior and current pixel pairs
``pix_valid``              out    1      east, below the notch      pixel pair valid
``pix_ready``              in     1      east, below the notch      pixel pair accepted
``pix_data``               out    32     east, below the notch      two 4:2:2 pixels
``pix_frame_start``        out    1      east, below the notch      first pair of a frame pair
``pix_line_end``           out    1      east, below the notch      last pair of a line
``reg_req``                in     1      south                      register request
``reg_ack``                out    1      south                      register acknowledge
``reg_write``              in     1      south                      1 for a write, 0 for a read
``reg_addr``               in     8      south                      register address
``reg_wdata``              in     32     south                      write data
``reg_rdata``              out    32     south                      read data
``scan_en``                in     1      south                      scan shift enable
``scan_mode``              in     1      south                      scan test mode
``scan_in``                in     8      south                      scan chain inputs
``scan_out``               out    8      south                      scan chain outputs
=========================  =====  =====  =========================  ============================================

Streams
-------

Every stream uses valid and ready. A word is transferred at a rising edge of
``clk_core`` at which both are high. A source must hold its word and valid
until the word is transferred. The block may lower a ready output at any
edge, and an input stream's buffer has room for the word transferred at that
edge.

Window fill in
~~~~~~~~~~~~~~

A fill word is eight estimation pixels of one line, pixel ``i`` in bits
``8 i + 7`` to ``8 i``, pixel 0 leftmost.

========  ==========================================================
tag bits  meaning
========  ==========================================================
1:0       kind: 0 current-block row, 1 motion window, 2 disparity window, 3 reserved (accepted and dropped)
2         frame start mark
7:3       reserved, ignored
========  ==========================================================

The stream of one frame pair is:

#. The window columns 0 to 15 of block row 0, the first word carrying the
   frame start mark.
#. For each block ``K`` from 0 to 7199 in estimation order: the eight rows of
   block ``K`` of the current frame of its eye (top row first), then window
   column ``K + 16`` counted through the frame pair, if ``K + 16 < 7200``.

Without a pause between frame pairs, the next pair's columns 0 to 15 follow
the current-block words of blocks 7184 to 7199, one column after each, so
its mark falls on the first word after block 7184's rows. The next pair's
columns 0 to 15 may instead follow block 7199's rows, after a pause of any
length or none. The block takes either order.

A window column ``j`` of block row ``R`` is 32 words, for ``i`` from 0 to 7:
motion line ``2 i``, motion line ``2 i + 1``, disparity line ``2 i``,
disparity line ``2 i + 1``. Motion words come from the prior frame of row
``R``'s eye and disparity words from the current frame of the other eye.
Window line ``l`` is picture line ``8 r - 4 + l``. Lines outside the picture
are the source's choice (edge lines are usual), and the block never checks
them.

After a core reset, the block accepts and drops fill words up to the next
word with the frame start mark. From that word on it takes window words and
drops current-block words until 16 columns are complete, then runs. A mark at
any other time has no effect.

Temporal vectors in
~~~~~~~~~~~~~~~~~~~

Two words per block, in estimation order: temporal 1 then temporal 2. Temporal
1 must be the co-located block's finished vector from the prior frame pair,
because its disparity is the prior-frame disparity that the cross-check falls
back to. For a frame pair without a prior one, such as the first after a core
reset, the temporal words are the source's choice.

========  ======================================================
bits      field
========  ======================================================
7:0       motion x, two's complement
11:8      motion y, two's complement
19:12     disparity x, two's complement
23:20     disparity y, two's complement
24        frame start mark, on temporal 1 of block 0
31:25     reserved, ignored
========  ======================================================

After a core reset the block accepts and drops temporal words up to the next
word with the frame start mark.

Finished vectors out
~~~~~~~~~~~~~~~~~~~~

One word per block, in estimation order. A word is sent once its eye row has
been checked.

========  ======================================================
bits      field
========  ======================================================
7:0       motion x
11:8      motion y
19:12     disparity x (the prior-frame disparity for a low-confidence block)
23:20     disparity y
24        frame start mark, on block 0 of a frame pair
25        low confidence: failed left-right consistency
26        motion disagrees with the change of disparity
28:27     occlusion: 0 none, 1 covering, 2 uncovering, 3 occluded
30:29     depth order: 0 level, 1 in front, 2 behind
31        0
========  ======================================================

Two revisions of the block ship. The base revision sends a block with low
confidence with its own motion and its prior-frame disparity, and drives the
occlusion field to 0 on every word. The late-change revision sends such a
block with bits 23:0 of one horizontal neighbour instead, labels it 1, 2 or 3
and always marks it level. The next block's depth order is judged against the
vector that went out, so it can also differ between the revisions. The design
plan gives the rule in its section Late change: occlusion rule. Either
revision writes the same word to the checked-vector buffer as to this stream.

Reference request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each request names one pixel pair in the prior frame and one in the current
frame of the same eye, both at full resolution. The block sends one request
for each output pair, in the order of the pairs.

========  ==================================
bits      address field
========  ==================================
10:0      x of the pair's first pixel, 0 to 1278
20:11     line, 0 to 719
21        eye: 0 left, 1 right
23:22     0
========  ==================================

The response to a request accepted at edge ``E`` is sampled at edge ``E + 4``,
with ``ref_rsp_valid`` high. Responses come in request order and have no
ready. Bits 31:0 of ``ref_rsp_data`` are the prior pair and bits 63:32 the
current pair, each in the pixel pair format below. For a pair that starts on
an odd ``x`` the response carries luma ``x`` and ``x + 1`` and the chroma of
the 4:2:2 pair that holds pixel ``x``.

The block never has more requests in flight than it can store. After a core
reset, responses sampled at the first four edges after the reset ends (and
during reset) are dropped, because they answer requests from before the
reset. The core's reset ends at the second rising edge of ``clk_core`` after
``rst_core_n`` rises.

Pixels out
~~~~~~~~~~

========  ==========================
bits      field
========  ==========================
7:0       Y0, luma of the even pixel
15:8      Cb
23:16     Y1, luma of the odd pixel
31:24     Cr
========  ==========================

Pairs come in the order of the design plan's Compensator section: for each
eye row, 16 lines of the left eye and then 16 of the right, 640 pairs a line.
``pix_frame_start`` is high with the first pair of a frame pair and
``pix_line_end`` with the last pair of every line. The block sends one pair a
cycle for as long as ``pix_ready`` is high and the responses arrive.

Register port
-------------

The register port runs on ``clk_reg`` with a four-phase handshake:

#. You drive ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``.
   Hold all four until ``reg_ack`` is high.
#. The block raises ``reg_ack`` within two ``clk_reg`` edges at which
   ``reg_req`` is high, counting after a register reset only the edges after
   it ends. A write takes effect at the edge that raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid while ``reg_ack`` is high.
#. You lower ``reg_req``. The block lowers ``reg_ack`` within two edges at
   which ``reg_req`` is low. ``reg_rdata`` is 0 whenever ``reg_ack`` is low.
#. You may raise ``reg_req`` again once ``reg_ack`` is low.

A read of an unused address returns 0, and a write to one or to a read-only
register is acknowledged and ignored.

=======  ===============  ====  ===========  =========================================================
address  name             type  reset        fields
=======  ===============  ====  ===========  =========================================================
0x00     ``ID``           RO    0x46524331   block identifier
0x01     ``CHECK``        RW    0x00000221   3:0 ``lr_tolerance``, 7:4 ``md_tolerance``, 11:8 ``depth_margin``; other bits read 0
0x02     ``STATUS``       RO    0            0 configuration loaded in the core, 1 transfer in flight, 15:8 frame pairs whose block 0 has started estimation since core reset (wraps)
0x03     ``BLOCK_COUNT``  RO    0            blocks estimated since core reset (wraps)
0x04     ``WORK_CYCLES``  RO    0            estimator work cycles since core reset (wraps)
0x05     ``HELD_CYCLES``  RO    0            estimator cycles held by the vector buffers since core reset (wraps)
=======  ===============  ====  ===========  =========================================================

``STATUS`` bits 15:8 and registers 0x03 to 0x05 are snapshots from the core.
A snapshot is renewed whenever the previous one has landed. From the tenth
``clk_reg`` edge after a register reset ends, a read returns counts at most
ten ``clk_reg`` cycles old. Before that edge a read may instead return 0 or
counts from before the reset ended. They read 0 while the core is
in reset. ``STATUS`` bit 1 belongs to
the register side and reads 1 during a core reset, because the reload that the
core asks for waits until the core can take it.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to ``CHECK`` marks the configuration for transfer to the core. A
transfer starts at the first ``clk_reg`` edge after the write at which none is
in flight, other than the edge just after ``STATUS`` bit 1 falls, and carries
the register's value at its start. Unless a core reset intervenes, it lands in
the core within four ``clk_core`` cycles of its start, which is less than two
``clk_reg`` cycles. The cross-check uses the configuration that has landed
when it starts a frame pair.

Resets
------

Each reset acts on its own domain alone.

=========================  ======================================================================
reset                      what you see
=========================  ======================================================================
``rst_core_n`` low         ``fill_ready``, ``tvec_ready``, ``fvec_valid``, ``ref_req_valid`` and ``pix_valid`` fall at once and stay low. A word in flight on a stream is lost. The register port keeps working. A read acknowledged at or after the fifth ``clk_reg`` edge after ``rst_core_n`` falls returns 0x2 from ``STATUS`` and 0 from the snapshot registers until the core has reloaded. After a register reset, count the edges from the end of that reset if it ends later.
after ``rst_core_n``       the stream readies may rise from the first edge after the reset ends. Fill and temporal words are dropped up to the next frame start mark. The estimator waits until the configuration has been reloaded (``STATUS`` bit 0 reads 1). The first finished vector and the first pixel pair after the reset carry the frame start mark.
``rst_reg_n`` low          ``reg_ack`` and ``reg_rdata`` fall at once and stay low. Streams keep running.
after ``rst_reg_n``        registers hold their reset values. While the register side is in reset, the core keeps the configuration it last received, and the reset values follow in the transfer after the reset ends. A request still held high is served as a new request.
=========================  ======================================================================

Shared resources
----------------

These outcomes are inside the block, but they decide its timing.

================================================================  ===============================================================================================================================================================================================
where two requests meet                                           outcome
================================================================  ===============================================================================================================================================================================================
window write and engine read on one window macro                  the read goes first; the write waits for a slot without a read. They never touch the same word, because the written slot is outside every running block's reach.
cross-check write and compensator read of a checked-vector macro  the read goes first; the write waits one cycle. They never touch the same half.
candidate generator and cross-check on a vector row macro         the candidate generator goes first; the cross-check waits. The cross-check reads only complete rows.
register write while a configuration transfer is in flight        the register takes the new value at once. The transfer in flight carries the old value, and a second transfer carries the new one. Several writes during one transfer send only the last value.
================================================================  ===============================================================================================================================================================================================
