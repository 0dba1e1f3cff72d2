# Aegina-MVDR

Aegina-MVDR is the binaural MVDR beamformer of a hearing-aid DSP, with interaural-cue preservation. Every frame
brings 128 frequency bins, each with four complex microphone samples (the local pair and the far ear's pair) and a
speech-presence probability, and the block returns a left and a right output bin for each. A microcoded sequencer
runs one program per bin: it updates the noisy-speech and noise covariances, keeps the inverse noise covariance
by a Sherman-Morrison update with forgetting and diagonal loading, takes one power-iteration step on the
generalized eigenvector, forms both MVDR weights with the partial-noise cue mix, and filters the bin. The block is
one flat level, `mvdr`, on IHP SG13G2 at 135.168 MHz, with nine 256x64 SRAMs, two complex MAC lanes, a reciprocal
unit and an AHB-Lite register interface on a 50 MHz fabric clock.

![Placement by unit](doc/images/mvdr_units.png)

The picture is the placement of the final layout coloured by unit, with the nine SRAMs in grey in two stacks, the
placement regions outlined, the keep-out hatched in the southeast corner and the 132 groups of spare cells in
magenta. The routed wires (Metal4 and Metal5), the clock tree and the global router's congestion by gcell and
layer are drawn from the same layout in doc/images/mvdr_routed.png, doc/images/mvdr_clock.png and
doc/images/mvdr_congestion.png. `make pictures picture` drew all four from the final DEF of commit 58aef11 (sha256
0adbc438...), which the sign-off run below judged.

![Routed layout](doc/images/mvdr_routed.png)

## Status

**Signed off.** The whole sign-off run of release 1.1 (`signoff run signoff/mvdr.toml -j 4 --record` on the
layout of commit 5f51a04, which later commits rebuild to the same DEF) gave `SIGNOFF PASS mvdr: 30 passed` in
modes func and scan (runs/signoff_excerpts.rst, runs/signoff.csv), and every check of the project's own passed
(`make check`). Global routing leaves no gcell over the calibrated capacity, so `make signoff` runs with the route
gate on and needs no `ROUTE_TRIAL` (runs/13_rail_stacks.rst). CI on a clean clone of commit cc0f210 passed all 17
steps in 13 min 26 s, the layout to GDS with the route gate on and sign-off's timing checks on it included.

This is release 1.1, commit bf81f77, tagged v1.1. `make signoff` on a clean clone of that commit, without
`ROUTE_TRIAL`, gave the same verdict and figures and passed every project check after it (exit 0 in 44 min 45 s,
runs/15_release_1_1.rst), `signoff run --release` in the same clone passed too, and CI on another clean clone of
it passed all 17 steps in 12 min 47 s. Later commits
change only documents and run records, so the release's build and sign-off are unchanged.

**RTL freeze** is declared with the frozen outline of 2,379.84 x 1,587.60 um. The RTL has not changed since commit
ccde827; a later change needs a reason from a report, a review or a failing test, and keeps the outline.

## Releases

Each release is tagged, but the table is what names its commit, because a clone need not carry tags.

| release | commit | what changed | judged by |
|---|---|---|---|
| 1.0 (v1.0) | 800a104 | first signed-off layout, hand-off views, route gate open (`ROUTE_TRIAL=1`) | `make signoff` and `signoff run --release` on clean clones, runs/12_release.rst |
| 1.1 (v1.1) | bf81f77 | spare cells in the base layers, rail stacks with narrow vias and the route gate closed, prerequisite check, pictures by unit, clock and congestion, memory test access stated | whole recorded sign-off run (runs/signoff_excerpts.rst) and `make signoff` on a clean clone, runs/15_release_1_1.rst |

Release 1.0 stays buildable at its commit. Release 1.1 has the same RTL, outline, pins and pin order, and a new
placement.

## Targets

"Sign-off" is the recorded whole run of release 1.1 above (sign-off command 1.6d, runs/signoff_excerpts.rst).
"Router" is the router's own figure on the same layout (build/final/final.rpt, build/final/clock.rpt from
`make check-clock`). "Bench" figures come from the same run's bench check.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.398 ns (135.168 MHz) at 1.08 V, 125 C | setup slack +0.725 ns (func, slow) | sign-off |
| AHB clock | 20 ns, asynchronous | setup met in every mode and corner | sign-off |
| hold, both modes, slow, typical, fast | no negative slack | +0.0595 ns (fast, SRAM input of u_sram_p2) | sign-off |
| bin and AHB port budgets | input 2.6 ns, output 3.3 ns; 9 and 10 ns | met (output hold +0.206 ns, fast) | sign-off |
| slew, capacitance, fanout | Liberty and constraint limits | 0 pins over in 18 items, 0 ports without a buffer | sign-off |
| core clock skew, insertion | at most 0.6 ns and 2.7 ns, slow | 0.198 ns and 2.312 ns, SRAM clock pins at -0.611 to -0.645 ns of their registers | router, check-clock |
| port register skew | clk 0.5 ns, hclk 0.6 ns | 0.081 ns and 0.002 ns | sign-off |
| frame latency | last output within 32,000 cycles of the first input | 24,490 cycles (workload), 25,150 (every bin speech-absent) | bench |
| throughput | one frame within 45,056 cycles | 23,534 cycles | bench |
| lane count | nearest 31,000 cells with latency 10% inside 32,000 | LANES = 2 | runs/05_lane_count.rst |
| size | about 31,000 cells (estimate; locked plan 62,000) | 69,775 cells after synthesis (sign-off counts 69,766) | sign-off, build/synth/synth.log |
| SRAM area | 838,000 to 839,000 um2 | 838,625 um2 | sign-off goals |
| outline | 3,774,500 to 3,782,000 um2 | 2,379.84 x 1,587.60 um, 3,778,234 um2, 51.95% starting utilization (49.36% over the whole core) | sign-off goals, build/floorplan/floorplan.rpt |
| regions | every region below 50% at the start | 12.4% to 44.0% | build/floorplan/floorplan.rpt |
| keep-out | southeast fifth by quarter, no cells, no metal | held | scripts/check_targets.py, check-views |
| reserved Metal5 tracks | every fourth track free | 0 block wires on reserved tracks | rule report on the final DEF |
| clock trunk | Metal4 and Metal5 only | 0 trunk segments off Metal4 and Metal5 | rule report on the final DEF |
| padding | one site each side of cells with 5 or more signal pins | 0 unpadded | rule report on the final DEF |
| global routing | no gcell over the calibrated capacity | 0 gcells, first route and route after repair | router (build/route/global.rpt) |
| static IR drop | 3% per rail, fed at the TopMetal1 crossings | VDD 0.233%, VSS 0.230% | sign-off |
| DRC, LVS, antennas | clean | 0 markers of 862 rules; LVS clean (238,756 instances); 0 antenna nets | sign-off |
| routing | no open, short or marker | 0 of 81,519 nets open, 0 shorts, 0 violations | sign-off |
| power | reported | 63.0 mW, workload, typical corner | sign-off |
| equivalence | final netlist equal to the RTL | equivalent (scan_en = 0) | sign-off |
| coverage | 90% of lines and branches | 98.6% and 97.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off |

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

## Open items

- **Memory test.** The nine SRAMs have their BIST ports tied off and scan does not reach their arrays, so the block
  gives the chip no way to test them in production. The Integration notes (Memory test) say what the chip would
  have to add.
- 47 of 6,861 registers are between 100 and 119.1 um from the nearest spare group, at the pin edges of u_sram_s0
  and u_sram_s1 and in corners of the centre region (runs/14_spare_cells.rst).
- The SRAM clocks run a designed 0.6 ns ahead of their capture registers (doc/spec/floorplan.rst, clock trunk), and
  the skew over the registers varied between 0.2 and 0.51 ns from one placement to the next.
- Four mutants survive (28 of 30 and 18 of 20, within the bars); doc/verification.rst gives the reason why no
  test can reach each. The SRAM access checker runs only in the second build of the testbench, which the
  coverage and mutants checks run and the bench and gate-level checks do not, because the sign-off command
  refuses a bind in the bench itself.
- The DRC deck does not check density, and the SRAMs are black boxes to DRC and LVS (the kit's macros).
- In runs on a clean clone the lock check reads N/A, because the clone has no copy of the locked limits beside
  it; it passed in the recorded run of the working copy.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the bench, coverage and mutants, synthesis and placement with their checks, equivalence, sign-off's early checks, the routed layout with the rule, clock, scan and reset checks, the hand-off views and their checks, sign-off's timing checks on the routed layout, and the model tests |
| `make place` | synthesis, floorplan, grid, scan, global placement and spare cells into build/ |
| `make cts route final views` | the later layout stages and the hand-off views |
| `make handoff` | copies the Liberty models, the abstract, the pin order and the spare-cell list into handoff/ |
| `make signoff` | the layout, the hand-off views, the whole sign-off run and then the project's own checks |
| `make check` | the project's own checks (model, four-state reset, scan shift, targets, rules, clock, hand-off views) |
| `make prerequisites` | the programs and Python modules that `make signoff` and `make check` need, which both look for first |
| `make pictures picture` | the placement by unit, the clock tree, the congestion map and the routed picture of the final layout |
| `make route-capacity` | what global routing counts in a box of gcells (`CAPACITY_BOX`, `CAPACITY_ADJUSTMENTS`) |
| `python3 model/gen_cases.py` | writes the bench's cases into tests/cases from the bit-exact model |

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
- doc/design_review.rst: the review findings and what covers each.
- runs/: the records of the runs that decided something, the run table (runs/index.rst) and the sign-off report excerpts (runs/signoff_excerpts.rst).
- tools/README.rst: the tools, their versions and which one runs each step.
