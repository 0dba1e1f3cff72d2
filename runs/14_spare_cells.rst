Spare cells
===========

Release 1.1 carries spare cells in its base layers, so that a logic fix found after the masks are made costs
metal masks only. The RTL, the outline, the pins and their order are those of release 1.0. The placement step
adds the groups after global placement, the scan stitch and the placement repairs (``flow/spares.tcl``); the Spare
cells section of the floorplan chapter gives the lattice and the Integration notes the cells.

Choice of the lattice
---------------------

A triangular lattice covers a plane with the fewest points for a given reach: points 173 um apart in rows 150 um
apart leave no place further than 100 um from a point. The pitches were stretched to whole rows and columns of the
die (170.0 and 144.3 um), and each point moves by up to 57.6 um to a place clear of the SRAMs, their pin edges, the
keep-out, the channel mouths and the full gcell columns beside the west stack. Three trials of the placement step
compared the settings by the reach from every register to its nearest group:

======================================  ========  ======  ====================
trial                                   groups    cells   registers beyond
                                                          100 um
======================================  ========  ======  ====================
lattice from the origin, 20 um pin      109       1,526   497
band, 43.2 um reach, columns beside
the west stack clear at every height
lattice fitted to the die               125       1,750   159
fitted, 10 um pin band, 57.6 um reach   130       1,820   85
the same, columns clear only from the   132       1,848   47, the farthest
P2 SRAM to the west band (kept)                           at 119.1 um
larger lattice, 187.2 by 162 um         110       1,540   348
======================================  ========  ======  ====================

The trials' counts take in the nine SRAMs, which the reach figure counted as registers until the kept run, so
they may be up to nine too high; the kept run counts the 6,861 registers alone.

The kept setting costs more cells than the 1% to 2% aimed at: 1,452 spare logic cells and 396 tie cells, 2.1% of
the 69,766 synthesized cells by the logic cells alone and 2.5% of the cell area with the ties. The larger lattice
came within 2% but left 348 registers further than 100 um from a group, most of them at the pin edges of
u_sram_s0 and u_sram_rn0. The registers still beyond 100 um stand at the pin edges of u_sram_s0 and u_sram_s1 and
in corners of the centre region where the nearest lattice point fell on an SRAM. Each group needs three tie cells,
because a tie cell may hold eight inputs (the kit's fanout limit) and a group has 24.

Effect
------

The three builds below are the same flow from the same netlist: release 1.0, the rail stacks with narrow pads
alone (13_rail_stacks.rst) with the spare-cell step left out, and both. Router figures are from
``build/route/global.rpt`` and ``build/final/final.rpt``.

=====================================  ================  =====================  ======================
figure                                 release 1.0       narrow stacks          narrow stacks and
                                                         without spares         spare cells (1.1)
=====================================  ================  =====================  ======================
cells, fill aside                      --                80,792                 82,157
cell area, fill aside                  --                1,136,185 um2          1,165,204 um2
utilization, core less the keep-out    --                55.02%                 55.83% (55.01% without
                                                                                the spares)
gcells over capacity at global route   1                 0                      0
setup at global route (slow)           +0.649 ns         +0.491 ns              +0.680 ns
setup after routing (router, slow)     +0.491 ns         +0.483 ns              +0.730 ns
hold after routing (router, fast)      +0.046 ns         +0.049 ns              +0.047 ns
detailed route markers                 0                 0                      0
=====================================  ================  =====================  ======================

The release 1.0 layout has the same cells as the middle column less the few that placement and repair change;
its final report did not count them. Setup moves by a few tenths of a nanosecond between placements of the same
netlist (11_route_gate.rst), so the gain with the spare cells is the draw of this placement, not their doing.

Sign-off
--------

Every check holds the spare cells like any other cell, and the whole sign-off run of release 1.1 passed with them
(signoff_excerpts.rst): placement, LVS with 238,756 instances, DRC, IR drop, equivalence and the rtl check among
them. The structure check and the equivalence checks needed no entry for them. A first run stopped in sign-off's
netlist reader, because each tie cell and its net had the same name, which a Verilog netlist cannot hold; the
nets are now ``spare_<group>_low<n>``. The spare flops are no scan flops, and the project's scan checks count only scan flops, so the
chains and their shift simulation are unchanged. The four-state reset run passes, with the spare flops held in
reset. Each spare cell keeps its name and group from the placement step to the final database and
``handoff/mvdr_spares.csv``.
