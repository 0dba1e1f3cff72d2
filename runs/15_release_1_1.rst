Release 1.1 run
===============

``make signoff`` was run on a clean clone of commit bf81f77, the release commit of 1.1, in a build folder of its
own and without ``ROUTE_TRIAL``. It synthesized the RTL, built the layout to GDS with the route gate on, built
the hand-off views, ran the whole sign-off configuration and then ``make check``, and ended with exit 0 after
44 min 45 s, on four threads for the router and four for sign-off, beside a CI run of the same commit.

::

    PASS  lvs          10 of 10 items passed, 778 s
    PASS  ir           2 of 2 items passed, 2016 s
    PASS  drc          3 of 3 items passed, 2130 s
    PASS  gatesim      24 of 24 items passed, 2342 s
    PASS  mutants      2 of 2 items passed, 2521 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=69766 die_area_um2=3.7782e+06
             core_area_um2=3.7782e+06 cell_area_um2=1.1652e+06 wire_length_um=5.6536e+06 power_mw=62.988
             period_ns=7.398 setup_slack_ns=0.72459 hold_slack_ns=0.059519 timed_endpoints=29619 exceptions=14
             excepted_endpoints=322 max_delays_ns=7.398
    SIGNOFF PASS mvdr: 30 passed; not applicable: lock, frozen, levels, faults

The project's checks that followed all passed::

    13 passed in 4.77s
    X-CHECK PASS at 10590237
    SCAN SHIFT PASS
    check_targets: all targets held
    trunk_segments_off_metal4_metal5 0
    block_shapes_on_reserved_tracks 0 of 116754 on Metal5
    qualifying_cells_without_padding 0 of 20983
    final clk registers 6733 insertion_ns 2.312 at u_sram_p1.read_data[33]$_DFFE_PP_/CLK skew_ns 0.198 trunk_ns 1.459
    abstract check: pass
    model check: pass, 611 figures within 10 ps optimistic, 222 ps pessimistic on inputs

The route stage counted no gcell over capacity, the final DEF had the hash of the recorded run's layout
(``0adbc438...``), and the committed hand-off views, the spare-cell list among them, equalled the built ones
(``rebuilt``, 6 of 6). The record check held every main figure within 2% of runs/signoff.csv.

==================================  ========================  ========================
figure                              recorded run (working     release run (clean
                                    copy, 5f51a04 layout)     clone of bf81f77)
==================================  ========================  ========================
verdict                             PASS                      PASS
setup slack                         +0.72459 ns               +0.72459 ns
hold slack                          +0.059519 ns              +0.059519 ns
power                               62.988 mW                 62.988 mW
cell area                           1,165,200 um2             1,165,200 um2
wire length                         5,653,600 um              5,653,600 um
IR drop, VDD and VSS                0.233% and 0.230%         0.233% and 0.230%
bench frame cycles, latency         23,534, 24,490            23,534, 24,490
lock                                pass                      N/A (no lock folder)
==================================  ========================  ========================

The README's targets and status were compared with this run's report and agree. The lock check could not run,
because a clone outside the project's folder has no copy of the locked limits beside it. CI of the same commit
on another clean clone passed all 17 steps in 12 min 47 s, the layout with the route gate on included.

Release mode
------------

In the same clone, ``signoff run signoff/mvdr.toml -j 4 --release --out build/signoff/release`` applied the
release bars, under which the second build of the testbench does not count for coverage and mutants. It passed
too, in 28 min 55 s::

    PASS  drc          3 of 3 items passed, 1177 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  coverage     3 of 3 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 1728 s
    SIGNOFF PASS mvdr: 30 passed; not applicable: lock, frozen, levels, faults

The release mode leaves the kit's extra DRC rules out at this size, which the plain run above includes.
