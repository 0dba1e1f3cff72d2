# Aegina-MVDR

Aegina-MVDR is the binaural MVDR beamformer of a hearing-aid DSP, with interaural-cue preservation. Every frame
brings 128 frequency bins, each with four complex microphone samples (the local pair and the far ear's pair) and a
speech-presence probability, and the block returns a left and a right output bin for each. A microcoded sequencer
runs one program per bin: it updates the noisy-speech and noise covariances, keeps the inverse noise covariance
by a Sherman-Morrison update with forgetting and diagonal loading, takes one power-iteration step on the
generalized eigenvector, forms both MVDR weights with the partial-noise cue mix, and filters the bin. The block is
one flat level, `mvdr`, on IHP SG13G2 at 135.168 MHz, with nine 256x64 SRAMs, two complex MAC lanes, a reciprocal
unit and an AHB-Lite register interface on a 50 MHz fabric clock. CONFIG0.OMNI gives an exact omnidirectional
output (release 1.2), release 2.0 adds a built-in self-test of the nine SRAMs, March C- over seven data
backgrounds at the core clock, started and read over AHB, release 2.1 takes back the area that the test added,
in release 2.0's outline, pins and ports, release 2.2 readies the testbench and the constraints for a
147.456 MHz grade of the same block, release 2.3 lays the block out once for both clocks and signs that layout
off at 135.168 MHz and at 147.456 MHz, and release 2.4 holds the clock trunk to Metal4 and Metal5 at its cell pins
too.

![Placement by unit](doc/images/mvdr_units.png)

The picture is the placement of the final layout coloured by unit, with the nine SRAMs in grey in two stacks, the
placement regions outlined, the keep-out hatched in the southeast corner and the 148 groups of spare cells in
magenta. The memory test controller (u_mbist, cyan) stands beside the sequencer, and each wrapper's compare sits
in its SRAM channel. The routed wires (Metal4 and Metal5), the clock nets and the global router's congestion by
gcell and layer are drawn from the same layout in doc/images/mvdr_routed.png, doc/images/mvdr_clock.png and
doc/images/mvdr_congestion.png. `make pictures picture` drew all four from the final DEF that the flow of release
2.4 builds (sha256 540313da...), which the sign-off runs below judged.

![Routed layout](doc/images/mvdr_routed.png)

## Status

**Release 2.4 holds the clock trunk to Metal4 and Metal5 at its pins, and its layout passes sign-off at both core
clocks.** The rule report now counts every trunk wire of positive length off Metal4 and Metal5; it had left out
wires of up to 2 um as the jogs of a pin's via stack, and so read 0 on release 2.3's layout, which holds 1,107 of
them (up to 1.08 um on Metal2 and Metal3, at the pins of 915 of the 1,377 trunk nets). The flow now draws a straight
stack of Via1, Via2 and Via3 on every trunk pin before each detailed route, and the router routes the rest of the
net on Metal4 and Metal5. `make check-rules` on the final DEF of this release's files (sha256 540313da..., commit
41c4b8d) reads `trunk_segments_off_metal4_metal5 0`, with 0 block wires on reserved tracks and 0 unpadded cells.

`make signoff` on a shallow clean clone of the release commit 41c4b8d (`SIGNOFF_CORES=8`) rebuilt the same final
DEF (540313da...) and gave `SIGNOFF PASS mvdr: 31 passed` at 135.168 MHz under the product's limits (setup +0.942
ns, hold +0.076 ns, 39.93 mW, gatesim 24 of 24) and `SIGNOFF PASS mvdr_147m: 31 passed` at 147.456 MHz under the
grade's (setup +0.343 ns, hold +0.076 ns, 41.94 mW, gatesim 24 of 24), in modes func and scan at the slow, typical
and fast corners, with the lock and record checks passing; it then passed every project check (`make check`) and ended with exit 0
in 123 min 56 s. CI (`.ci/run`) passed all 24 steps on
a clean clone of the same commit in 15 min 33 s, beside that run. Later commits change documents, pictures and a
pending row, return the rule report's DEF reader to its earlier form, and tidy the stack procedure, whose route
and ECO stages then wrote the same databases and final DEF (540313da...); CI passed all 24 steps on a clean clone of 1b6b2c4, the
last of those, in 14 min 24 s, and built the same final DEF.

The recorded whole runs on the same layout in the working tree (`signoff run signoff/mvdr.toml -j 8 --record`
and `signoff run signoff/mvdr_147m.toml -j 7 --record`, side by side) passed every check but one: setup +0.942 ns
at 7.398 ns and +0.343 ns at 6.781 ns, hold +0.076 ns, 39.93 mW and 41.94 mW, DRC, LVS, antennas and routing
clean. Both failed gatesim, because the gate-level run of the bench's resets_min test (2.8 million `clk` cycles of
the final netlist) ran out of its 20 minutes under that load, and the tests queued behind it were not run; the
configurations now double every tool's time-out (patience 2). runs/signoff.csv holds those runs' figures, and the
run record is runs/25_release_2_4.rst.

Release 2.4 changes the route and ECO stages alone. RTL, function, every port's behaviour, the register map, the
ID, the outline, macro placement, pins, pin order and ports are release 2.3's, and release 2.2's testbench is
unchanged. No stage before the route changed, and the route and the ECO stage's repairs follow the stacks: 28 more cells (83,768), 29 more hold buffers (1,459), the leaf share of the clock 0.680 ns against its
budget of 0.70 ns. Two items of release 2.3's plan stay open: the hold buffers are not mended at their cause, and
the bound for the write-back's rounders is not in the flow (Open items).

**RTL freeze** stands as declared for release 2.1, with release 2.0's frozen outline of 2,379.84 x 1,587.60 um.

## Releases

Each release is tagged, but the table is what names its commit, because a clone need not carry tags.

| release | commit | what changed | masks changed | judged by |
|---|---|---|---|---|
| 1.0 (v1.0) | 800a104 | first signed-off layout, hand-off views, route gate open (`ROUTE_TRIAL=1`) | all (first) | `make signoff` and `signoff run --release` on clean clones, runs/12_release.rst |
| 1.1 (v1.1) | bf81f77 | spare cells in the base layers, rail stacks with narrow vias and the route gate closed, prerequisite check, pictures | all (new placement) | whole recorded sign-off run and `make signoff` on a clean clone, runs/15_release_1_1.rst |
| 1.2 (v1.2) | 10b7e5b | CONFIG0.OMNI (eta of exactly one) and ID 0x4D56_0003, patched into 1.1 on 23 spare cells | Via1 to Via4, Metal2 to Metal5 | whole recorded sign-off run of its patch configuration and `make signoff` on a shallow clean clone, runs/16_release_1_2.rst |
| 2.0 (v2.0) | 5b27123 | memory built-in self-test of the nine SRAMs (MBIST_CONTROL, MBIST_STATUS, MBIST_FAIL, ID 0x4D56_0004), OMNI in the RTL and the scan chains, new spare lattice, clock tree balanced after the SRAM pins join | all (new base) | whole recorded sign-off run and `make signoff` on a shallow clean clone, runs/18_release_2_0.rst |
| 2.1 (v2.1) | d62874e | area recovery to 52.02% starting utilization in release 2.0's outline: unused registers removed, the compare by rows of eight bits, the write-back trimmed, 47 register groups behind clock gates; function, register map, ID, pins and ports unchanged | all (new base) | whole recorded sign-off run and `make signoff` on a shallow clean clone, runs/20_release_2_1.rst |
| 2.2 (v2.2) | 2568d38 | a bench that holds at both core clocks (figures derived from the period, windows seen to fail), tests for the bench's gaps and the mutant survivors, the 147.456 MHz grade's configuration and constraints with its function checks, and the census of release 2.1's layout at that clock; RTL and layout of release 2.1 | none | whole recorded sign-off run, the grade's function checks and `make signoff` on a shallow clean clone, runs/22_release_2_2.rst |
| 2.3 (v2.3) | 5ec4808 | the 147.456 MHz grade: one layout for both core clocks, flow at 6.781 ns, stronger read capture registers with read bus buffers, padded sample registers, leaf sizing in the ECO stage, proofs against release 2.1, both configurations in `make signoff` and runs/signoff.csv, per-grade constraint views, three-lane CI; RTL, function, registers, ID, pins and ports of release 2.1 | all (new base) | whole recorded sign-off runs of both configurations and `make signoff` on a shallow clean clone, runs/24_release_2_3.rst |
| 2.4 (v2.4) | 41c4b8d | the clock trunk held to Metal4 and Metal5 at its pins (a straight via stack on every trunk pin before detailed routing), the rule report counting every trunk wire off those layers, sign-off time-outs doubled; RTL, function, registers, ID, placement, pins and ports of release 2.3 | all (the ECO stage's repairs add and move cells) | `make signoff` on a shallow clean clone, runs/25_release_2_4.rst |

Each release is built at its own commit: `git clone URL mvdr && cd mvdr && git checkout COMMIT`, then `make
signoff` (release 1.0 needs `ROUTE_TRIAL=1`). Release 1.2 is a metal patch of release 1.1: at its commit,
`make signoff` builds release 1.1's layout, checks its hash, patches it (`make omni`) and signs both off. A shallow
clone of a release commit (`git clone --depth 1 --branch v1.2`, or `git fetch --depth 1 origin COMMIT`) is
enough, since no release reads history. Release 2.0 keeps release 1.2's outline, macro placement, pins, pin order
and ports (`make check-pins` holds its abstract to release 1.2's, handoff/release_1_2), and has a new placement,
so every mask changes. Releases 2.1 and 2.3 keep them too, each with a new placement again, and release 2.4
changes no stage before the route. The unit proofs and
lockstep runs hold rtl/ to release 2.1, whose RTL tests/release_2_1/ keeps with its modules renamed NAME_2_1, so a
shallow clone needs no other commit. Release 2.1's own checks against release 2.0 run at its commit d62874e.

## Release 2.4

| figure | release 2.3 | release 2.4 | run |
|---|---|---|---|
| trunk wires off Metal4 and Metal5, every length | 1,107 (longest 1.080 um, Metal3) | 0 | `make check-rules` |
| setup slack, func, slow, at 7.398 and 6.781 ns | +0.973 and +0.374 ns | +0.942 and +0.343 ns | sign-off |
| hold slack, worst over modes and corners | +0.095 ns | +0.076 ns (fast, a scan path of the registers' vector values) | sign-off |
| power of the workload at both clocks | 39.95 and 41.96 mW | 39.93 and 41.94 mW | sign-off |
| static IR drop, workload, at both clocks | 0.132 / 0.131% and 0.141 / 0.138% | 0.131 / 0.130% and 0.140 / 0.136% | sign-off |
| final cell area, cells | 1,201,873 um2, 83,740 | 1,202,038 um2, 83,768 | `make final-area` |
| hold buffers | 1,430 | 1,459 | final DEF |
| `clk` insertion, skew, leaf (router) | 2.599, 0.212, 0.632 ns | 2.648, 0.251, 0.680 ns | router, check-clock |

## Release 2.3

The budget was set from the census of release 2.1's layout at 6.781 ns (runs/21_speed_grade_census.rst), and each
attempt was judged at placement and global route. The released layout went to detailed routing with placed timing
met at 6.781 ns and no gcell over capacity. Slack is the worst path of each class at 6.781 ns, slow corner, in mode
func (runs/24_release_2_3.rst).

| class of the census | release 2.1 at 6.781 ns | fix | placement | routed |
|---|---|---|---|---|
| write-back normalization | -0.268 ns (74 endpoints) | the flow at 6.781 ns | +0.574 ns | +0.374 ns |
| memory test compare | -0.212 ns (10 endpoints) | stronger capture register, read bus buffer | +0.552 ns | +0.392 ns |
| lane 0 multiplier | -0.039 ns (1 endpoint) | the flow at 6.781 ns | +0.584 ns | +0.403 ns |
| SRAM request, reciprocal, lane 1, microcode into the lanes | +0.063 to +0.091 ns | the flow at 6.781 ns | +0.560 ns or more | +0.419 ns or more |

A bound that held the write-back's rounders between the block buffer and the register file's write side was
written and tried, and lost timing at placement and overflowed global routing inside the box (72% dense against
the centre's 44%), while the placer alone keeps most of them in that gap. It is not in the flow. No copy of a
capture register was needed.

| figure | 135.168 MHz (`mvdr`) | 147.456 MHz (`mvdr_147m`) | run |
|---|---|---|---|
| core period, setup uncertainty | 7.398 ns, 0.222 ns | 6.781 ns, 0.204 ns | constraints |
| setup slack, func, slow | +0.973 ns | +0.374 ns | sign-off |
| hold slack, worst over modes and corners | +0.095 ns | +0.095 ns | sign-off |
| power of the workload, typical corner | 39.95 mW (a frame every 45,056 cycles) | 41.96 mW (a frame every 49,152 cycles) | sign-off |
| power of the memory test's march | 109.1 mW | 119.0 mW | `--only power,ir` of the memory test configurations |
| static IR drop, workload | 0.132 (VDD) and 0.131 (VSS)% | 0.141 (VDD) and 0.138 (VSS)% | sign-off |
| static IR drop, memory test | 0.372 (VDD) and 0.363 (VSS)% | 0.406 (VDD) and 0.396 (VSS)% | the memory test configurations |

| figure | release 2.1 | release 2.3 | run |
|---|---|---|---|
| synthesized area (cells and SRAMs) | 1,763,280 um2 | 1,767,797 um2 (+4,517) | `make area-report` |
| starting utilization | 52.02% | 52.15% | check-targets |
| final cell area | 1,174,341 um2 | 1,201,873 um2 (+27,532, of which repair buffers +18,770) | `make final-area` |
| cells after layout | 81,156 | 83,740 | `make final-area` |
| hold buffers | 1,004 | 1,430 | final DEF |
| `clk` insertion and skew | 2.514 ns, 0.259 ns | 2.599 ns, 0.212 ns | router, check-clock |
| memory test nets at each channel mouth (plan: 8) | 8 to 10 | 10 to 14 | `make mouth-nets` |

## Release 2.2

The figures that cross between the clocks or that a reset length sets are derived in time and stated at both
core periods (specification, Clocks, resets and modes, Figures at both core clocks). The bench derives them the
same way from the period that it runs at.

| figure | 7.398 ns (product) | 6.781 ns (grade) |
|---|---|---|
| core reset minimum (4 `hclk` periods less one core period) | 11 `clk` (10 was stated) | 11 `clk` |
| configuration bound after a write (11 `hclk` + 12 `clk` periods) | 42 `clk` | 45 `clk` |
| status bound (11 `clk` + 12 `hclk` periods) | 17 `hclk` | 16 `hclk` |
| memory test, BUSY clear after START | 6,638 to 6,652 `hclk` (6,654 was stated) | 6,085 to 6,099 `hclk` |
| frame pacing of the workload (one hop) | 45,056 `clk` | 49,152 `clk` |

| bench check | release 2.1 | release 2.2 | run |
|---|---|---|---|
| runs, simulated time of the twelve | 12, 13.7 s | 12, about 29 s | sign-off bench |
| mutants | 28 of 30, 14 of 20 | 29 of 30, 16 of 20 | sign-off mutants |
| survivors settled outside the bench | none | 91 and 107 proved | `make prove-survivors` |
| windows seen to fail on a changed RTL copy | none | 12 cases, 11 at both periods and one at 7.398 ns | `make check-windows` |
| coverage, lines and branches | 98.8% and 97.9% | 98.8% and 97.9% | sign-off coverage |

doc/verification.rst gives each change of the bench check by check, and runs/22_release_2_2.rst the runs.

## Release 2.1

Release 2.0 started at 54.69% of the core less the keep-out, because it kept release 1.2's outline and the memory
test added about 91,500 um2 of cells. Release 2.1 takes the area back from every unit, mostly where a group of
registers loaded under one enable had a hold multiplexer in front of every flop: those groups now load behind a
clock gate of their own, a copy of the clock gate wrapper on the free-running clock with the unit's clock enable
in its enable, so no register stands behind two gates. The memory request registers keep their multiplexers,
because their enable arrives late. The clock tree stage hangs each group gate on the rib end of the nearest tap
and each channel gate at the head of its channel (specification, Floorplan, Clock trunk).

Area at synthesis by unit (`make area-report` on release 2.0's netlist and on release 2.1's):

| unit | release 2.0 (um2) | release 2.1 (um2) | change |
|---|---|---|---|
| write-back | 188,731 | 170,952 | -17,780 |
| register file | 93,792 | 74,045 | -19,746 |
| fetch | 85,941 | 75,763 | -10,178 |
| two lanes | 290,076 | 283,878 | -6,197 |
| sequencer | 30,868 | 25,560 | -5,308 |
| input stage | 22,941 | 17,251 | -5,690 |
| microcode | 43,915 | 40,385 | -3,530 |
| output stage | 10,923 | 8,594 | -2,329 |
| reciprocal unit | 60,750 | 58,860 | -1,889 |
| nine SRAM wrappers with their macros | 989,862 | 970,336 | -19,526 |
| memory test controller, AHB, crossing, resets, top level | 38,183 | 37,655 | -528 |
| **total** | **1,855,982 (77,227 cells)** | **1,763,280 (67,560 cells)** | **-92,702** |

| figure | release 2.0 | release 2.1 | run |
|---|---|---|---|
| starting utilization | 54.69% | 52.02% | check-targets |
| final cell area (tree, repair and spares in, fill out) | 1,278,800 um2 | 1,174,341 um2 | `make final-area` |
| clock gates | core gate, memory test's gate, 9 compare gates | and 47 register group gates | synthesis |
| power of the workload | 65.3 mW | 39.2 mW | sign-off power, typical corner |
| power of the memory test's march | 118.5 mW | 107.0 mW | `signoff run signoff/mvdr_memory_test.toml --only power,ir` |
| static IR drop in the memory test | 0.545 (VDD) and 0.565 (VSS)% | 0.352 (VDD) and 0.360 (VSS)% | the same |
| memory test nets at each channel mouth (plan: 8) | 8 to 13 | 8 to 10 | `make mouth-nets` |

The workload's power falls by 40% because the gated groups no longer clock their flops and hold multiplexers in
every cycle. The mouth counts exceed the plan's eight where placement's repair gives compare-code bits buffers of
their own for each wrapper (signoff/pending, flow:mouth_nets); every mouth stays under half of its calibrated
tracks and global routing has no gcell over capacity.

## Release 2.0

The memory test runs March C- ({w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); r0}) on all nine SRAMs at
once over seven data backgrounds, with the word inverted at odd addresses and by the element's polarity, so that
consecutive reads expect complementary words: 17,920 operations, DONE 17,933 `clk` cycles after the start edge,
about 133 us (specification, Memory test; interface, MBIST_CONTROL to MBIST_FAIL; integration notes, Memory
test). Its operations enter at the sequencer's request select beside the initialization sweep and use the
function's own buses, request registers, macro pins and read capture registers; each wrapper compares the captured
word against a six-wire compare code and its own address bit and returns one fail wire. The macros' BIST ports stay
tied off.

| figure | release 2.0 | run |
|---|---|---|
| cells added by the test | 77,218 synthesized against 69,969 with OMNI alone (+7,249; each wrapper's compare about 600, select 810, controller about 700, crossing 340) | sign-off size; synthesis |
| test time, idle block | DONE at E + 17,933 `clk`; `in_ready` again at E + 18,190; BUSY clear 6,640 to 6,646 `hclk` after START (6,638 to 6,654 stated) | bench run mbist |
| power of the test's march | 118.5 mW (workload 65.3 mW), typical corner | `signoff run signoff/mvdr_memory_test.toml --only power,ir` |
| static IR drop in the test | 0.545 (VDD) and 0.565 (VSS)% (workload 0.214 (VDD) and 0.206 (VSS)%), limit 3% | the same |
| faults found in the faulty-SRAM test | 20 of 20 cases at their SRAM, background, element, address and bit; 19 of 20 fail with the compare disabled | `make check-faulty` |
| bench | 12 runs (coherent and ears joined as scenes, mbist added) | sign-off bench |
| channel mouths | 288 to 305 nets against 616 or 617 calibrated tracks (P2 strip 170 of 446); no gcell over capacity | build/place/place.rpt, router |
| paths into the request registers | +0.939 ns at placement (u_sram_ry1, from the sequencer's sweep flag through the select); +0.272 ns routed, and +0.220 ns into the same wrapper's INJECT set-up register, the block's worst setup path | build/place/request_paths.rpt; sign-off slack |

The planned 3,300 cells were an estimate; the compare, the expected word and the lowest-bit search in each wrapper
took about 600 cells each. Channel mouths carry at most eight new nets by plan (six code wires and two fail
wires); synthesis and repair buffer the code for each wrapper, so after placement west channel 1 (P bank) carries
ten code nets and two fail wires, and the others six and two. Every mouth stays under half of its calibrated
tracks. `make mouth-nets`, written for release 2.1, counts 6 to 11 code nets and 2 or 3 fail wires at the mouths
of release 2.0's placement, because it also counts both nets of an inverter that stands inside a mouth and a fail
wire's buffer inside the P2 strip (runs/20_release_2_1.rst).

The patch stage of release 1.2 (flow/spare_patch.tcl with eco/eco.mk, `make -f Makefile -f eco/eco.mk ECO=eco/NAME
patch`) stays for the next metal ECO, outside the build and CI; it last ran on release 1.2 (commit 10b7e5b). Its
detailed route draws the trunk's via stacks on any trunk net that a patch leaves without wire, as the flow does.

## Targets

"Sign-off" is the whole run of each configuration in `make signoff` on a shallow clean clone of commit 41c4b8d
(release 2.4) and the layout that it builds (final DEF sha256 540313da...), whose figures equal those of the
recorded runs in runs/signoff.csv (runs/signoff_excerpts.rst). "Router" is the router's own figure on the same layout (build/final/final.rpt, `make
check-clock`), and the starting utilization and regions come from `make check-targets` and
build/floorplan/floorplan.rpt of the same build. "Bench" figures come from the same runs' bench checks. The rule
report is `make check-rules`. The memory test's power and IR drop come from `signoff run
signoff/mvdr_memory_test.toml --only power,ir` and the same for signoff/mvdr_147m_memory_test.toml on release
2.3's layout (8533d383...); they were not run again on release 2.4's. Release 2.1's figures are those of its own whole run at commit d62874e (runs/20_release_2_1.rst).

| target | specification | release 2.4, 135.168 MHz | release 2.4, 147.456 MHz | release 2.1 | run |
|---|---|---|---|---|---|
| core clock | 7.398 ns (mvdr) or 6.781 ns (mvdr_147m) at 1.08 V, 125 C | setup slack +0.942 ns (func, slow) | +0.343 ns | +0.331 ns at 7.398 ns | sign-off |
| AHB clock | 20 ns, asynchronous | met in every mode and corner | the same | the same | sign-off |
| hold, both modes, slow, typical, fast | no negative slack | +0.076 ns (fast, a scan path of the registers' vector values) | +0.076 ns | +0.078 ns | sign-off |
| bin and AHB port budgets | input 2.6 ns, output 3.3 ns; 9 and 10 ns | met | met | met | sign-off |
| slew, capacitance, fanout | Liberty and constraint limits | 0 pins over | the same | the same | sign-off |
| core clock skew, insertion | at most 0.6 ns and 2.7 ns, slow | 0.251 ns and 2.648 ns over 6,940 `clk` registers (trunk 1.376, delay chains to 1.659, gate 0.244, leaf 0.680 ns); SRAM clock pins 0.535 to 0.638 ns ahead of their capture registers | the same | 0.259 ns and 2.514 ns | router, check-clock |
| port register skew | clk 0.5 ns, hclk 0.6 ns | 0.162 ns and 0.004 ns (func, slow) | the same | 0.048 ns and 0.003 ns | sign-off |
| frame latency | last output within 32,000 cycles of the first input | 24,490 cycles (workload) | 24,490 cycles | the same | bench |
| throughput | one frame within 45,056 cycles | 23,534 cycles | 23,534 cycles | the same | bench |
| size | about 31,000 cells (estimate; locked plan 62,000) | 68,112 cells after synthesis | the same | 67,551 | sign-off |
| outline | 3:2, 52% starting utilization | 2,379.84 x 1,587.60 um (release 1.2's); 52.15% starting utilization | the same | 52.02% | check-targets |
| regions | every region below 50% at the start | 18.4% to 41.8% | the same | 18.0% to 41.9% | check-targets |
| keep-out | southeast fifth by quarter, no cells, no metal | held | the same | held | check-targets, check-views |
| reserved Metal5 tracks | every fourth track free | 0 block wires on reserved tracks | the same | 0 | rule report |
| clock trunk | Metal4 and Metal5 only | 0 trunk wires off Metal4 and Metal5, counted at every length (commit 41c4b8d, final DEF 540313da...) | the same | 0 counted over 2 um (1,107 at every length on release 2.3) | rule report |
| padding | one site each side of cells with 5 or more signal pins | 0 unpadded | the same | 0 | rule report |
| global routing | no gcell over the calibrated capacity | 0 gcells | the same | 0 | router |
| static IR drop | 3% per rail | 0.131 (VDD) and 0.130 (VSS)% (workload), 0.372 (VDD) and 0.363 (VSS)% (memory test, release 2.3) | 0.140 (VDD) and 0.136 (VSS)% (workload), 0.406 (VDD) and 0.396 (VSS)% (memory test, release 2.3) | 0.143 and 0.129% (workload), 0.352 and 0.360% (memory test) | sign-off |
| DRC, LVS, antennas | clean | 0 markers; LVS clean; 0 antenna nets | the same | the same | sign-off |
| routing | no open, short or marker | 0 opens, 0 shorts, 0 violations | the same | the same | sign-off |
| power | reported | 39.93 mW workload (a frame every 45,056 cycles), 109.1 mW memory test (release 2.3), typical corner | 41.94 mW (a frame every 49,152 cycles), 119.0 mW (release 2.3) | 39.2 mW and 107.0 mW | sign-off |
| equivalence | final netlist equal to the RTL | equivalent (scan_en = 0) | the same | the same | sign-off |
| coverage | 90% of lines and branches | 98.8% and 97.9% | the same | 98.8% and 97.9% (release 2.2's bench) | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | the same | 29 of 30, 16 of 20 (release 2.2's bench) | sign-off |
| spare reach | every register within 100 um of a group | 7,231 registers within 96.4 um | the same | 7,230 registers within 96.9 um | build/final/final.rpt |

## Spare cells

Release 2.4 carries release 2.3's 148 groups of 14 spare cells (2,072 cells, 32,761 um2, 2.7% of the final cell area), named
`spare_<group>_<cell>` and listed in handoff/mvdr_spares.csv. The lattice leaves the SRAMs free: the open core is
split into columns at the stacks' and the keep-out's edges, each channel has one row down its middle, and a group is
added where a place is still further than 96.2 um from every group (runs/17_release_2_0_layout.rst). Release 2.0
had 150 groups on the same rules.

## Open items

- The hold buffers grew from 1,004 to 1,430 with the layout at the grade's clock (1,459 in release 2.4), mostly on scan paths of the input
  stage (219) and the write-back (243) and on the input stage's bin inputs (167), while the SRAM pins take about as
  many as before. The input stage's 170 buffered scan paths all join registers behind different clock gates, which
  the stitch by location interleaves in this placement, so the derates on their unshared clock paths take the hold
  margin. A stitch that keeps chain neighbours behind one gate would mend that at its cause; it changes the layout
  and was not made in this release (runs/24_release_2_3.rst, Hold; signoff/pending, flow:hold_cause).
- A bound for the write-back's rounders, which the plan asked for, was written and tried and is not in the flow: it
  lost timing at placement and overflowed global routing inside its box, while the class passes without it (+0.374
  ns at 6.781 ns after routing; signoff/pending, flow:rounder_bound).
- The SRAM clock offset stays at 0.6 ns within 0.1 ns. Its derivation from the Liberty at the pins' own slews
  (specification, Floorplan, SRAM clock offset; runs/23_sram_offset.rst, on release 2.1's layout) shows that the
  offset holds because repair's buffers drive every SRAM address and data pin, and that 1.1 ns within 0.1 ns would
  cover hold with none (signoff/pending, flow:sram_offset).
- The route stage checks the clock tree's leaf share only before detailed routing; the ECO stage sizes a late leaf
  tree's buffer after it (0.680 ns on release 2.4's final database, budget 0.70 ns).
- The memory test's power and IR drop were not run again on release 2.4's layout; their figures are release 2.3's.
- The whole runs in the working tree failed gatesim on a time-out (resets_min at gate level under the load of two
  runs side by side); the configurations now double every time-out, and the sign-off figures come from the clean
  clone's `make signoff`.
- Mutant survivors 18 (all), 98 and 100 (control) are argued and not proved (doc/verification.rst). The proof of
  107 covers a restated form of the mutant, whose equality with the drawn one is argued.
- The bench's core reset at 7.398 ns is 10 cycles, below the specification's 11 that serves both clocks, so the
  product is held to the tighter figure. No copy of the RTL that needs a longer core reset was seen to fail the
  bench, and the configuration bound, the counter delays and the AHB reset's minimum fail only on changes well past
  their margins (doc/verification.rst, Windows seen to fail).
- The bench tries each wrapper's BIT decoder at 33 to 38 of its 64 bits, because all 576 would take the bench past
  its time; the inject run of `make check-units` requests every bit of every SRAM.
- The bench simulates the SRAMs with the project's own model (tb/mvdr_tb_sram.sv), which reports its pins to the
  bench for the March check; `make check-sram-model` holds it to the kit's behavioural core over 400,000 random
  steps, and sign-off's gate-level runs pass with it.
- The SRAM access checker's read-data checks run only in the second build of the testbench, because they need each
  wrapper's capture register and the sign-off command refuses a bind in the bench itself (signoff/pending,
  flow:sram_checker). The March order has moved into the bench.
- Channel mouths carry 10 to 14 memory test nets after placement against the plan's 8 (signoff/pending,
  flow:mouth_nets); global routing has no gcell over capacity at any mouth.
- The DRC deck does not check density, and the SRAMs are black boxes to DRC and LVS (signoff/pending,
  flow:drc_density).
- The lock check needs the locked limits beside the checkout. In a clone without them it reads N/A.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the bench, coverage and mutants, synthesis and placement with their checks, equivalence, sign-off's early checks, the routed layout with the rule, clock, scan and reset checks, the hand-off views with their checks and the pin check, sign-off's timing checks on the routed layout, the model tests, the faulty-SRAM test, the bench's clock windows, the SRAM model check, the units and the whole block against release 2.1, the proofs of two mutant survivors, and the grade's lock, design and bench checks at 6.781 ns |
| `make place` | synthesis, floorplan, grid, scan, global placement and spare cells into build/ |
| `make cts route final views` | the later layout stages and the hand-off views |
| `make handoff` | copies the Liberty models, the abstract, the pin order and the spare-cell list into handoff/ |
| `make signoff` | the layout, the hand-off views, the whole sign-off runs of both configurations (mvdr at 7.398 ns, mvdr_147m at 6.781 ns) and the project's own checks |
| `make check` | the project's own checks (model, four-state reset, faulty SRAMs, scan shift, targets, rules, clock, hand-off views, pins, the units and the whole block against release 2.1, the bench's clock windows) |
| `make check-units` | each unit proved against release 2.1's at its ports, the SRAM wrapper's proof, lockstep and inject runs, the write-back's lockstep run, each with a one-bit change that must fail (about 8 minutes) |
| `make check-lockstep` | the whole block beside release 2.1's in 23 lockstep runs (about 5 minutes) |
| `make signoff-grade-function` | the 147.456 MHz grade's lock, design, bench, coverage, mutants and gate-level checks at 6.781 ns alone |
| `make grade-design` | writes designs/mvdr_147m.json from design.json with the core period of the grade |
| `make check-sram-model` | the bench's SRAM model against the kit's behavioural core over 400,000 random steps |
| `make prove-survivors` | mutant survivors 91 and 107 proved equal to the RTL at their unit's ports |
| `make check-windows` | each clock-derived window of the bench seen to fail on a changed copy of the RTL at 7.398 and 6.781 ns, and the RTL passing the same runs (about 70 s on four threads) |
| `make area-report final-area` | the synthesized area by unit and cell class, and the final cell area of the routed layout |
| `make mouth-nets` | the memory test's nets through each SRAM channel mouth of the placed design |
| `make prerequisites` | the programs and Python modules that `make signoff` and `make check` need, which both look for first |
| `make pictures picture` | the placement by unit, the clock nets, the congestion map and the routed picture of the final layout |
| `signoff run signoff/mvdr_memory_test.toml --only power,ir` | power and static IR drop with the memory test's march as the workload, at 135.168 MHz (signoff/mvdr_147m_memory_test.toml at 147.456 MHz) |
| `make route-capacity` | what global routing counts in a box of gcells (`CAPACITY_BOX`, `CAPACITY_ADJUSTMENTS`) |
| `python3 model/gen_cases.py` | writes the bench's cases into tests/cases from the bit-exact model |
| `make -f Makefile -f eco/eco.mk ECO=eco/NAME patch` | a metal-only change on spare cells, from patches and an edit list in eco/NAME (patch-signoff, patch-check and the other patch-* targets with it) |

The project needs the installed sign-off command `signoff`, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, KLayout's Python module, Python 3 with numpy and pytest, and the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst. build/ is a scratch folder; every result rebuilds from
the committed files. A stage is redone when the content of its inputs changes, not their dates (build/stamps).

## Documents

- doc/specification.rst: the specification (bin program, arithmetic, memories, microarchitecture, clocks and
  resets, memory test, floorplan, power grid).
- doc/interface.rst: ports, registers, handshakes and the outcome of colliding requests.
- doc/verification.rst: the test plan and results, the faulty-SRAM test among them.
- doc/design_review.rst: the review findings and what covers each, release 2.0's cases M1 to M5 and release 2.1's A1 to A4 among them.
- doc/integration.rst: the integration notes, with how the chip runs the memory test.
- runs/: the records of the runs that decided something, the run table (runs/index.rst) and the sign-off report
  excerpts (runs/signoff_excerpts.rst).
- tools/README.rst: the tools, their versions and which one runs each step.
