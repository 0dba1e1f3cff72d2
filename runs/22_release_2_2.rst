Release 2.2
===========

Release 2.2 readies the testbench and the constraints for the 147.456 MHz grade with release 2.1's RTL and
layout. Release 2.1's bench stated several figures in cycles derived at 7.398 ns, so at 6.781 ns it failed runs
mbist and resets_min as too early (BUSY cleared 6,089 ``hclk`` cycles after START against a window of 6,638 to
6,654), and its control mutants stood at the bar. The grade's bench, with the design description at 6.781 ns,
gave before the change::

    FAIL  bench        14 of 16 items passed, 34 s
            fail run/test=mbist: BENCH FAIL mbist: test 07094235 without INJECT: MBIST_STATUS reads 00000006 at
            123954.4 ns, 6089.0 hclk cycles after the START and 7.2 after DONE, too early, ...

Constraints and configuration
-----------------------------

Both modes' constraint files take the core period from ``CORE_PERIOD`` (7.398 ns when it is unset), and the setup
uncertainty (3%, rounded up to the picosecond) and every crossing and reset bound follow it. Synthesis with the
new files wrote release 2.1's netlist byte for byte. The route, ECO and final stages read the functional
constraints when they open the design, but their stamps had left the file out, so they were added and the three
stages were rerun: the final DEF came out bit for bit as release 2.1's (sha256 c34b05cf...), and ``make views``
rebuilt the committed Liberty models, abstract, pin order and spare list unchanged.

signoff/mvdr.toml and signoff/mvdr_147m.toml include their own locked limits and signoff/mvdr_common.toml, and set
the core period of their modes. The grade's design description is written from design.json by
scripts/grade_design.py, which a test and a CI step hold to design.json. With ``--only sdc,constrained,exceptions``
on release 2.1's layout both configurations passed (23, 19 and 3 items each; longest set_max_delay 6.781 and
7.398 ns).

Testbench
---------

The bench derives its clock figures from ``+period_ns`` and the ``hclk`` period, rounded up to whole cycles. At
7.398 ns each equals release 2.1's constant or is tighter (the BUSY window's last cycle 6,652 against 6,654). At
6.781 ns they are 11 cycles of core reset, a configuration bound of 45 cycles, a status bound of 16 ``hclk``,
a BUSY window of 6,085 to 6,099 ``hclk`` and a hop of 49,152 cycles. The two half periods of the core clock are now
whole picoseconds, because two equal halves of 3.3905 ns rounded up made the simulated clock 6.782 ns.

``make check-windows`` runs twelve copies of the RTL, each with one change that moves the design's answer past one
window, at both periods, and the RTL itself. Every case fails with its own message at both periods but one, case
status_late, whose copy at 6.781 ns either passes (26 cycles late) or fails an earlier check (27 cycles late); case
result_late fails that bound at both periods. The delays were first found with the simulated clock at 6.782 ns.
The first CI run after the clock fix failed its windows step on cases clear_late and status_late, which passed at
6.781 ns, and the cases were set again (clear_late 20 cycles late). A copy that is
only one cycle late stays inside the windows, which span the worst case of the crossings, and the core reset's
minimum was not seen to fail at all (doc/verification.rst, Windows seen to fail). Case result_early first ended
the march after six backgrounds. Once the March check went into the bench, that copy failed the March check
before the BUSY window, so the case now clears the core's busy flag for the last background instead.

The bench gained a reset of each kind swept over the memory test's result transfer, BIT at every row and column
of each wrapper, a configuration written during a test, the March order checked at the SRAM pins through the
bench's own SRAM model (held to the kit's behavioural core by ``make check-sram-model``), and cases etasteps and
weights. The reset sweep showed that a status copy already in flight when ``rst_n`` asserts can still carry a
result, up to 2.8 ``hclk`` cycles after the assertion, which the interface's row for that reset had ruled out. The
specification and the MBIST_STATUS description already said that a core reset shows in the registers only with
the next status copy, so the row was restated with a bound of 3 ``hclk`` cycles, and the bench checks that bound.
No test found a fault in the RTL.

========================================  ==================  ==================
check                                     release 2.1 bench   release 2.2 bench
========================================  ==================  ==================
product bench (7.398 ns)                  16 of 16            16 of 16
grade bench (6.781 ns)                    14 of 16            16 of 16
simulated time of the twelve runs         13.7 s              about 29 s
coverage, lines and branches              98.8%, 97.9%        98.8%, 97.9%
mutants, all and control                  28 of 30, 14 of 20  29 of 30, 16 of 20
========================================  ==================  ==================

The mutants check (``--only mutants``, four threads) caught 29 of 30 and 15 of 20 on the bench of commit c754b65
(607 s) and 29 of 30 and 16 of 20 once case weights was added (commit 352a0b1, 632 s). Mutant 10 fails run mbist on
the decoder tests, 104 run ahb on case etasteps and 102 run scenes on case weights.
``make prove-survivors`` proves 91 and 107 equal to the RTL at their unit's ports. 18, 98 and 100 stay argued.

Census
------

Release 2.1's layout timed with the grade's constraints misses setup at the slow corner in mode func only, by up
to 0.268 ns in 85 endpoints (-5.394 ns in all). runs/21_speed_grade_census.rst gives the classes and the worst
paths. These are figures for the grade's own release.

Sign-off
--------

The whole recorded run of the product (``signoff run signoff/mvdr.toml -j 8 --record``) gave ``SIGNOFF PASS mvdr:
30 passed`` in 35 min 46 s, with the same figures as release 2.1's run (setup +0.331 ns, hold +0.078 ns, 39.2 mW),
so runs/signoff.csv did not change. An earlier whole run on the bench before case weights had passed as well
(31 passed with the record compared, 40 min 36 s). The grade's function checks (``make signoff-grade-function``)
passed at 6.781 ns in 41 min 21 s: bench 16 of 16, coverage 98.8% and 97.9%, mutants 29 of 30 and 16 of 20,
gate-level runs 24 of 24. The gate-level runs are the first with the bench's own SRAM model, and pass on the
synthesized and the final netlist at both periods. ``make check-units`` and ``make check-lockstep`` passed after the
one-change recipe was shared (14 min 5 s), and ``make check-windows`` passed with its twelve cases (1 min 7 s).
runs/signoff_excerpts.rst holds the report lines. Both runs read the files of commit dfba939. The later commits
change the window cases of the Makefile and documents only, so the RTL, the bench, the cases, the constraints and
the configurations that they judged are the release's.

``make signoff`` on a shallow clean clone of the release commit 2568d38, with the locked limits beside it, rebuilt
the final DEF bit for bit (sha256 c34b05cf...) and gave ``SIGNOFF PASS mvdr: 31 passed``, the lock and record
checks included. It then went on to the grade's function checks. Because the session's time would not take those
and ``make check`` in series after the product's run on four threads, both also ran on a second shallow clean clone
of 2568d38, started once the first had reached its gate-level runs: ``make final`` (1 min 34 s, the same final DEF),
then ``make signoff-grade-function SIGNOFF_CORES=6`` (lock, design, bench 16 of 16, coverage, gate-level runs 24 of
24 and mutants passed, 27 min 10 s) beside ``make check`` (every project check passed, 17 min 46 s). The first clone's ``make signoff`` went on through its own grade checks
(6 passed) and ``make check`` and ended with exit 0 after 135 min 18 s, so the release passes one whole ``make
signoff`` on a clean clone as well.

CI (``.ci/run``, CI=true, empty HOME) on a clean clone of 6c92c90 failed one step of 24, the windows, because cases
clear_late and status_late had been set with the 6.782 ns clock. On a clean clone of 2568d38 it passed all 24 steps
in 24 min 1 s, beside a ``make signoff`` of the release on its own clean clone. After the release, one make macro came to serve
the unit proofs and the survivors' proofs alike (commit 5123259); the proofs passed again (4 min 50 s), and CI on a
clean clone of 5123259 passed all 24 steps in 27 min 4 s, over its aim of 20 minutes.

What was not run
----------------

The memory test's power and IR drop (signoff/mvdr_memory_test.toml) were not run again, because the layout is
release 2.1's and only the bench's stimulus around the march changed. The grade's whole run was not made, because
its layout does not meet timing at 6.781 ns.
