Release 2.1: area recovery, budget and first layout
====================================================

Release 2.0 starts at 54.69% of the core less the keep-out, against the specification's 52%. The floorplan
figure counts 1,124,173 um2 of cells (flops at their scan twins) beside 838,625 um2 of SRAM over 3,589,246 um2.
The band of 52% +/- 0.5 allows at most 1,045,800 um2 of cells (-78,400) and 52.0% itself 1,027,800 (-96,400).
Figures below come from ``make area-report`` (synthesis, by unit and class), ``make check-targets`` (floorplan)
and ``make final-area`` (final DEF), run in this order on the candidates' branches and on main at commit
c175abf, whose layout (final DEF sha256 8701991e00b02608...) rebuilds from the committed flow.

Where the area was
------------------

Release 2.0's synthesis by class (um2): flops 359,199, hold multiplexers 93,869, shifters 39,586, XOR
119,010, buffers and inverters 76,813, other logic 328,542. The hold multiplexers (an a22oi and an inverter in
front of 5,759 of the 7,326 flops) were the largest share that the function does not need where a group of
registers loads under one enable. The write-back held 188,731 um2, the lanes 290,075, the nine wrappers
151,236 (each compare about 600 cells), the register file 93,792 and the fetch 85,941.

Budget and candidates
---------------------

The budget was written from trial syntheses before the layout of the merged design. The memory test alone
cannot reach 52.0% (its whole area is about 91,500 um2), so most of the cut comes from the other units.

=====================================  ==================  =========  ===================  ======================
candidate                              synthesis (um2)     registers  worst slack at        branch
                                                                      placement, slow (ns)
=====================================  ==================  =========  ===================  ======================
release 2.0                            1,855,982           7,326      +0.568               5b27123
registers that serve no function       -9,424              -129       +0.663               r21-dead
compare by rows of eight bits          -12,443 (-9,132     0          +0.353               r21-compare
                                       in the wrappers)
write-back (one shift copy, two        -9,487              -61        +0.597               r21-writeback
masked saturation checks)
37 register group clock gates (A1)     -40,010             0          +0.428               r21-gating
merged, 12 more group gates            1,763,280 in all    7,136      +0.623               main
=====================================  ==================  =========  ===================  ======================

The synthesis of untouched units moves by about 3,000 um2 with any small change, so the shares do not add up
exactly. Trials of synthesis settings gave little: a higher effort -4,100 um2, an area goal nothing, and
the register policy free -24,400 um2 (most of it the constants and twins that the RTL change above removes,
without giving up the register pairing that sign-off's check of the netlist against the RTL needs).

The clock gates follow A1: each group's enable is merged into a copy of the clock gate wrapper fed from the
free-running clock, with the unit's clock enable in it, so one gate stands on any path. The memory request
registers keep their multiplexers, because their enable is late. The microcode's largest power was gated in a
trial and then kept as a multiplexer: its registers stand far apart, and its gate's tree took 0.843 ns
against the leaf budget of 0.7 ns.

Result
------

==========================================  ==============  ==============
figure                                      release 2.0     release 2.1
==========================================  ==============  ==============
cells at synthesis                          77,227          67,560
starting utilization (floorplan)            54.69%          52.02%
highest region at the start                 45.3%           41.9%
final cell area, fill and macros out        1,278,800       1,169,419
clock tree cells' area                      44,810          41,864
clock insertion, skew (router, final)       2.618, 0.147    2.571, 0.216
SRAM clock offsets (router, final)          -0.659 to       -0.566 to
                                            -0.676          -0.637
setup slack (router, slow)                  +0.281          +0.056
hold slack (router, fast)                   +0.076          +0.005
setup, hold (sign-off, slack check only)    +0.220, +0.087  +0.162, +0.0126
==========================================  ==============  ==============

The final area falls by 109,381 um2, more than the floorplan figure (95,672), so nothing moved from synthesis
into repair. The sign-off figures of release 2.1 come from ``signoff run signoff/mvdr.toml --only
slack,electrical,clocks`` on the layout of this commit (all three passed); release 2.0's are its whole run.

Sign-off's slack, electrical and clock checks on this layout (``--only slack,electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 237 s
    figures: period_ns=7.398 setup_slack_ns=0.16238 hold_slack_ns=0.012567

.. image:: images/19_release_2_1_routed.png

The picture is the routed layout with its Metal4 and Metal5 wires, drawn by ``make picture`` from the final DEF
of commit c175abf (sha256 8701991e00b02608...).

Clock tree stage
----------------

Each group gate is copied by 400 um tile like the core's clock gate and hangs on the rib end of the nearest
tap, seven at most to a tap, so it takes no rib of its own. The channel gates (the wrappers' test and read
capture gates) hang at the head of their channel's branch, ahead of the offset cells. The first trials failed
the route stage's budget: with the gates behind the offset cells the read capture registers were the latest
branch (insertion 2.825 ns at the tree stage), and with the SRAM pins on the tap's chain the last balancing
round left them up to 0.72 ns ahead of their captures. Each SRAM clock pin now joins the delay chain in front
of its capture registers' gate, 0.05 ns later than the designed offset (the mean drift of the routed captures
against their pin, 0.02 to 0.09 ns over the nine). Balancing chains are buf_2 (each drives one pin), and tree
buffers of branches that run 0.15 ns or more ahead of the latest become buf_8, which took the clock tree
below release 2.0's area.

Failed or open
--------------

- The worst setup path at the router is the wrappers' compare, read data to fail_bit (+0.056 ns), against
  +0.281 ns for release 2.0's layout at the router. The rows-of-eight compare is deeper, and its capture register's gate runs ahead
  of the read data's. It passes sign-off's slack check with the margin above.
- Hold at the fast corner is +0.0126 ns at sign-off, at an SRAM write-data pin: the SRAM clock pin hangs on the
  read gate's chain, whose buf_2 cells speed up more at the fast corner than the request registers' tree, so
  the pin's lead over its request registers shrinks there. A trial that kept the pins on the tap's chain and
  let the channel gates follow the tap's head stalled in the route stage and was stopped.
- The mutants check catches 12 of 20 control mutants on release 2.1's RTL against the bar of 14 (the draw
  follows the reworked text; release 2.0 caught 16 of 20). The survivors are 91, 100 and 109 in the write-back's
  rounding step, overflow clamp and slot choice, 102 in the microcode's reciprocal check, 104 in the sequencer's
  eta exponent, 107 (the core clock enable held off in reset) and release 2.0's 98 and 101. The sign-off bench is
  locked for this release, so the miss stands in signoff/pending (mvdr:mutants:control); all mutants: 27 of 30.
- Not run on this layout: the whole sign-off run, coverage, mutants, gatesim, equivalence, power and IR, the
  decks, the hand-off views, the pictures, ``make signoff`` on a clean clone.
