Release 2.3
===========

Release 2.3 is a new base whose one layout is signed off at 135.168 MHz under the product's limits (configuration
``mvdr``, 7.398 ns) and at 147.456 MHz under the grade's (configuration ``mvdr_147m``, 6.781 ns). Function, every
port's behaviour, the register map, the ID, the outline, macro placement, pins, pin order and ports are release
2.1's, and release 2.2's testbench is locked. No RTL changed: the flow at the grade's clock closed every class of
the census, so the RTL restructuring that the plan held in reserve was not needed.

Budget
------

The census of release 2.1's layout at 6.781 ns (runs/21_speed_grade_census.rst) set the budget. Each class below
is a class of that census, with the fix named before the layout was rebuilt and the gain that the census's path
stages promised. The last two columns are the class's worst slack on release 2.3's layout, measured at placement
(census of the placed DEF with the placement's wire estimate and ideal clocks, scan flops, clock gates, OCV and
uncertainty in, at 6.781 ns) and after routing (census of the final DEF with sign-off's slow-corner SPEF).

==========================  =============  ==========================================  ==========  =========  =======
class                       census of 2.1  fix                                         expected    placement  routed
                            (ns)                                                       gain (ns)   (ns)       (ns)
==========================  =============  ==========================================  ==========  =========  =======
write-back normalization    -0.268         the flow at 6.781 ns, which sizes and       about 1     +0.574     +0.374
(74 endpoints)                             buffers the overflow-mask decode and the    (1.75 ns
                                           shift tree; a bound for the rounders,       in two
                                           tried and not kept (below)                  weak
                                                                                       cells)
memory test compare         -0.212         sg13g2_sdfrbpq_2 capture registers and a    0.3 to 0.5  +0.552     +0.392
(10 endpoints)                             buffer that takes the read bus off them
lane 0 multiplier (1)       -0.039         the flow at 6.781 ns (the repair chain of   0.1 to 0.3  +0.584     +0.403
                                           1.66 ns is sized and buffered)
SRAM request                +0.065         the flow at 6.781 ns                        0.1         ideal      +0.444
                                                                                                   clocks
reciprocal unit             +0.076         the flow at 6.781 ns                        small       +0.655     +0.562
lane 1                      +0.065         the flow at 6.781 ns                        0.1         +0.606     +0.419
microcode into the lanes    +0.089,        the flow at 6.781 ns                        0.1         +0.560,    +0.471,
(lane 0, lane 1)            +0.063                                                                 +0.587     +0.482
compare of u_sram_p2,       +0.036,        as the compare class                        0.3         +0.605,    +0.528,
u_sram_rn0, u_sram_s1       +0.038,                                                                +0.644,    +0.392,
                            +0.079                                                                 +0.620     +0.537
lane 0 into the write-back  +0.091         the flow at 6.781 ns                        0.1         above      +0.747
                                                                                                   +0.8
==========================  =============  ==========================================  ==========  =========  =======

At placement the worst path of the whole design was +0.158 ns (the fetch into lane 0, 6 endpoints), and global
routing left no gcell over capacity, so detailed routing was started. After routing the worst path is +0.374 ns.
SRAM paths at placement run on ideal clocks, without the designed offset of the SRAM clock pins, so the request
class is only judged after routing. The flow's own stage reports gave +0.315 ns at global route and +0.293 ns on
the final database (router's timer, slow corner, 6.781 ns).

Attempts
--------

Every run below is a full flow from synthesis, each of about three minutes, judged at placement and global route.

========================================  ===========  ==========  ==========  =================================
run                                       placement    global      overflow    outcome
                                          (ns)         route (ns)  (gcells)
========================================  ===========  ==========  ==========  =================================
release 2.1's flow at 6.781 ns            +0.309       +0.339      1           the P2 corner over, 25 of 25
+ bound for the rounders (four forms)     -5.27 to     +0.078      0 to 1      decode torn to the bound's edges;
                                          +0.289                               72% dense inside the bound
+ capture cell and read bus buffer        +0.227       +0.419      1           the P2 corner over, 25 of 24
  (buffer placed by the placer)
+ buffer held beside its register         +0.413       +0.426      1           leaf tree 0.732 ns, over its
                                                                               0.70 ns budget
+ soft or hard blockage beside the stack  +0.554,      +0.444,     1 or 2      the overflow moves one gcell east
                                          +0.466       +0.515                  or to the east stack's corner
+ padded sample registers (released)      +0.158       +0.315      0           routed DRC clean, final +0.293
+ padded sample registers and the bound   -0.015       +0.224      1           the east stack's corner over
========================================  ===========  ==========  ==========  =================================

One run, the capture cell with the placer's buffer, was taken on through detailed routing as a trial despite
its one gcell over, to see what the router made of it: detailed routing came out clean (0 markers) and the
grade's slack, electrical and clock checks passed on it. That layout was not kept, and the route stage's gate on
overflow stayed as it is.

The first run changed nothing but the period of synthesis and of every layout stage. Repair at 6.781 ns sized
and buffered the weak cells on long nets that the census had found, and every census class passed at global
route. One gcell stayed over capacity at the P2 SRAM's north-east corner. Its wires were the sequencer's sample
registers' inputs from the input stage, 20 of the 25 in the gcell: the 128 sample registers lined the centre's west
edge beside the west stack, and every wire from the west band came down the one column next to them. Blockages
along that edge only moved the crowd by a column. Padding each sample register by its own width spread them over
more columns, and global routing then had no gcell over capacity.

The bound for the write-back's rounders was written as the plan asked: the rounders, with the logic that decodes
their shift and overflow bit and the rounding registers, found by query from the rounding registers, bound to a
box across the block buffer's middle span from the top of the register file's write side to the foot of the
block buffer. The placer keeps every other cell out of a bound. In its first forms the bound held the rounders
without their decode, which was torn to both edges of the box (-5.27 and -2.84 ns at placement), and then held
them all, but repair's new cells inside the box were joined to the centre and pushed out by up to 580 um on
legalization (-1.66 ns). Once they stayed in the bound, the box came out 72% dense against the centre's 44%, and
global routing overflowed inside it. The gap between the block buffer and the write side is 285 to 400 um tall,
too little for the rounders at a routable density. Left free, the placer already keeps 80% of the rounders in that
gap (y from 801 to 1017 um on the first run), and the class passed with +0.574 ns at placement. The bound is not in
the flow.

Every read capture register now takes the stronger scan cell, and its loads outside the wrapper move to a buffer
of their own, so that the register drives only its compare, its scan successor and the buffer. Held beside the
register, the 576 buffers crowded the rows at the SRAM pins, and the leaf tree of the request registers beside
them grew past its budget (0.732 ns against 0.70 ns), so the placer places them. A copy of a capture register was
not needed, since no compare path fails.

Both configurations
-------------------

Both configurations ran their whole recorded sign-off on the same final DEF (sha256 8533d383...), side by side on
eight threads each, and both passed (runs/signoff_excerpts.rst)::

    SIGNOFF PASS mvdr: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS mvdr_147m: 30 passed; not applicable: frozen, levels, faults, record

=====================================  ===========================  ===========================  ==================
figure                                 7.398 ns (``mvdr``)          6.781 ns (``mvdr_147m``)     release 2.1 at
                                                                                                 7.398 ns
=====================================  ===========================  ===========================  ==================
setup, func, slow                      +0.973                       +0.374                       +0.331
hold, worst of both modes and corners  +0.095 (fast, u_microcode    the same                     +0.078 (fast, an
                                       scan path)                                                SRAM data pin)
port register skew, clk and hclk       0.153 and 0.005 ns           the same                     0.048 and 0.003 ns
workload power, typical corner         39.95 mW, a frame every      41.96 mW, a frame every      39.2 mW
                                       45,056 cycles                49,152 cycles
static IR drop, workload, VDD and VSS  0.132 and 0.131%             0.141 and 0.138%             0.143 and 0.129%
memory test power, typical corner      109.1 mW                     119.0 mW                     107.0 mW
static IR drop, memory test            0.372 and 0.363%             0.406 and 0.396%             0.352 and 0.360%
bench, coverage                        16 of 16; 98.8% and 97.9%    the same                     the same
mutants, all and control               29 of 30, 16 of 20           the same                     28 of 30, 14 of 20
whole run                              55 min 54 s                  58 min 23 s                  29 min 31 s
=====================================  ===========================  ===========================  ==================

The worst setup path is the same at both clocks, from ``u_writeback.round_shift[3]`` to
``u_registers.v_values[72]``, and the grade's slack is the product's less the 0.617 ns of period and plus the
0.018 ns of uncertainty. The workload's power rises by 5% at the faster clock. The bench paces one frame per
hop of 333.3 us at either clock, so the work per second is the same, but the clock tree and every register that
stays clocked switch 9% more often (clock power 12.86 mW against 13.74 mW). The memory test's power comes from ``signoff run
signoff/mvdr_memory_test.toml --only power,ir`` and the same for ``signoff/mvdr_147m_memory_test.toml``, with one
test's march as the workload (8 min each, side by side). The march runs in every cycle, so its power grows with
the clock, by 9%.

Area
----

Synthesis at 6.781 ns wrote 1,767,797 um2 (cells and SRAMs) against release 2.1's 1,763,280 um2 (+4,517 um2, of
17,200 um2 of headroom), a starting utilization of 52.15% (``make check-targets``, every region below 50%: the
bands 44.9% and 44.2%, the centre 44.2%). The write-back grew by 2,759 um2, the wrappers by 2,720 um2 and the
reciprocal unit by 616 um2, and the fetch lost 1,463 um2.

After layout the standard cells take 1,201,710 um2 (``make final-area``) against 1,174,341 um2 (+27,368 um2). Repair
buffers grew by 18,629 um2 and the clock tree by 962 um2, and the logic shrank by 6,465 um2. By unit, the nine
wrappers grew by 13,134 um2 (the 576 stronger capture registers and their read bus buffers), the top level by
3,798 um2, the write-back by 4,979 um2 and the input stage and lane 0 by about 1,500 um2 each.

Hold
----

The final database has 1,430 hold buffers against release 2.1's 1,004. The SRAM pins take about as many as before
(497 against 502). The growth is on scan paths, in the input stage (219 against none) and the write-back (243
against 91), and on the input stage's data inputs from the bin port (167 against 72), less 88 fewer in the
register file's scan paths. The route stage placed 353 of them and the ECO stage 604, against 8 and 337 in release
2.1's flow. The input stage's registers are the same cells as in release 2.1 (sg13g2_sdfrbpq_1), so the stronger
cells are not the cause there. On the 170 scan paths of the input stage behind hold buffers, launch and capture
clocks differ by at most 0.021 ns at the fast corner, so skew between neighbours of a chain is not the cause
either. The mean clock arrival of the core registers rose by about 0.1 ns with the tree's insertion, and the input
stage's registers moved from 0.03 ns ahead of the mean to about level with it, which bears on the bin inputs'
hold against the mean arrival but not on the scan paths. Every one of those 170 paths runs between registers
behind different clock gates (the input stage's two entries have gates of their own): the stitch by location
interleaves the two entries' registers in this placement, and the OCV derates on the clock paths below the two
gates, which the paths do not share, take the hold margin of a direct Q to SCD connection. A stitch that keeps
neighbours of a chain behind the same gate where it can would mend that at its cause. One trial, after the release's
sign-off runs, grouped each row's registers by their gated clock before ordering them: the placement changed with
it, global route left one gcell over capacity and the leaf share came to 0.745 ns at global route, so the route
stage stopped, and the hold buffers of that layout were not counted. The stitch was not changed in this release.

Clock tree
----------

The first full layout (final DEF be1257c8) passed the product's whole sign-off run, but ``make check-clock``
failed on it: the leaf share of tap 6's tree was 0.703 ns against the flow's budget of 0.70 ns, on the path to
``u_output.out_valid``. At global route it had been 0.641 ns, and detailed routing lengthened the net of the tree
buffer in front of it (0.19 pF, a 0.16 ns edge). The ECO stage now gives the slowest tree buffer on the latest path
of any leaf tree over its budget the next drive. One buffer became a buf_16, and the final database has a leaf
share of 0.632 ns, insertion of 2.599 ns (at most 2.7 ns) and skew of 0.212 ns, with setup and hold unchanged. The
whole runs were then made again on that layout (8533d383).

Clean clone
-----------

``make signoff SIGNOFF_CORES=8`` on a shallow clean clone of 5ec4808 (``git fetch --depth 1``), with the locked
limits beside it, rebuilt the same final DEF (sha256 8533d383...), ran both configurations' whole sign-off and every
project check, and ended with exit 0 in 104 min 33 s, beside a CI run for its first 20 minutes::

    SIGNOFF PASS mvdr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS mvdr_147m: 31 passed; not applicable: frozen, levels, faults
    check_targets: all targets held
    FAULTY SRAM PASS: 20 cases
    SRAM INJECT PASS: 640 tests
    rule_report: clean
    model check: pass, 619 figures within 10 ps optimistic, 222 ps pessimistic on inputs
    pin check: pass

The record check, which holds a run's figures to runs/signoff.csv, passed in both runs (17 of 17 items).

CI
--

``.ci/run`` now runs its steps in three lanes side by side, each on a pinned thread count (15 in all): the bench,
mutants, coverage, the grade's bench and the windows on 7 threads, the flow through global placement and the
routed layout with their checks on 4, and the unit proofs on 4. Every step is still reported with its time, and a
step without a result fails. On a clean clone of 9629919 (``CI=true``, empty ``HOME``) it passed all 24 steps in
15 min 52 s, beside the clean clone's ``make signoff`` on eight threads (one-minute load 4 to 19, median 17),
against 27 min 4 s at release 2.2's last commit. The unit proofs are the longest lane (952 s), ahead of mutants
(584 s) and the timing checks (399 s). Three earlier runs of the lanes on layouts before the leaf sizing took 16
min 30 s, 20 min 23 s and 23 min 12 s beside one or two other 8-thread sign-off runs (load up to 31), and failed the
clock step on that layout's leaf share.

After the release
-----------------

A reading of the change found that the layout stages' stamps had never held the flow's period: their rule lines
named the period file before the Makefile set its name, so only synthesis's stamp read it. The settings now stand
ahead of the stage makefiles. Every stage reran once on the new stamps and wrote the same final DEF (8533d383),
with the views unchanged. The clock budget's two searches for a branch's latest register became one.
CI then passed all 24 steps on a clean clone of 2269c2d in 11 min 34 s with the machine otherwise idle (unit
proofs the longest lane again).

What was not done or not checked
--------------------------------

- No RTL changed, so the mutants check ran on release 2.1's RTL with release 2.2's locked bench, in each
  configuration's sign-off run, and no RTL change needed a unit proof. The unit proofs and lockstep runs now hold
  rtl/ to release 2.1 (tests/release_2_1), each seen to fail on a one-bit change (doc/verification.rst).
- The growth of the hold buffers (section Hold) was found and not mended.
- The bound for the rounders is not in the flow (section Attempts).
- The SRAM clock offset stays at 0.6 ns within 0.1 ns. Its derivation (runs/23_sram_offset.rst, specification
  section SRAM clock offset) shows that it holds because repair's buffers drive every SRAM address and data pin,
  and that 1.1 ns would cover hold with none. The derivation was made on release 2.1's layout and not repeated on
  release 2.3's.
