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
its right, because its word selects overflowed the centre by a track in every placement without it. Each of the
sequencer's 128 sample registers keeps 18 free sites on each side, as much again as its own width. The sample
registers line the centre's west edge beside the P2 SRAM, between the input stage in the west band and the
fetch, and without the padding their wires came down the one gcell column next to the SRAM and filled it at
the grade's clock. Each read capture register of an SRAM, with any cell between it and the pin, is moved right to
its ``A_DOUT`` pin after global placement, so that the read path has no long wire. From release 2.1 the register
loads behind its gate, and no select stands in front of it.

From release 2.3 every read capture register is an sg13g2_sdfrbpq_2, and its loads outside its wrapper (the
fetch's read bus, about 1,000 um long) hang on a buffer of their own (sg13g2_buf_4), which the placer puts along
the bus. The register then drives only its wrapper's compare, its scan successor and that buffer. Register and
buffer are kept from repair, which would size the register down and remove the buffer where the placement's
estimate allows. Release 2.1's layout at 6.781 ns missed setup in ten compare paths, whose capture registers
drove the whole bus. A buffer held beside its register crowded the rows at the SRAM pins, and the leaf trees of
the request registers there then exceeded their budget, so its place is left to the placer.

Synthesis, placement, repair and the clock tree all take the 147.456 MHz grade's core period, 6.781 ns, from
release 2.3 on (``FLOW_CORE_PERIOD`` in the Makefile, passed to every stage as ``CORE_PERIOD``). The one layout
is signed off at both core clocks, and the product's 7.398 ns passes with the margin that follows.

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
leaf buffers) is held to Metal4 and Metal5, its pins included: before each detailed route, every pin of a trunk net
gets a straight stack of Via1, Via2 and Via3 where a Metal4 track crosses a Metal3 track over the pin, with its
Metal2 and Metal3 pads patched along their layers to the minimum area, and the router routes the rest of the net
on Metal4 and Metal5 (``flow/routing.tcl``). The Via1 pad lies inside the pin, or 0.18 um clear of the cell's
other Metal1 where the pin holds no such point inside (the clock gates' CLK pin). The rule report counts every trunk
wire of positive length on any other layer; vias and their patches are not wires. Nothing of the block is drawn on
TopMetal2.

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
* Every trunk net, that is every clock net between the pin and the leaf buffers, is held to Metal4 and Metal5, and
  reaches each cell pin through a straight via stack (section Routing layers and padding).

hclk enters on the north edge above the AHB registers, whose domain lies in the centre.

Insertion delay and skew
------------------------

Insertion delay is the latest clock arrival at any sink of ``clk``, SRAM clock pins included, at the slow corner.
Skew is the spread of the arrivals at the registers alone, as sign-off measures it. The limits are 2.7 ns and
0.6 ns. The trunk is budgeted as follows:

====================================== ========== ========================== ========================== ==========================
part                                   budget     release 2.0's final layout release 2.1's final layout release 2.3's final layout
====================================== ========== ========================== ========================== ==========================
trunk, pin to the end of the last rib  1.6 ns     1.490 ns                   1.356 ns                   1.371 ns
delay chains, to the head of a branch             up to 1.874 ns             up to 1.837 ns             up to 1.641 ns
clock gate, a copy or a group gate     0.3 ns     0.256 ns                   0.274 ns                   0.250 ns
leaf tree below a tap or gate copy     0.7 ns     0.625 ns                   0.654 ns                   0.632 ns
insertion delay                        2.7 ns     2.618 ns, skew 0.147 ns    2.514 ns, skew 0.259 ns    2.599 ns, skew 0.212 ns
====================================== ========== ========================== ========================== ==========================

Leaf trees balanced without skew on purpose reach 0.62 to 0.66 ns below the largest gate copies (400 to 640
registers), so the leaf budget is 0.7 ns (runs/17_release_2_0_layout.rst). A register group's gate stands among its
registers rather than at the root of its tree, which lengthens its stage, so the gate budget is 0.3 ns. Trunk, gate
and leaf add up to 2.6 ns, 0.1 ns inside the limit. The columns come from the router's clock report of each final
layout (make check-clock, runs/17_release_2_0_layout.rst, runs/20_release_2_1.rst and runs/24_release_2_3.rst).

Every layout stage from the clock tree on writes the clock's insertion, skew, trunk arrival and SRAM offsets to
``clock.rpt`` in its folder, and the route stage stops before detailed routing when one of them breaks its limit.
Detailed routing can still lengthen a leaf net past the global route's estimate, so the ECO stage gives the tree
buffer with the slowest edge on the latest path of each leaf tree over its budget the next drive strength. On
release 2.3's layout that took tap 6's leaf tree from 0.703 to 0.632 ns.

SRAM clock offset
-----------------

Each SRAM clock pin runs ahead of the mean arrival of the registers that capture its read data by a designed offset of
0.6 ns, held within 0.1 ns (``flow/clock_budget.tcl``). The offset is measured as the clock report measures it, from
the latest arrivals at the slow corner with the late derate. It gives the request paths (``A_ADDR``, ``A_DIN``,
``A_MEN``, ``A_WEN`` and ``A_REN``) their hold at the SRAM inputs, takes the same time from their setup and gives it
to the read path. ``A_BM`` and the ``A_BIST_*`` inputs are tied, so they are not timed.

The kit's SRAM Liberty gives hold and setup as tables over the clock slew and the data slew. Its largest holds (1.380
ns on ``A_ADDR``, 1.219 ns on ``A_DIN``) belong to a clock slew of 0.6 ns. The clock pins see under 0.04 ns, so the
offset is sized from the tables at the pins' own slews. On release 2.1's routed layout, with sign-off's extracted
parasitics (runs/23_sram_offset.rst), the figures are:

===================================  ======================  ======================
figure (ns)                          slow, 1.08 V, 125 C     fast, 1.32 V, -55 C
===================================  ======================  ======================
clock slew at ``A_CLK``              0.0369 to 0.0385        0.0163 to 0.0169
data slew at ``A_ADDR``              0.070 to 0.157          0.026 to 0.058
data slew at ``A_DIN``               0.051 to 0.552          0.021 to 0.188
hold of ``A_ADDR``, rise / fall      0.807 / 0.667           0.324 / 0.272
hold of ``A_DIN``, rise / fall       1.014 / 0.899           0.397 / 0.353
hold of ``A_MEN``, ``A_WEN``,        0.357                   0.163
``A_REN``, largest
set-up of ``A_ADDR``, ``A_DIN``      -0.441                  -0.142
set-up of ``A_MEN``, ``A_WEN``       0.582                   0.258
set-up of ``A_REN``                  0.207                   0.114
``A_CLK`` to ``A_DOUT``              5.057 to 5.304          1.855 to 1.945
minimum clock pulse                  0.400                   0.120
===================================  ======================  ======================

Each hold and set-up is the largest over the slews in its row and over the nine SRAMs. The timer's library hold and
set-up at every SRAM's worst pin agree with these tables to 0.1 ps.

Hold at an SRAM input is met when

    E + D >= h + u

where h is the hold at the pin's slews, u the hold uncertainty (0.05 ns), D the delay from the request register's
clock pin to the SRAM pin with the early derate, and E the clock lead at the check: the request register's clock
with the early derate less the SRAM clock with the late derate, plus the pessimism credit of their common path. E is
smaller than the offset because the derates take 5% of every clock path beyond the common one, and because the
request registers hang on the channel's tap and arrive up to 0.11 ns before the capture registers' mean. The offset is made of delay
cells and shrinks at the fast corner to 0.40 to 0.44 of its slow value (k), so a change of the offset by x at the
slow corner changes hold slack by x there and by k x at the fast corner. The lowest offset that meets hold is the
present offset less the slack, divided by k at the fast corner. The binding pins are these:

==================================  ===================  ===================  ===================
figure (ns)                         slow                 fast                 fast, register
                                                                              driving the pin
==================================  ===================  ===================  ===================
pin                                 u_sram_ry1 A_DIN     u_sram_p0 A_DIN      u_sram_ry1 A_DIN
offset (clock report), k            0.639, 1             0.627, 0.424         0.639, 0.401
clock lead at the check E           0.389                0.170                0.166
hold h                              0.996                0.363                0.395
delay D                             0.904                0.327                0.140
slack E + D - h - u                 +0.247               +0.084               -0.140
lowest offset                       0.392                0.429                0.987
==================================  ===================  ===================  ===================

On release 2.1's layout every address and data pin is driven through a buffer that repair placed: a hold buffer
in front of all 72 address pins and 383 of the 576 data pins, and a rebuffered or slew-repaired net in front of the
rest. These buffers make up 0.3 to 0.6 ns of D at the slow corner. The last column takes D as the request register's
own clock to output and h at the fastest slew measured at the group, which is the case that the offset must cover
to need no delay cell beside the pins. It gives 0.968 ns at the slow corner and 0.987 ns at the fast corner.

The offset takes time from the set-up of the request paths, at 0.95 / 1.05 of itself because the capture edge is
derated early, and adds to the set-up of the read path. The read path's hold (``A_CLK`` to ``A_DOUT`` into the
capture register) loses it as the request set-up does. The window follows from the same slacks:

==========================================  =========  =========  ==============================
bound on the offset (ns)                    6.781 ns   7.398 ns   binding
==========================================  =========  =========  ==============================
lower, hold at the inputs, this layout      0.429      0.429      fast, u_sram_p0 A_DIN
lower, hold, register driving the pin       0.987      0.987      fast, u_sram_ry1 A_DIN
lower, read path set-up                     -0.712     -1.311     slow, u_sram_p2
upper, read path hold                       4.502      4.502      fast, u_sram_s1
upper, set-up at the inputs                 5.954      6.616      slow, u_sram_rn0 A_DIN
==========================================  =========  =========  ==============================

The designed 0.6 ns, within 0.1 ns, lies inside the window of release 2.1's layout at both clocks and both corners,
with 0.07 ns between the band's lower edge and the fast corner's bound. It stands there only on the hold buffers in
front of the pins. An offset that covers hold with no delay cell in front of any pin is 1.1 ns, held within 0.1 ns.
At that offset the request paths keep more than 4.3 ns of set-up at 6.781 ns. The insertion delay does not grow,
because the pin moves earlier. Note that the delay chains of release 2.1's tree start 1.21 ns (``u_sram_s0`` and
``u_sram_s1``) to 1.67 ns ahead of the capture registers, so a tree with the larger offset must leave the west
stack's first channel at least one delay cell ahead of its pins.

Each SRAM clock pin joins the delay chain in front of the gate of its read capture register, at the net whose
arrival best matches the capture registers' mean arrival less the offset, so that the pin and its captures move
together when delay cells go in at the head of that branch. The pin is joined 0.05 ns later than the offset asks,
which is the mean drift of the routed capture registers against their pin (0.02 to 0.09 ns over the nine,
runs/19_release_2_1_area.rst). Where no net of the chain comes late enough, buf_8 delay cells beside the pin make up
the rest. After the last balancing round, a pin that has moved more than half a delay cell from its target joins
the net of its chain that matches best again.

The block's least hold slack is at the SRAM write-data pins at the fast corner (+0.078 ns at sign-off on release
2.1's layout at ``u_sram_rn0`` ``A_DIN[0]``, runs/20_release_2_1.rst), because the pin's lead over its request
registers shrinks with k there.
