Clock tree on the first full placement
======================================

Run full-1 is the first placement of the complete RTL: 70,500 cells, 6,843 registers and the nine SRAMs on a
die of 2,386.56 x 1,591.38 um, placed by the placement stage. The clock tree stage carried over from the
trial runs (gate copies, SRAM taps at the channel mouths, SRAM clock drivers moved to their pins, root buffer
at the ``clk`` pin, tap balance). Figures are for ``clk`` at the slow corner on estimated wires, from
``scripts/clock_report.tcl``, and timing is after the stage's own repair.

Taps at the channel mouths
--------------------------

The subtrees behind the taps of the west stack took 0.95 to 1.44 ns, against 0.53 to 0.69 ns in the east
stack. A tap at the mouth drives the whole 784 um channel from one end, and the tree builder put the first
cell of each subtree near the middle of its registers, so ``clock_tap_u_sram_s1`` drove 0.24 pF and the next
cell 0.30 pF. Balancing then moved five taps up the tree, and the latest SRAM clock pin came 0.24 ns after its
capture registers (``u_sram_ry0``). Hold at that SRAM's write data failed by 0.72 ns, and hold repair gave up
because the channel rows were full near the pins.

Two ways to shorten the root were tried and dropped. The stock repair of long clock nets put small buffers on
nine trunk nets and the insertion delay rose to 3.40 ns. Strong repeaters every 400 um on the net from the
root buffer raised it to 3.71 ns.

Taps beside the SRAM clock pins
-------------------------------

Each tap now stands in the channel beside its SRAM's clock pin, in the middle of the macro's edge, so its
subtree reaches at most 392 um either way. All nine subtrees came out between 0.41 and 0.52 ns and no tap had
to be moved.

==============================  ==============  =========  ===========  ==========================
taps                            insertion (ns)  skew (ns)  setup (ns)   hold, slow and fast (ns)
==============================  ==============  =========  ===========  ==========================
at the channel mouths           2.994           0.180      -0.296       -0.720, -0.436
beside the SRAM clock pins      2.484           0.166      -0.067       +0.016, +0.009
==============================  ==============  =========  ===========  ==========================

From ``build/cts/clock.rpt`` of the second run::

    insertion_ns 2.484 u_reset_sync.stage1$_DFF_PN0_/CLK
    skew_ns 0.166
    macro u_sram_ry0.u_macro/A_CLK latency_ns 2.064 capture_registers 64 capture_mean_ns 2.365 offset_ns -0.301

Every SRAM clock pin then came 0.29 to 0.30 ns before the registers that capture its read data, because the
tree builder drove it from a leaf buffer of its own, one level up. With global routes and no further repair the
registers saw the clock between 2.374 and 2.650 ns (spread 0.277 ns).

SRAM clock pins joined after the tree
-------------------------------------

The tree builder also placed the leaf buffer of each SRAM clock pin far from the macro and padded other
branches against it, so the SRAM clock pins now stay out of the tree. Afterwards each joins the net of its
tap's subtree whose arrival best matches its capture registers, less a set offset. With no offset the SRAM clocks
were balanced within 20 ps, but the read path of ``u_sram_p1`` missed setup by 1.45 ns and hold at the SRAM
write data missed by 0.70 ns, which hold repair could not pad because the rows near the pins are full. An offset
of 0.3 ns moves that time from the write and address paths, which have over 5 ns of setup slack:

===========  ==============  =========  =================  ===========  ==========================
offset (ns)  insertion (ns)  skew (ns)  SRAM offset (ns)   setup (ns)   hold, slow and fast (ns)
===========  ==============  =========  =================  ===========  ==========================
0            2.507           0.189      +0.003 to +0.020   -1.452       -0.699, -0.289
0.3          2.504           0.187      -0.313 to -0.307   -0.671       +0.015, +0.008
===========  ==============  =========  =================  ===========  ==========================

With an offset of 0.3 ns the worst setup path is ``u_lane[0].u_unit.out_re[2]`` to ``u_writeback.round_exponent[9]``,
from the west band to the centre column. The first run with taps beside the clock pins had -0.067 ns there,
so about 0.6 ns of this stage's setup result moves from run to run with the repair.

Open
----

Global routing of full-1 overflows on about a quarter of the die and stops the route stage (see the global
route record of full-1). With the tree of the first run beside the clock pins, after the repair at global route,
the latest register sees the clock at 2.742 ns, 42 ps over the insertion limit, with a spread of 0.212 ns. The insertion delay after extraction is not known yet.
The tree builder still pads most branches to about 2.4 ns, and the branch that sets that figure has not been
found. The SRAM clock offset of 0.3 ns departs from the balanced SRAM clocks of the plan.
