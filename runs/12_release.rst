Release run
===========

``make signoff`` was run on a clean clone of commit 34dbb3a in a build folder of its own, with ``ROUTE_TRIAL=1``
because the route stage's gate stops on one gcell (11_route_gate.rst). It synthesized the RTL, built the layout
to GDS and the hand-off views, ran the whole sign-off configuration and then ``make check``. It took 46 min 38 s,
on four threads for the router and four for sign-off, beside a CI run of the same commit.

::

    PASS  drc          3 of 3 items passed, 2175 s
    PASS  gatesim      24 of 24 items passed, 2433 s
    PASS  mutants      2 of 2 items passed, 2602 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=69766 die_area_um2=3.7782e+06
             core_area_um2=3.7782e+06 cell_area_um2=1.1336e+06 wire_length_um=5.6778e+06 power_mw=63.223
             period_ns=7.398 setup_slack_ns=0.51701 hold_slack_ns=0.059563 timed_endpoints=29619 exceptions=14
             excepted_endpoints=322 max_delays_ns=7.398
    SIGNOFF PASS mvdr: 30 passed; not applicable: lock, frozen, levels, faults

The project's checks that followed all passed::

    13 passed in 4.67s
    X-CHECK PASS at 10590237
    SCAN SHIFT PASS
    check_targets: all targets held
    trunk_segments_off_metal4_metal5 0
    block_shapes_on_reserved_tracks 0 of 136025 on Metal5
    qualifying_cells_without_padding 0 of 20690
    final clk registers 6733 insertion_ns 2.362 at u_sequencer.sweep_address[0]$_DFFE_PN0P_/CLK skew_ns 0.413 trunk_ns 1.458
    abstract check: pass
    model check: pass, 611 figures within 10 ps optimistic, 222 ps pessimistic on inputs

The final DEF had the same hash as in every earlier build of these commits
(``3f01fb35aeb372a1...``), and the committed hand-off views equalled the built ones (``rebuilt``, 5 of 5).

==================================  ========================  ========================
figure                              recorded run (working     release run (clean
                                    copy, 3988043 layout)     clone of 34dbb3a)
==================================  ========================  ========================
verdict                             FAIL (two stale pending   PASS
                                    rows, since removed)
setup slack                         +0.51701 ns               +0.51701 ns
hold slack                          +0.059563 ns              +0.059563 ns
power                               63.223 mW                 63.223 mW
cell area                           1,133,640 um2             1,133,640 um2
wire length                         5,677,810 um              5,677,810 um
bench frame cycles, latency         23,534, 24,490            23,534, 24,490
lock                                pass                      N/A (no lock folder)
==================================  ========================  ========================

The README's targets and status were compared with this run's report and agree. The lock check could not run,
because a clone outside the project's folder has no copy of the locked limits beside it. CI of the same commit on
another clean clone passed all 17 steps in 14 min 31 s, with the same slack figures from sign-off's timing
checks.

Runs of the tagged commit
-------------------------

The tag v1.0 was then cloned afresh and built the same way. Its ``ROUTE_TRIAL=1 make signoff`` gave the same
verdict and figures, and the project's checks passed again (``make signoff`` exit 0)::

    SIGNOFF PASS mvdr: 30 passed; not applicable: lock, frozen, levels, faults
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=69766 die_area_um2=3.7782e+06
             core_area_um2=3.7782e+06 cell_area_um2=1.1336e+06 wire_length_um=5.6778e+06 power_mw=63.223
             period_ns=7.398 setup_slack_ns=0.51701 hold_slack_ns=0.059563 timed_endpoints=29619 exceptions=14
             excepted_endpoints=322 max_delays_ns=7.398

In the same clone, ``signoff run signoff/mvdr.toml -j 4 --release --out build/signoff/release`` applied the
release bars, under which the second build of the testbench does not count for coverage and mutants. It passed
too, in 24 min::

    PASS  drc          3 of 3 items passed, 600 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 1449 s
    SIGNOFF PASS mvdr: 30 passed; not applicable: lock, frozen, levels, faults

The release mode leaves the kit's extra DRC rules out at this size, which the plain runs above include. Both runs
of the tagged commit took 68 min 57 s together.
