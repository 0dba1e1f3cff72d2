# Aegina-MVDR

Aegina-MVDR is the binaural MVDR beamformer of a hearing-aid DSP, with interaural-cue preservation. Every frame
brings 128 frequency bins, each with four complex microphone samples (the local pair and the far ear's pair) and a
speech-presence probability, and the block returns a left and a right output bin for each. A microcoded sequencer
runs one program per bin: it updates the noisy-speech and noise covariances, keeps the inverse noise covariance
by a Sherman-Morrison update with forgetting and diagonal loading, takes one power-iteration step on the
generalized eigenvector, forms both MVDR weights with the partial-noise cue mix, and filters the bin. The block is
one flat level, `mvdr`, on IHP SG13G2 at 135.168 MHz, with nine 256x64 SRAMs, two complex MAC lanes, a reciprocal
unit and an AHB-Lite register interface on a 50 MHz fabric clock. Release 1.2 adds an exact omnidirectional mode
(CONFIG0.OMNI), patched into the release 1.1 layout in metal only on its spare cells.

![Placement by unit](doc/images/mvdr_units.png)

The picture is the placement of the final layout coloured by unit, with the nine SRAMs in grey in two stacks, the
placement regions outlined, the keep-out hatched in the southeast corner and the 132 groups of spare cells in
magenta. The routed wires (Metal4 and Metal5), the clock tree and the global router's congestion by gcell and
layer are drawn from the same layout in doc/images/mvdr_routed.png, doc/images/mvdr_clock.png and
doc/images/mvdr_congestion.png. `make pictures picture` drew all four from the final DEF of commit 58aef11 (sha256
0adbc438...), which the sign-off run below judged.

![Routed layout](doc/images/mvdr_routed.png)

![Release 1.2 patch](doc/images/mvdr_patch.png)

The second picture is release 1.2 over the same placement: the 23 spare cells that the patch used in black and
the wires of the 71 nets whose pins it moved, by layer. `make omni-picture` drew it from the patched DEF
(build/omni/final/mvdr.def, sha256 fdbfb05c...), which the sign-off run of release 1.2 judged.

## Status

**Release 1.2 is signed off, and so is its base, release 1.1.** The whole recorded sign-off run of release 1.2
(`signoff run signoff/mvdr_omni.toml -j 4 --record` on the patched layout of commit e6c90bb, which commit 10b7e5b
rebuilds bit for bit, with the sources that
`make omni-sources` patches) gave `SIGNOFF PASS mvdr_omni: 31 passed` in modes func and scan, the frozen check
among them, in 39 min 44 s (runs/signoff_excerpts.rst, runs/signoff.csv). Every check of the project's own passed
on it (`make omni-check`). CI on a clean clone of commit e6c90bb passed all 24 steps in 14 min 1 s, the patch stage
on the base layout and release 1.2's bench and frozen, equiv and structure checks included.

This is release 1.2, commit 10b7e5b, tagged v1.2. `make signoff` on a shallow clean clone of that commit built
release 1.1's layout (the same DEF, sha256 0adbc438...), signed it off, checked its hash, patched it to the same
release 1.2 layout (sha256 fdbfb05c...), signed that off with its frozen check, and passed every project check
of both (exit 0 in 82 min 29 s, runs/16_release_1_2.rst), `signoff run signoff/mvdr_omni.toml --release` in the
same clone passed too; CI on a clean clone of it passed all 24 steps in
14 min 20 s. Later commits change only documents, run records, one comment of the patch stage (which rebuilds the same patched DEF) and the GDS merge recipe, now shared by both releases with the same command line.

Release 1.1 (commit bf81f77, tagged v1.1) stays signed off and buildable: its whole recorded sign-off run gave
`SIGNOFF PASS mvdr: 30 passed` in modes func and scan (runs/signoff_excerpts.rst), `make signoff` on a clean clone
of that commit passed every check (runs/15_release_1_1.rst), and `make final` on any later commit rebuilds its
final DEF bit for bit (sha256 0adbc438...), which the release 1.2 build checks before it patches.

**RTL freeze** is declared with the frozen outline of 2,379.84 x 1,587.60 um. The RTL in rtl/ is release 1.1's and
has not changed since commit ccde827. Release 1.2's change is the patch eco/omni/rtl.patch, applied to a copy
under build/omni, as the specification's ECO rule asks: its reason is that ETA reaches only 255/256, so the block
could not give the unprocessed reference that a quiet-scene program needs, and stopping the beamformer to get it
would restart its estimates (Interface specification, CONFIG0; review table, Release 1.2 change).

## Releases

Each release is tagged, but the table is what names its commit, because a clone need not carry tags.

| release | commit | what changed | masks changed | judged by |
|---|---|---|---|---|
| 1.0 (v1.0) | 800a104 | first signed-off layout, hand-off views, route gate open (`ROUTE_TRIAL=1`) | all (first) | `make signoff` and `signoff run --release` on clean clones, runs/12_release.rst |
| 1.1 (v1.1) | bf81f77 | spare cells in the base layers, rail stacks with narrow vias and the route gate closed, prerequisite check, pictures by unit, clock and congestion, memory test access stated | all (new placement) | whole recorded sign-off run (runs/signoff_excerpts.rst) and `make signoff` on a clean clone, runs/15_release_1_1.rst |
| 1.2 (v1.2) | 10b7e5b | CONFIG0.OMNI (eta of exactly one) and ID 0x4D56_0003, patched into 1.1 on 23 spare cells | Via1 to Via4, Metal2 to Metal5; no front-end layer, Metal1, TopVia1 and TopMetal1 unchanged | whole recorded sign-off run of signoff/mvdr_omni.toml with frozen passing (runs/signoff_excerpts.rst) and `make signoff` on a shallow clean clone, runs/16_release_1_2.rst |

Release 1.0 stays buildable at its commit. Release 1.1 has the same RTL, outline, pins and pin order as 1.0, and a
new placement. Release 1.2 keeps every cell of 1.1 in its place, fill included, and the pins, pin order and outline.

## Release 1.2

`make omni` checks that the base's final DEF is release 1.1's, applies the patches in eco/omni (RTL, model,
cases, bench) to a copy of the sources, synthesizes the patched RTL, lists the cones that changed against the base
netlist register by register with the equivalence checker (26 points and 3 new registers), and runs the patch
stage flow/spare_patch.tcl with the edit list eco/omni/edits.tcl on the base database. The stage builds the change
from spare cells only, taking the nearest spare of each kind, moves pins of base cells between nets, reroutes the
touched nets by incremental global routing and detailed routing, and stops if a cell was added, moved or resized,
if a new register's clock passes a clock gate or its clock or reset source differs from its RTL neighbour's, if a
net breaks the fanout limit, or if its points differ from the changed cones (runs/16_release_1_2.rst).

| figure (sign-off's frozen check) | goal | release 1.2 |
|---|---|---|
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 |
| nets rerouted | at most 80 (71 touched and a few neighbours) | 72 |
| ports, pins, pin order, outline, base layers | unchanged | unchanged |
| TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged | unchanged |
| clock tree | unchanged but the new sinks | three new sinks and one leaf buffer, listed |

The three new registers are spare flip-flops: the CONFIG0 bit and the holding bit on a new `hclk` leaf from the
spare buffer of group r10c04 (every `hclk` leaf drove eight registers, the fanout limit), the holding bit with its
reset on a tie-high net as the rest of the hold, and the core copy on the free-running leaf
clknet_leaf_3_clock_tap_0_clock with the core reset. Of the 1,848 spare cells 23 are used and 1,825 are left;
handoff/release_1_2/mvdr_spares.csv gives each used spare's new net and function. Near the AHB slave, group
r10c04 keeps one flip-flop and r10c05 both; near the configuration crossing r09c05 has none left, and r09c04 and
r09c06 keep both; near the sequencer r00c04 and r00c05 keep both.

The GDS of both releases were compared layer by layer (`make omni-masks`, KLayout XOR): Metal2 to Metal5 and Via1
to Via4 changed, and no front-end layer, Metal1, TopVia1 or TopMetal1 did. The hand-off views of release 1.2 are in
handoff/release_1_2 (`make omni-handoff`), beside release 1.1's in handoff/; `hwdata[28]` and `hrdata[28]` now
have arcs (Integration notes, Release 1.2).

## Targets

"Sign-off" is the recorded whole run of each release (sign-off command 1.6d, runs/signoff_excerpts.rst):
signoff/mvdr.toml on the layout of commit 5f51a04 for release 1.1, and signoff/mvdr_omni.toml on the patched
layout of commit e6c90bb for release 1.2; the release commits bf81f77 and 10b7e5b rebuild both layouts bit for bit. "Router" is the router's own figure
on the same layout (build/final/final.rpt and `make check-clock` for 1.1, build/omni/final/patch.rpt and
`make omni-check-clock` for 1.2). "Bench" figures come from the same runs' bench checks. The rule report is
`make check-rules` and `make omni-check-rules`.

| target | specification | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| core clock | 7.398 ns (135.168 MHz) at 1.08 V, 125 C | setup slack +0.725 ns (func, slow) | +0.725 ns (func, slow); patched endpoints +1.523 ns | sign-off; router |
| AHB clock | 20 ns, asynchronous | setup met in every mode and corner | met in every mode and corner | sign-off |
| hold, both modes, slow, typical, fast | no negative slack | +0.0595 ns (fast, SRAM input of u_sram_p2) | +0.0595 ns (the same path); patched endpoints +0.116 ns (fast) | sign-off; router |
| bin and AHB port budgets | input 2.6 ns, output 3.3 ns; 9 and 10 ns | met (output hold +0.206 ns, fast) | met (output hold +0.206 ns, fast) | sign-off |
| slew, capacitance, fanout | Liberty and constraint limits | 0 pins over in 18 items, 0 ports without a buffer | 0 pins over, fanout at most 8 of 8, 0 ports without a buffer | sign-off |
| core clock skew, insertion | at most 0.6 ns and 2.7 ns, slow | 0.198 ns and 2.312 ns over 6,733 registers, SRAM clock pins at -0.611 to -0.645 ns of their registers | 0.198 ns and 2.312 ns over 6,734 registers (the core copy of OMNI added), SRAM offsets unchanged | router, check-clock |
| port register skew | clk 0.5 ns, hclk 0.6 ns | 0.081 ns and 0.002 ns | 0.078 ns and 0.048 ns (the OMNI register on its new leaf) | sign-off |
| frame latency | last output within 32,000 cycles of the first input | 24,490 cycles (workload), 25,150 (every bin speech-absent) | 24,490 cycles (workload) | bench |
| throughput | one frame within 45,056 cycles | 23,534 cycles | 23,534 cycles | bench |
| lane count | nearest 31,000 cells with latency 10% inside 32,000 | LANES = 2 | LANES = 2 | runs/05_lane_count.rst |
| size | about 31,000 cells (estimate; locked plan 62,000) | 69,775 cells after synthesis (sign-off counts 69,766) | 69,969 in the resynthesized netlist (sign-off counts 69,960); the layout keeps release 1.1's 82,157 placed cells | sign-off |
| SRAM area | 838,000 to 839,000 um2 | 838,625 um2 | 838,625 um2 | sign-off goals |
| outline | 3,774,500 to 3,782,000 um2 | 2,379.84 x 1,587.60 um, 3,778,234 um2, 51.95% starting utilization (49.36% over the whole core) | unchanged (frozen) | sign-off goals, frozen |
| regions | every region below 50% at the start | 12.4% to 44.0% | unchanged | build/floorplan/floorplan.rpt |
| keep-out | southeast fifth by quarter, no cells, no metal | held | held | scripts/check_targets.py, check-views |
| reserved Metal5 tracks | every fourth track free | 0 block wires on reserved tracks | 0 | rule report |
| clock trunk | Metal4 and Metal5 only | 0 trunk segments off Metal4 and Metal5 | 0 | rule report |
| padding | one site each side of cells with 5 or more signal pins | 0 unpadded | 0 | rule report |
| global routing | no gcell over the calibrated capacity | 0 gcells, first route and route after repair | 0 gcells in the incremental route | router |
| patched endpoints, every mode and corner | no negative slack | | setup at least +1.523 ns, hold at least +0.115 ns | `make omni-timing`, runs/16_release_1_2.rst |
| static IR drop | 3% per rail, fed at the TopMetal1 crossings | VDD 0.233%, VSS 0.230% | VDD 0.233%, VSS 0.230% | sign-off |
| DRC, LVS, antennas | clean | 0 markers of 862 rules; LVS clean (238,756 instances); 0 antenna nets | 0 markers of 862 rules; LVS clean (238,756 instances, 83,237 nets); 0 antenna nets | sign-off |
| routing | no open, short or marker | 0 of 81,519 nets open, 0 shorts, 0 violations | 0 of 81,543 nets open, 0 shorts, 0 violations | sign-off |
| power | reported | 63.0 mW, workload, typical corner | 63.0 mW, workload, typical corner | sign-off |
| equivalence | final netlist equal to the RTL | equivalent (scan_en = 0) | equivalent to the resynthesized patched RTL and to the patched RTL (scan_en = 0) | sign-off |
| coverage | 90% of lines and branches | 98.6% and 97.4% | 98.6% and 97.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | sign-off |

The size follows the first synthesis at LANES = 2, 69,775 cells against the plan's estimate of 31,000, because
the kit has no adder cell and the lanes, write-back and fetch are built of simple gates. By unit: about 12,500 in
each MAC lane, 14,600 in write-back, 9,200 in operand fetch, 5,000 in the register file, 4,900 in the reciprocal
unit, 2,700 in the microprogram machine, 1,700 in the sequencer, 1,300 in the input stage, 600 in the output
stage and about 5,000 in the SRAM wrappers, the AHB side and the crossing (Size section of the specification).
Nothing was cut or padded.

## Spare cells

Release 1.1 carries 132 groups of 14 spare cells (two inverters, NAND2, NOR2, AOI21, OAI21, XOR2, MUX2, a
buffer, two flip-flops with asynchronous reset and three tie cells), placed on a triangular lattice of 170.0 by
144.3 um after the placement repairs, inputs tied low, outputs open and clock pins tied. They are named
`spare_<group>_<cell>` and listed in handoff/mvdr_spares.csv (specification, Spare cells; Integration notes).
The figures come from the final reports of builds of the same netlist (runs/14_spare_cells.rst).

| figure | without spare cells | with spare cells |
|---|---|---|
| cells, fill aside | 80,792 | 82,157 (1,848 spare, of which 396 ties) |
| cell area, fill aside | 1,136,185 um2 | 1,165,204 um2 (29,219 um2 spare, 2.5%) |
| utilization of the core less the keep-out | 55.02% | 55.83% |
| registers within 100 um of a group | | 6,814 of 6,861, all within 119.1 um |
| gcells over capacity at global route | 0 | 0 |
| setup, slow (router, after routing) | +0.483 ns | +0.730 ns (sign-off +0.725 ns) |
| hold, fast (router, after routing) | +0.049 ns | +0.047 ns (sign-off +0.0595 ns) |

The spare logic cells are 2.1% of the 69,766 synthesized cells, a little over the 1% to 2% aimed at, because a
smaller lattice left up to 348 registers further than 100 um from a group. Setup moves by a few tenths of a
nanosecond between placements of one netlist, so the difference in setup is the placement's, not the spares'.
Release 1.2 uses 23 of them (Release 1.2 above).

## Open items

- **Memory test.** The nine SRAMs have their BIST ports tied off and scan does not reach their arrays, so the block
  gives the chip no way to test them in production. The Integration notes (Memory test) say what the chip would
  have to add.
- **Scan of the OMNI logic** (signoff/pending, flow:omni_scan). The three registers of release 1.2 are spare flip-flops outside the scan chains, so
  scan tests neither them nor the 20 spare gates and buffers around them (review table, E6). Their function rests
  on the bench, the gate-level runs and the equivalence checks.
- The OMNI patch's pin moves were found by evaluating each cone in a scratch script that the repository does not
  keep; eco/omni/edits.tcl is the hand-written result, and only the equivalence checks stand behind it.
- 47 of 6,861 registers are between 100 and 119.1 um from the nearest spare group, at the pin edges of u_sram_s0
  and u_sram_s1 and in corners of the centre region (runs/14_spare_cells.rst). After release 1.2, group r09c05
  beside the configuration crossing has no spare flip-flop left.
- The SRAM clocks run a designed 0.6 ns ahead of their capture registers (doc/spec/floorplan.rst, clock trunk), and
  the skew over the registers varied between 0.2 and 0.51 ns from one placement to the next.
- Four mutants survive in both releases (28 of 30 and 18 of 20, within the bars); doc/verification.rst gives the
  reason why no test can reach each. No mutant of the standard draw falls in the OMNI logic, which is covered by
  the faults planted by hand (Verification, Project checks seen to fail). The SRAM access checker runs only in
  the second build of the testbench, which the coverage and mutants checks run and the bench and gate-level checks
  do not, because the sign-off command refuses a bind in the bench itself.
- The bench holds twelve runs, the most that the sign-off command takes, so release 1.2 joins release 1.1's runs
  linkdown and rounding into one run (inverse) to make room for omni.
- The DRC deck does not check density, and the SRAMs are black boxes to DRC and LVS (the kit's macros).
- In runs on a clean clone the lock check reads N/A, because the clone has no copy of the locked limits beside
  it; it passed in the recorded runs of the working copy.
- The routing-layer settings of the route stage are written out again in scripts/congestion_map.tcl and
  flow/spare_patch.tcl, and the keep-out blockage search in place.tcl and finish.tcl; a shared procedure would
  change the base's stage inputs after the release 1.1 commit, so they were left.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the bench, coverage and mutants, synthesis and placement with their checks, equivalence, sign-off's early checks, the routed layout with the rule, clock, scan and reset checks, the hand-off views and their checks, sign-off's timing checks on the routed layout, release 1.2's bench and model tests on the patched copy, its patch stage on the base layout with sign-off's frozen, equiv and structure checks and the rule and scan checks, and the model tests |
| `make place` | synthesis, floorplan, grid, scan, global placement and spare cells into build/ |
| `make cts route final views` | the later layout stages and the hand-off views |
| `make handoff` | copies the Liberty models, the abstract, the pin order and the spare-cell list into handoff/ |
| `make signoff` | the layout, the hand-off views, the whole sign-off run and the project's own checks, then the same for release 1.2 (`make omni-signoff`) |
| `make check` | the project's own checks (model, four-state reset, faulty SRAMs, scan shift, targets, rules, clock, hand-off views) |
| `make prerequisites` | the programs and Python modules that `make signoff` and `make check` need, which both look for first |
| `make pictures picture` | the placement by unit, the clock tree, the congestion map and the routed picture of the final layout |
| `make route-capacity` | what global routing counts in a box of gcells (`CAPACITY_BOX`, `CAPACITY_ADJUSTMENTS`) |
| `python3 model/gen_cases.py` | writes the bench's cases into tests/cases from the bit-exact model |
| `make omni` | release 1.2: base check, patched sources, their synthesis, the changed cones, the patch stage and its GDS, into build/omni |
| `make omni-views omni-handoff` | the hand-off views of release 1.2 and their copies in handoff/release_1_2 |
| `make omni-check` | the project's checks on release 1.2 (model and four-state reset of the patched copy, scan shift, rules, clock, views, mask comparison) |
| `make omni-signoff` | release 1.2's views, signoff/mvdr_omni.toml and `make omni-check` (`make signoff` runs it after release 1.1's) |
| `make omni-masks omni-picture` | the layer-by-layer XOR of both releases' GDS, and the picture of the patch |

The project needs the installed sign-off command `signoff`, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`, KLayout's Python module, Python 3 with numpy and pytest, and the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst. build/ is a scratch folder; every result rebuilds from
the committed files. A stage is redone when the content of its inputs changes, not their dates
(build/stamps).

## Documents

- doc/specification.rst: the specification (bin program, arithmetic, memories, microarchitecture, clocks and
  resets, floorplan, power grid).
- doc/interface.rst: ports, registers, handshakes and the outcome of colliding requests.
- doc/verification.rst: the test plan and results.
- doc/design_review.rst: the review findings and what covers each, release 1.2's cases E1 to E6 among them.
- doc/integration.rst: the integration notes, with what release 1.2 changes for the chip.
- runs/: the records of the runs that decided something, the run table (runs/index.rst) and the sign-off report excerpts (runs/signoff_excerpts.rst).
- tools/README.rst: the tools, their versions and which one runs each step.
