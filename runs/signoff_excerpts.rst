Sign-off report excerpts
========================

Lines copied from the output and the report (report.json) of the sign-off command, version 1.6d.

Whole run of release 2.2
------------------------

``signoff run signoff/mvdr.toml -j 8 --record --out build/signoff/full`` on the layout that ``make final`` and
``make views`` built from the files of release 2.2 (release 2.1's final DEF, sha256 c34b05cf...), 35 min 46 s on
eight threads beside the grade's function checks. The run wrote the mvdr rows of runs/signoff.csv, which came out
unchanged. The notes that name each survivor are left out here::

    signoff 1.6d: mvdr (block, ihp-sg13g2); logs in build/signoff/full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 44 s
            note: constant outputs that are listed: 3
            note: unread inputs that are listed: 36
    PASS  placement    3 of 3 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 123 s
    PASS  grid         7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 188 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  slack        42 of 42 items passed, 194 s
    PASS  corners      12 of 12 items passed, 196 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  crossings    8 of 8 items passed, 220 s
            note: mode scan only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        16 of 16 items passed, 232 s
    PASS  macros       7 of 7 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 298 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  clocks       16 of 16 items passed, 361 s
    PASS  constrained  19 of 19 items passed, 361 s
    PASS  sdc          23 of 23 items passed, 361 s
    PASS  exceptions   3 of 3 items passed, 361 s
    PASS  coverage     3 of 3 items passed, 468 s
            note: 37 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 97.9% by the design's own bench alone, which is what binds at a release
    PASS  routing      6 of 6 items passed, 593 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 647 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          10 of 10 items passed, 675 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  ir           2 of 2 items passed, 1176 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    PASS  gatesim      24 of 24 items passed, 1949 s
    PASS  drc          3 of 3 items passed, 2131 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 2138 s
            note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: set aside by rule, without proof, and redrawn: 101. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=67551 die_area_um2=3.7782e+06 core_area_um2=3.7782e+06 cell_area_um2=1.1743e+06 wire_length_um=5.8208e+06 power_mw=39.189 period_ns=7.398 setup_slack_ns=0.33132 hold_slack_ns=0.077777 timed_endpoints=31133 exceptions=14 excepted_endpoints=578 max_delays_ns=7.398
    SIGNOFF PASS mvdr: 30 passed; not applicable: frozen, levels, faults, record

Function checks of the 147.456 MHz grade
----------------------------------------

``make signoff-grade-function`` (``signoff run signoff/mvdr_147m.toml -j 4 --only
lock,design,bench,coverage,mutants,gatesim``), 41 min 21 s on four threads beside the product's whole run::

    signoff 1.6d: mvdr_147m (block, ihp-sg13g2); logs in build/signoff/mvdr_147m_function
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 552 s
            note: 37 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 97.9% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      24 of 24 items passed, 2075 s
    PASS  mutants      2 of 2 items passed, 2467 s
            note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: set aside by rule, without proof, and redrawn: 101. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490
    SIGNOFF PARTIAL mvdr_147m (not signed off): 6 passed; not run: size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Whole run of release 2.1
------------------------

``signoff run signoff/mvdr.toml -j 8 --record --out build/signoff/full`` on the layout that ``make final`` and
``make views`` built from the files of release 2.1 (final DEF sha256 c34b05cf...), 29 min 31 s on eight threads,
beside other runs. The run rewrote the mvdr rows of runs/signoff.csv::

    signoff 1.6d: mvdr (block, ihp-sg13g2); logs in build/signoff/full
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 33 s
            note: constant outputs that are listed: 3
            note: unread inputs that are listed: 36
    PASS  antenna      1 of 1 items passed, 75 s
    PASS  crossings    8 of 8 items passed, 82 s
            note: mode scan only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    3 of 3 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 126 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 132 s
    PASS  electrical   19 of 19 items passed, 133 s
    PASS  slack        42 of 42 items passed, 133 s
    PASS  corners      12 of 12 items passed, 134 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  grid         7 of 7 items passed, 150 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 251 s
            note: 37 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 98.8% by the design's own bench alone, which is what binds at a release
            note: branches: 97.9% by the design's own bench alone, which is what binds at a release
    PASS  macros       7 of 7 items passed, 251 s
    PASS  constrained  19 of 19 items passed, 263 s
    PASS  clocks       16 of 16 items passed, 263 s
    PASS  exceptions   3 of 3 items passed, 263 s
    PASS  sdc          23 of 23 items passed, 263 s
    PASS  routing      6 of 6 items passed, 323 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 365 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  lvs          10 of 10 items passed, 574 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  power        4 of 4 items passed, 1090 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 1121 s
    PASS  ir           2 of 2 items passed, 1171 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    PASS  mutants      2 of 2 items passed, 1522 s
            note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/mvdr_sram.sv:189: u_sram_ry1.inject_bit[4] stuck at 1 in 'if (code_compare) begin', in the logic of u_sram_ry1.inject_bit (Yosys's $mux, pin B, bit 4 of 6)
            note: survivor 18 (all): rtl/mvdr_writeback.sv:430: 'rounding && step[0] && round_stochastic' inverted as the condition of 'if (rounding && step[0] && round_stochastic) begin', in the logic of u_writeback.word_overflow
            note: control: set aside by rule, without proof, and redrawn: 101. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
            note: survivor 91 (control): rtl/mvdr_writeback.sv:407: 'step == last_step' stuck at 1, in the logic of u_writeback.finishing
            note: survivor 98 (control): rtl/mvdr_config_sync.sv:145: u_config_sync.ready_flag is never reset
            note: survivor 100 (control): rtl/mvdr_writeback.sv:198: 'mode != MODE_VNORM' stuck at 0 in 'if (scale_t'(length) < length_low) begin', in the logic of u_writeback.overflow
            note: survivor 102 (control): rtl/mvdr_microcode.sv:570: u_microcode.recip_check stuck at 1
            note: survivor 104 (control): rtl/mvdr_sequencer.sv:200: bit 0 of a constant inverted in 'normalized_exponent = 6'(bit_number - 30);', in the logic of u_sequencer.eta_exponent_low (Yosys's $mux, pin B, bit 0 of 3)
            note: survivor 107 (control): rtl/mvdr_sequencer.sv:248: '~reset_n' stuck at 0, in the logic of u_lane[0].u_unit.clock_enable
    PASS  drc          3 of 3 items passed, 1765 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=67551 die_area_um2=3.7782e+06 core_area_um2=3.7782e+06 cell_area_um2=1.1743e+06 wire_length_um=5.8208e+06 power_mw=39.189 period_ns=7.398 setup_slack_ns=0.33132 hold_slack_ns=0.077777 timed_endpoints=31133 exceptions=14 excepted_endpoints=578 max_delays_ns=7.398
    SIGNOFF PASS mvdr: 30 passed; not applicable: frozen, levels, faults, record
    rc=0

Power and static IR drop of the memory test, ``signoff run signoff/mvdr_memory_test.toml -j 4 --only power,ir`` on
the same layout::

    PASS  power        4 of 4 items passed, 166 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3395 to 134980 ns of the run's 137015
    PASS  ir           2 of 2 items passed, 281 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    figures: power_mw=106.97
    SIGNOFF PARTIAL mvdr_memory_test (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    ir drop/VDD 0.35192 % (at most 3), 4.22 mV at u_sram_s1.read_data[4]$_DFF_P_ (55.252, 275.448)
    ir drop/VSS 0.35958 % (at most 3), 4.32 mV at hold77328 (2174.12, 937.232)

Whole run of release 2.0
------------------------

``signoff run signoff/mvdr.toml -j 8 --record --out build/signoff/full`` on the layout that ``make final`` and
``make views`` built at commit dc191b9 (final DEF sha256 4e57ec51...; the release commit 5b27123 changes only
the target check's recipe among the build's inputs), 38 min 33 s on eight
threads, beside other runs. The run rewrote the mvdr rows of runs/signoff.csv, which the record check then had
nothing to compare with::

    signoff 1.6d: mvdr (block, ihp-sg13g2); logs in build/signoff/full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 64 s
            note: constant outputs that are listed: 3
            note: unread inputs that are listed: 36
    PASS  antenna      1 of 1 items passed, 119 s
    PASS  crossings    8 of 8 items passed, 162 s
            note: mode scan only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 201 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  placement    3 of 3 items passed, 213 s
    PASS  grid         7 of 7 items passed, 234 s
    PASS  bench        16 of 16 items passed, 238 s
    PASS  macros       7 of 7 items passed, 275 s
    PASS  electrical   19 of 19 items passed, 313 s
    PASS  parasitics   3 of 3 items passed, 316 s
    PASS  slack        42 of 42 items passed, 319 s
    PASS  corners      12 of 12 items passed, 321 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  coverage     3 of 3 items passed, 413 s
            note: 11 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 98.9% by the design's own bench alone, which is what binds at a release
            note: branches: 97.8% by the design's own bench alone, which is what binds at a release
    PASS  rtl          6 of 6 items passed, 539 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  constrained  19 of 19 items passed, 610 s
    PASS  clocks       16 of 16 items passed, 610 s
    PASS  exceptions   3 of 3 items passed, 610 s
    PASS  sdc          23 of 23 items passed, 610 s
    PASS  power        4 of 4 items passed, 817 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 952 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          10 of 10 items passed, 960 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  ir           2 of 2 items passed, 1214 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    PASS  gatesim      24 of 24 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 1661 s
            note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 18 (all): rtl/mvdr_writeback.sv:399: 'rounding && step[0] && round_stochastic' inverted as the condition of 'if (rounding && step[0] && round_stochastic) begin', in the logic of u_writeback.word_overflow
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/mvdr_writeback.sv:376: 'step == last_step' stuck at 1, in the logic of u_writeback.finishing
            note: survivor 99 (control): rtl/mvdr_config_sync.sv:145: u_config_sync.ready_flag is never reset
            note: survivor 101 (control): rtl/mvdr_sequencer.sv:157: '~init_write' stuck at 1 in '~bin_valid & ~running & ~init_write', in the logic of u_mbist.drained
            note: survivor 102 (control): rtl/mvdr_microcode.sv:424: u_microcode.recip_check stuck at 1
    PASS  drc          3 of 3 items passed, 2305 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=77218 die_area_um2=3.7782e+06 core_area_um2=3.7782e+06 cell_area_um2=1.2788e+06 wire_length_um=6.1112e+06 power_mw=65.289 period_ns=7.398 setup_slack_ns=0.22044 hold_slack_ns=0.087455 timed_endpoints=31699 exceptions=14 excepted_endpoints=578 max_delays_ns=7.398
    SIGNOFF PASS mvdr: 30 passed; not applicable: frozen, levels, faults, record
    rc=0

Power and static IR drop of the memory test, ``signoff run signoff/mvdr_memory_test.toml -j 4 --only power,ir`` on
the same layout, with one test on good memories as the workload (run mbist with ``+power``), its march as the
window::

    PASS  power        4 of 4 items passed, 200 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 3395 to 134980 ns of the run's 137015
    PASS  ir           2 of 2 items passed, 354 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    figures: power_mw=118.46
    SIGNOFF PARTIAL mvdr_memory_test (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    ir drop/VDD 0.54483 % (at most 3), 6.54 mV at load_slew62805 (525.57, 956.507)
    ir drop/VSS 0.56517 % (at most 3), 6.78 mV at load_slew62529 (532.496, 959.814)

Whole run of release 1.2
------------------------

``signoff run signoff/mvdr_omni.toml -j 4 --record`` on the patched layout that ``make omni`` and ``make
omni-views`` built at commit e6c90bb from the release 1.1 base (final DEF sha256 0adbc438...), with the sources
that ``make omni-sources`` patched from eco/omni. 39 min 44 s on four threads, beside a CI run. The run added the
rows of mvdr_omni to runs/signoff.csv, which the record check then had nothing to compare with::

    signoff 1.6d: mvdr_omni (block, ihp-sg13g2); logs in build/signoff/mvdr_omni
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 23 s
            note: constant outputs that are listed: 4
            note: unread inputs that are listed: 37
    PASS  bench        16 of 16 items passed, 62 s
    PASS  crossings    7 of 7 items passed, 84 s
            note: mode scan only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    3 of 3 items passed, 86 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  frozen       11 of 11 items passed, 222 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  antenna      1 of 1 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 263 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  coverage     3 of 3 items passed, 300 s
            note: 11 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 98.6% by the design's own bench alone, which is what binds at a release
            note: branches: 97.4% by the design's own bench alone, which is what binds at a release
    PASS  parasitics   3 of 3 items passed, 308 s
    PASS  electrical   19 of 19 items passed, 308 s
    PASS  slack        42 of 42 items passed, 309 s
    PASS  corners      12 of 12 items passed, 309 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  routing      6 of 6 items passed, 464 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  constrained  19 of 19 items passed, 490 s
    PASS  clocks       16 of 16 items passed, 490 s
    PASS  sdc          23 of 23 items passed, 490 s
    PASS  exceptions   3 of 3 items passed, 490 s
    PASS  power        4 of 4 items passed, 528 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          10 of 10 items passed, 750 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  macros       7 of 7 items passed, 833 s
    PASS  ir           2 of 2 items passed, 969 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    PASS  rtl          6 of 6 items passed, 1171 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  drc          3 of 3 items passed, 2078 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 2194 s
    PASS  mutants      2 of 2 items passed, 2377 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): ../..build/omni/src/rtl/mvdr_sram.sv:54: 'request_enable & ~request_write' stuck at 1, in the logic of u_sram_p2.read_issued
            note: survivor 17 (all): ../..build/omni/src/rtl/mvdr_writeback.sv:399: 'rounding && step[0] && round_stochastic' inverted as the condition of 'if (rounding && step[0] && round_stochastic) begin', in the logic of u_writeback.word_overflow
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): ../..build/omni/src/rtl/mvdr_writeback.sv:376: 'step == last_step' stuck at 1, in the logic of u_writeback.finishing
            note: survivor 99 (control): ../..build/omni/src/rtl/mvdr_microcode.sv:424: u_microcode.recip_check stuck at 1
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=69960 die_area_um2=3.7782e+06 core_area_um2=3.7782e+06 cell_area_um2=1.1652e+06 wire_length_um=5.6594e+06 power_mw=63.01 period_ns=7.398 setup_slack_ns=0.72453 hold_slack_ns=0.059519 timed_endpoints=29631 exceptions=14 excepted_endpoints=326 max_delays_ns=7.398
    SIGNOFF PASS mvdr_omni: 31 passed; not applicable: levels, faults, record

Whole run of release 1.1
------------------------

``signoff run signoff/mvdr.toml -j 4 --record`` on the layout that ``make final`` and ``make views`` built from
commit 5f51a04 with the route gate on, with the hand-off views, the rebuilt entries and the empty pending list of
that commit. 44 min 8 s on four threads. Later commits rebuild the same final DEF (sha256 0adbc438...). The run
renewed runs/signoff.csv, which the record check then had nothing to compare with::

    signoff 1.6d: mvdr (block, ihp-sg13g2); logs in build/signoff/mvdr
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 34 s
            note: constant outputs that are listed: 5
            note: unread inputs that are listed: 38
    PASS  crossings    6 of 6 items passed, 122 s
            note: mode scan only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  placement    3 of 3 items passed, 166 s
    PASS  antenna      1 of 1 items passed, 230 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 333 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   19 of 19 items passed, 362 s
    PASS  corners      12 of 12 items passed, 363 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  slack        42 of 42 items passed, 363 s
    PASS  macros       7 of 7 items passed, 441 s
    PASS  bench        16 of 16 items passed, 802 s
    PASS  lvs          10 of 10 items passed, 878 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  rtl          6 of 6 items passed, 913 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  constrained  19 of 19 items passed, 915 s
    PASS  clocks       16 of 16 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 916 s
    PASS  sdc          23 of 23 items passed, 916 s
    PASS  routing      6 of 6 items passed, 959 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 1024 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  coverage     3 of 3 items passed, 1356 s
            note: 11 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 98.6% by the design's own bench alone, which is what binds at a release
            note: branches: 97.4% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 1635 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    PASS  drc          3 of 3 items passed, 2471 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 2473 s
    PASS  mutants      2 of 2 items passed, 2640 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/mvdr_sram.sv:54: 'request_enable & ~request_write' stuck at 1, in the logic of u_sram_p2.read_issued
            note: survivor 17 (all): rtl/mvdr_writeback.sv:399: 'rounding && step[0] && round_stochastic' inverted as the condition of 'if (rounding && step[0] && round_stochastic) begin', in the logic of u_writeback.word_overflow
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/mvdr_writeback.sv:376: 'step == last_step' stuck at 1, in the logic of u_writeback.finishing
            note: survivor 99 (control): rtl/mvdr_microcode.sv:424: u_microcode.recip_check stuck at 1
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=69766 die_area_um2=3.7782e+06
             core_area_um2=3.7782e+06 cell_area_um2=1.1652e+06 wire_length_um=5.6536e+06 power_mw=62.988
             period_ns=7.398 setup_slack_ns=0.72459 hold_slack_ns=0.059519 timed_endpoints=29619 exceptions=14
             excepted_endpoints=322 max_delays_ns=7.398
    SIGNOFF PASS mvdr: 30 passed; not applicable: frozen, levels, faults, record

Items of its report.json::

    slack/setup/func/slow_1p08V_125C   0.72459 ns (at least 0), u_microcode.slot[0]$_DFFE_PN0P_/Q to u_lane[1].u_unit.a_im[15]$_DFF_P_/D
    slack/hold/func/fast_1p32V_m40C    0.059519 ns (at least 0), u_sram_p2.request_data[41]$_DFFE_PP_/Q to u_sram_p2.u_macro/A_DIN[41]
    ir/drop/VDD                        0.23325 % (at most 3), 2.8 mV at clkbuf_leaf_2_clock_tap_4_clock (381.84, 1130.73)
    ir/drop/VSS                        0.22975 % (at most 3), 2.76 mV at clkbuf_leaf_14_clock_tap_3_clock (557.717, 1126.74)
    lvs/top/mvdr                       compared 238756 instances, 83237 nets and 355 ports
    drc/deck                           ran 862 KLayout rules; markers in build/signoff/mvdr/drc
    routing/opens                      0 of 81519 signal nets open
    placement                          placed_cells 82157, cell_area_um2 1165204, utilisation_pct 53.04
    clocks/port_skew/func/slow/clk     0.081404 ns (at most 0.5); 0 of 448 port registers over
    power/total                        62.99 mW on the run test=workload, mode func, corner typ_1p20V_25C
    rebuilt/handoff/mvdr_spares.csv    equals build/views/mvdr_spares.csv

Whole run of commit 3988043
---------------------------

``signoff run signoff/mvdr.toml -j 4 --record --out build/signoff/full`` on the layout that ``make final`` and
``make views`` built from commit 3988043 with ``ROUTE_TRIAL=1`` (runs/11_route_gate.rst), with the hand-off views,
the rebuilt entries and the pending rows of the commit that adds this file. 45 min 53 s on four threads. The two
failures are the pending rows of the first whole run, under which nothing failed any more; both rows were then
removed::

    signoff 1.6d: mvdr (block, ihp-sg13g2); logs in build/signoff/full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 45 s
            note: constant outputs that are listed: 5
            note: unread inputs that are listed: 38
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  placement    3 of 3 items passed, 164 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 178 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 246 s
    PASS  electrical   19 of 19 items passed, 247 s
    PASS  slack        42 of 42 items passed, 248 s
    PASS  corners      12 of 12 items passed, 249 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  crossings    6 of 6 items passed, 256 s
            note: mode scan only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       7 of 7 items passed, 340 s
    PASS  constrained  19 of 19 items passed, 479 s
    PASS  clocks       16 of 16 items passed, 479 s
    PASS  exceptions   3 of 3 items passed, 479 s
    PASS  sdc          23 of 23 items passed, 480 s
    PASS  bench        16 of 16 items passed, 567 s
    PASS  power        4 of 4 items passed, 617 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          6 of 6 items passed, 874 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  lvs          10 of 10 items passed, 951 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  ir           2 of 2 items passed, 1452 s
            note: static, with ideal supplies: VDD at the 226 points of power.sources; VSS at the 230 points of power.sources
    PASS  coverage     3 of 3 items passed, 1520 s
            note: 11 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 98.6% by the design's own bench alone, which is what binds at a release
            note: branches: 97.4% by the design's own bench alone, which is what binds at a release
    PASS  routing      6 of 6 items passed, 1941 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  drc          3 of 4 items passed, 2257 s
            fail pending/*: nothing fails under the pending row mvdr:drc: remove the row
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 2567 s
    PASS  mutants      2 of 2 items passed, 2745 s
            note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 10 (all): rtl/mvdr_sram.sv:54: 'request_enable & ~request_write' stuck at 1, in the logic of u_sram_p2.read_issued
            note: survivor 17 (all): rtl/mvdr_writeback.sv:399: 'rounding && step[0] && round_stochastic' inverted as the condition of 'if (rounding && step[0] && round_stochastic) begin', in the logic of u_writeback.word_overflow
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): rtl/mvdr_writeback.sv:376: 'step == last_step' stuck at 1, in the logic of u_writeback.finishing
            note: survivor 99 (control): rtl/mvdr_microcode.sv:424: u_microcode.recip_check stuck at 1
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mvdr:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    figures: bench_frame_cycles=23534 bench_frame_latency_cycles=24490 synth_cells=69766 die_area_um2=3.7782e+06 core_area_um2=3.7782e+06 cell_area_um2=1.1336e+06 wire_length_um=5.6778e+06 power_mw=63.223 period_ns=7.398 setup_slack_ns=0.51701 hold_slack_ns=0.059563 timed_endpoints=29619 exceptions=14 excepted_endpoints=322 max_delays_ns=7.398
    SIGNOFF FAIL mvdr (not signed off): 29 passed; failed: drc, record; not applicable: frozen, levels, faults


Items of that run, from its report::

    slack setup/func/slow_1p08V_125C: 0.51701 ns (at least 0), u_microcode.slot[0]$_DFFE_PN0P_/Q to u_lane[0].u_unit.a_im[12]$_DFF_P_/D
    slack hold/func/fast_1p32V_m40C: 0.059563 ns (at least 0), u_sram_p2.request_data[27]$_DFFE_PP_/Q to u_sram_p2.u_macro/A_DIN[27]
    slack output_hold/func/fast_1p32V_m40C: 0.21167 ns (at least 0), u_output.out_data[44]$_DFFE_PP_/Q to out_data[44]
    slack setup/scan/slow_1p08V_125C: 5.3983 ns (at least 0), u_config_sync.config_hold[15]$_DFFE_PP_/Q to u_config_sync.config_core[15]$_DFFE_PN...
    slack hold/scan/fast_1p32V_m40C: 0.059593 ns (at least 0), u_sram_p2.request_data[27]$_DFFE_PP_/Q to u_sram_p2.u_macro/A_DIN[27]
    electrical slew/func/slow_1p08V_125C: 0 pins over; worst u_sram_p2.u_macro/A_DIN[19] 0.5701 ns (at most 0.5952)
    electrical capacitance/func/slow_1p08V_125C: 0 pins over; worst u_sram_p1.u_macro/A_DOUT[57] 10.4 fF (at most 64)
    electrical fanout/func/slow_1p08V_125C: 0 pins over; worst _4722_/Y 8 (at most 8)
    electrical port_buffers: 0 ports meet logic with no buffer or pad between
    clocks port_skew/func/slow_1p08V_125C/hclk: 0.094593 ns (at most 0.6), u_ahb.load_shift[3]$_DFFE_PN1P_/CLK at 0.3926, mean 0.4871; 0 of 96 port registe...
    clocks port_skew/func/slow_1p08V_125C/clk: 0.24153 ns (at most 0.5), u_microcode.power[27]$_DFF_P_/CLK at 1.877, mean 2.118; 0 of 448 port registers over
    clocks slew/func/typ_1p20V_25C: 41.896 ps (at most 150), u_registers.v_values[93]$_SDFFE_PP0P_/CLK; 0 of 6861 pins over
    ir drop/VDD: 0.24333 % (at most 3), 2.92 mV at clock_delay_3_1_0 (556.757, 1137.33)
    ir drop/VSS: 0.20458 % (at most 3), 2.46 mV at clock_delay_3_1_3 (550.517, 1134.3)
    drc deck: ran 862 KLayout rules; markers in build/signoff/full/drc
    lvs opens: 0 opens
    lvs shorts: 0 shorts
    lvs top/mvdr: compared 239400 instances, 81333 nets and 355 ports
    antenna nets: 0 nets break an antenna rule
    routing opens: 0 of 81331 signal nets open
    routing rules: 0 violations
    routing shorts: 0 shorts
    power total: 63.22 mW on the run test=workload, mode func, corner typ_1p20V_25C
    coverage lines: 98.629 % (at least 90), 1007 of 1021 covered; not rtl/mvdr_microcode.sv:191, rtl/mvdr_microcode.sv:192, rtl...
    coverage branches: 97.374 % (at least 90), 445 of 457 covered; not rtl/mvdr_microcode.sv:180 (else), rtl/mvdr_microcode.sv:191...
