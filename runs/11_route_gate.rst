The last gcell over capacity
============================

The calibrated global route of the recorded layout leaves one gcell one track over capacity, at (784.8, 936.0) to
(792.0, 943.2) um, so the route stage stops unless ``ROUTE_TRIAL=1`` is set. The gcell lies at the corner where the
P2 strip's mouth meets the west stack. The congestion report names 21 nets on 20 vertical tracks::

    violation type: Vertical congestion
        comment: capacity:20 usage:21 congestion:1
        bbox = (784.8000, 936.0000) - (792.0000, 943.2000) on Layer -

Eleven of those nets run from the input stage in the west band to the a22oi selects of the sequencer's bin sample
register (``u_sequencer.samples``), which placement had put in a column at x = 788.6 um, right against the west
stack, anywhere from y = 64 to 918 um, each below the fetch cells that read it. Six are read-data nets of
``u_sram_p2`` on their way from the strip to buffers south of it. Three attempts were made from the same
synthesized netlist, each from the floorplan on, in a build folder of their own.

Sample register beside the input stage
--------------------------------------

The sample register was given to the west band by name. It then stood next to the input stage, but its selects
stayed at the west edge of the centre, and the register's outputs, which the selects also read, ran from there
down the same column to the fetch unit. The same gcell stayed one track over, now with the sample outputs in it.
In a second step the cells of the sequencer in front of each D pin that drive nothing else went with the
register. Global routing then left three gcells over by one track: the same corner, the gcell above it inside the
mouth, and one at (1,360.8, 547.2) um in the centre. The west band rose from 44.0% to 46.5% starting density.

Rail stacks beside the SRAMs
----------------------------

The column beside the west stack holds the VDD strap at x = 790.02 um, whose rail stacks seemed to take part of
the column's tracks. Leaving out the 79 rail stacks beside the SRAMs, on the recorded layout's netlist and
regions, did not help. The column's gcells kept a capacity of 20 and three gcells were one track over, so the
stacks are not what limits that column.

What limits the column
----------------------

A global route of the recorded layout's database at the calibrated adjustments and without congestion rounds
lists each crowded gcell with its capacity. Vertical gcells have 25 tracks, and every gcell column that holds a
TopMetal1 strap has 20, with or without rail stacks (the corner column holds the VDD strap at x = 790.02 um, the
next one east the VSS strap at 815.10 um)::

    Vertical 20 24 784.8000 936.0000
    Vertical 25 25 792.0000 936.0000
    Vertical 20 21 813.6000 936.0000

The strap pattern was then moved 13 um east (VSS straps at x = 25.54 + 50.16 n um), which puts a VDD strap at
x = 803.02 um and no strap in the corner column. The corner cleared, but the VSS strap at x = 777.94 um now stood
over the east end of the P2 strip, whose registers reach the SRAM's pins there, and that gcell, (770.4, 957.6) to
(777.6, 964.8) um, was one track over at a capacity of 22. The straps stand 25.08 um apart, so no offset keeps them
out of both the strip's east end and the two columns beside the stack. The offset was not kept.

==========================================  ===========  ==============  ==============
layout                                      overflow     setup at GR     hold at GR
==========================================  ===========  ==============  ==============
recorded layout (3988043)                   1 gcell      +0.649 ns       +0.152 ns
sample register in the west band            1 gcell      +0.716 ns       +0.201 ns
the same, its input selects with it         3 gcells     +0.432 ns       +0.212 ns
rail stacks left out beside the SRAMs       3 gcells     +0.728 ns       +0.202 ns
strap pattern 13 um east                    1 gcell      +0.539 ns       +0.166 ns
==========================================  ===========  ==============  ==============

Setup and hold are the router's slow-corner figures at global route. No change was kept. With the attempt of the
calibration record (edge columns of both stacks free of cells, 10 gcells over), three different fixes of this
hot spot have failed, so it stays listed with its figure (one track on one gcell) and its cause: every vertical
wire from the west band and the P2 strip to the south of the centre passes the few columns beside the west stack,
one of which always holds a strap. The route gate
stays at zero gcells over the calibrated capacity, and the design of the sign-off runs is routed with
``ROUTE_TRIAL=1``, which lets detailed routing go on and records the overflow. Detailed routing of that layout
ended with no marker.
