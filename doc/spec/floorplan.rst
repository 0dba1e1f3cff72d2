Floorplan
=========

The block is a 3:2 rectangle, wider than tall, with the fuse-bank keep-out in its southeast corner. The nine SRAMs
stand in two stacks against the west and east edges, and the logic fills a band above each stack and the centre between
the stacks. Bins enter on the west edge and leave on the east edge. The lanes stand in the bands, and the units that
exchange most wires with each other and with the SRAM channels share the centre. The outline was sized once
from the first full netlist (69,775 cells) and is frozen. The floorplan step (``flow/floorplan.tcl``) takes it as
fixed figures and writes the utilization of the netlist at hand to ``build/floorplan/floorplan.rpt``, so a later
change of the RTL moves the utilization, not the outline.

Outline
-------

Utilization is the area of the synthesized cells, with every flop counted as its scan twin, plus the area of the
nine SRAMs, over the core area less the keep-out. It was 52% when the outline was sized. Die and core are the
same rectangle, and the keep-out takes a fifth of the width by a quarter of the height, so the keep-out is 5% of the
core. The core area A followed from

    A_cells + A_SRAM = 0.52 x 0.95 x A

with W = 1.5 H and A = W H, the width rounded up to whole sites (0.48 um) and the height up to whole rows
(3.78 um). The figures below are those of the 69,775-cell netlist, which the outline is frozen to.

================================ ==================
quantity                         frozen outline
================================ ==================
cell area with scan flops        1.026 mm2
SRAM area (9 x 784.48 x 118.78)  0.839 mm2
die width W                      2,379.84 um
die height H                     1,587.60 um (420 rows)
die area                         3,778,234 um2
keep-out (x from 1,903.68)       476.16 x 396.90 um
utilization, this definition     51.95%
utilization over the whole core  49.36%
================================ ==================

Sign-off reports placement utilization (``utilisation_pct``) over the whole core, keep-out included, and counts the
placed cells, so its figure at the floorplan stage is 0.95 times the one defined here (49.4% for 52%). After
placement it is higher again by the buffers and resized cells of repair. The floorplan step reports both figures.

Keep-out
--------

The keep-out is the box from (1,903.68, 0) to (2,379.84, 396.90) um, a fifth of the width and a quarter
of the height rounded up to whole sites and rows. It carries a hard placement blockage and a routing blockage on
every metal and cut layer from Metal1 to TopMetal2. The rows are cut at its edge, so no rail runs into it, and the
TopMetal1 straps above it stop at its north edge. No pin is placed on its edges.

SRAM placement
--------------

Every SRAM is 784.48 um wide and 118.78 um tall, blocks Metal1 to Metal4 and has all its signal pins on its south
edge when placed R0. Metal5 runs east to west, so a signal can cross an SRAM only in that direction. The SRAMs
therefore stand in two stacks against the side edges, and no SRAM separates two units that exchange data north to
south. In each stack the SRAMs are placed in face-to-face pairs whose pins face one horizontal channel, at least 160 um
tall, that holds the wrappers' capture and write registers and opens toward the centre. The pairs meet back to
back. Each SRAM is placed so that its pin edge lies on a line of the global routing grid (a multiple of 7.2 um),
because a pin edge inside a gcell left that gcell a few tracks, which the wires from the pins overflowed.

The west stack starts at the south edge with the state bank, below the P bank, so that the P bank, which the
inverse, the eigenvector and the weights all read, is nearest the lanes. Its fifth SRAM faces north into a strip,
120 um tall, that holds its registers below the west band (80 um ran one track short at its mouth). Every read, write and address bit of both SRAMs of a pair
leaves its channel through the mouth, about 270 nets, and Metal3 and Metal5 give about 1.7 usable horizontal tracks
a micron there. A channel of 80 um overflowed at every mouth, and 140 um still at the mouth of the P bank.
The east stack stands on the keep-out and is the
mirror image of the west stack, so that the bit order of every channel runs the same way from the centre.

============ ===== ============ ============= ==============================
instance     stack y (um)       orientation   pins face
============ ===== ============ ============= ==============================
u_sram_s0    west  3.62         MX            north, channel 0
u_sram_s1    west  288.00       R0            south, channel 0
u_sram_p0    west  414.02       MX            north, channel 1
u_sram_p1    west  698.40       R0            south, channel 1
u_sram_p2    west  824.42       MX            north, strip below the band
u_sram_ry0   east  399.62       R180          north, channel 0
u_sram_ry1   east  684.00       MY            south, channel 0
u_sram_rn0   east  810.02       R180          north, channel 1
u_sram_rn1   east  1,094.40     MY            south, channel 1
============ ===== ============ ============= ==============================

The west stack lies at x = 0 and the east stack at x = 1,595.36 um. The macros are placed FIRM, and the rows are cut
4 um around them, because the SRAMs' n-wells reach close to their edges and a row 2 um away broke the kit's rule
of 1.8 um of p-well between n-wells of different nets.

Regions
-------

Every cell of a unit is held in its region, found from the leading part of its instance name. A cell outside the
units (glue logic, the clock gate, the reset synchronizer) joins the region of most of the cells it shares nets
with, counting only nets of 30 pins or fewer. The regions are inclusive, so other cells may enter them.

The west band lies above the west stack. The east band and the centre share the rest of the core at one density.
The east band lies above the east stack and reaches west over the centre as far as that density needs. The centre
runs the full height between the stacks and takes the room south of the east stack, west of the keep-out. Each band
starts right on the top of its stack, so that no row lies outside every region. Every region must start below 50%
density, because the clock tree, repair and padding add about 20 points. Starting density is the area of the
region's cells, with scan flops, over the region's area less the SRAMs in it.

The register file exchanges about 1,270 nets with fetch, and the SRAM read and write buses meet fetch, the
register file and the sequencer, so these units share one region. With write-back and the register file in
separate regions, about 3,000 nets crossed an 811 um edge between them, which carries about 2,000 vertical tracks.

The figures below are those of the synthesized netlist of 69,775 cells, from ``build/floorplan/floorplan.rpt``.

============== ===================================================== ========= ===========
region         content                                               area      starting
                                                                     (mm2)     density
============== ===================================================== ========= ===========
west band      bin input stage at the in_* pins, lane 0              0.409     44.0%
east band      lane 1, output stage at the out_* pins                0.382     43.5%
centre         fetch, write-back, register file, sequencer,          1.322     43.5%
               microcode, reciprocal unit, AHB registers and
               configuration crossing
channels       each SRAM wrapper's capture and write registers,      0.130     18.1%
               in the channel in front of its pins                   each
P2 strip       the same for u_sram_p2                                0.094     12.4%
============== ===================================================== ========= ===========

Every cell that stands outside its region before a legalization joins the region it stands in, or the nearest
one when it stands on a macro. A cell of a unit with a region of its own goes back to that region instead, because
repair once moved cells of the input stage into the P2 strip, from where their wires overflowed the strip's mouth. Repair moves and rebuilds logic across region edges, and the legalizer would
otherwise pull such a cell back into its own region however far. A new cell further than 200 um from every pin it
joins first moves to the middle of those pins, except on clock nets.

Placement swells cells where the global routes would fill more than 90% of their tracks. In front of every
channel mouth, over 60 um and 20 um beyond the channel at each side, cells are held to a fifth of the rows,
because every bus of the SRAM pair leaves through the mouth. Each cell of the fetch unit keeps one free site on
its right, because its word selects overflowed the centre by a track in every placement without it. Each read
capture register of an SRAM, with any cell between it and the pin, is moved right to its ``A_DOUT`` pin after
global placement, so that the read path has no long wire. From release 2.1 the register loads behind its gate,
and no select stands in front of it.

Pins
----

============================== ======= ============ ================================================
ports                          edge    layer        range
============================== ======= ============ ================================================
in_valid, in_ready, in_data    west    Metal3       from 30 um above the west stack's top to 30 um
                                                    below the north edge
out_valid, out_ready, out_data east    Metal3       from 30 um above the east stack's top to 30 um
                                                    below the north edge
clk                            north   Metal4       x = 1,178.88 um, midway between the two
                                                    TopMetal1 straps nearest W / 2
all other ports                north   Metal4       above the centre and 200 um to each side
============================== ======= ============ ================================================

From release 2.0 the floorplan places every pin exactly where release 1.2's abstract has it, with its layer and
shape, because pins placed from a new netlist's connections would reorder the edges. Pins keep 30 um from the
die's corners and two tracks from each other. North pins keep 3 um clear of every
TopMetal1 strap, whose rail stacks reach the north edge on Metal4. Supply pins are the TopMetal1 straps of the
power grid chapter.

Reserved Metal5 tracks
----------------------

Metal5 tracks are horizontal and lie at y = 0.42 k um from the die's origin. Track k is reserved for the chip's
routes when k mod 4 = 2, that is at

    y = 0.84 + 1.68 m um, for m = 0, 1, 2, ...

Every reserved track carries a routing blockage 0.21 um tall (the minimum Metal5 width) across the whole die. The
three free tracks between two reserved ones form a gap centred on y = 1.68 m, and the grid's Metal5 shapes stand
only in such gaps. A block shape breaks the rule when it comes nearer the 0.21 um wire of a reserved track than the
Metal5 spacing rule for its own width (0.21 um, or 0.24 um for shapes 0.39 um wide or more). The floorplan step
counts such shapes on the grid alone, and the rule report counts them on every net of the placed and routed
design. Both counts must be zero.

Routing layers and padding
--------------------------

Signals are routed on Metal2 to Metal5, and reach cell pins on Metal1. The clock trunk (every clock net above the
leaf buffers) is held to Metal4 and Metal5. Nothing of the block is drawn on TopMetal2.

Every master with five or more signal pins, clock pins included, gets one empty site on each side. The masters are
found by query of the libraries when placement starts, which gives 19 of them: the flops with reset (dfrbp, and the
scan flops sdfrbp, sdfrbpq and sdfbbp), the latches with reset (dlhr, dllr), mux4, a22oi, a221oi, and4, or4, nand4
and nor4.

Scan
----

Every flop is rebuilt on its scan twin after the floorplan, with SCE on scan_en. After a first global placement
the flops are stitched by location into eight chains. The flops of the clk domain are cut into seven vertical
strips of equal count, chains 0 to 6, and each strip is walked in rows of 15.12 um that alternate direction. Chain
7 holds the flops of the hclk domain. A flop's domain is found by tracing its clock pin back through clock gates
and buffers to the port. No chain ends on the first stage of a synchronizer, and every chain ends in a buffer that
drives its scan_out port. Repair then buffers scan_en as a tree.

============ ================================= ==========================
chain        flops                             clock
============ ================================= ==========================
0 to 6       one seventh of the clk flops each clk
7            every hclk flop                   hclk
============ ================================= ==========================

Spare cells
-----------

Spare cells are placed after the scan stitch and the placement repairs, so they are in no chain and the spare
flops stay plain flops. They stand in groups of 14 cells. The lattice leaves the SRAMs free: the open core is split
into columns at the stacks' and the keep-out's inner edges, each fitted with whole intervals of at most 172.8 um,
and rows at most 151.2 um apart run across the die, 50.4 um in from its edges, every other row shifted by half an
interval. Each SRAM channel has one row down its middle, spaced for its height. Each group moves to the nearest
place within 57.6 um, in steps of one gcell, where its two rows of 40 um keep off the SRAMs and their halos, 10 um
clear of each SRAM's pin edge, out of the keep-out and the channel mouths, and a group moved off a blocked point
stays on its own side of a stack's edge. Where a place in the rows is still further than 96.2 um from every group,
a group is added there.

=================================== ==========================================
figure (release 2.0)                value
=================================== ==========================================
groups                              150 (141 lattice points, 9 added)
spare cells                         2,100
spare cell area                     33,204 um2, 2.6% of the cell area
registers within 100 um of a group  all 7,337, the farthest at 96.1 um
=================================== ==========================================

The list of groups and cells, the tie-offs and the use of a spare flop are given in the Integration notes. Every
spare cell and its tie nets are dont_touch, so repair, resizing and buffer removal leave them alone in every later
stage.

Clock trunk
-----------

The core clock enters at the middle of the north edge, between two TopMetal1 straps, and its trunk is drawn by
the clock tree stage (``flow/cts.tcl``) rather than by the tree builder:

* A spine of sg13g2_buf_16 runs south down the centre from the pin, with a node every 300 um down to the lowest
  tap. Its nets take double width and spacing on Metal4.
* The sinks are grouped. Each SRAM channel is one group, and the free registers of each band and of the centre
  are grouped by 400 um tiles, a group of fewer than 8 registers joining the nearest group of its region. The
  registers behind each clock gate outside the channels, the core gate and every register group gate alike, are
  split among copies of that gate by the same tiles, and registers of tiles with fewer than 16 join the nearest
  tile that has a copy. Each group has a buf_16 tap at its middle, and each copy of the core gate is a tap of its
  own.
* A rib runs from the nearest spine node with room under the fanout limit of 8 to each tap, first along the
  spine to the tap's height and then across, with a buf_16 every 400 um.
* Every other gate outside the channels (each register group gate and the memory test's gate), and each of its
  copies, hangs on the rib end of the nearest tap outside the channels, seven at most to a tap, so that the rib
  end stays under the fanout limit. A tap that carries gates has at least one rib buffer of its own, and a gate
  that finds no tap with room takes a rib of its own. The gate's registers therefore stand behind one gate stage,
  as the core gate's do.
* A clock gate whose registers all stand in one channel (each SRAM wrapper's compare gate and read capture gate)
  hangs at the head of its channel's branch, ahead of the tap's two offset cells, instead of taking a rib.
* The tree builder builds only the trees below the taps and the gates, and the hclk tree. On every branch whose
  registers arrive 0.15 ns or more ahead of the latest branch, each tree buffer that drives 8 pins or fewer
  becomes a buf_8, unless its output slew would then pass 0.15 ns.
* Each branch, every gate included, gets a chain of sg13g2_buf_2 delay cells (about 0.1 ns each) at its head,
  so that its registers' mean arrival comes up to that of the latest branch. Each cell of a chain drives only
  the next one. The branches are balanced twice before the SRAM clock pins join, once after, and once more on
  the global routes. Delay cells that drive an SRAM clock pin, the offset cells included, are sg13g2_buf_8.
* Each SRAM clock pin joins the delay chain in front of its read capture gate (section SRAM clock offset).
* The tree builder makes no skew on purpose (``-max_skew 0``), which it had chosen for some placements and not
  for others, so that the skew moved between 0.2 and 0.51 ns from one placement to the next.
* Every trunk net, that is every clock net between the pin and the leaf buffers, is held to Metal4 and Metal5.

hclk enters on the north edge above the AHB registers, whose domain lies in the centre.

Insertion delay and skew
------------------------

Insertion delay is the latest clock arrival at any sink of ``clk``, SRAM clock pins included, at the slow corner.
Skew is the spread of the arrivals at the registers alone, as sign-off measures it. The limits are 2.7 ns and
0.6 ns. The trunk is budgeted as follows:

====================================== ========== ========================== ==========================
part                                   budget     release 2.0's final layout release 2.1's final layout
====================================== ========== ========================== ==========================
trunk, pin to the end of the last rib  1.6 ns     1.490 ns                   1.356 ns
delay chains, to the head of a branch             up to 1.874 ns             up to 1.837 ns
clock gate, a copy or a group gate     0.3 ns     0.256 ns                   0.274 ns
leaf tree below a tap or gate copy     0.7 ns     0.625 ns                   0.654 ns
insertion delay                        2.7 ns     2.618 ns, skew 0.147 ns    2.514 ns, skew 0.259 ns
====================================== ========== ========================== ==========================

Leaf trees balanced without skew on purpose reach 0.62 to 0.66 ns below the largest gate copies (400 to 640
registers), so the leaf budget is 0.7 ns (runs/17_release_2_0_layout.rst). A register group's gate stands among its
registers rather than at the root of its tree, which lengthens its stage, so the gate budget is 0.3 ns. Trunk, gate
and leaf add up to 2.6 ns, 0.1 ns inside the limit. Both columns come from the router's clock report of the final
layout (make check-clock, runs/17_release_2_0_layout.rst and runs/20_release_2_1.rst).

Every layout stage from the clock tree on writes the clock's insertion, skew, trunk arrival and SRAM offsets to
``clock.rpt`` in its folder, and the route stage stops before detailed routing when one of them breaks its limit.

SRAM clock offset
-----------------

Each SRAM clock pin runs ahead of the mean arrival of the registers that capture its read data by a designed offset of
0.6 ns, held within 0.1 ns. The offset is sized from hold at the SRAM inputs. The data, mask and address inputs
need up to 0.99 ns of hold at the slow corner and 0.34 ns at the fast corner, and the clock uncertainty adds
0.05 ns. The shortest path from a write register to its pin (clock to Q and a short wire) is about 0.45 ns at the
slow corner. A balanced tree therefore missed hold by about 0.6 ns at the slow corner (0.70 ns in run 03), and
the offset makes it up without delay cells, which the full rows beside the pins have no room for. The offset takes
the same 0.6 ns from the setup of the inputs, which have over 5 ns to spare, and gives it to the read path,
which meets timing with about 1.0 ns to spare without it. The stage reports and the clock report hold every SRAM
clock pin to its offset.

Each SRAM clock pin joins the delay chain in front of the gate of its read capture register, at the net whose
arrival best matches the capture registers' mean arrival less the offset, so that the pin and its captures move
together when delay cells go in at the head of that branch. The pin is joined 0.05 ns later than the offset asks,
which is the mean drift of the routed capture registers against their pin (0.02 to 0.09 ns over the nine,
runs/19_release_2_1_area.rst). Where no net of the chain comes late enough, buf_8 delay cells beside the pin make up
the rest. After the last balancing round, a pin that has moved more than half a delay cell from its target joins
the net of its chain that matches best again.

The block's least hold slack is at the SRAM write-data pins at the fast corner (+0.078 ns at sign-off on release
2.1's layout, runs/20_release_2_1.rst). The SRAM clock pin hangs on the read gate's chain, whose buf_2 cells speed
up more at the fast corner than the tree of the request registers, so the pin's lead over its request registers
shrinks there.
