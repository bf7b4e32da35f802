Integration notes
=================

The block is delivered as one flat level with eight SRAM macros inside it,
in two revisions that share the floorplan, pins, grid and clock tree. You
build both with ``make signoff``. The hand-off views of the base are written
by ``make handoff`` into ``build/flow/handoff``, and those of the late change
by ``make eco`` into ``build/eco_flow/handoff``:

==============================  ==============================================
file                            contents
==============================  ==============================================
``frc_interp.gds``              layout (in ``final``, beside the database)
``frc_interp.lef``              abstract with the notch as an obstruction
``frc_interp_slow.lib``,        timing models from the functional constraints,
``frc_interp_fast.lib``         each written in a session of its own corner
``frc_interp.v``                final netlist without fill
``frc_interp_slow.spef``,       extracted parasitics of each corner
``frc_interp_fast.spef``
``frc_interp_func.sdc``,        constraints of each mode, resolved on the
``frc_interp_shift.sdc``        final database (see Constraints)
``frc_interp.pins``             pin order: edge, order, layer and centre of
                                every pin, written from the final database by
                                ``scripts/pin_order.tcl``
``chains.txt``                  scan chains: clock, length, first and last
                                register
==============================  ==============================================

The timing summary of each revision (``make timing-summary``) is written
from its sign-off run, and the committed copies are in ``runs/``.

Revisions
---------

The base revision keeps a block that fails the left-right check on its
prior-frame disparity and marks it low-confidence. The late change labels
such a block occluded, covering or uncovering and gives it the vector of
its farther horizontal neighbour (design plan, Late change: occlusion
rule). The two share every port, pin and timing budget, so the chip can
take either without other changes. Bits 28:27 of a finished vector and of
a checked-vector word read 0 in the base and carry the label in the late
change.

Outline and pins
----------------

The die is 2253.12 x 1409.94 um with its upper-right corner notched by
788.64 x 567.00 um for the neighbouring reference cache. The notch is a
keep-out on every layer. The core is inset by 3.84 um on the left and right
and by 7.56 um at the bottom and top, so nothing of the block's grid reaches
past the die edge.

==================================  ==================================
side                                pins
==================================  ==================================
west                                window fill, temporal and finished vectors
notch, lower inner edge             reference request, 6 um apart from its west end
notch, left inner edge              reference response
east, below the notch               pixels out
south                               register port, clocks, resets, scan
==================================  ==================================

Signal pins are on Metal2 (south and notch lower edge) and Metal3 (west,
notch left edge and east). The block routes signals on Metal1 to Metal5
and leaves TopMetal2 free.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running
north to south, VDD and VSS each every 75.6 um. Feed them from the chip's
TopMetal2 straps running east to west. The static drop figures of the
block assume one TopMetal2 strap of each net every 150 um, VDD and VSS
alternating 75 um apart, with the first VDD strap 75 um above the block's
lower edge. At that pitch the block's own static drop is at most 0.118%
in both revisions, at 42.74 mW for the base and 42.87 mW for the late
change (sign-off of runs S12 and S12b). The limit of 3% is shared between the chip
and the block because their drops add, so a chip grid with a wider pitch must be
checked against the chip's own share.

Clocks and resets
-----------------

``clk_core`` (133 MHz) and ``clk_reg`` (50 MHz) are asynchronous to each
other. Drive each with its own tree from the south pins. Both resets are
asynchronous, asserted at once, and released inside the block through its
own synchronizers. The port budgets in the block's SDC count from the mean
clock arrival at the block's registers, so the chip's timing of a port
uses the block's Liberty arcs as given.

The figures below are the base's, from the final clock report of run S12
on extracted parasitics. Use the mean insertion to balance the chip's tree
to the block, since the port budgets count from it.

========================  ==========================  ==========================
figure                    slow corner                 fast corner
========================  ==========================  ==========================
``clk_core`` insertion,   1.378 / 1.634 / 1.918 ns    0.619 / 0.744 / 0.932 ns
min / mean / max
``clk_reg`` insertion     0.754 / 0.825 / 0.942 ns    0.315 / 0.356 / 0.395 ns
farthest port register    0.227 ns from the mean      0.157 ns from the mean
========================  ==========================  ==========================

The late change keeps the tree. Its mean ``clk_core`` insertion is
1.646 ns slow and 0.750 ns fast, and its farthest port register lies
0.227 ns from the mean.

The input and output delays of the specification apply from that mean:
3.75 ns for window fill and vectors, 3.0 ns for the reference request and
response, 3.4 ns for pixels out and 8 ns for the register port. The timing
summary of each revision in ``runs/`` gives the worst slack at each corner
and mode from the sign-off run that it names.

Both resets cross into the block asynchronously. The configuration and
status words cross between ``clk_reg`` and ``clk_core`` by toggle
handshakes with two-flop synchronizers (Interface specification, Register
port), so the chip needs no constraint between the two clocks beyond the
block's own SDC.

Constraints
-----------

Each mode's SDC is written by ``write_sdc`` from the final database, after
the mode's constraints are read with the clock tree propagated and the
parasitics of both corners in place. It sources no other file, so you can
load it from the hand-off folder alone. Read the Liberty of a corner (the
kit's standard cells and the SRAM macro), read ``frc_interp.v``, link
``frc_interp``, read that corner's SPEF if you want timing, and then read
the SDC. Its first line names the database and the mode that it was
written from.

The SDC holds the clocks with their uncertainties, the derates, the port
drivers and loads, the case analysis of the mode on ``scan_en`` and
``scan_mode``, the port delays and the bounds on the resets and crossings.
Every port delay is given against a reference pin (``-reference_pin``),
the clock pin of the register nearest the mean clock arrival at both
corners, so the budgets follow the insertion of the tree in your session.
The block's own sign-off chooses that register at each corner separately,
which moves the slack of a port path by a few picoseconds.

``make handoff-sdc-check`` loads each mode's SDC from a copy of the
hand-off folder in an empty environment, with the slow Liberty and the slow
SPEF, and reports the clocks and the ports with a delay. The same check
runs on the late change's folder in ``make eco-check``.

The block is timed with revision 0.1.3 of the standard-cell Liberty, the
copy that the flow's platform carries. The kit in ``$PDK_ROOT`` carries
revision 0.1.4, whose slow corner reads about 0.1 ns slower on the block's
worst setup path (run S12: the base +0.124 ns with 0.1.3 and +0.023 ns with
0.1.4, the late change +0.023 ns and -0.102 ns).
Time the block with the revision that the chip is signed off with.

Scan
----

Eight chains, seven on ``clk_core`` and one on ``clk_reg``, with
``scan_in[i]`` and ``scan_out[i]`` at each end. ``scan_en`` and
``scan_mode`` are both held high during shift at 20 MHz. The chains are
stitched inside placement regions, and the late change adds its 12 new
registers to chains 1, 2, 4 and 5 beside the registers of the same bus, so
the chain lengths differ between the revisions. Take them from each
revision's ``chains.txt``. In run S12:

=====  ===========  ======  ===========
chain  clock        base    late change
=====  ===========  ======  ===========
0      clk_core     963     963
1      clk_core     887     892
2      clk_core     984     987
3      clk_core     995     995
4      clk_core     965     968
5      clk_core     903     904
6      clk_core     934     934
7      clk_reg      198     198
=====  ===========  ======  ===========
