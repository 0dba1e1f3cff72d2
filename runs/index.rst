Runs
====

Each row is a run that decided something. Timing is at the slow corner with 5% OCV unless stated, by the router's
own estimate before sign-off, except in the sign-off rows. Hold is slow / fast. Overflow is counted against the
capacity of the run's own layer adjustments, which the calibration changed (08_route_calibration.rst). A dash
means that the run did not reach the figure.

========================  ===================  =========  ========  ===============  ==============  =====  ============  ==========================
run                       stage reached        WNS (ns)   TNS (ns)  hold (ns)        overflow        DRC    area (um2)    record
========================  ===================  =========  ========  ===============  ==============  =====  ============  ==========================
lane trial                synthesis (lane)     --         --        --               --              --     141,145       lane_trial.rst
lanes 1, 2, 3             synthesis            +0.11,     --        --               --              --     --            05_lane_count.rst
                                               +0.16,
                                               +0.002
trial-a, trial-b,         clock tree to final  -1.947     -21.6     +0.166 / +0.098  3,845 gcells    6,393  stand-in      01_trial_clock_tree.rst,
trial-c (stand-in)        (trial-b)                                                                                       02_trial_routing.rst
full-1                    clock tree           -0.671     -17.3     +0.015 / +0.008  --              --     1,764,684     03_full_clock_tree.rst
full-1                    global route         -1.274     -35.0     +0.087 / -0.020  23 to 25% of    --     1,764,684     04_full_global_route.rst
                                                                                     the die
CI at f92c490             global placement     -3.075     -101.6    --               --              --     1,764,684     this table
CI at f957201             global placement     +0.152     0.000     --               --              --     1,764,684     this table
CI at d0d9a18, ccde827    global placement     -0.068     -0.068    --               --              --     1,764,684     this table
r08 (centre region)       detailed route,      +0.423     --        +0.072 / +0.009  240 tracks      73     1,764,684     06_centre_region.rst
                          trial only
r09 (grid, pin fixes)     global route         +0.352     --        +0.095           102 gcells      --     1,764,684     06_centre_region.rst
r09 rebuilt at 1122052    detailed route,      +0.329     0.000     +0.101 / -0.002  102 gcells      0      1,764,684     07_clock_trunk.rst
                          trial only
trunk, old adjustments    final                +0.491     0.000     +0.220 / +0.056  94 gcells       0      1,764,684     07_clock_trunk.rst
trial2 (sign-off)         whole sign-off run   +0.517     0.000     -0.066 (scan     94 gcells       262    1,764,684     10_first_signoff.rst
                                                                    removal)
calibration runs (11)     global route         +0.105     --        --               0 to 64 gcells  --     1,764,684     08_route_calibration.rst
                                               to +0.707
trial3 (sign-off)         sign-off, stopped    --         --        -0.049 (scan     1 gcell         --     1,764,684     10_first_signoff.rst
                          in the decks                              removal)
recorded run, 3988043     whole sign-off run   +0.517     0.000     +0.153 /         1 gcell         0      1,764,684     10_first_signoff.rst
                                                                    +0.0596
release run, 34dbb3a      make signoff,        +0.517     0.000     +0.153 /         1 gcell         0      1,764,684     12_release.rst
                          SIGNOFF PASS                              +0.0596
v1.0, clean clone         make signoff and     +0.517     0.000     +0.153 /         1 gcell         0      1,764,684     12_release.rst
                          --release, PASS                           +0.0596
CI at 34dbb3a, 3a347ad,   final (trial route)  +0.517     --        +0.0596 (fast)   1 gcell         --     1,764,684     12_release.rst
2b58e7f                   and timing checks
route gate attempts (4)   global route         +0.432     --        +0.166 to        1 to 3 gcells   --     1,764,684     11_route_gate.rst
                                               to +0.728            +0.212
release 1.0 clock tree    route stage, gate    +0.491     0.000     +0.148 (slow)    1 / 0 gcells    0      1,764,684     13_rail_stacks.rst
rerouted                  on                                                         (first /
                                                                                     repaired)
narrow stacks, no spares  final                +0.483     0.000     +0.127 / +0.049  0 gcells        0      1,764,684     13_rail_stacks.rst
spare lattice trials (4)  placement            --         --        --               --              --     1,764,684     14_spare_cells.rst
record run 1, 9a583d8     whole sign-off run,  --         --        --               0 gcells        --     1,764,684     14_spare_cells.rst
                          stopped (netlist
                          reader)
recorded run, release     whole sign-off run   +0.725     0.000     +0.170 /         0 gcells        0      1,764,684     signoff_excerpts.rst
1.1 (5f51a04)                                                       +0.0595
release run, bf81f77      make signoff,        +0.725     0.000     +0.170 /         0 gcells        0      1,764,684     15_release_1_1.rst
                          SIGNOFF PASS                              +0.0595
CI at cc0f210 and later   final (gate on) and  +0.725     --        +0.0595 (fast)   0 gcells        --     1,764,684     this table
                          timing checks
release 1.2 patch, first  patch stage,         +0.730     0.000     +0.159 /         0 gcells        0      1,764,684     16_release_1_2.rst
                          frozen failed                             +0.047
release 1.2 patch         patch stage          +0.730     0.000     +0.159 /         0 gcells        0      1,764,684     16_release_1_2.rst
                                                                    +0.047
recorded run, release     whole sign-off run   +0.725     0.000     +0.170 /         0 gcells        0      1,764,684     signoff_excerpts.rst
1.2 (mvdr_omni)                                                     +0.0595
CI with release 1.2       patch stage, bench,  +0.725     --        +0.0595 (fast)   0 gcells        --     1,764,684     this table
                          frozen, equiv
release run 1, 8774bc4    make signoff,        --         --        --               --              --     1,764,684     16_release_1_2.rst
                          stopped at the base
                          run
release run, 10b7e5b      make signoff,        +0.725     0.000     +0.170 /         0 gcells        0      1,764,684     16_release_1_2.rst
                          both configs,                             +0.0595
                          SIGNOFF PASS
release 1.0 rebuilt       global route         +0.649     0.000     +0.152 /         1 gcell         --     1,764,684     17_release_2_0_layout.rst
(800a104), skew study     (trial), skew                             +0.072
OMNI in rtl/, flow of     final (trial)        +0.439     0.000     +0.215 /         1 gcell         0      1,771,506     17_release_2_0_layout.rst
release 1.2                                                          +0.079
r2a, OMNI in rtl/, 2.0    final and project    +0.406     0.000     +0.174 /         0 gcells        0      1,771,506     17_release_2_0_layout.rst
flow (57edc3c)            checks                                    +0.043
r2b, memory test (flow    final and project    +0.383     0.000     +0.169 /         0 gcells        0      1,857,938     17_release_2_0_layout.rst
d1cc1ce)                  checks but targets                        +0.055
memory test, flow before  global route,        --         --        --               --              --     1,855,982     18_release_2_0.rst
the clock gate fix        stopped (trunk
                          1.718 ns)
release 2.0 layout,       sign-off layout      +0.220     0.000     +0.246 /         0 gcells        0      1,855,982     18_release_2_0.rst
before the ECO margin     checks, electrical                        +0.087
                          failed (2 pins)
release 2.0 (dc191b9),    whole sign-off run,  +0.220     0.000     +0.246 /         0 gcells        0      1,855,982     18_release_2_0.rst
recorded run              SIGNOFF PASS                              +0.087
release 2.0, working      signoff --release,   +0.220     0.000     +0.246 /         0 gcells        0      1,855,982     18_release_2_0.rst
copy                      SIGNOFF PASS                              +0.087
5b27123, shallow clean    make signoff,        +0.220     0.000     +0.246 /         0 gcells        0      1,855,982     18_release_2_0.rst
clone                     SIGNOFF PASS                              +0.087
r21 candidates (4)        global placement     +0.353     --        --               --              --     1,843,539     19_release_2_1_area.rst
                                               to +0.663                                                    to 1,846,557
r21 trials of the clock   tree stage to final  +0.056     --        --               --              0      1,815,971     19_release_2_1_area.rst
tree stage (23)           (15 stopped: tree                                                                 to 1,763,280
                          or route stage
                          checks, one stall)
c175abf, release 2.1      final, slack,        +0.162     0.000     +0.089 /         --              0      1,763,280     19_release_2_1_area.rst
layout                    electrical and                            +0.0126
                          clocks PASS
c175abf, first whole      whole sign-off run,  +0.162     0.000     +0.089 /         0 gcells        --     1,763,280     20_release_2_1.rst
run                       rtl check ERROR,                          +0.0126
                          stopped
flow tidy, c175abf's RTL  final, DEF equal to  +0.056     0.000     +0.089 /         0 gcells        0      1,763,280     20_release_2_1.rst
                          c175abf's                                 +0.005
release 2.1 layout,       final, slack,        +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     20_release_2_1.rst
quick check               electrical, clocks                        +0.078
                          and rtl PASS
release 2.1 layout,       whole sign-off run,  +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     20_release_2_1.rst
first run                 FAIL (pending row                         +0.078
                          with nothing under)
release 2.1, recorded     whole sign-off run,  +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     20_release_2_1.rst
run                       SIGNOFF PASS                              +0.078
d62874e, shallow clean    make signoff,        +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     20_release_2_1.rst
clone                     SIGNOFF PASS                              +0.078
CI, b972c6a               19 of 20 steps,      +0.331     --        +0.078 (fast)    0 gcells        --     1,763,280     20_release_2_1.rst
                          mutants FAIL
                          (pending row)
CI, d62874e               20 of 20 steps       +0.331     --        +0.078 (fast)    0 gcells        --     1,763,280     20_release_2_1.rst
CI, b52e257               20 of 20 steps       +0.331     --        +0.078 (fast)    0 gcells        --     1,763,280     20_release_2_1.rst
release 2.1 layout at     sign-off's slack,    -0.268     -5.394    +0.241 /         --              --     1,763,280     21_speed_grade_census.rst
6.781 ns (grade's         electrical and                            +0.078
constraints), census      clocks, FAIL
                          (setup, func, slow)
release 2.1 layout at     sign-off's slack,    +0.331     0.000     +0.241 /         --              --     1,763,280     21_speed_grade_census.rst
7.398 ns, beside the      electrical and                            +0.078
census                    clocks, PASS
grade's bench before      bench at 6.781 ns,   --         --        --               --              --     1,763,280     22_release_2_2.rst
release 2.2               FAIL (mbist,
                          resets_min)
constraints with the      final, DEF equal to  +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     22_release_2_2.rst
core period as a          release 2.1's                             +0.078
variable
mutants on c754b65's      mutants check,       --         --        --               --              --     1,763,280     22_release_2_2.rst
bench                     29 of 30, 15 of 20
mutants on 352a0b1's      mutants check,       --         --        --               --              --     1,763,280     22_release_2_2.rst
bench (case weights)      29 of 30, 16 of 20
release 2.2, trial run    whole sign-off run,  +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     22_release_2_2.rst
(bench before case        SIGNOFF PASS                              +0.078
weights)
release 2.2, recorded     whole sign-off run,  +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     22_release_2_2.rst
run                       SIGNOFF PASS                              +0.078
release 2.2, grade's      function checks at   --         --        --               --              --     1,763,280     22_release_2_2.rst
function checks           6.781 ns, PASS
CI, 6c92c90               23 of 24 steps,      +0.331     --        +0.078 (fast)    0 gcells        --     1,763,280     22_release_2_2.rst
                          windows FAIL
CI, 2568d38               24 of 24 steps       +0.331     --        +0.078 (fast)    0 gcells        --     1,763,280     22_release_2_2.rst
CI, 5123259               24 of 24 steps       +0.331     --        +0.078 (fast)    0 gcells        --     1,763,280     22_release_2_2.rst
2568d38, shallow clean    make signoff,        +0.331     0.000     +0.241 /         0 gcells        0      1,763,280     22_release_2_2.rst
clone                     SIGNOFF PASS, grade                       +0.078
                          checks and make
                          check PASS
2568d38, second clean     grade checks and     --         --        --               --              --     1,763,280     22_release_2_2.rst
clone                     make check PASS
release 2.1 layout, SRAM  timer at the SRAM     --         --        +0.241 /         --              --     1,763,280     23_sram_offset.rst
pins at both clocks       pins, slow and fast                         +0.078 (SRAM
                                                                      inputs)
2.1's flow at 6.781 ns    global route         +0.339     0.000     +0.072 / +0.025  1 gcell         --     1,767,797     24_release_2_3.rst
rounder bound, four       placement, global    -5.27 to   --        --               0 to 1 gcell    --     1,767,797     24_release_2_3.rst
forms                     route                +0.289
capture cell and read     global route         +0.419     0.000     +0.076 / +0.032  1 gcell         --     1,767,797     24_release_2_3.rst
bus buffer
buffer beside register    global route         -0.087     -0.087    +0.186 / +0.099  0 (leaf over)   --     1,767,797     24_release_2_3.rst
blockages beside the      global route         +0.444,    0.000     +0.208 / +0.095  1 or 2 gcells   --     1,767,797     24_release_2_3.rst
stack (soft, hard)                             +0.515
padded sample registers   final                +0.293     0.000     +0.318 / +0.107  0 gcells        0      1,767,797     24_release_2_3.rst
(be1257c8)
be1257c8, product         whole sign-off run,  +0.973     0.000     +0.095           0 gcells        0      1,767,797     24_release_2_3.rst
                          SIGNOFF PASS
ECO leaf sizing           final                +0.293     0.000     +0.318 / +0.107  0 gcells        0      1,767,797     24_release_2_3.rst
(8533d383)
8533d383, recorded run,   whole sign-off run,  +0.973     0.000     +0.095           0 gcells        0      1,767,797     24_release_2_3.rst
product, 7.398 ns         SIGNOFF PASS
8533d383, recorded run,   whole sign-off run,  +0.374     0.000     +0.095           0 gcells        0      1,767,797     24_release_2_3.rst
grade, 6.781 ns           SIGNOFF PASS
CI, 9629919               24 of 24 steps,      +0.973     --        +0.095           0 gcells        --     1,767,797     24_release_2_3.rst
                          15 min 52 s
be1257c8, grade           whole sign-off run,  --         --        --               0 gcells        --     1,767,797     24_release_2_3.rst
                          stopped by hand
                          when check-clock
                          failed
8533d383, memory test     power and IR at      --         --        --               --              --     1,767,797     24_release_2_3.rst
at both clocks            both clocks, PASS
CI lanes, three runs      23 of 24 steps,      --         --        --               0 gcells        --     1,767,797     24_release_2_3.rst
before the leaf sizing    clock FAIL
5ec4808, shallow clean    make signoff, both   +0.973 /   0.000     +0.095           0 gcells        0      1,767,797     24_release_2_3.rst
clone                     SIGNOFF PASS, make   +0.374
                          check PASS
CI, 2269c2d               24 of 24 steps,      +0.973     --        +0.095           0 gcells        --     1,767,797     24_release_2_3.rst
                          11 min 34 s
stitch by gated clock     global route         --         --        --               1 gcell         --     1,767,797     24_release_2_3.rst
(trial)                   (leaf over budget)
trunk nets rerouted       detailed route of    --         --        --               --              0      1,767,797     25_release_2_4.rst
alone (4 trials)          the trunk nets,
                          1,090 trunk wires
                          off Metal4/Metal5
stacks on 2.3's global    detailed route,      --         --        --               --              0      1,767,797     25_release_2_4.rst
route (4 trials)          trial only, 183 /
                          2 / 2 / 37 wires
540313da, both configs    whole sign-off       +0.942 /   0.000     +0.076           0 gcells        0      1,767,797     25_release_2_4.rst
side by side              runs, gatesim FAIL   +0.343
                          (time-out)
41c4b8d, shallow clean    make signoff, both   +0.942 /   0.000     +0.076           0 gcells        0      1,767,797     25_release_2_4.rst
clone                     SIGNOFF PASS         +0.343
CI, 41c4b8d               24 of 24 steps,      +0.942     --        +0.076           0 gcells        --     1,767,797     25_release_2_4.rst
                          15 min 33 s
resets_min at gate level  one gate-level       --         --        --               --              --     1,767,797     25_release_2_4.rst
by hand, 540313da         bench run, PASS in
                          1,675 s
CI, 1b6b2c4               24 of 24 steps,      +0.942     --        +0.076           0 gcells        --     1,767,797     25_release_2_4.rst
                          14 min 24 s
========================  ===================  =========  ========  ===============  ==============  =====  ============  ==========================

Area is the synthesized netlist (cells and the nine SRAMs). The release 1.2 rows keep every cell of release 1.1,
so they give its area; the resynthesized patched netlist, which only the equivalence checks use, has 1,771,506 um2. The run at f92c490 lost 3.9 ns in legalization because
buffers added by repair were joined to a far region and moved up to 896 um. The next commit shares the placement
rules between stages and joins each new cell to the region it stands in, which gave the row below it. Model
scenarios are recorded in model_scenarios.rst. The candidates of release 2.1 are the branches of its run record, each
placed alone; the trial row counts the layouts of the clock tree stage's rework, whose WNS is the last one's.
