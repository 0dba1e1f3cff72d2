Release 2.0
===========

Release 2.0 is the new base with the memory test and OMNI in the RTL (review table, Release 2.0 change). Its
layout was built by the flow of runs/17_release_2_0_layout.rst, judged by a whole recorded sign-off run, and then
built and signed off again from a shallow clean clone of the release commit.

Runs
----

====================================  ===========================================================================
run                                   result
====================================  ===========================================================================
make final, commit 96f9bc1's flow     stopped at the route stage's clock budget: trunk 1.718 ns over 1.6 ns, with
with the memory test (first try)      the nine wrapper gates as branches of their own (fixed in the clock tree
                                      stage, runs/17_release_2_0_layout.rst)
make final on the merged flow         0 DRC markers, 0 gcells over capacity, setup +0.281 ns and hold +0.249 /
                                      +0.076 ns by the router
sign-off, every layout check          21 passed, electrical failed: 2 pins over the slew limit at the slow corner
                                      (u_sequencer._2967_/Y driving load_slew65796/A, 2.525 ns against 2.507 ns)
ECO stage with 5% slew margin         4 buffers on 4 nets; sign-off's electrical check 19 of 19
whole recorded sign-off run           SIGNOFF PASS mvdr, 30 passed, 38 min 33 s (runs/signoff_excerpts.rst)
power and IR of the memory test       118.5 mW, IR 0.545% VDD and 0.565% VSS
make check                            first failed on the starting utilization (54.69% against 52%); passed with
                                      the row targets:starting_utilization in signoff/pending
signoff run --release, working copy   SIGNOFF PASS mvdr, 31 passed (record included), 30 min 14 s
make signoff, shallow clean clone     exit 0 in 52 min 48 s: same final DEF (sha256 4e57ec51...), SIGNOFF PASS mvdr,
of 5b27123                            30 passed, lock N/A, record passed; make check passed
CI on clean clones of eed8b76 and     19 of 19 steps passed, in 17 min 9 s and 17 min 17 s
3a2de24
====================================  ===========================================================================

The slew miss came from the ECO stage's own extraction, which read the select net of the sequencer a few percent
lighter than sign-off's: the stage's repair saw no violation. The stage now keeps 5% of the slew and load limits in
hand, which is where a margin belongs that covers the difference between two extractions, and the four nets it
buffered were the only ones that moved.

Figures
-------

=================================  ====================  ====================
figure                             release 2.0           release 1.2
=================================  ====================  ====================
synthesized cells (sign-off)       77,218                69,960
setup slack, func slow             +0.220 ns             +0.725 ns
hold slack, fast                   +0.087 ns             +0.0595 ns
register skew, insertion (router)  0.147 ns, 2.618 ns    0.198 ns, 2.312 ns
port register skew, clk / hclk     0.065 / 0.004 ns      0.078 / 0.048 ns
power, workload                    65.3 mW               63.0 mW
power, memory test                 118.5 mW              (no test)
IR drop VDD / VSS, workload        0.214% / 0.206%       0.233% / 0.230%
IR drop VDD / VSS, memory test     0.545% / 0.565%       (no test)
DRC, LVS, routing                  0, clean, 0 opens     0, clean, 0 opens
coverage lines / branches          98.9% / 97.8%         98.6% / 97.4%
mutants                            29 of 30, 16 of 20    28 of 30, 18 of 20
starting utilization               54.69% (open)         51.95%
=================================  ====================  ====================

Setup slack fell from +0.725 ns to +0.220 ns. The worst paths at the slow corner now run from the sequencer's
sweep flag through the request select and the write-data bus, across the centre to the east stack: into
u_sram_ry1's INJECT set-up register (+0.220 ns) and its request register (+0.272 ns). The select decides between the
test with the sweep and the program, and the set-up register is a second load on the bus at the wrapper. At
placement the path into the request register kept +0.939 ns (build/place/request_paths.rpt), and routing across
the centre took the rest. The memory test draws 118.5 mW because every SRAM is accessed in every cycle: 64.3 mW of it
is the SRAMs' own, against 1.7 mW in the workload, which is what the plan estimated (about 69 mW).

Not run
-------

``signoff run --release`` ran on the working copy's layout (the same DEF), not in the clean clone: SIGNOFF PASS mvdr,
31 passed, the record check against runs/signoff.csv among them, in 30 min 14 s. Equivalence of the final netlist by the project's equivalence checker ended
inconclusive on every final netlist tried, release 1.2's flow included (runs/17_release_2_0_layout.rst); sign-off's
own equiv and rtl checks, which compare the final netlist with the RTL, passed.
