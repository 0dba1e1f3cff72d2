Rail stacks and the route gate
==============================

Release 1.0 stopped at the route gate on one gcell, (784.8, 936.0) to (792.0, 943.2) um, one vertical track over
the calibrated capacity (11_route_gate.rst), and every gcell column that holds a TopMetal1 strap had 20 vertical
tracks instead of 25. Two causes were found. The rail stacks under the straps take the tracks: their square via
pads took three tracks each of Metal2 and Metal4, and stacks with narrow pads take one. And the gate counted a
gcell that was no longer over: the first global route left it one track over, the route after repair left none,
and the router had written the first route's marker into the later route's report. With both fixed the route gate
passes without ``ROUTE_TRIAL``.

What the global router counts
-----------------------------

``scripts/route_capacity.tcl`` reads the database saved after global routing, lists the supply shapes,
obstructions and instances in a box, and routes again without congestion rounds, at given layer adjustments. The
report names a gcell only where usage exceeds capacity, so each layer was read alone by giving the other vertical
layer an adjustment of 1. On the release 1.0 layout (the same DEF as the recorded run), at y = 936.0 um:

====================================  ==========================  ==========================
capacity (vertical tracks)            strap column, x = 784.8 um  next column, x = 792.0 um
====================================  ==========================  ==========================
Metal2 alone, no adjustment           12                          15
Metal4 alone, no adjustment           12                          15
Metal2 alone, adjustment 0.21         9                           11
Metal4 alone, adjustment 0.01         11                          14
both, calibrated adjustments          20                          25
rail stacks' Metal2 and Metal4        15 and 15, 25 calibrated    unchanged
shapes taken out of the box
====================================  ==========================  ==========================

The router takes the tracks that a shape blocks first and applies the adjustment to the rest, so three tracks
lost on each layer come to five of the calibrated capacity. Apart from the reserved Metal5 tracks and three cells
of the P2 strip, the gcell holds the VDD strap (TopMetal1, x = 788.92 to 791.12 um) and its rail stacks at
x = 790.08 um, on a track of the 0.48 um grid::

    shape VDD via:Via1_s Metal2 789.890 941.030 790.270 941.410
    shape VDD via:Via2_s Metal2 789.935 941.075 790.225 941.365
    shape VDD via:Via3_s Metal4 789.890 941.030 790.270 941.410
    shape VDD wire Metal4 789.890 940.610 790.270 941.410
    shape VDD via:Via4_s Metal4 789.935 940.655 790.225 940.945

Via1 and Via3 have 0.38 um square pads, and the landing was 0.38 um wide. A wire on either neighbouring track
has its edge 0.38 um from the stack's centre line, 0.19 um from the pad, which is under the 0.21 um spacing rule,
so each stack blocks its own track and both neighbours on Metal2 and on Metal4. The tracks are really taken: the
router counts nothing that a wire could use. One stack in a gcell is enough, and with a rail every 3.78 um each
gcell of a strap column holds one or two. The trial of 11_route_gate.rst that left out the stacks beside the
SRAMs saw no change in this column; its database was not kept, so why was not found again.

Fix
---

Each stack now uses the kit's via variants whose pads are narrow across the tracks of their layer: Via1_XY_s and
Via3_XY_s, whose upper pads are 0.2 um wide on Metal2 and Metal4, Via2_YX_s and Via4_YX_s, whose lower pads are
0.21 um wide and whose upper pads are 0.2 um tall on Metal3 and Metal5, and a Metal4 landing 0.2 um wide. Each
pad then keeps 0.275 um or more from a wire on the next track, and the stack takes one track of each layer. The
vias and their cuts are unchanged in number, so the static drop is unchanged within the sign-off's figures.

=====================================  ================  =========================  ============================
figure                                 release 1.0       narrow stacks, no spares   narrow stacks and spare cells
=====================================  ================  =========================  ============================
strap column capacity, calibrated      20                24                         24
Metal2 alone, no adjustment            12                14                         14
gcells over, first / repaired route    1 / 0             0 / 0                      0 / 0
setup at global route (slow)           +0.649 ns         +0.491 ns                  +0.680 ns
hold at global route (slow)            +0.152 ns         +0.170 ns                  +0.193 ns
setup after routing (router, slow)     +0.491 ns         +0.483 ns                  +0.730 ns
hold after routing (router, fast)      +0.046 ns         +0.049 ns                  +0.047 ns
detailed route markers                 0                 0                          0
=====================================  ================  =========================  ============================

The middle column is a build of this flow with the spare-cell step left out (14_spare_cells.rst). The route gate
itself is unchanged: zero gcells over the calibrated capacity, setup no worse than -0.15 ns at global route.

Stale reports
-------------

The route stage routes twice: a full global route, then repair and an incremental route, whose report the gate
counts. The router writes a report only when it stores congestion markers, and when a route stores none it writes
the markers of the earlier route into the new report, with a warning. On the release 1.0 layout the first route
ended with one gcell over and the route after repair with none, and the gate counted the first route's marker.
The route stage now clears the markers and deletes the report before the route after repair. Rerun so on the
clock tree database of release 1.0, the route stage counts no gcell over and goes on to detailed routing, which
ends with no marker (setup +0.491 ns, as in the release's final report).

A report left by an earlier run in the same build folder was counted the same way: the first build with the
narrow stacks, in a folder copied from an earlier build, reported one gcell over at capacity 20, the old run's.
The route stage deletes the report before the first route as well. Builds from a clean folder, CI among them,
were not affected by this second case.
