=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who were given only the
requirements and the plan. Each finding below was shown with a failing case, and the plan carries its fix.
A second set of cases, found by reading the plan and the requirements, follows in its own table. The last
column names the test or run that covers each row, or says what is still open.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Updated Ry, Rn and P had no store between their update and their final store step, and write-back could not pack a word before the block exponent of all 16 values was known.
     - serious
     - The SRAMs are the only matrix store. Each updated matrix is written back once its exponent is known and read again for each later use. Write-back holds a 16-value block buffer.
     - Bench run absent (every bin speech-absent, bench_frame_latency_cycles 25,150). The SRAM access checker (tb/mvdr_tb_memory.sv, bound into every mvdr_sram in the second build of the testbench) holds every read to the word last written and each bin's reads and writes of Ry, Rn and P to the step table, in all twelve runs. The sign-off command runs that build in its coverage check, which CI runs after the bench. The microcode generator refuses a schedule that reads a register before it is written.
   * - O2, L1
     - With the far link down (microphones 2 and 3 at zero) and b = 8, P grew without bound in the unexcited directions and the local block of P rounded to zero after about 4,250 frames.
     - serious
     - Rn and P are updated together or not at all, with a diagonal loading term and its Sherman-Morrison counterpart. A bin whose P exponent reaches its limit, whose d is not positive or whose P diagonal is not positive is re-initialized and counted.
     - Bench run linkdown (bit-exact, EVENTS checked) and case indefinite in run ears. Model scenario of 20,000 bins at b = 8 in runs/model_scenarios.rst.
   * - O3
     - A noise source that appeared during a speech pause became the dominant generalized eigenvector and steered the beam at itself.
     - serious
     - The stored transfer function changes only in speech-present bins, and the weights always use the stored one.
     - Bench run pause (bit-exact outputs). Model scenario with a source at 90 degrees in runs/model_scenarios.rst (suppression -13.0 dB, h unchanged in every absent bin).
   * - O4, L2
     - The exponent of v grew by the log of the largest generalized eigenvalue each step and left its range after about 24 frames, and v = 0 was a fixed point.
     - serious
     - v is rescaled to a fixed range every step and has no exponent, and a zero v is replaced.
     - Bench run coherent (cases coherent and silence). Model scenario in runs/model_scenarios.rst.
   * - O5
     - A threshold and eta written together while the input buffer was full gave no single bin that was first to use the new configuration.
     - minor
     - The speech decision is taken by the sequencer at bin start with the active configuration.
     - Bench run stream: the outputs match exactly one candidate first bin (bin 62).
   * - L3
     - With b of 10 to 12, a rounded 16-bit increment of Rn or Ry stalled, so P stopped tracking the inverse of Rn.
     - serious
     - Increments are rounded stochastically with an LFSR word in write-back, reproduced by the model. Register ranges are stated.
     - Bench run rounding (bit-exact LFSR rounding). Model scenario of 50,000 bins at b = 12 in runs/model_scenarios.rst. Register ranges in bench run ahb (case range).
   * - L4
     - A synchronized hresetn kept the AHB slave in reset for two hclk cycles after the fabric released it, so a transfer in the first cycle was lost.
     - serious
     - The AHB slave uses hresetn as delivered, timed as an hclk input. Only the path into the core is synchronized.
     - Bench run ahb: a write in the first cycle after hresetn rises, read back, at the minimum and at a long reset.
   * - L5
     - A core reset during a configuration transfer left either the new value or the defaults active, depending on the cycle.
     - serious
     - The whole configuration is sent again after every AHB write and after either domain leaves reset. A status bit shows that the core is out of reset and initialized.
     - Bench run resets_min: rst_n in each clk and hclk cycle of a configuration transfer, then the next bins checked against the written configuration.
   * - B1
     - A row is nine Metal5 tracks tall, so a followpin via stack to TopMetal1 put its Metal5 pad on or near a reserved track in three rows of four.
     - serious
     - Via1 to Via3 stand on the rail, and a Metal4 landing extends to the nearest gap between reserved tracks, where Via4 and TopVia1 are placed.
     - Floorplan step of every placement (CI): 0 grid shapes on reserved tracks and check_power_grid clean on VDD and VSS before placement. Routed grid: the rule report on the final DEF counts 0 block shapes on reserved tracks, and sign-off's grid and drc checks of the first whole run (runs/10_first_signoff.rst).
   * - B2
     - The centre column held 27,700 of 31,000 cells, 63% at the start and about 77% after tree, repair and padding.
     - serious
     - Lanes and the register file move to the northern band, and every region starts below 50%.
     - Floorplan report (CI): every region starts between 12.4% and 44.0%. Global routing overflowed in the centre column (runs/04_full_global_route.rst); one centre region and 160 um channels brought it to about 100 gcells (runs/06_centre_region.rst). At the calibrated capacity, mouth thinning, SRAM pin edges on the routing grid and fetch padding brought it to 0 or 1 gcell by one track, depending on the placement (runs/08_route_calibration.rst). The one gcell at the P2 strip's mouth is open; two fixes in placement did not clear it (runs/11_route_gate.rst).
   * - B3
     - Sign-off's utilisation_pct counts the whole core, so 52% by the plan's definition reads lower there.
     - minor
     - Utilization is defined as cell area with scan flops plus macro area over the core less the keep-out, and the floorplan script reports both figures.
     - The floorplan report gives both figures: 51.95% by this definition and 49.36% over the whole core (CI run of commit d0d9a18).
   * - B4
     - Without a full-adder cell a lane is about 9,400 cells, so the nearest-to-31,000 rule could pick one lane and leave little latency margin.
     - minor
     - The lane estimate is raised, and LANES is chosen nearest 31,000 cells among the values whose frame latency stays at least 10% inside 32,000 cycles.
     - runs/05_lane_count.rst: cell counts for LANES 1 to 3 and the frame latency at each. LANES = 2.
   * - B5
     - The padding list left out dfrbp_1, dfrbp_2, dlhr_1 and dllr_1, which have five signal pins.
     - minor
     - Padding is applied to every master with five or more signal pins, found by query.
     - Rule report on the placed DEF (CI) and on the routed DEF (make signoff): 0 qualifying cells without padding among 19 padded masters found by query; seen to fail with one padding removed.

Review of the as-built changes
==============================

A second review, of the changes made since the first (one centre region, the SRAM clock offset, the clock trunk,
the frozen outline and the hand-off abstract), found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Skew was said to count the SRAM clock offset, but the clock report measured skew over the registers only. Over every sink, run 03 gave 0.42 ns before routing and about 0.68 ns after repair. A balanced tree had missed hold at the SRAM inputs by 0.70 ns.
     - serious
     - Skew is defined over the registers, as sign-off's figure is. Each SRAM clock pin runs ahead of the mean arrival of its capture registers by a designed offset of 0.6 ns within 0.1 ns, sized from SRAM input hold at the slow corner (specification, SRAM clock offset). Insertion delay counts the SRAM pins.
     - Every stage's clock report and make check-clock on the routed design fail on an SRAM offset outside its tolerance; seen to fail on the routed database of run r08 (offsets of 0.26 to 0.39 ns, insertion 3.116 ns). The whole sign-off run's clocks check (runs/10_first_signoff.rst).
   * - C2
     - The designed trunk was not built. The tree builder ran over the whole clk net, padded its branches to 2.4 to 3.1 ns, and 17 levels served 6,733 registers.
     - serious
     - A spine of buffers placed by script down the centre on Metal4, ribs to every tap and clock gate copy, delay chains to the latest tap, and the tree builder only below the taps. The budget of trunk, gate and leaves is in the specification.
     - runs/07_clock_trunk.rst: insertion 2.3 to 2.45 ns and skew 0.15 to 0.48 ns after extraction, reported at every stage from the tree on.
   * - C3
     - The floorplan step derived the die from every netlist, and the die of full-1 was already outside a goal narrower than one row.
     - serious
     - The outline is fixed at 2,379.84 x 1,587.60 um and read as fixed figures. LANES = 2 is the implemented value.
     - Floorplan report and the targets check (die equal to the frozen figures); sign-off's die_area_um2 goal.
   * - C4
     - The abstract bloated every occupied layer over the whole die and wrote full-width Metal5 strips, so the keep-out was closed on every layer.
     - serious
     - Obstructions over the die less the keep-out on every layer, Metal5 strips clipped the same way and leaving the reserved tracks open, an L-shaped overlap outline.
     - scripts/check_abstract.py (make check-views), seen to fail on the old abstract with 11 failures (hand-off views section of the verification document).
   * - C5
     - With balanced SRAM clocks the read path of u_sram_p1 missed setup by 1.45 ns, where a capture register at the pin leaves about +1.2 ns.
     - serious
     - Capture registers and their selects are moved to the A_DOUT pins after global placement, and every channel has its own clock tap. The offset is sized from input hold alone.
     - runs/09_sram_read_path.rst: all nine read paths between +1.32 and +1.43 ns with an offset of 0.3 ns, so about +1.0 ns without it.

Hand-off reading of release 1.0
===============================

Release 1.0 was read as a chip's integration and physical design teams read a block before the chip's tape-out.
The cases below came of that reading. Release 1.1 is the new base that answers them, with the same RTL, outline
and pins.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The block had no spare cells, so any logic fix after the masks would need a new base.
     - serious
     - 132 groups of 14 spare cells on a triangular lattice, inputs tied low, outputs open, clock pins tied, out of the scan chains and dont_touch (specification, Spare cells; Integration notes, Spare cells).
     - runs/14_spare_cells.rst: 1,848 spare cells kept from placement to the final database, 6,814 of 6,861 registers within 100 um of a group; handoff/mvdr_spares.csv held equal by sign-off's rebuilt check; the whole sign-off run of release 1.1 (runs/signoff_excerpts.rst).
   * - H2
     - The route gate stopped on one gcell one track over, and every gcell column of a TopMetal1 strap had 20 vertical tracks instead of 25, with no shape named as the cause, so make signoff needed ROUTE_TRIAL=1.
     - serious
     - The rail stacks' square via pads took three tracks each of Metal2 and Metal4; the kit's narrow via variants take one (specification, Power grid). The gate also counted the first global route's marker, which the router wrote into the report of the route after repair; the markers are now cleared between the two.
     - runs/13_rail_stacks.rst: capacity read by layer with make route-capacity (12 of 15 tracks on each layer before, 14 of 15 after), no gcell over capacity, make signoff on a clean clone without ROUTE_TRIAL (runs/15_release_1_1.rst).
   * - H3
     - The routed picture was covered by Metal5, so a reader could not see where the units, regions or spare cells were.
     - minor
     - Pictures drawn by script from the final layout: placement by unit, clock tree, congestion by gcell.
     - README and doc/images, made by make pictures.
   * - H4
     - A clone need not carry tags, so a release could not be traced to its commit from the repository.
     - minor
     - A release table in the README names each release's commit, change and sign-off run.
     - README, Releases.
   * - H5
     - The SRAMs' BIST ports were tied off and scan does not reach their arrays, and nothing said so.
     - serious
     - Stated in the Integration notes (Memory test) with what the chip would have to add, and listed as open.
     - Open: the block has no memory test access.
   * - H6
     - make signoff ran for 90 minutes before make check stopped on a missing Python module.
     - minor
     - make signoff and make check check every program and Python module that they need first, and stop with the names of the missing ones.
     - make prerequisites, seen to fail with a Python that lacks pytest (Verification, Project checks).

Release 1.2 change
==================

Release 1.2 adds CONFIG0.OMNI after the masks of release 1.1, as a patch of its metal layers on spare cells
(specification and interface, OMNI). ETA reaches only 255/256, so the block could not give the unprocessed
reference that a quiet-scene program needs, and stopping the beamformer to get it would restart its estimates.
The change was worked through case by case before the patch was built, and the patch stage's first runs added
E5. Each case has its test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A holding bit that clears on hresetn lets the core capture OMNI = 0 with a new ETA after a write of both
       and a reset between the hold's load and the core's capture, a set that the registers never held.
     - serious
     - The holding bit has no reset, as the rest of the holding register, so its RESET_B goes on a tie-high net
       of its neighbours (net49283).
     - Bench run omni (hresetn in each of 64 clk cycles after a write of OMNI with ETA 200), seen to fail on an
       RTL copy whose bit clears on hresetn (Verification, OMNI); the patch stage's check that each new register
       has its neighbour's clock and reset source, seen to fail with the holding bit on hresetn
       (runs/16_release_1_2.rst); equiv and rtl of signoff/mvdr_omni.toml on the patched layout; crossings with
       the bit listed as qualified.
   * - E2
     - A core bit on a leaf behind u_clock_gate misses the one-cycle capture pulse while the core is idle
       between frames, so a write of OMNI would not reach the core until the next transfer.
     - serious
     - The core bit joins a leaf of the free-running tree (clknet_leaf_3_clock_tap_0_clock). The patch stage
       traces each new register's clock to its port and stops on a clock gate.
     - The stage's check, seen to fail on a leaf behind u_clock_gate.u_gate_centre_3_1 (runs/16_release_1_2.rst);
       bench run omni (writes while the core is idle), seen to fail on an RTL copy with the bit on the gated
       clock.
   * - E3
     - Every hclk leaf already drove eight registers, the Liberty fanout limit, so a new register on any of them
       breaks the fanout check.
     - serious
     - The two new hclk registers share a new leaf driven by a spare buffer (spare_r10c04_buf) from the trunk
       net clknet_2_0__f_hclk, one buffer deep as the other leaves. The core bit's leaf held five registers.
     - Sign-off's electrical (fanout) and clocks checks on the patched layout; make omni-check-clock with the new
       sinks counted.
   * - E4
     - If any input of the base changed, make would rebuild another layout and the patch would land on it.
     - serious
     - make checks the base DEF's sha256 against release 1.1's (eco/omni/base.sha256) and stops before the
       patch.
     - make signoff on a shallow clean clone (runs/16_release_1_2.rst); the check seen to fail with the
       placement density changed from 0.55 to 0.56.
   * - E5
     - Incremental global routing put an antenna diode in place of two fill cells for the long unbuffered wire
       of hwdata[28], a change of the base layers.
     - serious
     - hwdata[28] gets a spare input buffer at its pin, as the other inputs have, and the stage stops when a cell
       is added, moved or resized.
     - The stage's check, seen to fail on that diode (runs/16_release_1_2.rst); sign-off's frozen check
       (base_layers 0 changes).
   * - E6
     - The three new registers are spare flip-flops outside the scan chains, so scan tests neither them nor the
       logic that loads them.
     - minor
     - Stated in the verification document; the chains and their order are release 1.1's.
     - make omni-check-scan passes on the patched netlist. Open: stuck-at faults of the OMNI logic are not
       covered by scan.

Release 2.0 change
==================

Release 2.0 adds a built-in self-test of the nine SRAMs (specification, chapter Memory test), because releases 1.1
and 1.2 gave the chip no production test of them: their BIST ports were tied off and scan stopped at their pins.
It is the change of the RTL after the freeze, and it makes a new base, laid out again with release 1.2's outline,
pins and pin order, with OMNI in the RTL. Its plan was reviewed as the first plan was, by working cases through it,
and the cases below were fixed in the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Each wrapper returned one fail bit a cycle, so the controller could never learn which of the 64 bits
       failed, and the SRAM recorded when several fail in one cycle was not stated.
     - serious
     - Each wrapper keeps its first failing read's lowest failing bit and shifts it out on its fail wire after
       the march. The controller records the lowest-numbered SRAM failing in the first failing cycle, with the
       background, element and address of that read from a delay line matched to the pipeline.
     - Bench run mbist (INJECT at several bits, every record field). Faulty-SRAM test (two SRAMs failing in the
       same cycle, a higher-numbered SRAM failing first).
   * - M2
     - A start sent as a held request, like the configuration, is taken again after a core reset, so a test
       restarts during the initialization sweep; a START written during rst_n starts one after it; after
       hresetn, BUSY reads 0 until the first status copy and a second START runs a second test.
     - serious
     - The core acts only on a rising edge of the synchronized request, when initialized and idle, and the
       synchronizer and edge detector leave reset as if the request were high. The hclk side ignores START while
       BUSY or READY is 0, and BUSY is set by the write and by hresetn and follows only a status copy loaded after
       the start transfer or the reset.
     - Bench run resets_min (rst_n in every clk and hclk cycle of a START transfer, hresetn in every clk cycle,
       START in the first cycle after each reset, resets inside a test). Interface, Requests that meet.
   * - M3
     - A channel mouth has about 281 tracks and a pair already sends about 266 nets through it. The planned 16
       command wires, two fail wires and a bit index would take it to about 298, and the frozen macros and
       outline leave no room to widen it.
     - serious
     - The test enters at the sequencer's request select beside the initialization sweep and uses the function's
       own buses. Only the compare stays in the wrapper, fed by a six-wire compare code shared by all nine
       wrappers, with one fail wire for each SRAM, so at most eight new nets cross a mouth.
     - The mouth report of the floorplan and placement stages (nets against tracks at each of the five mouths)
       and global routing with no gcell over the calibrated capacity, which holds. Open: after placement west
       channel 1 carries 12 new nets, because synthesis and repair buffer the code for its wrappers separately
       (signoff/pending, flow:mouth_nets).
   * - M4
     - Release 1.2 uses all twelve bench runs, so a thirteenth fails the design check, and one INJECT at one SRAM
       and bit leaves mutants in the other wrappers, in the per-bit compare, in a shared data decode and in the
       address order of the down elements.
     - serious
     - Two runs are joined to free one. INJECT has SRAM, ALL, background, element, address and bit fields, and
       the run injects at every wrapper and several bits and checks the exact cycle count and every record field.
       The mutant draw is judged on this bench before the RTL freeze.
     - Sign-off's design, bench, coverage and mutants checks on the twelve runs.
   * - M5
     - With backgrounds that depend only on the bit index, every read of an element expects the same word, and
       the kit's model changes A_DOUT only on a read, so an address that reaches no word or a read that is not
       performed returns the previous word and passes.
     - serious
     - The word is inverted at odd addresses, so the reads at neighbouring addresses of an element expect
       complementary words.
     - Faulty-SRAM test (an address that reaches no word, a read that is not performed and a slow read bit, each
       reported at its SRAM, address and bit).

Release 2.1 change
==================

Release 2.1 takes area back in release 2.0's outline, with the function, pins and ports unchanged and release
2.0's bench locked. Its reason is the one open target of release 2.0, the starting utilization (54.69% against
52%). The plan was reviewed by working cases through the clock tree stage, the budget and the proof of unchanged
function.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Every clock gate on clk was a trunk branch, so gates at the leaf level would take the trunk over its
       budget, and a gate behind a copy of the core's gate would put two gate stages in series, about 2.9 ns
       of insertion against 2.7.
     - serious
     - Each group's enable is merged into a copy of the clock gate wrapper fed from the free-running clock (one
       gate on any path). The clock tree stage hangs the group gates on the rib ends of the nearest taps, seven
       at most to a tap, and the channel gates at the head of their channel. Late enables (the memory request
       registers) keep their multiplexers.
     - Clock budget of release 2.1's final layout (insertion 2.514 ns, skew 0.259 ns, gate 0.274 ns, route
       stage's budget passing, make check-clock); the whole recorded sign-off run of release 2.1, whose slack
       check holds every gate's enable (runs/20_release_2_1.rst).
   * - A2
     - A rework trimmed to what the bench reaches would pass the locked bench and a lockstep run on its
       stimulus, and the equivalence checker could not pair reworked registers.
     - serious
     - Each reworked unit is proved against its release 2.0 version at its ports, through harnesses that clock
       both sides as the block does, and the whole block runs in lockstep with release 2.0 on the model's long
       scenarios, random operands over the whole range and reset sweeps.
     - make check-units (22 proofs, the SRAM wrapper's proof, lockstep and inject runs, the write-back's
       lockstep run, each seen to fail on a one-bit change) and make check-lockstep (23 runs), both in CI;
       sign-off's equivalence and rtl checks in the whole run of release 2.1 (runs/20_release_2_1.rst). The
       whole-block lockstep runs are seen to fail on a one-bit change of the output stage.
   * - A3
     - The rule that the final area falls by at least as much as the floorplan's had no baseline and no script.
     - minor
     - scripts/final_area.py measures the final cell area (tree, repair and spares in, fill out).
     - Run record of release 2.1's area recovery: 1,278,800 um2 for release 2.0's final layout; release 2.1's
       is 1,174,341 um2 (runs/20_release_2_1.rst).
   * - A4
     - The plan counted OMNI in the memory test's area, so the memory test alone seemed able to reach 52.0%.
     - minor
     - The budget counts 91,500 um2 for the memory test and names what the other units give.
     - The budget in the run record of release 2.1's area recovery.

Speed grade
===========

The 147.456 MHz grade signs off release 2.1's layout at 6.781 ns with the bench locked. The plan was reviewed by
working the bench's figures, the constraints and the mutant draw through the faster clock. Release 2.2 opens the
bench once more to carry the fixes, with the RTL and the masks of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench's memory test window was stated in ``hclk`` cycles derived at 7.398 ns (BUSY clears 6,638 to
       6,654 ``hclk`` after START). At 6.781 ns BUSY clears after about 6,089, so run mbist failed as too early,
       and with it the bench, gate-level and mutants checks of the grade.
     - serious
     - The testbench derives every clock-dependent figure from the core period that the sign-off command passes
       and from the ``hclk`` period, rounded up to whole cycles, no looser than release 2.1's at 7.398 ns.
     - Both configurations' bench checks (16 of 16 at 7.398 and at 6.781 ns) and the grade's function checks
       (make signoff-grade-function); make check-windows, in which each window fails at both periods on a copy of
       the RTL that misses it (verification, section Windows seen to fail).
   * - G2
     - Two crossing figures were false at 6.781 ns: the core reset's minimum of 10 cycles (11 needed) and the
       configuration bound of 42 cycles (44.4 needed).
     - serious
     - Every crossing and reset figure is derived in time and given at both periods (Clocks, resets and modes,
       section Figures at both core clocks). The core reset's minimum is 11 cycles at both, the configuration
       bound 45 cycles at 6.781 ns.
     - The bench's reset and configuration runs at both periods with that period's figures; case config_late of
       make check-windows. The core reset's minimum is not seen to fail in simulation, for the reason that the
       verification document gives.
   * - G3
     - The control mutants stood at the bar (14 of 20), so an RTL change under the locked bench of the grade could
       cost both configurations their pass.
     - serious
     - Tests for the survivors and the bench's gaps (the result transfer under each reset, BIT rows and columns, a
       configuration written during a test, the March order at the SRAM pins).
     - Mutants check of release 2.2's bench: 29 of 30 and 16 of 20 in control logic, against 28 and 14 on
       release 2.1's. Mutants 10, 102 and 104 are caught by new tests, 91 and 107 are proved equal to the RTL
       (make prove-survivors), and 18, 98 and 100 stay argued (verification, section Mutants of release 2.2).
   * - G4
     - The scan mode's constraints bound both crossings at 7.398 ns, above the grade's longest set_max_delay.
     - minor
     - Both modes' constraint files take the core period from one variable, with the uncertainty and every bound
       that follows it.
     - The grade's sdc, constrained and exceptions checks at 6.781 ns (longest set_max_delay 6.781 ns), and the
       product's at 7.398 ns, on release 2.1's layout.
   * - G5
     - The bench paced a frame every 45,056 cycles, so the grade's workload power would have been for a frame
       every 305.6 us instead of every hop.
     - minor
     - The bench paces a frame every hop of the clock it runs at (45,056 cycles at 7.398 ns, 49,152 at 6.781 ns),
       and the power figures state it.
     - The bench's pacing at both periods; the product's power in the whole sign-off run of release 2.2.
   * - G6
     - The plan gave the SRAM's address and data set-up as at most 0.94 ns, where the slow Liberty gives negative
       set-up and an address hold of up to 1.38 ns.
     - minor
     - The plan states the Liberty's figures.
     - The speed grade census (runs/21_speed_grade_census.rst): set-up at most 0.974 ns (A_MEN), hold up to
       1.380 ns (A_ADDR), clock to A_DOUT 5.151 to 5.460 ns.
   * - G7
     - A copy of every wrapper's read capture register for the compare would add 576 scan flops, about
       36,600 um2, twice the area that the starting utilization leaves.
     - minor
     - The compare class is closed by a stronger capture cell and a buffer that takes the read bus off the
       register, and a copy is made only of a bit that still fails.
     - Release 2.3's run record (runs/24_release_2_3.rst): no copy was needed, the compare class passes at
       +0.392 ns after routing at 6.781 ns, synthesis adds 4,517 um2 and the starting utilization is 52.15%
       (make check-targets).
   * - G8
     - The specification sized the SRAM clock offset from a hold of 0.99 ns, where the slow Liberty gives up to
       1.38 ns, and a tree built for 6.781 ns could move the offset.
     - minor
     - The offset is derived from the Liberty's hold and set-up at the pins' own slews, at both corners and
       clocks (specification, Floorplan, section SRAM clock offset).
     - scripts/sram_offset.py and runs/23_sram_offset.rst; hold at the SRAM pins at the fast and slow corners in
       both configurations' sign-off runs of release 2.3 (worst hold +0.095 ns). Still open: the 0.6 ns offset
       holds only with repair's buffers in front of the SRAM pins, and the 1.1 ns that needs none is not built
       (signoff/pending, flow:sram_offset).
   * - G9
     - The rule report left out every clock-trunk wire of 2 um or less off Metal4 and Metal5 as a pin's via-stack
       jog, so it read 0 on release 2.3's layout, which held 1,107 such wires (up to 1.08 um on Metal2 and
       Metal3).
     - serious
     - The report counts every trunk wire of positive length off the two layers, and the flow draws a straight
       via stack on every trunk pin before each detailed route (specification, Floorplan, Routing layers and
       padding).
     - tests/test_rule_report.py (a planted 1.9 um Metal2 wire and a trunk net on Metal3 each count 1, exit 1);
       make check-rules on release 2.4's layout reads 0, and both configurations' sign-off runs of that layout
       pass in make signoff on a clean clone (runs/25_release_2_4.rst).
   * - G10
     - The interface and the specification did not say what EVENTS and BINS show first after hresetn, whether
       hclk may stop outside its reset, how soon SYNC_BUSY clears, or when MBIST_STATUS reads 0 after rst_n
       during a test.
     - minor
     - The four rules with their figures at both core periods (interface, STATUS, EVENTS and BINS, Requests
       that meet; specification, Clocks, resets and modes).
     - Documents only; the behaviour was taken from the issue that reported it, and no simulation was run for
       it in release 2.4.

Second set of cases
===================

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The initial h was the left reference unit vector, so the right weight was zero until speech was detected in the bin, and the right ear was 14 dB below the left at eta = 0.2.
     - serious
     - v and h start at all ones, also after a re-initialization and as the substitute for a zero v.
     - Bench run ears (case rightear: left and right levels within 3 dB). Model scenario: level difference +0.03 dB.
   * - 2
     - Small entries of P could fall but never rise again, because only Ry and Rn were rounded stochastically and a single random bit cannot represent a quarter of an LSB.
     - serious
     - Ry, Rn and P are rounded stochastically with a random word as wide as the discarded fraction, and a bin whose P diagonal mantissa is not positive is re-initialized.
     - Bench run ears (case linkloss). Model scenario: P00 follows the floating-point inverse within 0.01 dB.
   * - 3
     - With the left reference microphone silent, the transfer function was divided by zero.
     - serious
     - h is normalized to its largest entry, whose index is stored, and both weights are formed as conj(h[ref]) g / (h^H g).
     - Bench run ears (case deadref). Model scenario: the local ear tracks at 60 dB.
   * - 4
     - Four dependent loading updates a bin took about 116 cycles, so a speech-absent frame missed the latency margin.
     - serious
     - One loading index k per update, advancing after every speech-absent update of the bin, folded into the same pass over P as the Sherman-Morrison update.
     - Bench run absent (bench_frame_latency_cycles 25,150 with every bin speech-absent, 192 cycles a bin).
   * - 5
     - hresetn could change the configuration data while the core was capturing it, so the core could see a mixture such as b = 0.
     - serious
     - The configuration is sent from a holding register without reset, loaded only while no transfer is in flight, and hresetn clears only the request.
     - Bench run resets_min (hresetn and rst_n swept over every cycle of a transfer). A mixture of old and new bits cannot arise in a zero-delay simulation, so that part rests on the holding register's structure and sign-off's crossing check.
