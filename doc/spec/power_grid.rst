Power grid
==========

The block has one supply pair, VDD and VSS. Its supply pins are vertical TopMetal1 straps across the whole block,
which the chip feeds from TopMetal2. The cells' rails are Metal1 followpins, and each rail joins every TopMetal1
strap of its net through a via stack of its own. The SRAMs are fed by horizontal Metal5 straps that cross their
Metal4 supply pins and join the TopMetal1 straps. Metal5 carries grid metal only in the gaps between reserved
tracks, and nothing is drawn on TopMetal2. The grid is built by ``flow/grid.tcl`` in the floorplan step.

Straps and rails
----------------

================= ========== ========= ============== ==================================================
shape             layer      width     pitch          position
================= ========== ========= ============== ==================================================
rail              Metal1     0.44 um   3.78 um        every row boundary, VDD and VSS in turn
top strap         TopMetal1  2.2 um    50.16 um       VSS centred at x = 12.54 + 50.16 n um, VDD 25.08 um
                                       per net pair   to its east
SRAM strap        Metal5     0.8 um    26.88 um       over each SRAM, centred on y = 1.68 m um, VSS first
                                       per net pair   and VDD 13.44 um above it
================= ========== ========= ============== ==================================================

The top straps stop at the north edge of the keep-out, and the rails end at its west edge. Every SRAM strap crosses
the macro's Metal4 pins VDD!, VDDARRAY! and VSS!, which are joined to it by via arrays, and every top strap that
crosses an SRAM strap of its net is joined to it by TopVia1. VDD! and VDDARRAY! are both on VDD.

Rail stacks
-----------

A row is nine Metal5 tracks tall, and the reserved tracks repeat every four, so the rails fall on every phase of the
reserved pattern. A via stack that rose straight from a rail to TopMetal1 would put its Metal5 pad on a reserved
track, or too near one, in three rows of four. Each rail therefore joins a top strap of its net as follows:

* Via1, Via2 and Via3 stand on the rail, at the strap's centre line rounded to the 0.48 um grid, which puts
  them on a Metal2 and a Metal4 track.
* A Metal4 landing, 0.2 um wide, runs north or south from the rail to the middle of the nearest gap between
  reserved tracks, at y = 1.68 m um.
* Via4 and TopVia1 stand on the gap's centre line, under the strap. The TopVia1 pad on Metal5 is 0.62 um square and
  keeps 0.425 um from the wire of either reserved track.

Each via is the kit's variant whose pads are narrow across the tracks of their layer: Via1_XY_s and Via3_XY_s
(upper pads 0.2 um wide on Metal2 and Metal4), Via2_YX_s and Via4_YX_s (lower pads 0.21 um wide, upper pads
0.2 um tall on Metal3 and Metal5). Every pad then keeps at least 0.275 um from a wire on the next track, so a
stack takes one track of each layer. The square 0.38 um pads of the plain vias came 0.19 um from the wires of
both neighbouring tracks, under the 0.21 um spacing rule, and took three tracks each of Metal2 and Metal4 in
every gcell of a strap column.

A rail at y = 3.78 n um needs a landing whose length depends on n mod 4:

=========== ============================== ========================================
n mod 4     rail's place in the pattern    landing
=========== ============================== ========================================
0           on the centre of a gap         none, Via4 and TopVia1 stand on the rail
1           0.42 um above a gap's centre   0.42 um south
2           on a reserved track            0.84 um north
3           0.42 um below a gap's centre   0.42 um north
=========== ============================== ========================================

The grid builder cannot leave top straps that join nothing, so it first builds straight stacks from the rails.
The grid step removes these and puts the stacks above in their place.

Checks before placement
-----------------------

Right after the grid is built, before any cell is placed, the floorplan step checks the grid alone and fails if
either check fails:

* The count of grid shapes on Metal5 that come nearer a reserved track's wire than the spacing rule (the
  definition of the floorplan chapter) must be zero on VDD and on VSS, and no grid shape may lie on TopMetal2.
* check_power_grid must find every shape of VDD and of VSS joined to the supply pins.

The results are written to ``build/floorplan/grid.rpt``. After placement the placement step runs check_power_grid
again with the cells, and counts supply pins of instances that are not joined to a net.

IR drop
-------

The specification allows a static drop of 3% of the supply on each rail. Sign-off computes it with the workload's
power. Every rail meets a stack of its net at least every 50.16 um, so no point of a rail is more than 25.08 um of
Metal1 away from a stack.

The chip feeds the block from horizontal TopMetal2 straps at y = 150 + 300 k um (k = 0 to 4) over the block, one
TopVia2 array where each crosses a TopMetal1 strap. These crossings are the feed points of the IR-drop check:
226 on VDD and 230 on VSS, none over the keep-out, where the TopMetal1 straps end. ``scripts/feed_points.py``
writes them from the grid's settings into ``signoff/mvdr.power.toml``, which the sign-off configuration
includes. The chip's own drop up to these points comes on top of the block's and is the chip's share of the
budget.
