Clock trunk
===========

Run r09 built the core clock with the tree builder over the whole ``clk`` net, with one tap of its own for
each SRAM channel. Its insertion delay moved between 2.5 and 3.1 ns from one placement to the next, above the
specification's 2.7 ns in r08 and r09. The runs below rebuild r09 from commit 1122052 (the same placement, 102
gcells of overflow and a latest register at 3.105 ns at global route, exactly as recorded) and then the trunk
that replaced the tree builder's.

Latest sink of r09
------------------

The latest register after routing was ``u_output.spare[3]`` at 3.030 ns (slow corner, extracted). Its clock
path, stage by stage, with each stage's output arrival, the wire of the net it drives and the straight
distance to the next stage::

    clkbuf_0_clk        buf_16 (1195,1571)  0.151 ns  wire  312 um  reach 308 um
    clkbuf_1_0_0_clk    buf_16 (1194,1268)  0.275     wire  268     reach 265
    clkbuf_2_0_0_clk    buf_16 (1192,1007)  0.404     wire  392     reach 187
      ... five more levels down the centre and east ...
    clkbuf_12_13__f_clk buf_16 (2074,1064)  2.232     wire 1536     reach 427
    clkbuf_13_8_0_clk   buf_8  (2289,1279)  2.464     wire   13     reach  15
    clkbuf_14_5_0_clk   buf_8  (2285,1287)  2.573     wire   86     reach  87
    clkbuf_15_7_0_clk   buf_8  (2326,1238)  2.710     wire  294     reach 125
    clkbuf_16_13__f_clk buf_8  (2231,1211)  2.879     wire  242     reach  11
    clkbuf_leaf_56_clk  buf_8  (2245,1211)  3.029     wire  106     reach  37

The earliest register, ``u_microcode.read_group_delay[1][1]``, saw the clock at 2.541 ns through 18 stages,
of which ``clkbuf_8_0_0`` to ``clkbuf_leaf_4`` were five buf_8 within 18 um of each other at (1405, 584),
then the clock gate copy ``u_gate_centre_3_1`` (0.22 ns) and four levels of its own tree. The tree had
17 levels where 6,733 registers at a fanout of 8 need five. Two causes stood out:

* The tree builder balanced every branch against the longest one, the branch to the east band, which left
  the centre on a 1,536 um net behind ``clkbuf_12_13``. It padded every other branch with chains of buf_8
  placed next to each other, about 0.1 ns a stage, so the whole tree rose with its longest branch.
* The clock gate copies were sinks of the free tree, and each had a tree of its own below it, so a gated
  register waited for two trees and a gate.

Insertion therefore followed whichever branch the placement made longest, which is why it moved between
placements.

Trunk
-----

The trunk is now drawn by the clock tree stage (``flow/cts.tcl``), and the tree builder makes only the trees
below its taps:

* The clock pin stands in the middle of the north edge, halfway between two TopMetal1 straps, whose rail
  stacks take Metal4 under them on every row.
* A spine of buf_16 runs down the centre from the pin, with a node every 300 um down to the lowest tap. Its
  nets take double width and spacing on Metal4.
* The sinks are grouped: each SRAM channel is a group, and the free registers of each band and of the centre
  are grouped by 400 um tiles. The gated registers are split the same way among the clock gate copies, and
  registers of thin tiles join the nearest tile with a copy. Each group gets a buf_16 tap at its middle, and
  each gate copy is a tap of its own.
* A rib runs from the nearest spine node with room under the fanout limit to every tap, with a buf_16 every
  400 um along it.
* The tree builder then builds the trees below the taps and the gate copies, and the hclk tree.
* Each tap gets a chain of buf_8 in front of it so that its registers' mean arrival comes up to that of the
  latest tap, in two rounds.
* Every trunk net is held to Metal4 and Metal5 for the router.

Results
-------

Slow corner, extracted after routing unless stated. Skew is over the registers.

================================  ==============  ==============  ========  ==============
run                               insertion (ns)  trunk (ns)      skew      setup at GR
================================  ==============  ==============  ========  ==============
r09, tree builder (rebuilt)       3.030           --              0.488     +0.352
trunk, taps under one tree        3.10 (at CTS)   --              --        --
trunk, gate copies as taps        2.311           1.797 (chains)  0.365     +0.505
trunk, run of the sign-off        2.440           1.950 (chains)  0.423     +0.707
================================  ==============  ==============  ========  ==============

The first trunk put the gate copies below the taps' trees, which kept the two trees in series (mean arrival
3.1 ns). Making each gate copy a tap of its own took the latest register to 2.3 ns. The trunk column gives
the latest arrival at a tap input, delay chains included. The stage reports now give the trunk as the latest
arrival at the end of a rib, before its delay chain, with a budget of 1.6 ns (``flow/clock_budget.tcl``).

Every stage from the tree on writes its clock figures to ``clock.rpt`` in its folder: registers, insertion
(SRAM clock pins included), skew over the registers, the trunk, and each SRAM clock pin's offset to the mean
of its capture registers. The route gate stops detailed routing when insertion, skew or an SRAM offset breaks
its limit.

Open
----

Skew over the registers moved between 0.15 and 0.42 ns from one placement to the next, within the 0.6 ns limit.
The spread comes from the leaf trees, which the tree builder does not balance against each other. The trunk's
delay chains are sized from estimated wires before routing.
