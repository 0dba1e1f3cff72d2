Global routing capacity
=======================

The route stage lets detailed routing start only when global routing leaves no gcell over capacity. The
capacity was the raw track count less layer adjustments of 0.65 on Metal2, 0.4 on Metal3 and 0.15 above,
which were estimates. Run r08 detail-routed with 240 tracks over that capacity and no marker outside the grid
and pin faults, so the adjustments were measured instead.

Measurement
-----------

``scripts/route_fill.py`` reads a routed DEF and, for every 7.2 um gcell of the global router's grid that no
SRAM or keep-out touches, divides the wire length that detailed routing laid on each layer in its preferred
direction by the gcell edge, which gives the tracks used, and divides that by the free tracks (every track of
Metal2 to Metal4, three of four on Metal5, whose fourth is reserved). Two routed trials were read: r08, from
the earlier session, and the r09 placement with the new trunk, routed at the old adjustments with
``ROUTE_TRIAL=1``. Both ended with no marker of detailed routing.

=======  =========================  =========================  ======================
layer    r08: p99.9, fullest gcell  trunk trial: p99.9, fullest  adjustment taken
=======  =========================  =========================  ======================
Metal2   0.634, 0.792               0.666, 0.796               0.21
Metal3   0.760, 0.888               0.731, 0.832               0.17
Metal4   0.999, 1.133               0.886, 0.987               0.01
Metal5   0.902, 0.979               0.923, 1.011               0.02
=======  =========================  =========================  ======================

Each adjustment is one less the fill of the fullest gcell in the trial that filled it less, so every layer
keeps the share of its tracks that detailed routing was seen to fill clean. Fills over one on Metal4 and
Metal5 come from wires off the track grid at pins, which the measurement counts as tracks. A first reading
took the 99.9th percentile instead (0.37, 0.27, 0.12, 0.10); it left 4 to 12 gcells over by one track on
every placement and was given up, because it kept capacity that detailed routing had been seen to use. The
reserved Metal5 tracks are routing blockages from the floorplan on, so they never count as free. The
adjustments are set once, in ``flow/settings.tcl`` (``route_layer_adjustments``).

Hot spots
---------

Global routing at the calibrated capacity was then read gcell by gcell from the congestion report, and each
hot spot was fixed in placement or the floorplan. All runs are from the same synthesized netlist.

========================================================================  ==========  ==============
change                                                                    overflow    setup at GR
========================================================================  ==========  ==============
old adjustments (0.65, 0.4, 0.15), trunk                                  94 gcells   +0.505
first calibration (99.9th percentile, rounded)                            8           +0.659
cells in front of each channel mouth held to a third of the rows          19          +0.502
the same adjustments also read by placement (given up)                    64          +0.566
placement's routability target 0.85 (given up)                            11          +0.105
calibration to the fullest gcell, Metal4 and Metal5 at 0.1                4           +0.483
SRAM strip 120 um tall instead of 80                                      4           +0.565
every SRAM pin edge on a line of the routing grid                         3           +0.639
mouths held to a fifth of the rows, 60 um deep                            3           +0.347
Metal4 and Metal5 at their measured 0.01 and 0.02                         1           +0.215
fetch cells with a free site on the right                                 1           +0.565
ties per pin and buffered ports, 4 um macro halo (sign-off run)           1           +0.707
========================================================================  ==========  ==============

The mouths of the channels overflowed first: each SRAM pair's buses enter the centre there. Partial
placement blockages in front of every mouth cleared them. The SRAM pin edges stood inside gcells, which left
those gcells a few tracks, so the macros are now placed with every pin edge on a multiple of 7.2 um. The
fetch unit's word selects (a22oi and nand trees) overflowed the centre by one track in every placement, and
each of its cells now keeps a free site on its right. Cells of the input stage that repair had moved into the
P2 strip are now taken back to their home region by the region join.

Given up: holding the edge columns of both stacks free of cells (10 gcells), a routing blockage on the
sliver of the east stack's edge column (it cleared that gcell but shorted the grid's rail stacks at a
TopMetal1 strap, 84 markers), and routing global nets without timing weights (no change).

Open
----

One gcell, at (784.8, 936.0) to (792.0, 943.2) um, stays one vertical track over capacity: the corner of the
P2 strip's mouth, where the sequencer's sample selects, which the input stage in the west band drives, run
their wires north along the west edge of the centre. The gate therefore still stops the route stage, and the
design in the sign-off run was routed with ``ROUTE_TRIAL=1``. Detailed routing of that run ended with no
marker. Moving the sample selects north, next to the band, is the next fix.
