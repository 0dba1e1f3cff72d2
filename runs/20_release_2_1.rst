Release 2.1
===========

Release 2.1 is the area recovery of runs/19_release_2_1_area.rst, carried to sign-off. The first whole sign-off
run on the layout of commit c175abf (final DEF sha256 8701991e...) stopped at the RTL read, the fix changed the
register names and with them the placement, and the layout that the release builds (final DEF sha256 c34b05cf...)
passed the whole recorded run.

RTL read
--------

The first whole run (``signoff run signoff/mvdr.toml -j 8 --record``) gave an error in the rtl check::

    ERROR rtl          0 of 1 items passed, 79 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The check reads the RTL with its own front end and maps memories to flops. Three arrays of release 2.1 are written
on several gated clocks: the write-back's sixteen slots, its two halves of rounded values and the input stage's
two entries. The front end reads each of them as one memory with a write port on every clock, and its memory
mapping refuses that (``Not mapping memory \u_writeback.slots ... write clock 1 is incompatible with other
clocks``). Synthesis, the equivalence checks and the simulators read the same RTL without trouble, so the error
showed only at the first whole run. Each slot, half value and entry now declares its register inside its own
generate block and drives the array by an assignment. The check's own read script, run by hand on the new RTL,
leaves no memory, and the rtl check passes.

The function is unchanged. On the new RTL, ``make check-units`` passed in 10 min 56 s (the 22 unit proofs against
release 2.0, the four one-bit changes that the release proof must find, the SRAM wrapper's proof, lockstep run and
640-test inject run, and the write-back's lockstep run of 20 million cycles with its one-bit change), and ``make
check-lockstep`` passed its 23 runs in 3 min 20 s (``LOCKSTEP PASS: 23 runs``). The SRAM wrapper's proof, lockstep
and inject runs gained a one-bit change of their own (``compare-one-bit``: the injected row one place too high),
which all three find.

The clock tree stage was tidied in the same step: one procedure now chooses an SRAM clock pin's net for the first
join and for the rejoin, and a branch of the balancing round that never matched is gone. The flow with these
changes rebuilt commit c175abf's final DEF bit for bit from its RTL (sha256 8701991e...), so they change no layout.

Layout
------

The new register names move the placement, and the layout came out with more margin than c175abf's. The flow ran
in about 2 minutes (``make final``, four threads).

==========================================  ================  ================  ================
figure                                      release 2.0       c175abf           release 2.1
==========================================  ================  ================  ================
cells at synthesis                          77,227            67,560            67,560
starting utilization                        54.69%            52.02%            52.02%
final cell area, fill and macros out        1,278,800         1,169,419         1,174,341
clock insertion, skew (router, final)       2.618, 0.147      2.571, 0.216      2.514, 0.259
SRAM clock offsets (router, final)          -0.659 to         -0.566 to         -0.554 to
                                            -0.676            -0.637            -0.639
setup slack (router, slow)                  +0.281            +0.056            +0.274
hold slack (router, fast)                   +0.076            +0.005            +0.077
setup, hold (sign-off)                      +0.220, +0.087    +0.162, +0.0126   +0.331, +0.078
==========================================  ================  ================  ================

The final area falls by 104,459 um2 against release 2.0, more than the floorplan's 95,672 um2. The worst setup
path at sign-off runs from the write-back's overflow bit to the v and h registers (+0.331 ns), and the wrappers'
compare now has +0.387 ns. The least hold slack is still at an SRAM write-data pin at the fast corner (+0.078 ns,
``u_sram_rn0.request_data[0]``), and the ECO stage no longer reports rows too full for hold cells beside the pins.
The rule report is clean (0 trunk segments off Metal4 and Metal5, 0 of 131,583 Metal5 shapes on reserved tracks,
0 of 20,166 qualifying cells without padding), global routing has no gcell over capacity, and the route stage's
clock budget passed.

Channel mouths
--------------

``make mouth-nets`` traces the memory test's nets (the compare code back to u_mbist through buffers and inverters,
the fail wires forward to u_mbist, and the test gates' enable) through each mouth of the placed design, and fails
when a wrapper's code, fail wire or test gate cannot be traced. It was seen to fail on a database path that does
not exist, on a copy of the database without its channel regions and on a placement from before the memory test.

============  ========  ====  ====  ===========  =============  ==========================
mouth         all nets  code  fail  test enable  code and fail  release 2.0, code and fail
============  ========  ====  ====  ===========  =============  ==========================
west 0        295       6     2     2            8              8
west 1 (P)    287       8     2     1            10             13
P2 strip      174       7     3     1            10             9
east 0        304       6     2     2            8              9
east 1        304       7     2     2            9              11
============  ========  ====  ====  ===========  =============  ==========================

Placement's repair gives bit 0 of the code slew buffers of their own for each wrapper, an inverter of the code can
stand just inside a mouth so that both of its nets count, and at the P2 strip the buffer of u_sram_s1's fail wire
stands inside the strip. Release 2.0's column is the same script on release 2.0's placed database, which counts
more than release 2.0's run record gave (6 code nets at each mouth and 10 at west 1, at most 2 fail wires); the
record's own count is not kept. The row stays in signoff/pending (flow:mouth_nets).

Power and IR drop
-----------------

==============================  ============================  ============================
figure, typical corner          release 2.0                   release 2.1
==============================  ============================  ============================
power of the workload           65.3 mW                       39.2 mW
static IR drop, workload        0.214% VDD, 0.206% VSS        0.143% VDD, 0.129% VSS
power of the memory test        118.5 mW                      107.0 mW
static IR drop, memory test     0.545% VDD, 0.565% VSS        0.352% VDD, 0.360% VSS
==============================  ============================  ============================

The memory test's figures come from ``signoff run signoff/mvdr_memory_test.toml -j 4 --only power,ir`` (march
window 3,395 to 134,980 ns). The gated groups take the clock and the hold multiplexers off the flops that do not
load, which is most of the workload's saving.

Sign-off
--------

The whole recorded run, ``signoff run signoff/mvdr.toml -j 8 --record --out build/signoff/full`` on the layout
that ``make final`` and ``make views`` built from the release's files, gave ``SIGNOFF PASS mvdr: 30 passed`` in
29 min 31 s on eight threads, and rewrote the mvdr rows of runs/signoff.csv (excerpt in runs/signoff_excerpts.rst).
Setup +0.331 ns (func, slow), hold +0.078 ns (fast), port register skew 0.048 ns on ``clk`` and 0.003 ns on ``hclk``,
coverage 98.8% of lines and 97.9% of branches, mutants 28 of 30 and 14 of 20 in control, DRC, LVS and antennas
clean.

Mutants
-------

The draw of the mutants check follows the RTL text. On c175abf's RTL it caught 12 of 20 control mutants against
the bar of 14, and signoff/pending listed the miss. On the release RTL, whose write-back and input stage changed
as above, it catches 14 of 20 and 28 of 30, and the pending row went, because sign-off fails a pending row with
nothing under it. No test was added and no line was changed for a mutant. The survivors, with what covers each
outside the locked bench, are in the Verification document (section Mutants of release 2.1).

Clean clone and CI
------------------

``make signoff`` on a shallow clean clone of the release commit d62874e (``git clone --depth 1``, the locked limits
beside it) rebuilt the final DEF bit for bit (sha256 c34b05cf...), ran the whole sign-off with four cores and then
``make check``, and ended with exit 0 in 65 min 26 s, beside a CI run::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mvdr: 31 passed; not applicable: frozen, levels, faults
    FAULTY SRAM PASS: 20 cases
    SRAM INJECT PASS: 640 tests
    WRITEBACK LOCKSTEP PASS
    LOCKSTEP PASS: 23 runs
    the changed RTL differs from release 2.0 in the lockstep run, as it must
    rule_report: clean
    pin check: pass

CI (``.ci/run`` with CI=true and an empty HOME) passed all 20 steps on a clean clone of d62874e in 17 min 17 s,
the unit proofs and lockstep runs taking 834 s beside the other steps, and again on b52e257 (which adds run
records and the README's figures) in 17 min 42 s.

Sign-off's slack, electrical, clock and rtl checks (``--only rtl,slack,electrical,clocks``) had passed on the
release layout before the whole run (setup +0.331 ns, hold +0.078 ns), and the flow with the tidied clock tree
stage rebuilt c175abf's final DEF from c175abf's RTL (router setup +0.056 ns, fast hold +0.005 ns).

Failed or open
--------------

- The first whole run on c175abf's layout failed the rtl check as above. It was stopped after its gatesim check
  passed, since the RTL had to change.
- The first whole run on the release layout failed only the mutants check, on the pending row that had nothing
  under it.
- CI on the release's code before the pending row went (commit b972c6a) passed 19 of 20 steps in 17 min 35 s,
  failing the mutants step for the same reason; the background step of the unit proofs and lockstep runs took
  832 s beside the others.
- Mouths stay over the plan's eight memory test nets, as above.
