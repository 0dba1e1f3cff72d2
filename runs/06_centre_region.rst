Congestion of the first full placement
======================================

The first full placement (full-1) overflowed at global route on about a quarter of the die. The overflow lay in the
band where the centre column met the centre band, along the column's full 811 um width, and at the channel mouths.
The runs below are all from the same synthesized netlist (69,775 cells) on the die of 2,379.84 x 1,587.60 um.

Cause
-----

Net counts between units in the floorplan's netlist showed where the wires go. Fetch and the register file share
about 1,270 nets. The sequencer drives the write data and address of every SRAM (576 data bits), and the SRAMs'
read data reaches fetch (448 bits) and the register file (128). The plan put fetch and write-back in the column and
the register file, sequencer and microcode in the band, so about 3,000 nets crossed the edge between them, which
carries about 2,000 vertical tracks at the derated capacities. Every channel mouth also carries about 270 nets of
its SRAM pair through 80 um, where Metal3 and Metal5 give about 216 tracks.

Three faults of the stages made it worse. Repair rebuilt logic across region edges, and the legalizer pulled those
cells back into their own regions by up to 900 um (setup -3.08 ns at placement). After the tree, repair put new
hold buffers and tie cells of SRAM pins into the only rows outside every region, the 20 um strip above the east
stack, up to 2 mm from their pins, which added 1 m of wire. The single clock gate copy of the merged centre drove
a tree whose latency reached 3.0 ns.

Fix
---

- One centre region holds fetch, write-back, the register file, the sequencer, microcode, the reciprocal unit and
  the AHB side. The bands keep the lanes, the input and the output stage.
- Channels are 160 um tall and the P2 strip 80 um. The bands start on top of their stacks, so that no row lies
  outside every region.
- ``flow/placement_rules.tcl`` holds the padding and the region join for every stage. A cell that stands outside
  its region joins the region it stands in, and a new cell over 200 um from all its pins first moves to their
  middle.
- Placement is routability driven with a target of 0.9. Global routing keeps 60% of Metal3 instead of 50%.
- Clock gate copies go to every 400 um tile of a region with 16 or more gated registers.
- The rail stacks of the south and north edge rails land inside the die, and north pins keep 3 um from the
  TopMetal1 straps.

Results
-------

Placement-level global routes (clock nets left out) and full stage runs:

=====================================  =================  ==========  ===========  ===========  ============
run                                    overflow (tracks)  setup, GR   hold, GR     latest clk   DRC markers
=====================================  =================  ==========  ===========  ===========  ============
base, plan's regions, 80 um channels   59,240 (no tree)   -5.91       not timed    not built    not routed
centre region, 80 um channels          11,928 (no tree)   -0.91       not timed    not built    not routed
centre region, 140 um channels         248 (no tree)      +0.26       not timed    not built    not routed
r06, 140 um, strays far from pins      30,628             +0.237      +0.068       2.404        not routed
r06, 140 um, strays pulled, no rows    231                +0.621      +0.074       3.023        not routed
r06, 140 um, gate tiles                265                +0.562      +0.099       2.645        not routed
r08, 160 um, routability placement     240                +0.538      +0.099       3.039        73 (trial)
r09, 160 um, grid and pin fixes        102 gcells         +0.352      +0.095       3.105        not routed
=====================================  =================  ==========  ===========  ===========  ============

Hold is the fast corner's, setup the slow corner's, and the latest clock is the latest register at global route.
The global router reported 237 gcell edges over the adjusted capacity by 240 tracks in all, each of them with
free tracks left (the router's line is in tools/README.rst).

Run r08 was taken through detailed routing as a trial (``ROUTE_TRIAL=1``) to see whether those 240 tracks route.
Detailed routing took 10 s and ended with 73 markers. All of them lay in the power grid and at the north pins:
70 TopMetal1 slivers of the edge rail stacks outside the die, and two spacings and one short between north pins
on Metal4 and the rail stacks under TopMetal1 straps. Extracted timing of the trial: setup +0.423 ns, hold +0.072
(slow) and +0.009 ns (fast). Both faults are fixed in the grid and pin scripts (r09), which were not routed again.

Open
----

Global routing of r09 still leaves 102 gcells over the derated capacity, so the route stage stops before detailed
routing. On r09's tree, adjustments of 0.4, 0.3 and 0.1 on Metal2, Metal3 and the upper layers left 10 tracks, and
placement padding of one site on fetch and the register file left 88. Neither is in the flow. The clock tree's
latency moves between 2.5 and 3.1 ns from one placement to the next and was over the 2.7 ns limit in r08 and r09;
its cause has not been found. No final database, GDS or sign-off run exists from these runs.
