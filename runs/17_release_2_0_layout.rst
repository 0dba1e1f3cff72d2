Release 2.0 layout
==================

Release 2.0 is a new base: the memory self-test joins the RTL, and every layout stage is built again with the
outline, macro placement, pins, pin order and ports of release 1.2. Two builds decided the flow, both with
``make final`` and the project's checks on four threads: ``r2a`` on the RTL with OMNI alone (flow of commit
57edc3c) and ``r2b`` on the RTL with the memory test merged (flow of commit d1cc1ce). Neither went through
sign-off. Timing is the router's own, at the slow corner with 5% OCV unless stated, hold slow / fast. Densities after the
tree are given for the west band, the east band, the centre, the fullest channel and the P2 strip.

Results
-------

======================================  ============================  ============================
figure                                  r2a, OMNI alone               r2b, memory test
======================================  ============================  ============================
synthesized cells                       69,969                        77,370
starting utilization                    52.14%                        54.74%
starting density by region              west 44.1, east 43.8,         west 44.1, east 45.4,
                                        centre 43.8, channels         centre 45.4, channels
                                        18.1 to 18.2, strip 12.6%     29.4 to 29.5, strip 20.5%
density after the tree and repairs      48.1, 47.3, 48.1,             48.6, 49.1, 49.9,
                                        25.4, 18.0%                   37.5, 26.5%
setup at placement (ideal clock)        +0.120 ns                     +0.704 ns
after the tree: setup, hold             +0.682, +0.151 / +0.090       +0.444, +0.169 / +0.097
global route: gcells over, setup        0, +0.360 ns                  0, +0.451 ns
final: setup, TNS, hold                 +0.406, 0, +0.174 / +0.043    +0.383, 0, +0.169 / +0.055
detailed route markers                  0                             0
cells, fill aside                       83,023                        91,263
utilization, final                      56.09%                        59.06%
register skew, routed                   0.127 ns                      0.131 ns
insertion, routed                       2.433 ns                      2.609 ns
spare groups, cells, farthest register  150, 2,100, 94.7 um           148, 2,072, 96.4 um
pin check, rule report, clock report    pass, clean, pass             pass, clean, pass
======================================  ============================  ============================

Register skew
-------------

The skew over the registers read 0.413 ns in release 1.0 and 0.198 ns in release 1.1. Release 1.0 was rebuilt
from its commit (800a104) in a folder of its own: 0.374 ns after the tree, 0.413 ns routed. Its leaf trees were
skewed on purpose, up to 0.24 ns inside one tree, by the tree builder, whose skew bound let it trade skew for
timing wherever a trial repair found a gain::

    [INFO CTS-0920] The tree has skew on purpose, planned within 236 ps; -max_skew 0 asks for none.

The earliest register was ``u_microcode.power[27]`` under the gate copy ``u_gate_centre_3_3`` (1.949 ns) and the
latest ``u_sequencer.sweep_address[0]`` under ``clock_tap_8`` (2.362 ns). For the placement of the OMNI netlist
the same builder found nothing to gain and built balanced trees (CTS-0911), and the skew came from between the
branches: 0.172 ns after the tree, 0.197 ns at global route. Three causes stood there:

- The SRAM clock pins joined the net in front of each channel's tap after the taps had been balanced, which held
  the channel's 278 registers 0.06 to 0.15 ns late; those taps were the latest.
- The branches were balanced on the placement's estimate, and the global routes moved them by 0.01 to 0.14 ns.
- Delay cells of 0.1 ns leave up to 0.05 ns at each branch.

The tree builder now makes no skew on purpose. Each branch's delay chain goes in at the end of its rib, ahead
of the SRAM clock pins, so a later chain keeps their offset, and the branches are balanced twice before the
SRAM pins join, once after, and once more on the global routes. The skew over the registers then read 0.101 to
0.109 ns after the tree and 0.127 and 0.131 ns routed in the two builds.

==============================  ==============  ==============  ==============
build                           after the tree  global route    routed
==============================  ==============  ==============  ==============
release 1.0, rebuilt            0.374           0.379           0.413
OMNI, flow as in release 1.2    0.172           0.197           0.194
r2a                             0.101           0.116           0.127
r2b                             0.109           0.107           0.131
==============================  ==============  ==============  ==============

The budget of r2b's insertion delay, routed and extracted: trunk up to the end of a rib 1.480 ns, delay chains
up to 1.864 ns on the branches nearest the pin, gate copy 0.252 ns, leaf tree 0.630 ns, insertion 2.609 ns at
``u_registers.vector_values[571]``. Leaf trees balanced without skew on purpose reach 0.62 to 0.66 ns under the
gate copies of 400 to 640 registers, so their budget is now 0.7 ns, and the gate copy's 0.27 ns.

The memory test brought ten clock gates. As branches of their own, the nine wrapper gates took the trunk to 1.72
ns and the insertion to 2.69 ns at global route, and the route gate stopped. Each wrapper's test gate now hangs
behind its channel tap's two offset cells, with delay cells of its own up to the tap's registers. The SRAM clock
pins join the offset cells and the delay chain in front of the tap only: one on a tap's output net loaded the tap's tree and
held the channel 0.5 ns late (insertion 3.0 ns, skew 0.43 ns after the tree).

Spare cells
-----------

The lattice no longer covers the die. The open core is split into columns at the stacks' and the keep-out's
inner edges, each fitted with whole intervals of at most 172.8 um and a line on both edges; rows at most
151.2 um apart run across the die, 50.4 um in from its edges. Each channel has one row down its middle, spaced
for its height. A group moved off a blocked point stays on its own side of a stack's edge, and where a place in
the rows is still further than 96.2 um from every group, a group is added there. In r2b that gave 141 lattice
groups and 7 added ones, beside the channel mouths and where points had to move; 3 lattice points had no room
within 57.6 um. The 148 groups hold 2,072 cells (32,761 um2, 2.6% of the cell area of the final layout), and
every one of the 7,353 registers is within 96.4 um of a group (``u_ahb.eta[0]`` the farthest). Release 1.2 had
132 groups and 47 registers 100 to 119.1 um away.

Channel mouths
--------------

Nets through each mouth against its horizontal tracks (Metal3 and the free three of four Metal5 tracks, 617
after the layer adjustments at a channel and 446 at the P2 strip):

============  =================  =================  ===========  ==============
mouth         r2a, floorplan /   r2b, floorplan /   r2b, final   r2b, gcells
              placed             placed             placed       over at GR
============  =================  =================  ===========  ==============
west 0        270 / 285          287 / 294          296          0
west 1        270 / 295          288 / 321          328          0
P2 strip      142 / 161          150 / 172          174          0
east 0        270 / 299          285 / 308          310          0
east 1        270 / 285          285 / 306          309          0
============  =================  =================  ===========  ==============

Before placement each channel's mouth gains 15 to 18 nets: the six compare-code bits reach the two wrappers of
a channel on two nets each, because synthesis buffers the code for every wrapper on its own, then two fail
wires and the test gates' test enable. Placement's repair rebuilds that buffering: in the placed r2b design 6
code nets cross each mouth but the P bank's (west 1), where 10 do, and the fail wires add at most 2. The
placed totals move by up to 20 from one placement to the next with repair's buffers. Global routing left no gcell over the
calibrated capacity at any mouth or anywhere else in either build.

Paths into the request registers
--------------------------------

At placement, slow corner, worst setup slack into each wrapper's request registers (``place/request_paths.rpt``):

============  ============  ==============================================
SRAM          slack (ns)    from
============  ============  ==============================================
u_sram_p0     +1.764        u_mbist.element[2]
u_sram_p1     +1.768        u_mbist.element[2]
u_sram_p2     +1.822        u_mbist.element[2]
u_sram_rn0    +0.887        u_mbist.element[2]
u_sram_rn1    +1.431        u_mbist.element[2]
u_sram_ry0    +1.612        u_mbist.element[2]
u_sram_ry1    +1.783        u_mbist.background[2]
u_sram_s0     +1.603        u_input.read_pointer
u_sram_s1     +1.592        u_input.read_pointer
============  ============  ==============================================

The worst runs from the test's element counter through the test word and the sequencer's select to the east
stack's Rn bank, 1.47 ns of it in one select gate driving the bus across the centre.

Failures along the way
----------------------

- The pins moved: pin placement from the netlist's connections reordered every edge once OMNI was in the RTL
  (323 pins, the first north pin ``haddr[2]`` where release 1.2 has ``haddr[5]``). The floorplan now places the
  released pins, and ``make check-pins`` holds the abstract to release 1.2's.
- r2a first ended with hold at -0.133 / -0.059 ns: the incremental router took the wires off 14 nets that hold
  repair had touched and left as they were (GRT-1347), and the ECO stage routed nothing. It now routes every
  net that lost its wires.
- Left to the neighbours' vote, the memory-test controller's registers joined an SRAM channel, and 318 nets
  crossed that mouth before placement; the controller now belongs to the centre.
- A rule that took repair buffers of no unit out of the channels also took clock buffers and the wrapper's own
  unnamed logic out, and setup fell to -0.58 ns; it was given up.
- The first r2b build stopped at the route gate with one gcell over at the P2 strip's mouth as well. It did not
  come back once the nine test gates no longer took ribs of their own through the centre; no other change was
  made for it, so it may return on another placement.

Equivalence and the ECO trial
-----------------------------

``make equivalence`` proves r2b's placed netlist equal to its RTL. The final netlists did not prove: the checker
ended inconclusive after 1,409 s on r2a, 1,418 s on r2b and 1,462 s on the OMNI netlist laid out by release
1.2's flow, with 343 to 379 registers without partner and the clock gate copies among them. The flow changes
are therefore not the cause, and no final netlist of the new base has been proved.

A trial change kept outside the repository (ID revision 4 to 5) ran through ``eco/eco.mk`` on r2b: the base
check passed, the changed cones were ``hrdata[0]`` alone, and the patch stage built it from one spare XOR (4
nets rerouted, 0 markers, ``hrdata[0]`` setup +6.822 ns before and +6.510 ns after at the slow corner). Its
equivalence was inconclusive like the base's final netlist. With an empty edit list the stage stopped with
``the patch names the points {}, the changed cones are {{hrdata[0]}}``.

Not run
-------

Sign-off was not run on either build, nor CI. ``make check-targets`` fails on r2b: the starting utilization is
54.74% against the 52% that the outline was sized to once, whereas the plan freezes the outline and lets the
utilization move. On r2b the view check, the scan shift through every chain and the four-state reset run
passed; the mask comparison and sign-off of the trial ECO were not run.
