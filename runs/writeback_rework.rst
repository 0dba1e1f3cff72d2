Write-back rework for release 2.1
=================================

The write-back was the first candidate of the area recovery, at 188,731 um2 and 15,088 cells in whole-design
synthesis. Synthesis lists its eight rounder shifts as operators of 112 and 81 bits (6,310 and 3,679 um2 each
before mapping), which suggested that the shifts were built far wider than the 56-bit and 25-bit windows that the
rounders read. They are not. The same shift built alone, with its 56 output bits registered, takes 5,980 um2 of
logic, and a funnel written to extract only the window takes 6,440 um2 (a coarse and fine split 5,870 um2). Neither
the clock nor the wording moves the window shifts by more than 2%, and the unit synthesized alone at a 30 ns clock
is no smaller than at 7.398 ns. The rounders are close to the sum of their parts, so the gain had to come from
registers and from the logic around the shifts.

Area by part
------------

The unit alone, synthesized with the constraints in ``tests/units/mvdr_writeback.sdc`` (``make writeback-area``),
with each cell counted for the registers and ports that it drives (``scripts/area_by_cone.py``):

============================================== ============ ============ =========
part                                           release 2.0  release 2.1  change
============================================== ============ ============ =========
slot registers (16 x 56)                       43,899       43,898       0
slot input selection                           19,360       18,887       -472
rounders: window, saturation, rounding, word   85,762       81,681       -4,081
rounder result registers (8 x 24)              9,406        9,406        0
exponent search                                15,188       13,881       -1,307
exponent search registers                      2,743        2,743        0
shift and step registers                       3,571        555          -3,016
other registers and logic                      4,600        4,518        -82
total (um2)                                    184,529      175,570      -8,959
============================================== ============ ============ =========

The window shifts take about 36,000 um2 of the rounders (four 56-bit windows at about 5,900 and four 25-bit
windows at about 3,200, each synthesized alone). Saturation took about 16,600 um2 in release 2.0, measured by
synthesizing the unit with it held at zero.

Changes
-------

* One 7-bit shift register and one one-hot step register feed all rounders, in place of eight and four copies
  (61 registers fewer). The copies were meant to keep the fan-out off the rounding path, but with a single
  register, which synthesis buffers, no rounding path is among the latest of the estimate.
* Saturation is two masked checks on the value (some bit set, some bit clear), and an overflow bit below the value
  sets the whole mask, in place of the sign-change vector and a separate zero test.
* The shift of a clamped block is formed from the exponent beside the shift of an unclamped one, and the block
  exponent is taken from the clamp, which removes one adder and the clamp-then-subtract chain.
* A stochastic rounder forms its second result with the carry that the mode selects, in place of a second result
  and a multiplexer.

Every register that is left has its release 2.0 content in every cycle, and the window and rounding rules are
unchanged. The proof holds for any sequence of inputs from reset, not only for those that the sequencer issues.

Results
-------

Whole-design synthesis (``make synth``) at 7.398 ns:

================================ ============ ============
figure                           release 2.0  release 2.1
================================ ============ ============
write-back area (um2)            188,731      179,754
write-back cells                 15,088       14,503
design area (um2)                1,855,982    1,846,495
design registers                 7,326        7,265
estimated clock margin (ns)      0.18         0.19
latest write-back path (ns)      above 0.216  0.221
write-back worst, ideal clock    -0.980       -0.456
================================ ============ ============

The latest write-back path of the estimate now runs from the mode of the last group to the overflow bit register
(+0.221 ns). Before the change no write-back path was among the four latest, whose last had +0.216 ns. The ideal
clock figure is synthesis's timing without buffering, where the write-back held the design's worst path.

The netlist of the unit is proved equal to release 2.0's write-back and to its own RTL by the equivalence checker,
with registers free and from a reset (``make writeback-equivalence``, 10 s). The lockstep testbench ran 20 million
cycles in 17 s and 100 million cycles in 64 s (seed 7, 4,901 core resets) with no difference, every window shift from 0 to 112,
42,857 blocks clamped low and 57,786 clamped high in the first 2 million cycles, saturation in every rounder and
968 core resets in 20 million cycles. Both checks failed on two one-bit changes of the RTL: the HSET exponent -14
made -15 (1,396,159 differing cycles, equivalence refused) and the upper register exponent limit 511 made 510
(638,893 differing cycles, equivalence refused). The locked bench passes its 16 items with the same frame cycles
(23,534) and latency (24,490).

Not checked here: placement, the layout's area figure with scan flops (61 scan flops fewer, about 880 um2 more
than at synthesis), and the estimate's slack after repair.
