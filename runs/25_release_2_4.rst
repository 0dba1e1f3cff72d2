Release 2.4
===========

Release 2.4 holds the clock trunk to Metal4 and Metal5 at its pins as well as along its wires. Function, every
port's behaviour, the register map, the ID, the outline, macro placement, pins, pin order and ports are release
2.3's, and release 2.2's testbench stays locked. The RTL, synthesis, floorplan, placement and clock tree stages are
unchanged in what they do; the route and ECO stages draw a straight via stack on every trunk pin before detailed
routing.

The rule and its count
----------------------

The requirements hold every clock net above the leaf buffers to Metal4 and Metal5, and the rule report of the
hand-off must read 0 for trunk segments off those layers. Up to release 2.3 the report left out every such
segment of 2 um or less, as the jog of a pin's via stack, so it read 0 on release 2.3's layout. It now counts every
trunk wire of positive length on any other layer; a via, with the pad and the minimum-area patch that the router
draws with it, is not a wire. ``tests/test_rule_report.py`` plants a 1.9 um Metal2 wire on a trunk net of a small
DEF, and a trunk net wholly on Metal3: each counts 1 and the report exits 1, while the same wire on a leaf net counts
0. Under the old count both planted cases read 0.

On release 2.3's final layout (DEF sha256 8533d383..., rebuilt bit for bit from its files) the new count reads
1,107 wires on 915 of the 1,377 trunk nets: 300 on Metal2 and 807 on Metal3, the longest 1.080 um on Metal3 of
``clock_delay_101_1_1_clock``. ``make check-rules`` on that DEF, its first lines::

    clock_nets 2387 trunk_nets 1377 routed_trunk_nets 1377
    trunk_segments_off_metal4_metal5 1107
      by layer Metal2 300 Metal3 807, on 915 nets, longest 1.080 um on Metal3 of clock_delay_101_1_1_clock
    block_shapes_on_reserved_tracks 0 of 124557 on Metal5
    qualifying_cells_without_padding 0 of 19952
    rule_report: 1107 breaches

Every one is a jog between a pin's Via1 or Via2 and the Via3 up to the trunk, here
counted by the pin nearest to it:

==========================  =========  =====================================================================
pin                         wires      why the router jogged
==========================  =========  =====================================================================
sg13g2_buf_2 X (delay       598        the router's access point lies on the pin's upright bar (x 0.975 to
chains)                     Metal3     1.235 um in the cell), which no Metal4 track crosses; the one track
                                       point of the pin (0.96 um) lies in its short stub
sg13g2_buf_8 A and X,       509        the pin holds track points, but the router took a Via1 off the Metal3
sg13g2_slgcp_1 CLK and      Metal2 or  track or beside another net's wire and jogged up to 0.42 um; the clock
GCLK, sg13g2_buf_2 A,       Metal3     gate's CLK pin holds no track point with the Via1 pad inside it
sg13g2_buf_16 A
==========================  =========  =====================================================================

The route stage held the trunk nets to Metal4 and Metal5 by the router's net layer setting, which keeps the wires
alone and lets the ways into pins leave the range.

Attempts
--------

Each trial below rerouted on release 2.3's databases with four threads; a detailed route of the whole block takes
about 14 s and one of the trunk nets alone 4 s.

=====================================================  ===========  ============================================
attempt                                                trunk wires  outcome
                                                       off the
                                                       layers
=====================================================  ===========  ============================================
release 2.3's final layout                             1,107        the count above
trunk nets rerouted alone on the ECO stage's database  1,090        the same wire for the plain reroute and for
(plain; trunk nets first; wires off the tracks;                     the trunk nets routed first; the other
vias kept in the pin up to Metal3 or Metal4)                        options changed nothing either
straight stacks drawn into the routed layout where                  a place clear of every other net's metal for
the new metal keeps its spacing (a track point of the               487 of the 1,103 groups of jogs, so the
pin, else the old Via1 with an off-track Metal4 jog)                other nets would have to move; not pursued
stacks drawn on every trunk pin before detailed        183          the router kept the stacks of 1,281 nets; it
routing, on release 2.3's global route; the clock                   rerouted the 96 nets of the clock gates'
gates' CLK stacks off the Metal4 tracks                             CLK pins, whose stacks stood off the tracks
the same, every stack on a track point, the Via1 pad   2            both on ``clock_spine_0_clock``, whose
inside the pin or 0.18 um clear of the cell's other                 Metal4 takes double spacing: a leaf wire on
Metal1 (the gate's CLK pin at 5.76 um)                              the next track, and the router moved the
                                                                    trunk one track over with a 0.24 um Metal3
                                                                    jog
the same, with the spine nets routed first             2            no change
the same, with Metal4 blockages beside the spine's     37 on 8      worse: the blockages stood within the
stacks during routing                                  nets         spine's double spacing; dropped
the same stacks in the flow (route and ECO stages,     0            the released layout, router DRC 0
``make final``)
=====================================================  ===========  ============================================

The ECO stage routes again only the nets that its repairs touched, and draws stacks on those of the trunk among them
before its detailed route; a trunk pin without a track point stops the stage.

Layout
------

``make final`` at this release's files writes the final DEF with sha256 540313da... No stage before the route
changed (their scripts gained only the procedures that the route calls); the route changes, and the ECO stage's
repairs follow it.

==============================================  ======================  ======================
figure                                          release 2.3             release 2.4
==============================================  ======================  ======================
trunk wires off Metal4 and Metal5 (new count)   1,107                   0
block wires on reserved Metal5 tracks           0                       0
qualifying cells without padding                0                       0
router DRC markers, antenna violations          0, 0                    0, 0
final cell area (``make final-area``)           1,201,873 um2           1,202,038 um2
cells after layout                              83,740                  83,768
hold buffers                                    1,430                   1,459
``clk`` insertion, skew (router)                2.599 ns, 0.212 ns      2.648 ns, 0.251 ns
trunk, gate, leaf (router)                      1.371, 0.250, 0.632 ns  1.376, 0.244, 0.680 ns
==============================================  ======================  ======================

The leaf figure rose to 0.680 ns against a budget of 0.7 ns, and ``make check-clock`` passes. ``make check-rules``
on the final DEF::

    clock_nets 2387 trunk_nets 1377 routed_trunk_nets 1377
    trunk_segments_off_metal4_metal5 0
    block_shapes_on_reserved_tracks 0 of 124167 on Metal5
    qualifying_cells_without_padding 0 of 19952
    rule_report: clean


Sign-off
--------

Both configurations were run whole in the working tree on the layout above, side by side
(``signoff run signoff/mvdr.toml -j 8 --record`` and ``signoff run signoff/mvdr_147m.toml -j 7 --record``). Each
passed 29 checks and failed gatesim, which passed 17 of its 24 items: the gate-level run of the bench's resets_min
test gave no verdict within its 20 minutes under that load, and the six tests queued behind it were not run.

=========================================  =======================  =======================
figure                                     ``mvdr`` (7.398 ns)      ``mvdr_147m`` (6.781 ns)
=========================================  =======================  =======================
setup slack, func, slow                    +0.942 ns                +0.343 ns
hold slack, worst over modes and corners   +0.076 ns (fast)         +0.076 ns (fast)
power of the workload, typical             39.93 mW                 41.94 mW
static IR drop, VDD and VSS                0.131%, 0.130%           0.140%, 0.136%
port register skew, ``clk``, func, slow    0.162 ns                 0.162 ns
DRC (862 rules), LVS, antennas, routing    clean                    clean
coverage, mutants                          98.8% / 97.9%, 29 of 30  the same
                                           and 16 of 20
gatesim                                    17 of 24, time-out       17 of 24, time-out
=========================================  =======================  =======================

The same gate-level run of resets_min, started by hand on the product's netlist beside the clean clone's run and
CI, ended with BENCH PASS after 1,675 s of wall time and 1,562 s of processor time on one thread (2.7 million
``clk`` cycles). It cannot end within 20 minutes on this machine, so the configurations now double every tool's
time-out (``patience = 2`` in signoff/mvdr_common.toml). runs/signoff.csv holds the figures of the two runs above.

Clean clone
-----------

``make signoff`` with ``SIGNOFF_CORES=8`` on a shallow clean clone of 41c4b8d (``git fetch --depth 1`` of that
commit), with the locked limits beside it, rebuilt the final DEF bit for bit (sha256 540313da...) and ran both
configurations whole, one after the other:

* ``SIGNOFF PASS mvdr: 31 passed`` (frozen, levels and faults not applicable), the lock and record checks among
  them; gatesim passed 24 of 24 in 3,239 s of the run, mutants 29 of 30 and 16 of 20, setup +0.942 ns, hold
  +0.076 ns, 39.93 mW.
* ``SIGNOFF PASS mvdr_147m: 31 passed``, gatesim 24 of 24 in 3,036 s, setup +0.343 ns, hold +0.076 ns, 41.94 mW.
* ``make check`` passed every project check, the rule report (0 trunk wires off Metal4 and Metal5) among them, and
  the run ended with exit 0 after 123 min 56 s.

CI (``.ci/run`` with ``CI=true`` and an empty ``HOME`` on another clean clone of 41c4b8d) passed all 24 steps in
933 s beside that run, the rule check on its own build of the layout among them.

After the release commit the stack procedure was tidied (the track grid from the floorplan's settings, the cut
from the via's own box, every Via1 variant of a place weighed, one stable sort); the route and ECO stages reran and
wrote the same databases, and the final DEF stayed 540313da. CI on a clean clone of that commit (1b6b2c4)
passed all 24 steps in 864 s and built the same final DEF.

What was not done or not checked
--------------------------------

* The memory test configurations (the march's power and IR drop) were not run again on this layout; their figures
  in the README are release 2.3's, from the layout 8533d383.
* The trial rows above were run by hand on copies of the databases, with scripts kept outside the repository; only
  the flow's stacks are committed.
* The stacks' Metal2 and Metal3 patches are 0.146 um2 against a minimum area of 0.144 um2; the router's check and
  sign-off's design-rule decks judge them.
