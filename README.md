# Aegina-MVDR

Aegina-MVDR is the binaural MVDR beamformer of a hearing-aid DSP, with interaural-cue preservation. Every frame
brings 128 frequency bins, each with four complex microphone samples (the local pair and the far ear's pair) and a
speech-presence probability, and the block returns a left and a right output bin for each. A microcoded sequencer
runs one program per bin: it updates the noisy-speech and noise covariances, keeps the inverse noise covariance
by a Sherman-Morrison update with forgetting and diagonal loading, takes one power-iteration step on the
generalized eigenvector, forms both MVDR weights with the partial-noise cue mix, and filters the bin. The block is
one flat level, `mvdr`, on IHP SG13G2 at 135.168 MHz, with nine 256x64 SRAMs, two complex MAC lanes, a reciprocal
unit and an AHB-Lite register interface on a 50 MHz fabric clock. CONFIG0.OMNI gives an exact omnidirectional
output (release 1.2), and release 2.0 adds a built-in self-test of the nine SRAMs, March C- over seven data
backgrounds at the core clock, started and read over AHB.

![Placement by unit](doc/images/mvdr_units.png)

The picture is the placement of the final layout coloured by unit, with the nine SRAMs in grey in two stacks, the
placement regions outlined, the keep-out hatched in the southeast corner and the 150 groups of spare cells in
magenta. The memory test controller (u_mbist, cyan) stands beside the sequencer, and each wrapper's compare sits
in its SRAM channel. The routed wires (Metal4 and Metal5), the clock nets and the global router's congestion by
gcell and layer are drawn from the same layout in doc/images/mvdr_routed.png, doc/images/mvdr_clock.png and
doc/images/mvdr_congestion.png. `make pictures picture` drew all four from the final DEF that the flow of commit
5b27123 builds (sha256 4e57ec51...), which the sign-off run below judged.

![Routed layout](doc/images/mvdr_routed.png)

## Status

**Release 2.1 is in progress on main and is not signed off; release 2.0 (commit 5b27123) is the signed-off
release.** Release 2.1 recovers area in release 2.0's outline, pins and ports, with the bench of release 2.0
locked (tb/, tests/cases/). Main's RTL removes registers that serve no function, builds the memory test's
compare by rows of eight bits, trims the write-back, and puts 49 register groups behind clock gates of their
own on the free-running clock (one gate on any path). At commit c175abf the floorplan starts at **52.02%** of
the core less the keep-out (release 2.0: 54.69%), synthesis gives 67,560 cells (77,227), and the final cell
area is 1,169,419 um2 (1,278,800), so the final area falls further than the floorplan figure
(runs/19_release_2_1_area.rst). That layout passes sign-off's slack, electrical and clock checks (setup
+0.162 ns, hold +0.0126 ns, `signoff run signoff/mvdr.toml --only slack,electrical,clocks`), the locked bench
(16 of 16), the project's target, rule and clock checks, the whole-block lockstep runs against release 2.0 and
the unit proofs against release 2.0. The whole sign-off run, coverage, mutants, gatesim, the equivalence
checks, power and IR, the decks, the hand-off views and the pictures have not been run on it, so the
figures, pictures and views below are still release 2.0's. CI (`.ci/run`) passed 19 of 19 steps on a clean clone
of commit 63cd0b4 in about 15 minutes, with the mutants check open as listed below.

**Release 2.0 passes sign-off with one target open.** The whole recorded sign-off run of release 2.0
(`signoff run signoff/mvdr.toml -j 8 --record` on the layout that `make final` and `make views` built at commit
dc191b9, which the release commit 5b27123 rebuilds bit for bit) gave `SIGNOFF PASS mvdr: 30 passed` in modes func and scan, in 38 min 33 s (runs/signoff_excerpts.rst,
runs/signoff.csv), and every project check passed (`make check`). The open target is the starting utilization:
54.69% against the specification's 52%, because release 2.0 keeps release 1.2's outline, so that the block drops
into the same place on the chip, and the memory test adds about 7,400 cells (signoff/pending,
targets:starting_utilization). `make signoff` on a shallow clean clone of commit 5b27123 rebuilt the same final DEF (sha256 4e57ec51...), gave `SIGNOFF PASS mvdr: 30 passed` with the record check passing (the lock check is N/A in a clone), and passed every project check, exit 0 in 52 min 48 s (runs/18_release_2_0.rst). `signoff run --release` on the working copy's layout passed too (31 passed, in 30 min 14 s). CI on clean clones passed all 19 steps, in 17 min 9 s on eed8b76 and in 17 min 17 s on 3a2de24. Later commits change documents, run records and signoff/pending, one testbench task that two reset sweeps now share (the bench check passes its twelve runs) and comments of the clock tree stage (the same final DEF).

**RTL freeze** is declared again for release 2.0, with the frozen outline of 2,379.84 x 1,587.60 um, release 1.2's.
The memory test is the change of the RTL after the first freeze. Its reason was the open item of releases 1.1 and
1.2 that the block gave the chip no production test of its SRAMs (their BIST ports tied off, scan stopping at their
pins); the review table names it (Release 2.0 change, M1 to M5). OMNI, release 1.2's metal patch, is now in rtl/,
and its registers are ordinary flops in the scan chains.

## Releases

Each release is tagged, but the table is what names its commit, because a clone need not carry tags.

| release | commit | what changed | masks changed | judged by |
|---|---|---|---|---|
| 1.0 (v1.0) | 800a104 | first signed-off layout, hand-off views, route gate open (`ROUTE_TRIAL=1`) | all (first) | `make signoff` and `signoff run --release` on clean clones, runs/12_release.rst |
| 1.1 (v1.1) | bf81f77 | spare cells in the base layers, rail stacks with narrow vias and the route gate closed, prerequisite check, pictures | all (new placement) | whole recorded sign-off run and `make signoff` on a clean clone, runs/15_release_1_1.rst |
| 1.2 (v1.2) | 10b7e5b | CONFIG0.OMNI (eta of exactly one) and ID 0x4D56_0003, patched into 1.1 on 23 spare cells | Via1 to Via4, Metal2 to Metal5 | whole recorded sign-off run of its patch configuration and `make signoff` on a shallow clean clone, runs/16_release_1_2.rst |
| 2.0 (v2.0) | 5b27123 | memory built-in self-test of the nine SRAMs (MBIST_CONTROL, MBIST_STATUS, MBIST_FAIL, ID 0x4D56_0004), OMNI in the RTL and the scan chains, new spare lattice, clock tree balanced after the SRAM pins join | all (new base) | whole recorded sign-off run and `make signoff` on a shallow clean clone, runs/18_release_2_0.rst |

Each release is built at its own commit: `git clone URL mvdr && cd mvdr && git checkout COMMIT`, then `make
signoff` (release 1.0 needs `ROUTE_TRIAL=1`). Release 1.2 is a metal patch of release 1.1: at its commit,
`make signoff` builds release 1.1's layout, checks its hash, patches it (`make omni`) and signs both off. A shallow
clone of a release commit (`git clone --depth 1 --branch v1.2`, or `git fetch --depth 1 origin COMMIT`) is
enough, since no release reads history. Release 2.0 keeps release 1.2's outline, macro placement, pins, pin order
and ports (`make check-pins` holds its abstract to release 1.2's, handoff/release_1_2), and has a new placement,
so every mask changes.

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
tracks.

The patch stage of release 1.2 (flow/spare_patch.tcl with eco/eco.mk, `make -f Makefile -f eco/eco.mk ECO=eco/NAME
patch`) stays for the next metal ECO on release 2.0; it last ran on release 1.2 (commit 10b7e5b).

## Targets

"Sign-off" is the recorded whole run of release 2.0 (sign-off command 1.6d, runs/signoff_excerpts.rst) on the
layout of commit dc191b9, which 5b27123 rebuilds bit for bit. "Router" is the router's own figure on the same layout (build/final/final.rpt,
`make check-clock`). "Bench" figures come from the same run's bench check. The rule report is `make
check-rules`. Release 1.2's figures are those of its own run (runs/16_release_1_2.rst).

| target | specification | release 2.0 | release 1.2 | run |
|---|---|---|---|---|
| core clock | 7.398 ns (135.168 MHz) at 1.08 V, 125 C | setup slack +0.220 ns (func, slow) | +0.725 ns | sign-off |
| AHB clock | 20 ns, asynchronous | met in every mode and corner | met | sign-off |
| hold, both modes, slow, typical, fast | no negative slack | +0.087 ns (fast) | +0.0595 ns | sign-off |
| bin and AHB port budgets | input 2.6 ns, output 3.3 ns; 9 and 10 ns | met | met | sign-off |
| slew, capacitance, fanout | Liberty and constraint limits | 0 pins over | 0 pins over | sign-off |
| core clock skew, insertion | at most 0.6 ns and 2.7 ns, slow | 0.147 ns and 2.618 ns over 7,130 `clk` registers (trunk 1.490, delay chains to 1.874, gate 0.256, leaf 0.625 ns); SRAM clock pins -0.659 to -0.676 ns ahead of their capture registers | 0.198 ns and 2.312 ns | router, check-clock |
| port register skew | clk 0.5 ns, hclk 0.6 ns | 0.065 ns and 0.004 ns (func, slow) | 0.078 and 0.048 ns | sign-off |
| frame latency | last output within 32,000 cycles of the first input | 24,490 cycles (workload) | 24,490 | bench |
| throughput | one frame within 45,056 cycles | 23,534 cycles | 23,534 | bench |
| size | about 31,000 cells (estimate; locked plan 62,000) | 77,218 cells after synthesis | 69,960 | sign-off |
| outline | 3:2, 52% starting utilization | 2,379.84 x 1,587.60 um (release 1.2's); **54.69% starting utilization, open** | 51.95% | check-targets |
| regions | every region below 50% at the start | 20.3% to 45.3% | 12.4% to 44.0% | build/floorplan/floorplan.rpt |
| keep-out | southeast fifth by quarter, no cells, no metal | held | held | check-targets, check-views |
| reserved Metal5 tracks | every fourth track free | 0 block wires on reserved tracks | 0 | rule report |
| clock trunk | Metal4 and Metal5 only | 0 trunk segments off Metal4 and Metal5 | 0 | rule report |
| padding | one site each side of cells with 5 or more signal pins | 0 unpadded | 0 | rule report |
| global routing | no gcell over the calibrated capacity | 0 gcells | 0 | router |
| static IR drop | 3% per rail | 0.214 (VDD) and 0.206 (VSS)% (workload), 0.545 (VDD) and 0.565 (VSS)% (memory test) | 0.233% | sign-off |
| DRC, LVS, antennas | clean | 0 markers; LVS clean; 0 antenna nets | clean | sign-off |
| routing | no open, short or marker | 0 opens, 0 shorts, 0 violations | the same | sign-off |
| power | reported | 65.3 mW workload, 118.5 mW memory test, typical corner | 63.0 mW | sign-off |
| equivalence | final netlist equal to the RTL | equivalent (scan_en = 0) | equivalent | sign-off |
| coverage | 90% of lines and branches | 98.9% and 97.8% | 98.6% and 97.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | 28 of 30, 18 of 20 | sign-off |
| spare reach | every register within 100 um of a group | 7,337 registers within 96.1 um | 47 at 100 to 119.1 um | build/place/place.rpt |

## Spare cells

Release 2.0 carries 150 groups of 14 spare cells (2,100 cells, 33,204 um2, 2.6% of the cell area), named
`spare_<group>_<cell>` and listed in handoff/mvdr_spares.csv. The lattice no longer covers the SRAMs: the open core
is split into columns at the stacks' and the keep-out's edges, each channel has one row down its middle, and a
group is added where a place is still further than 96.2 um from every group (runs/17_release_2_0_layout.rst).

## Open items

- **Release 2.1 not signed off**: the whole sign-off run, coverage, mutants, gatesim, equivalence, power and
  IR of the workload and of the memory test, the decks, rebuilt hand-off views, pictures, the integration notes,
  the review rows A1 to A4, the specification's microarchitecture and clock chapters for the gates, and `make
  signoff` on a clean clone are still to be done. Its setup margin at the router (+0.056 ns, the wrappers'
  compare) and its fast-corner hold at an SRAM write-data pin (+0.0126 ns at sign-off) are thin; the causes are
  in runs/19_release_2_1_area.rst. The README's targets table below is release 2.0's.
- **Mutants on release 2.1's RTL** (signoff/pending, mvdr:mutants:control): 12 of 20 control mutants caught
  against the bar of 14, because the reworked text draws a new set and the locked bench takes no new test; the
  survivors and their places are in runs/19_release_2_1_area.rst.
- The memory test's cells are about twice the plan's estimate, and west channel 1 carries 12 new nets after
  placement against the plan's 8 (buffered copies of the compare code); the mouth stays under half of its tracks.
- The bench does not sweep a reset during the result transfer, tries each wrapper's BIT decoder at 30 to 32 of
  64 bits, and does not write CONFIG0 during a test; the March address order is checked by the SRAM access checker
  of the second bench build and by the faulty-SRAM test's coupling cases, not by the bench itself
  (doc/verification.rst).
- Mutants survive within the bars (29 of 30 and 16 of 20); doc/verification.rst gives why no test reaches each, and lists the release 2.0 survivors 99 (ready_flag without reset) and 101 (drained without the re-initialization term), which the ports cannot show.
- The SRAM access checker runs only in the second build of the testbench, because the sign-off command refuses a
  bind in the bench itself (signoff/pending, flow:sram_checker).
- The DRC deck does not check density, and the SRAMs are black boxes to DRC and LVS (signoff/pending,
  flow:drc_density).
- In runs on a clean clone the lock check reads N/A, because the clone has no copy of the locked limits beside it;
  it passed in the recorded run of the working copy.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the bench, coverage and mutants, synthesis and placement with their checks, equivalence, sign-off's early checks, the routed layout with the rule, clock, scan and reset checks, the hand-off views with their checks and the pin check, sign-off's timing checks on the routed layout, the model tests and the faulty-SRAM test |
| `make place` | synthesis, floorplan, grid, scan, global placement and spare cells into build/ |
| `make cts route final views` | the later layout stages and the hand-off views |
| `make handoff` | copies the Liberty models, the abstract, the pin order and the spare-cell list into handoff/ |
| `make signoff` | the layout, the hand-off views, the whole sign-off run and the project's own checks |
| `make check` | the project's own checks (model, four-state reset, faulty SRAMs, scan shift, targets, rules, clock, hand-off views, pins) |
| `make prerequisites` | the programs and Python modules that `make signoff` and `make check` need, which both look for first |
| `make pictures picture` | the placement by unit, the clock nets, the congestion map and the routed picture of the final layout |
| `signoff run signoff/mvdr_memory_test.toml --only power,ir` | power and static IR drop with the memory test's march as the workload |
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
- doc/design_review.rst: the review findings and what covers each, release 2.0's cases M1 to M5 among them.
- doc/integration.rst: the integration notes, with how the chip runs the memory test.
- runs/: the records of the runs that decided something, the run table (runs/index.rst) and the sign-off report
  excerpts (runs/signoff_excerpts.rst).
- tools/README.rst: the tools, their versions and which one runs each step.
