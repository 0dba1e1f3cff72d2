# Aegina-MVDR

Aegina-MVDR is the binaural MVDR beamformer of a hearing-aid DSP, with interaural-cue preservation. Every frame
brings 128 frequency bins, each with four complex microphone samples (the local pair and the far ear's pair) and a
speech-presence probability, and the block returns a left and a right output bin for each. A microcoded sequencer
runs one program per bin: it updates the noisy-speech and noise covariances, keeps the inverse noise covariance
by a Sherman-Morrison update with forgetting and diagonal loading, takes one power-iteration step on the
generalized eigenvector, forms both MVDR weights with the partial-noise cue mix, and filters the bin. The block is
one flat level, `mvdr`, on IHP SG13G2 at 135.168 MHz, with nine 256x64 SRAMs, two complex MAC lanes, a reciprocal
unit and an AHB-Lite register interface on a 50 MHz fabric clock.

![Routed layout](doc/images/mvdr_routed.png)

The picture is the routed design: Metal4 (green) and Metal5 (teal) wires over the cells, the nine SRAMs in grey
in two stacks, and the keep-out hatched in the southeast corner. `make picture` drew it from the final DEF of the
layout that the sign-off runs below judged (the same DEF, by its hash, in every build of commits 3988043 to
34dbb3a).

## Status

**Signed off** with one listed exception. `make signoff` on a clean checkout of commit 34dbb3a, with
`ROUTE_TRIAL=1`, gave `SIGNOFF PASS mvdr: 30 passed` in modes func and scan, and every check of the project's own
passed after it: rule report, clock report, scan shift through all eight chains of the final netlist, four-state
reset, model tests, targets, abstract and model checks (runs/12_release.rst, runs/signoff_excerpts.rst). Its
figures equal those of runs/signoff.csv. The exception is the route stage's gate, which global routing stops by
one track on one gcell, so that a clean checkout needs `ROUTE_TRIAL=1` to reach detailed routing (open items).
CI on a clean clone of the same commit passed all 17 steps in 14 min 31 s, the layout to GDS and sign-off's timing
checks on it included.

This is release 1.0, tagged v1.0. A fresh clone of the tag gave the same verdict and figures in
`ROUTE_TRIAL=1 make signoff`, and SIGNOFF PASS again in the sign-off command's release mode
(`signoff run --release`, runs/12_release.rst). Later commits that change only documents and run records leave
the release's build and sign-off unchanged.

**RTL freeze** is declared with the frozen outline of 2,379.84 x 1,587.60 um. The RTL has not changed since commit
ccde827; a later change needs a reason from a report, a review or a failing test, and keeps the outline.

## Targets

"Sign-off" is the `make signoff` run of commit 34dbb3a above (sign-off command 1.6d; its figures equal those of
the recorded run in runs/signoff_excerpts.rst). "Router" is the router's own figure on the same layout
(build/final/final.rpt, build/final/clock.rpt, from `make check-clock`). "Bench" figures come from the same run's
bench check.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 7.398 ns (135.168 MHz) at 1.08 V, 125 C | setup slack +0.517 ns (func, slow) | sign-off |
| AHB clock | 20 ns, asynchronous | setup met in every mode and corner | sign-off |
| hold, both modes, slow, typical, fast | no negative slack | +0.0596 ns (fast, SRAM input of u_sram_p2) | sign-off |
| bin and AHB port budgets | input 2.6 ns, output 3.3 ns; 9 and 10 ns | met (output hold +0.212 ns, fast) | sign-off |
| slew, capacitance, fanout | Liberty and constraint limits | 0 pins over in 18 items, 0 ports without a buffer | sign-off |
| core clock skew, insertion | at most 0.6 ns and 2.7 ns, slow | 0.413 ns and 2.362 ns, SRAM clock pins at -0.625 to -0.661 ns of their registers | router, check-clock |
| port register skew | clk 0.5 ns, hclk 0.6 ns | 0.242 ns and 0.095 ns | sign-off |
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
| static IR drop | 3% per rail, fed at the TopMetal1 crossings | VDD 0.243%, VSS 0.205% | sign-off |
| DRC, LVS, antennas | clean | 0 markers of 862 rules; LVS clean (239,400 instances); 0 antenna nets | sign-off |
| routing | no open, short or marker | 0 of 81,331 nets open, 0 shorts, 0 violations | sign-off |
| power | reported | 63.2 mW, workload, typical corner | sign-off |
| equivalence | final netlist equal to the RTL | equivalent (scan_en = 0) | sign-off |
| coverage | 90% of lines and branches | 98.6% and 97.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off |

The size follows the first synthesis at LANES = 2, 69,775 cells against the plan's estimate of 31,000, because
the kit has no adder cell and the lanes, write-back and fetch are built of simple gates. By unit: about 12,500 in
each MAC lane, 14,600 in write-back, 9,200 in operand fetch, 5,000 in the register file, 4,900 in the reciprocal
unit, 2,700 in the microprogram machine, 1,700 in the sequencer, 1,300 in the input stage, 600 in the output
stage and about 5,000 in the SRAM wrappers, the AHB side and the crossing (Size section of the specification).
Nothing was cut or padded.

## Open items

- **Route gate.** Global routing at the calibrated capacity leaves one gcell, (784.8, 936.0) to (792.0, 943.2)
  um at the corner of the P2 strip's mouth, one vertical track over, so the route stage stops unless
  `ROUTE_TRIAL=1` is set. Every layout in the runs above was routed so; detailed routing then ended with no
  marker. Every gcell column that holds a TopMetal1 strap has 20 vertical tracks instead of 25, and the columns
  beside the west stack, through which every wire from the west band and the P2 strip runs south, always hold
  one. Three different fixes failed (runs/11_route_gate.rst, runs/08_route_calibration.rst), so the item stays
  listed in signoff/pending with its figure and cause.
- The SRAM clocks run a designed 0.6 ns ahead of their capture registers (doc/spec/floorplan.rst, clock trunk), and
  the skew over the registers varied between 0.37 and 0.51 ns from one placement to the next at global route.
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
| `make place` | synthesis, floorplan, grid, scan and global placement into build/ |
| `make cts route final views` | the later layout stages and the hand-off views (`ROUTE_TRIAL=1` while the route gate is open) |
| `make handoff` | copies the Liberty models, the abstract and the pin order into handoff/ |
| `make signoff` | the layout, the hand-off views, the whole sign-off run and then the project's own checks (`ROUTE_TRIAL=1 make signoff` while the route gate is open) |
| `make check` | the project's own checks (model, four-state reset, scan shift, targets, rules, clock, hand-off views) |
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
