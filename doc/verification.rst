Verification
============

The block is verified by one self-checking testbench, ``mvdr_tb``, which drives ``mvdr`` only at its ports. It was
written from the specification and the interface specification, and its expected data come from the bit-exact
reference model. Every output bin is compared with the model's expected word, in order, and every register read
with the value that the interface specification gives. A run prints ``BENCH PASS`` as its last line, or stops at
the first fault with a line that starts with ``BENCH FAIL`` and names the case, the bin and both words. A second
build of the same testbench adds a checker of the SRAM accesses, bound into the SRAM wrapper (SRAM access checker
below).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Module
     - Content
   * - ``tb/mvdr_tb.sv``
     - ``mvdr_tb``
     - clocks and resets, the design instance ``dut``, the runs, the bin sender and the watchdog
   * - ``tb/mvdr_tb_bins.sv``
     - ``mvdr_tb_bins``
     - case files, input driver, output checker, back-pressure and the port checks around ``rst_n``
   * - ``tb/mvdr_tb_ahb.sv``
     - ``mvdr_tb_ahb``
     - AHB-Lite master and the checks of ``hreadyout``, ``hresp`` and ``hrdata``
   * - ``tb/mvdr_tb_march.sv``
     - ``mvdr_tb_march``
     - March order of every memory test at the SRAM pins (release 2.2)
   * - ``tb/mvdr_tb_sram.sv``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``mvdr_tb_sram_pkg``
     - SRAM model of the sign-off checks, which reports its pins to the bench (release 2.2)
   * - ``tb/mvdr_tb_memory.sv``
     - ``mvdr_tb_memory``, ``mvdr_tb_memory_pkg``
     - SRAM access checker, bound into every ``mvdr_sram`` in the second build only

``clk`` runs at the period given by ``+period_ns`` (7.398 ns by default), and every figure of the testbench that
depends on the clocks is derived from it (section Clock figures). ``hclk`` runs at 20 ns and starts
3.1 + 1.3 (seed mod 7) ns after time zero, so the two clocks drift through every phase relation and each seed
starts from another one. Inputs change 1 ns after the rising edge of their clock, and outputs are sampled at the
rising edge. The testbench uses its own random generator, seeded by ``+seed``, so a run repeats exactly in any
simulator. It holds ``scan_en`` low and ``scan_in`` at zero, and ``test_mode`` low unless ``+test_mode`` is given.

The model writes each case NAME into ``tests/cases``: the input bins, the expected output bins, the AHB writes and
the expected EVENTS register. Case omni has an expected file for each of its CONFIG0 values instead (section
OMNI), and case mbist names the number of bins that it takes before its memory test. A case starts from both
resets. A write listed before bin 0 is made once STATUS.READY is 1, and a write listed before a later bin k is
made after every output of bins 0 to k - 1 has left the block, so bin k is the first to use it. After each write
the testbench waits the configuration bound (42 core cycles, 45 at 6.781 ns) and for SYNC_BUSY to clear before it
offers the next
bin. A case file that is missing, empty or not hexadecimal fails the run. Eighteen ``hclk`` cycles after the last
output bin of a case, EVENTS must equal the model's count, BINS the number of bins since the core reset, and
STATUS must read READY alone.

These checks apply in every run:

- Each output bin equals the next expected word, and no bin arrives that was not expected.
- While ``out_valid`` is high and ``out_ready`` low, ``out_data`` and ``out_valid`` hold.
- At every ``clk`` edge in ``rst_n``, ``in_ready`` and ``out_valid`` are 0 and ``out_data`` holds.
- Out of reset, ``in_ready`` and ``out_valid`` are never unknown (in a four-state simulator).
- ``hreadyout`` is 1 and ``hresp`` is 0 at every ``hclk`` edge, in reset and out of it.
- ``hrdata`` is 0 outside the data phase of a read and during ``hresetn``.
- An input bin that is not taken within 40,000 cycles, no output for 40,000 cycles while outputs are due, or
  nothing moving on either port for 200,000 cycles ends the run.

Runs
----

The sign-off command builds the testbench once and runs it for each line of plusargs below. All twelve runs are
meant to finish within 40 s together in the two-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Plusargs
     - Drives
     - Checks and covers
   * - ``+test=workload``
     - case workload (four frames, reset configuration): frames 0 and 1 back to back, then one frame each hop
       (45,056 cycles at 7.398 ns, 49,152 at 6.781 ns)
     - every output bin; prints ``FIGURE frame_cycles`` and ``FIGURE frame_latency_cycles``; the run fails
       above 45,056 and 32,000 cycles. Its activity is the workload for power.
   * - ``+test=stalls +seed=1``
     - the first two frames of workload, then case repeat (one index several times in a row), each with random
       input gaps (1 to 16 cycles, sometimes 200 to 1,000) and ``out_ready`` low 40% of cycles with occasional
       stalls of 200 to 1,000 cycles. In every gap cycle in which ``in_ready`` is low, a random bin is
       offered and withdrawn again.
     - output order and values under back-pressure, a bin with the same index as the one before, no bin
       taken while ``in_ready`` is low
   * - ``+test=absent``
     - case absent, two frames of speech-absent bins back to back (the testbench checks that every presence
       is below the threshold), with BINS read back to back over AHB while the bins stream
     - the longest bin program; prints both figures for it (the cycle count of finding O1); every BINS read
       lies between the bounds given under Status copy below
   * - ``+test=resets_alone +seed=2``
     - case config with ``rst_n`` alone asserted at a random point while bins stream, bin 0 offered from
       the first cycle after release; case workload with ``hresetn`` alone asserted while bins stream, a write
       attempted during it and a read of ID in the first cycle after release
     - STATUS reads SYNC_BUSY alone from 3 ``hclk`` cycles into ``rst_n`` and in the first cycle after it,
       registers and configuration survive ``rst_n``, BINS and EVENTS read 0 within 6 ``hclk`` cycles of its
       release, the configuration is sent again after either reset, the write during ``hresetn`` is ignored,
       BINS reads 0 in the first cycle after ``hresetn``, bins keep streaming through ``hresetn``, ``in_ready``
       rises 260 cycles after ``rst_n``
   * - ``+test=resets_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - from a random start state: both resets at their minimum (10 ``clk`` cycles at 7.398 ns, 11 at 6.781 ns,
       and 2 ``hclk`` cycles), case config;
       ``rst_n`` alone at its minimum with bin 0 waiting; ``hresetn`` alone at its minimum twice, with a read
       of CONFIG0 and of STATUS in the first cycle after it; then the reset moved through a configuration
       transfer one cycle at a time (``rst_n`` in each ``clk`` and each ``hclk`` cycle, ``hresetn`` in each
       ``clk`` cycle, both in each ``hclk`` cycle); then the same for the transfer of a START, resets
       inside a running memory test (section Memory test runs) and each reset in every ``clk`` cycle of the
       result transfer (section Result transfer, INJECT bits and configuration during a test)
     - L5 and case 5 of the second set: after each reset the first three output bins match the configuration
       that the AHB registers hold (config after ``rst_n``, the reset values after ``hresetn``). In a START
       transfer and inside a test, each reset has the outcome that the interface specification gives under
       Requests that meet (finding M2 of the release 2.0 review).
   * - ``+test=ahb +seed=4``
     - every register and 55 unmapped offsets, aliases above offset 0xFF and with ``haddr[1:0]`` set,
       patterns, byte and halfword transfers, writes to read-only offsets and to offsets 0x24 and 0xFC,
       unselected, IDLE and BUSY transfers, an address phase held by another slave's wait state, a write and a
       read of one register back to back, two writes to one register back to back, ``hresetn`` at its minimum
       and at 40 cycles, writes during ``rst_n`` and during a configuration transfer, then case config twice,
       case range and case cuemix
     - reset values, ID, reserved bits read 0, a and b written as 0 read 1, LOAD_SHIFT above 24 reads 24,
       SYNC_BUSY set by a word write and not by a narrow one, narrow writes ignored, the later of two writes
       wins, L4 (a write in the first cycle after ``hresetn``, read back), the last of several writes during
       a transfer is the one the core uses, the outputs of case range, and ETA across its range (cuemix, with
       ETA from 193 to 255 among its twelve values, and etasteps, with eta's leading one at every bit). OMNI's reset value, its read-back (alone, with ETA 51 and
       200 as written, in the data phase of its own write, after a write to CONFIG1), bits 31:29 reading 0, and
       OMNI cleared by ``hresetn``. ID 0x4D56_0004, MBIST_CONTROL reading 0, and MBIST_STATUS and MBIST_FAIL
       reading 0 once the core is initialized
   * - ``+test=stream +seed=5``
     - case stream, with CONFIG0 written while bin 64 is offered and bins stream without a pause
     - O5: the outputs must equal one of the candidate files ``stream.out.K.hex`` (K from 56 to 80), so exactly
       one bin is first to use both new fields; the run prints K
   * - ``+test=omni +seed=6``
     - case omni (272 bins) with CONFIG0 changed while bins stream: write pairs 0 to 24 ``hclk`` cycles apart,
       writes 0 to 189 ``clk`` cycles after an output bin, OMNI with ETA 200 followed by ``hresetn`` 0 to 63
       ``clk`` cycles after the write, and writes while the core is idle between frames. Added in release 1.2.
     - every output against the model under the rule of section OMNI below, and every output with OMNI equal
       to its reference samples; E1 and E2 of the release 1.2 review
   * - ``+test=inverse``
     - case linkdown (one index, b = 8, microphones 2 and 3 at zero, then y3 = y2, then zero input), then case
       rounding (one index, b = 12, microphone 2 18 dB down)
     - O2 and L1, bit-exact, with the model's EVENTS count. L3: Ry, Rn and P rounded stochastically, bit-exact
       with the model's LFSR. In release 1.1 these were the runs ``+test=linkdown`` and ``+test=rounding``.
       Release 1.2 joins them, because the sign-off command allows twelve runs and run omni needs one.
   * - ``+test=pause +test_mode``
     - case pause, with ``test_mode`` high so that ``rst_n`` reaches the core without the synchronizer
     - O3 through the outputs (the stored h is not changed by speech-absent bins)
   * - ``+test=scenes``
     - case coherent (target at 10 dB SNR on one index, silent bins, target again), case silence (zero input
       until v is replaced by all ones), then cases rightear, deadref, linkloss, reinit, indefinite and weights
     - O4 and L2. Cases 1, 3 and 2 of the second set, bit-exact. Left and right output levels of rightear
       within 3 dB. Reinit must expect and give at least one re-initialization (EVENTS = 2), and indefinite
       takes the reciprocal of a negative h^H P h for the weights of a speech-absent bin, bit-exact. Weights
       (release 2.2) follows such a bin with quieter noise on the same index, where the loading index that
       the bin stores decides the outputs, bit-exact. Until
       release 1.2 these were the runs ``+test=coherent`` and ``+test=ears``. Both replay model cases from
       both resets with no seed and no traffic shaping, so release 2.0 joins them without a change of
       stimulus, to free a run for mbist.
   * - ``+test=mbist``
     - 21 memory tests on good memories with and without INJECT, START written while BUSY, while READY is 0,
       with START at 0 and as narrow writes, then case mbist (512 bins with a test after bin 255). Added in
       release 2.0. Release 2.2 adds two tests with CONFIG0 and CONFIG1 written during them, each followed by
       case config, and 21 tests with INJECT at one SRAM for the rows and columns of BIT.
     - the cycle counts of every test at ``in_ready`` and in MBIST_STATUS, every field of MBIST_STATUS and
       MBIST_FAIL, every START that must be ignored, and the bins around a test (section Memory test runs)

OMNI
----

Case omni has eight CONFIG0 values (``omni.sets.hex``) that differ only in ETA, OMNI and the references. None of
these fields reaches Ry, Rn, P, v, h or the LFSR, so the model gives the output of every bin under each value in
a file of its own (``omni.out.J.hex``), and a bin's output tells which value it started with. The run records the
cycle in which each write or ``hresetn`` began and the cycle by which it had ended, and streams the bins back to
back. When all have left, it assigns each output bin, in order, the earliest change that meets these rules, and
fails when none does:

- the output equals the model's output of that change's value,
- the change is not earlier than the one of the bin before,
- the change began before the bin's output was taken,
- the change is not earlier than any change that had ended the configuration bound (42 ``clk`` cycles, 45 at
  6.781 ns) or more before the bin was taken at the input.

A value may thus be skipped when another write follows it closely, as the interface specification allows, but no
bin uses a value before it was written, after a later one has reached the core, or out of order. Set 0 is the
reset value, and set 3 holds OMNI 0 with the ETA of set 2 and is never written, so a core that mixes the fields
of two writes gives an output of set 3 or of no set. The sets other than 0, 2 and 3 have references of their own,
so that OMNI taken from one write and the other fields from another give an output of neither. Every output that
is assigned a value with OMNI must also equal the input samples of its reference microphones.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Part
     - Drives
     - Checks
   * - write pairs
     - bins 0 to 47: two writes in back-to-back address phases, then 25 pairs that set OMNI and clear it
       again 0 to 24 ``hclk`` cycles later, so that the second write lands before, during and after the first
       one's transfer
     - order, no mixture, the last write of each pair reaches the core within the bound
   * - bin boundaries
     - bins 48 to 127: 28 writes that toggle OMNI, 0 to 189 ``clk`` cycles after an output bin is taken in steps
       of 7, so that the capture falls on every part of a bin and near its start
     - a value captured during a bin is first used by the next bin, within the bound on both sides of a bin
       start
   * - ``hresetn`` in a transfer
     - bins 128 to 255: OMNI with ETA 200 written over the reset value, then ``hresetn`` asserted 0 to 63
       ``clk`` cycles after the write, across the load of the holding register and the capture in the core,
       and held for 80 ``hclk`` cycles, longer than a bin
     - finding E1: the core uses OMNI with ETA 200 or the reset value, never OMNI 0 with ETA 200
   * - idle
     - bins 256 to 271: four writes that toggle OMNI while no bin is in flight, 600 ``clk`` cycles after the
       last output, each followed after the configuration bound by four bins
     - finding E2: the first bin after each write uses it

EVENTS, BINS and STATUS are checked after the case as in every case. The run prints how many bins used a value
with OMNI, how many written values reached a bin in each part, and in how many of the 64 ``hresetn`` offsets the
core had captured OMNI with ETA 200 before the reset.

Memory test runs
----------------

Runs mbist and resets_min start memory tests over MBIST_CONTROL and judge each one at the ports and registers
by the cycle counts of the specification (chapter Memory test). The testbench takes cycle E, in which the core
acts on the START, as the cycle before ``in_ready`` is first seen low. The core must act within one ``hclk`` and
four ``clk`` periods of the edge that ends the START's data phase. Every test on the idle block is then held to
these rules:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal or register
     - Rule
   * - ``in_ready``
     - 0 from cycle E + 1, and 1 again in exactly cycle E + 18,190. ``out_valid`` stays 0 from the test's start
       until then.
   * - MBIST_STATUS
     - BUSY alone in the transfer after the START and in the 16 reads after the start handshake, BUSY alone
       halfway through the test, and BUSY alone in every read until DONE is set in the core (cycle
       E + 17,933). BUSY must then read 0 within the status bound of DONE (17 ``hclk`` cycles, 16 at
       6.781 ns), and between 6,638 and 6,652 ``hclk`` cycles after the START's data phase (6,085 and 6,099 at
       6.781 ns).
   * - MBIST_FAIL
     - 0 after the START and halfway through the test
   * - STATUS.READY
     - 0 halfway through the test, 1 again after it
   * - result
     - MBIST_STATUS and MBIST_FAIL as the INJECT fields give them: DONE and PASS for a value that names no read,
       otherwise DONE with the FAIL bit of the named SRAM (all nine with ALL), and MBIST_FAIL equal to the
       written fields with VALID at 1 (SRAM 0 with ALL)

Run mbist first reads MBIST_STATUS (0x0000_0001), MBIST_FAIL, MBIST_CONTROL and ID after both resets, and
MBIST_STATUS and MBIST_FAIL at 0 once the core is initialized. It then runs the 22 tests below, all but the last
on the idle block and the last in case mbist. Each INJECT value sets every field, so that every field of
MBIST_FAIL is compared.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Tests
     - INJECT
     - Result
   * - 1
     - none, with every other field set (0x0709_4235)
     - PASS
   * - 9
     - SRAM 0 to 8 in turn, over backgrounds 0 to 6 and elements 1 to 5, at addresses 0, 255, 1, 254, 128 and
       others, odd and even, and at bits 0, 63, 31, 32, 1 and others
     - that SRAM fails at that read and bit
   * - 1
     - ALL, with 11 in the SRAM field
     - every FAIL bit, SRAM 0 recorded
   * - 10
     - values that name no read: SRAM 9 to 15, background 7, element 0 and element 6
     - PASS
   * - 1
     - in case mbist, element 7
     - PASS

These writes must start nothing and leave MBIST_STATUS and MBIST_FAIL as they read:

- a second START with ALL while BUSY, back to back with the first and halfway through a test,
- a word write with START at 0, byte and halfword writes with START at 1 and to the upper bytes, and word writes
  to MBIST_STATUS and MBIST_FAIL,
- START while STATUS.READY is 0: during ``rst_n``, in the first ``hclk`` cycle after it, and 100 cycles into the
  initialization sweep after it. ``in_ready`` must then rise 260 cycles after the release and MBIST_STATUS read 0.

Case mbist (512 bins, b = 12, ETA 16) runs a test between its second and third frames. Its expected outputs
differ from those of a run in which the test restarts the rounding sequence (41 of the 256 bins after it), resets
the configuration or loses the first write of the sweep after it. Bins 0 to 255 are offered back to back, and
START is written while bin 255 is taken, followed at once by a second START that must be ignored. The testbench
then offers the remaining bins and holds ``out_ready`` low for 1,000 cycles before the last two output bins, so
that the input stage is empty and no bin runs while the output stage is still full. No test may start then.
``in_ready`` must rise exactly 18,190 cycles after the output of bin 255 is taken, and bin 256 must be taken at
that edge. ``out_valid`` and STATUS.READY stay 0 during the test, all 512 output bins must equal the
model's, and EVENTS and BINS must be exact after the case.

With ``+power`` the run makes one test on good memories and prints the start and end of its march (cycles E + 3
to E + 17,922) as ``FIGURE march_start_ns`` and ``FIGURE march_end_ns``. ``signoff/mvdr_memory_test.toml`` takes
that window as its power workload.

Run resets_min moves each reset through the transfer of a START, in the same way as through a configuration
transfer. The START handshake takes at most 8 ``hclk`` and 8 ``clk`` periods (219 ns at 7.398 ns), and the sweeps
cover 32 ``clk`` cycles (237 ns) and 12 ``hclk`` cycles (240 ns), or 34 ``clk`` and 12 ``hclk`` cycles at
6.781 ns. Every point starts after both resets, writes START
with INJECT at every SRAM (ALL), asserts the reset at its minimum length, and writes a second START with other
INJECT fields in the first ``hclk`` cycle after the release, so that a result would show which write ran.
``hresetn`` is held for 41 to 61 ns here.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Part
     - Drives
     - Checks
   * - ``rst_n`` in a START transfer
     - ``rst_n`` asserted 0 to 31 ``clk`` cycles (33 at 6.781 ns) and 0 to 11 ``hclk`` cycles after the START
     - no test after the reset (one may only have begun before it), ``in_ready`` rising 260 cycles after the
       release, MBIST_STATUS and MBIST_FAIL reading 0
   * - ``hresetn`` in a START transfer
     - ``hresetn`` asserted 0 to 31 ``clk`` cycles (33 at 6.781 ns) after the START
     - MBIST_STATUS reading 0x0000_0001 right after the reset. At most one test runs. It must begin within
       four ``clk`` periods of the assertion, none may run when the reset came before the request rose, and
       one must run when the reset came four ``clk`` periods or more after it. A test that runs keeps the
       first START's fields and is held to every rule above.
   * - resets inside a test
     - ``rst_n`` 5 cycles into a test, both resets halfway through one, ``hresetn`` halfway through one
     - after ``rst_n`` the test ends, no test follows, ``in_ready`` rises 260 cycles after the release and the
       result reads 0. After ``hresetn`` alone MBIST_STATUS reads 0x0000_0001 and MBIST_FAIL 0 in the first
       cycle, and the test runs on to its full result and timing.

The INJECT bit of the START sweep steps by 5 from bit 53 (mod 64) at each offset, so the tests that run inject at
a new bit in every wrapper, 29 bits in all.

Status copy
-----------

In the absent run the testbench reads BINS continuously and compares each value with the times at which output
bins were taken, counted at the falling ``hclk`` edge where ``hrdata`` is sampled (time t). The status copy is
taken on a ``clk`` edge, its request rises one ``clk`` cycle later and passes a two-flop synchronizer before
the ``hclk`` side captures it, and a bin's program ends at the earliest one ``clk`` cycle before its output bin
is offered. BINS at time t must therefore not count a bin taken later than t + T\ :sub:`c` - 2 T\ :sub:`h`, and
must count every bin taken before t - 2 T\ :sub:`c` - (S + 1) T\ :sub:`h`, where S is the status bound in
``hclk`` cycles (18 T\ :sub:`h` at 7.398 ns, 17 T\ :sub:`h` at 6.781 ns). A holding register that follows the
counters between transfers breaks the first bound.

SRAM access checker
-------------------

The SRAMs are the only store of Ry, Rn and P between the steps of a bin, so finding O1 is checked where they are
accessed. ``tb/mvdr_tb_memory.sv`` binds ``mvdr_tb_memory`` into every instance of ``mvdr_sram``, where it watches
``enable``, ``write``, ``address``, ``write_data`` and ``read_data``. Each copy keeps a shadow of its SRAM, and
the package ``mvdr_tb_memory_pkg`` joins the nine copies into one view of the four banks in every ``clk`` cycle.
A fault prints a line that starts with ``BENCH FAIL sram`` and ends the run.

The sign-off command does not accept a bind in the testbench itself. With the checker in the first build, its design
check fails with ``1 places where the bench reaches inside the design`` and names the bind. The checker therefore
runs in a second build of the same testbench, which ``signoff/mvdr.toml`` lists as an extra bench with the same
twelve runs. The bench check runs only the first build, while the coverage and mutants checks run both, so CI
runs the checker in its coverage step. The mutants check simulates a flattened netlist that has no ``mvdr_sram``
instance, so there the second build only repeats the first.

These checks apply in every run of the second build:

- Every read returns the word last written to its address. The word is compared in the capture register at the
  third ``clk`` edge after the read is presented at the wrapper.
- The capture register holds at every other edge, and no address is read before it has been written.
- After each core reset the initialization sweep writes every address once, with the initial words of the
  memories chapter, before the first bin starts. A re-initialization writes the same words to both addresses of
  its bin.
- A bin starts with the read of its state word 0 and reads word 1 in the next cycle. Until the next bin starts it
  accesses only its own two addresses, and it stores word 0 and then word 1, once each.
- A matrix update writes word 0 and then word 1, once a bin, each after it has been read, with no read of the
  bank in between. Ry is updated in every bin, and Rn and P together or not at all. A re-initialization follows
  all three updates.
- The reads of each matrix before and after its update keep to the step table of the algorithm chapter, as
  below. A bin makes 7 matrix reads when speech is absent and 5 when it is present, the counts that the
  microarchitecture chapter gives for every lane count.

A bin counts as speech-absent when it updates Rn. Two steps may share one read, so most counts are ranges, and each
holds for word 0 and word 1 alike.

.. list-table::
   :header-rows: 1

   * - Matrix
     - Reads before the update
     - Reads after the update
   * - Ry
     - 1 (step 1)
     - 1 (step 18)
   * - Rn, speech-absent bin
     - 1 (step 15)
     - 0
   * - Rn, speech-present bin
     - 1 (step 21), no update
     -
   * - P, speech-absent bin
     - 1 to 3 (steps 3, 4 and 16)
     - 1 to 2 (steps 19 and 28)
   * - P, speech-present bin
     - 1 to 2 (steps 19 and 28), no update
     -

A read beyond the upper bound fails at once, and the rest is judged when the next bin starts and at the end of the
run. A core reset abandons the running bin or test. The wrapper has no reset, so the checks begin four ``clk``
edges after ``rst_n`` is first seen low, when no word of the random start is left in its pipeline. A run fails
when a wrapper has no checker, when it ends while a bin is running, or when no bin ran to its end.

Because steps may share a read, a read of step 19 or 28 that has moved ahead of the P update is not told apart from
separate reads for steps 3 and 4 as long as the counts stay in range. Such a fault is left to the output
comparison.

A memory test is followed access by access. It begins with a write of word 0 at address 0 to all nine SRAMs,
which may come only after the running bin has stored its state. From then on every cycle must be the next access
of March C- over the seven backgrounds, the same in all nine SRAMs, with the addresses in each element's order and
every write with its background's word. After the test a new initialization sweep must come before any bin. The
words read during the test are left to the wrappers' own compare.

Clock figures
-------------

The sign-off command passes the core period as ``+period_ns``, 7.398 ns for the product and 6.781 ns for the
147.456 MHz grade. The testbench derives every figure that depends on the clocks from that period and the
``hclk`` period, as the specification derives it (chapter Clocks, resets and modes, section Figures at both core
clocks), and rounds it up to whole cycles of the clock that counts it. A run at either period is therefore held to
that period's figures, and at 7.398 ns each figure equals release 2.1's constant or is tighter. Each run prints the
figures in its first lines. The core clock's low and high phases are whole picoseconds that add up to the period (3.390 and
3.391 ns at 6.781 ns), because two equal halves rounded to the bench's 1 ps resolution made a 6.782 ns clock.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 16 16

   * - Constant
     - Release 2.1
     - Derived from
     - 7.398 ns
     - 6.781 ns
   * - ``RST_N_MIN``
     - 10 ``clk``
     - 4 T\ :sub:`h` - T\ :sub:`c`
     - 10 ``clk``
     - 11 ``clk``
   * - ``HRESETN_MIN``
     - 2 ``hclk``
     - 4 T\ :sub:`c`
     - 2 ``hclk``
     - 2 ``hclk``
   * - ``CONFIG_BOUND``
     - 42 ``clk``
     - 11 T\ :sub:`h` + 12 T\ :sub:`c`
     - 42 ``clk``
     - 45 ``clk``
   * - ``STATUS_TRANSFER_HCLK``
     - 17 ``hclk``
     - 11 T\ :sub:`c` + 12 T\ :sub:`h`
     - 17 ``hclk``
     - 16 ``hclk``
   * - ``COUNTER_DELAY``
     - 18 ``hclk``
     - 13 T\ :sub:`c` + 12 T\ :sub:`h`, and one ``hclk`` edge
     - 18 ``hclk``
     - 18 ``hclk``
   * - ``COUNTS_CLEAR_HCLK`` (a literal in release 2.1)
     - 6 ``hclk``
     - 3 T\ :sub:`c` + 4 T\ :sub:`h`
     - 6 ``hclk``
     - 6 ``hclk``
   * - ``BUSY_CLEAR_FIRST``
     - 6,638 ``hclk``
     - 3 T\ :sub:`h` + 17,936 T\ :sub:`c`
     - 6,638 ``hclk``
     - 6,085 ``hclk``
   * - ``BUSY_CLEAR_LAST``
     - 6,654 ``hclk``
     - 13 T\ :sub:`h` + 17,948 T\ :sub:`c`
     - 6,652 ``hclk``
     - 6,099 ``hclk``
   * - ``START_TRANSFER_CYCLES``
     - 32 ``clk``
     - 8 T\ :sub:`h` + 8 T\ :sub:`c`, and two cycles
     - 32 ``clk``
     - 34 ``clk``
   * - ``START_TRANSFER_HCLK``
     - 12 ``hclk``
     - 8 T\ :sub:`h` + 8 T\ :sub:`c`, and one cycle
     - 12 ``hclk``
     - 12 ``hclk``
   * - lower bound of the status copy
     - 2 T\ :sub:`c` + 18 T\ :sub:`h`
     - 2 T\ :sub:`c` + (``STATUS_TRANSFER_HCLK`` + 1) T\ :sub:`h`
     - 374.8 ns
     - 353.6 ns
   * - ``PACE_CYCLES``, the pacing of the workload (``HOP_CYCLES`` in release 2.1)
     - 45,056 ``clk``
     - eight samples at the clock's whole multiple of 24 kHz
     - 45,056 ``clk``
     - 49,152 ``clk``

At 7.398 ns the testbench holds ``rst_n`` for 10 cycles, one below the specification's minimum of 11, because the
derivation needs 11 only at 6.781 ns and the run stays as tight as release 2.1's.

The product's period is 1/135.168 MHz and the grade's is 1/147.456 MHz, each rounded down to the picosecond, so the
whole part of 1/(24 kHz T\ :sub:`c`) is the clock's multiple of the sample rate (5,632 or 6,144), and a hop is eight
times that. At 6.781 ns the paced hop lasts 333.30 us of simulated time, and the workload's power at either period
is taken at one frame for each hop of that clock. ``HOP_CYCLES`` (45,056) and ``LATENCY_LIMIT`` (32,000) remain the
frame goals in cycles at both periods.

The other constants do not depend on the clocks or hold at both periods. ``INIT_CYCLES``, ``TEST_DONE_CYCLE``,
``MARCH_CYCLES`` and ``TEST_READY_CYCLE`` count ``clk`` cycles of the design's own sequence. The bounds that
release 2.1 already stated in time (the core's action on a START within T\ :sub:`h` + 4 T\ :sub:`c`, the upper
bound of the status copy and the ``hclk`` range of the configuration-transfer sweep) are unchanged.
``OMNI_HRESETN`` (80 ``hclk``, 1.6 us) stays longer than a bin at both periods, and the time-outs lie far above any
figure.

The bench at 6.781 ns needs 0.3 s more simulation than at 7.398 ns, because the START sweeps and the configuration
sweep have more offsets (13.5 s against 13.2 s for all twelve runs in the sign-off command's bench check).

Windows seen to fail
~~~~~~~~~~~~~~~~~~~~

``make check-windows`` copies ``rtl/`` into the build folder once for each case below and makes one change, most often
a delay of N cycles in one crossing. It runs the named run, with the plusargs that the sign-off command gives it, at
7.398 and at 6.781 ns in the simulator. Each run must fail with the message given, and ``rtl/`` itself must pass every
run that a case names at both periods. N is the smallest delay that fails at both periods (N - 1 passes at one of them
at least), so it also measures how far inside the window the design sits in a zero-delay simulation. Case
status_late runs at 7.398 ns alone, for the reason given in its row, and case result_late fails the same bound at
both periods. The delays were found with the 6.781 ns clock at its exact period, after the bench's half periods
were made whole picoseconds (with the 6.782 ns clock of the first bench, case clear_late failed at N = 19 and case
status_late at 25 at both periods). The target runs four simulations at a time and takes about 70 s.

Release 2.3 changes no RTL, so every case applies to its RTL unchanged, with the same delays, and fails at both
periods as in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 11 22 25 9 17 16

   * - Case
     - Figure and check
     - Change
     - Run
     - Failure at 7.398 ns
     - Failure at 6.781 ns
   * - start_late
     - the core acts on a START within T\ :sub:`h` + 4 T\ :sub:`c` (49.6 and 47.1 ns) of its write
     - the core acts on the falling edge of the synchronized START request
     - mbist
     - "the core saw the START at", 90.6 ns after the write
     - 87.4 ns after the write
   * - start_slow
     - as start_late
     - the synchronized START request reaches the core N = 3 cycles late
     - mbist
     - 53.6 ns after the write
     - 53.5 ns after the write
   * - start_timeout
     - ``START_TRANSFER_CYCLES``, the time allowed for ``in_ready`` to fall after a START
     - as start_slow, with N = 40
     - mbist
     - "in_ready did not fall within 32 cycles"
     - within 34 cycles
   * - result_late
     - ``STATUS_TRANSFER_HCLK``, BUSY cleared within the status bound of DONE
     - the status copy carries the test's result only once the sweep after the test has ended (about 257 cycles)
     - mbist
     - "MBIST_STATUS reads BUSY at", 17.1 ``hclk`` cycles after DONE
     - 16.4 ``hclk`` cycles after DONE
   * - status_late
     - as result_late
     - the status copy carries the core's counts and result of N = 25 cycles before
     - mbist
     - 17.0 ``hclk`` cycles after DONE
     - not run: a copy 26 cycles old passes, and one 27 cycles old fails the status read after the START
       handshake first
   * - bins_late
     - ``STATUS_TRANSFER_HCLK``, the least that BINS shows while bins stream (lower bound of the status copy)
     - as status_late, N = 25
     - absent
     - "BINS reads" 167 with 168 output bins far enough back
     - 155 with 156 output bins far enough back
   * - count_early
     - the most that BINS shows while bins stream, a bin at least 2 T\ :sub:`h` - T\ :sub:`c` after its output
     - BINS counts a bin when it starts
     - absent
     - "BINS reads" 1 with no output bin far enough back
     - the same
   * - result_early
     - ``BUSY_CLEAR_FIRST``
     - the core reports the test as over once the last background begins, while the march at the macro pins is
       unchanged
     - mbist
     - "too early", 6,622 ``hclk`` cycles after the START
     - 6,071 ``hclk`` cycles after the START
   * - counters_late
     - ``COUNTER_DELAY``, EVENTS and BINS exact after the last output bin
     - as status_late, N = 48
     - coherent
     - "BINS after the case" reads 0x257 for 0x258
     - the same
   * - clear_late
     - ``COUNTS_CLEAR_HCLK``, EVENTS and BINS cleared after ``rst_n``
     - the status source loads its first copy N = 20 cycles after the core reset ends
     - resets_alone
     - "BINS after rst_n" reads 3
     - the same
   * - config_late
     - ``CONFIG_BOUND``, the set of CONFIG0 that each output bin uses
     - the sequencer takes a captured configuration N = 35 cycles late
     - omni
     - "uses set", output bin 256 with set 0 where set 1 is due
     - output bin 264 with set 5 where set 4 is due
   * - hresetn_short
     - ``HRESETN_MIN``, the first bins after ``hresetn`` at its minimum during a configuration transfer
     - the core holds its configuration acknowledge N = 12 cycles after the request falls
     - resets_min
     - "output bin 0 (index 0) expected", the core kept the configuration from before the reset
     - the same

The START bound is the only tight window. The design in simulation sees a START 31 to 33 ns after its write, two
cycles inside the bound. The other windows span the worst case of the crossings, in which the first synchronizer
stage takes a change up to two periods after it was launched, while the first stage of a zero-delay simulation takes
it within one. A copy whose answer comes one cycle late, or in which every synchronizer has a third stage, therefore
passes them, and runs mbist and resets_min passed at both periods with every synchronizer a stage longer. The status
bound fails from a delay of 25 cycles (185 and 170 ns) in both of its checks.

Four windows fail only on a change well beyond their margin:

- ``CONFIG_BOUND`` (42 and 45 cycles) covers a write that meets a transfer in flight, 11 T\ :sub:`h` +
  12 T\ :sub:`c`. Run omni checks each output's set against it, but the check is tight only for the writes to an
  idle block in its last part, where no transfer is in flight and the specification's figure is 13 cycles. A copy
  that takes each configuration 32 cycles late at 7.398 ns, or 34 at 6.781 ns, passes. Where a write meets a
  transfer in flight, bins stream, and a bin starts up to two bins after it is taken, so the check is looser still.
  No case reaches the bound's own worst case.
- ``COUNTER_DELAY`` (18 ``hclk``) fails at N = 48, against 25 for the status bound, and at 7.398 ns from N = 38. The
  figure adds the end of the program (2 T\ :sub:`c`) and one ``hclk`` edge to the status bound, and the testbench
  reads EVENTS before BINS, so BINS is judged one read later than the figure.
- ``COUNTS_CLEAR_HCLK`` (6 ``hclk``, 3 T\ :sub:`c` + 4 T\ :sub:`h` needed) fails at N = 20 (148 and 136 ns), because
  STATUS is read before the wait begins. The check is made only after a long ``rst_n`` in run resets_alone.
- ``HRESETN_MIN`` (2 ``hclk``) is derived from the return of the configuration acknowledge within 4 T\ :sub:`c`. A
  copy that holds the acknowledge N cycles longer needs ``hresetn`` for (4 + N) T\ :sub:`c` by the same rule. The
  copy of case hresetn_short needs 6 ``hclk`` cycles by that rule, passes run resets_min with ``hresetn`` held for
  4, and passes the other eleven runs at both periods. With N = 9 at 7.398 ns it passes, although by the rule it
  needs 5 ``hclk`` cycles, and with N = 11 at 6.781 ns, although it needs 6.

Windows not seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~

``RST_N_MIN`` (10 and 11 cycles) has not been seen to fail. It is derived from the return of the status acknowledge:
after a core reset the status source must not read an acknowledge from before the reset. A copy whose ``hclk`` side
holds that acknowledge K ``hclk`` cycles longer needs ``rst_n`` for (4 + K) T\ :sub:`h` - T\ :sub:`c` by the same
rule, 27 and 29 cycles for K = 6, and that copy passes all twelve runs at both periods. From K = 7 at 6.781 ns and K =
10 at 7.398 ns it fails, in run resets_min, but at the status bound of its memory tests, because the longer
acknowledge slows every status copy. A reset of the testbench's minimum is not too short for it in simulation. The
first synchronizer stage takes the acknowledge's fall within one period, so the acknowledge is low within 60 ns of the
assertion, while the core stays in reset for about 89 ns. A stale acknowledge, where one occurs, costs only one status
copy, because the status is sent continuously and a holding register is never captured while it changes.

A check that EVENTS and BINS are cleared within ``COUNTS_CLEAR_HCLK`` after a minimum-length ``rst_n`` was tried in
a copy of the testbench. It fails the copy at 7.398 ns from K = 8, two below the status bound, and at 6.781 ns only
at some K from 9 on, depending on where its one reset falls in the status loop, after the status bound (K = 7). By
the rule such a copy needs more than three times the minimum, so the check would not make the minimum seen to fail,
and it was not added. A check that could see it would have to be tighter than the specification's figure, which a
correct design may use in full. The minimum rests on the derivation in the specification and on the sign-off
crossing check.

The other figures cannot fail alone:

- ``BUSY_CLEAR_LAST`` follows from the START bound and the status bound after DONE. At 6.781 ns the status bound is
  always the tighter, and at 7.398 ns ``BUSY_CLEAR_LAST`` is tighter only when the START is taken one or two cycles
  late, and then by less than one ``hclk`` cycle, while the reads of MBIST_STATUS are three ``hclk`` cycles apart.
- ``BUSY_CLEAR_FIRST`` leaves a margin of two ``hclk`` cycles at 7.398 ns and one at 6.781 ns (BUSY first read 0
  at 6,640 and 6,086), but BUSY, DONE, MBIST_FAIL and the rise of ``in_ready`` all follow the end of the test. A copy
  that reports the result eight or nine cycles before the test ends fails "too early" at 7.398 ns only, and at
  6.781 ns fails on MBIST_FAIL first, because the failing bit number is collected in the last cycles of the test. A
  copy whose test ends a few cycles early fails the exact ``in_ready`` count (cycle E + 18,190), as a copy with DONE
  eight cycles early did at both periods. Case result_early therefore clears the core's busy flag for the whole last
  background. A copy whose march ends after six backgrounds is caught earlier by the March check at the SRAM pins.
- ``START_TRANSFER_HCLK`` and ``START_TRANSFER_CYCLES`` are the extents of the reset sweeps over a START transfer,
  which go past the handshake (8 T\ :sub:`h` + 8 T\ :sub:`c`). They bound no answer of the design, apart from the
  time-out of case start_timeout.
- ``PACE_CYCLES`` paces the frames of the workload and bounds nothing.

At 7.398 ns BUSY read 0 between 6,640 and 6,646 ``hclk`` cycles after the START in the runs mbist and resets_min,
and at 6.781 ns between 6,086 and 6,092, one cycle above the grade's first. The configuration transfer, from the
write to SYNC_BUSY at 0, was seen for 41 and 44 cycles, and in the ``hresetn`` sweep of a START transfer a test ran
at 29 of 32 and 31 of 34 offsets. The simulator of ``make check-windows`` and the sign-off command's two-state
simulator gave the same BUSY and BINS figures in runs mbist and absent at both periods.

SRAM model and March order
--------------------------

The sign-off command simulates each SRAM with the model that ``signoff/mvdr_common.toml`` gives for the macro,
``tb/mvdr_tb_sram.sv``, in the bench, coverage, mutants and gate-level checks alike. At its pins the model behaves
as the PDK's behavioural model: the BIST pins take the place of the functional ones while ``A_BIST_EN`` is 1, a
write stores ``A_DIN`` under ``A_BM``, a read (or a write with ``A_REN``) loads ``A_DOUT``, and ``A_DOUT`` holds
otherwise. It also leaves the pins of each clock edge in the package ``mvdr_tb_sram_pkg``, which the testbench
reads. Nothing of the bench names a module inside ``dut``, so the design check accepts it.

``make check-sram-model`` runs the model beside the PDK's behavioural core (with the widths that the PDK's model
of this macro gives it) for 400,000 steps of random requests on both ports, with the two clocks at unrelated rates
and ``A_BIST_EN`` toggled, and fails on the first step in which ``A_DOUT`` differs. ``A_DOUT`` changed in 20,035
of the steps. The check failed on a copy of the model that ignores ``A_BM`` (step 114) and on one that never
selects ``A_BIST_CLK`` (step 40). With the model in place, every line that the twelve runs printed with the PDK's
model is unchanged, figures and cycle counts included. The gate-level check has not been run with it (Limits).

``mvdr_tb_march`` reads the package at every falling edge of ``clk``. A memory test begins with a write of word 0
at address 0 to all nine macros, which the initialization sweep never makes. From then on every cycle must be the
next access of March C- over the seven backgrounds, the same in all nine macros, with the addresses in each
element's order and every write with its background's word. A core reset ends the test. Every test that ends,
in run mbist, in case mbist and in the reset sweeps, must show exactly one complete march at the pins since the
last, in cycles E + 5 to E + 17,924, two request registers after the controller. A run also fails when fewer than
nine models report their pins, or when a model saw another number of clock edges than the bench.

The SRAM access checker stays in the second build. Its read-data checks compare the word in each wrapper's capture
register and require that register to hold between reads, and its bank view follows the requests at the wrapper's
ports, none of which the macro's pins show. Only the March order, which needs the pins alone, has moved into the
bench.

Result transfer, INJECT bits and configuration during a test
------------------------------------------------------------

Run resets_min ends with a sweep of each reset through the transfer of a test's result. Every point starts after
both resets, runs a test on the idle block and asserts the reset at its minimum in one ``clk`` cycle, counted from
the edge that sets DONE in the core. The offsets run from 2 cycles before DONE to 2 cycles past the status bound
of 17 ``hclk`` cycles (offsets -2 to 48 at 7.398 ns, 51 points), so every ``clk`` cycle and every ``hclk`` cycle
of the transfer is met.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Part
     - Drives
     - Checks
   * - ``rst_n`` in the result transfer
     - INJECT at every SRAM, MBIST_STATUS read without pause from 40 cycles before DONE
     - The reads show BUSY, then the whole result (MBIST_FAIL the record or 0), then MBIST_STATUS 0, each stage at
       most once. A result may first appear only if BUSY was last read less than 3 ``hclk`` cycles after the
       assertion. ``in_ready`` rises 260 cycles after the release, no test follows, and MBIST_STATUS and
       MBIST_FAIL read 0.
   * - ``hresetn`` in the result transfer
     - INJECT at one SRAM
     - MBIST_STATUS reads 0x0000_0001 in the first cycle after the reset and MBIST_FAIL 0. The whole result
       reads back within 17 ``hclk`` cycles of the later of the release and DONE, ``in_ready`` rises in cycle
       E + 18,190, and no test follows.

In the run at 7.398 ns a result first appeared after the assertion of ``rst_n`` at 12 of the 51 points, at most
2.8 ``hclk`` cycles after it, and every time BUSY had last been read before the assertion. The result had arrived
before the reset at 21 points and never appeared at the other 18.

INJECT at one SRAM is tried at every row (bits 5:3 of BIT) and every column (bits 2:0) of every wrapper, with
MBIST_FAIL compared, so each bit of each wrapper's BIT register and each line of its row and column decoders is
seen at both values. The 72 tests are numbered n = 0 to 71, SRAM n mod 9, row n / 9 and column (row + 3 SRAM) mod 8.
The hresetn points of the result sweep run the first 51 of them and run mbist the other 21, so the split follows
the core period. Together with the tests of release 2.1, each wrapper's injected bit is now seen at 33 to 38 of
its 64 bits. All 576 bits would need 576 tests of 18,190 cycles each, about 55 s of simulation against the 40 s of
the whole bench, so the inject test of ``make check-units`` (section Units and block against release 2.1),
which requests every bit of every wrapper, keeps covering the rest.

Run mbist also writes case config's CONFIG0 and CONFIG1 during a test, once a quarter into it (cycle E + 4,483)
and once late in the march (cycle E + 17,681). The transfer must end during the test, with STATUS at 0 and both
registers reading the written values, and the test keeps every rule of section Memory test runs. The case's bins
are then offered as soon as ``in_ready`` rises, so bin 0 is the first after the test, and all 16 must match, as
must EVENTS and BINS.

Figures
-------

``frame_cycles`` is the number of cycles from the acceptance of the first bin of frame 0 to the acceptance of the
first bin of frame 1, with every bin offered as soon as the one before is taken. ``frame_latency_cycles`` is the
largest number of cycles over the frames of the run from the cycle in which a frame's first bin is offered to the
cycle in which its last output bin is taken. The workload run's figures are the ones the sign-off goals use.

Limits
------

The testbench sees only the ports. The unchanged h of finding O3 is checked through the outputs only, so a fault
that leaves every output word unchanged is not seen there. Finding O1 is checked at the SRAM wrapper as well, but
only in the second build, which the bench check does not run. The model scenarios of O2, O3, O4 and L3 run for tens
of thousands of bins in the model itself, and the testbench runs the shorter cases above bit-exact. The resets are
swept over cycles, not over the phase inside a cycle, and a mixture of old and new configuration bits (case 5 of the
second set) cannot arise in a zero-delay simulation, so that case rests on the structure of the crossing. Findings
E1 and E2 of the release 1.2 review concerned how that release's patch joined OMNI's spare flip-flops to a reset
and a clock. OMNI is now part of the RTL, where run omni sees both faults (section Project checks seen to fail).

The memory test is verified with these gaps:

- Each wrapper's injected bit is seen at 33 to 38 of its 64 bits, with every row and column of BIT among them.
  The inject test of ``make check-units`` requests every bit of every wrapper (section Units and block against
  release 2.1).
- The resets of the result transfer are swept over ``clk`` cycles, which meet every ``hclk`` cycle, and not in
  ``hclk`` steps of their own.
- The SRAM model of release 2.2 runs in the gate-level check of both configurations' sign-off runs of release 2.3
  (24 of 24 runs at each period). Its equality with the PDK's model rests on ``make check-sram-model`` and on the
  unchanged output of the RTL runs.
- The configuration-transfer sweep of run resets_min holds ``hresetn`` for 21 to 40 ns, which is below the
  specification's minimum of 40 ns. The START sweep holds it for 41 to 61 ns.
- The runs of release 2.0 have not yet been simulated at gate level or in the four-state simulator (Results).

Results
-------

The runs below were made on the release 2.0 RTL with two lanes by the sign-off command's bench check on the
release 2.0 bench (commit 7244aba), in the two-state simulator with the PDK's SRAM and cell models. In two such
checks all twelve runs passed in 11.6 to 13.9 s of simulation together, about 2 s of it in mbist and 3.7 s in
resets_min, and the check with its build took 35 to 42 s.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Run
     - Result
     - Figures and notes
   * - workload
     - pass
     - frame_cycles 23,534, frame_latency_cycles 24,490
   * - stalls
     - pass
     -
   * - absent
     - pass
     - frame_cycles 24,194, frame_latency_cycles 25,150, 6,061 BINS reads within their bounds
   * - resets_alone
     - pass
     - ``in_ready`` rises 260 cycles after ``rst_n``
   * - resets_min
     - pass
     - configuration transfer swept over offsets 0 to 48 ``clk`` and 0 to 19 ``hclk`` cycles. ``hresetn`` in a
       START transfer: a test ran at 29 of the 32 offsets.
   * - ahb
     - pass
     -
   * - stream
     - pass
     - bin 62 is the first to use the new CONFIG0 (1 of 25 candidates)
   * - omni
     - pass
     - 272 bins, 102 with OMNI, 213 changes. 17 of 52 values of the write pairs reached a bin, 28 of 28 at bin
       boundaries and 4 of 4 while idle. OMNI with ETA 200 reached the core before ``hresetn`` in 54 of the 64
       offsets, and the reset value stayed in the other 10.
   * - inverse
     - pass
     - linkdown 800 bins and rounding 600 bins bit-exact, EVENTS 0
   * - pause
     - pass
     -
   * - scenes
     - pass
     - left 47.05 dB and right 47.45 dB in rightear
   * - mbist
     - pass
     - 22 tests. In each of the 21 on the idle block BUSY read 0 between 6,640 and 6,646 ``hclk`` cycles after
       the START, and ``in_ready`` was low in cycles E + 1 to E + 18,189. Case mbist: 512 bins, 256 before the
       test and 256 after it.

The write pairs of run omni mostly skip their first value, because a bin starts only every 185 cycles or so and the
second write follows within 24 ``hclk`` cycles. The part still checks that no bin mixes the two and that the second
value reaches the core in time.

The second build passed all twelve runs in the coverage check below. The release 2.0 runs have not been repeated in
the four-state simulator, where only the faulty-SRAM test has run the memory test so far.

Release 1.1 ran linkdown, rounding, coherent and ears as runs of their own. Its twelve runs passed in both
simulators, and the checker of its second build followed 5,551 bins and compared 211,616 words. Release 1.2 added
OMNI as a metal patch on the release 1.1 layout. Its sources were the copy that ``make omni-sources`` patched with
``eco/omni`` at that release's commit (10b7e5b), and ``signoff run signoff/mvdr_omni.toml`` passed every check on
them, coverage, mutants and the gate-level runs on the patched netlist included, with each run passing again in
the four-state simulator. Its three OMNI registers were spare flip-flops outside the scan chains, so scan tested
neither them nor the 20 spare gates and buffers that load and read them (finding E6).

Gate-level runs
~~~~~~~~~~~~~~~

In the whole sign-off runs of releases 1.1 and 1.2 (runs/signoff_excerpts.rst) the gate-level check ran all
twelve runs of the first build on the synthesized netlist and on the final netlist, each from three random starts
and from all ones, with cells from Liberty and no delays. All 24 items passed in both. The release 2.0 runs have not
been simulated at gate level yet, and the whole sign-off run of release 2.0 will do so. The SRAM access checker does
not run there, because the netlists have no ``mvdr_sram`` instance to bind it to.

Coverage
~~~~~~~~

``signoff run signoff/mvdr.toml -j 4 --only coverage`` builds both benches with line and branch coverage and runs
all their runs. The figures below come from sign-off's coverage and mutants checks on the release 2.0 bench (commit
7244aba), where the coverage check took 85 s. The whole recorded sign-off run of release 2.0 will replace them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.2
     - Release 2.0
     - Release 2.1
     - Release 2.2
   * - lines
     - 90%
     - 98.6% (1,010 of 1,024)
     - 98.9% (1,229 of 1,243)
     - 98.8% (1,231 of 1,246)
     - 98.8% (1,231 of 1,246)
   * - branches
     - 90%
     - 97.4% (447 of 459)
     - 97.8% (537 of 549)
     - 97.9% (505 of 516)
     - 97.9% (505 of 516)
   * - mutants, all modules
     - 26 of 30
     - 28 of 30
     - 29 of 30
     - 28 of 30
     - 29 of 30
   * - mutants, control logic
     - 14 of 20
     - 18 of 20
     - 16 of 20
     - 14 of 20
     - 16 of 20

The first build alone gives the same coverage. The 12 branch points not reached all lie in units older than
release 2.0 (the microcode, the reciprocal unit and the write-back), and none in the memory test. Among them,
line 581 of ``mvdr_microcode.sv`` (a checked reciprocal that meets a value that is not positive) and line 195 of
``mvdr_writeback.sv`` (a block above its exponent range) show that no case re-initializes a bin through d, the
loading denominator or the exponent of P. Every re-initialization of cases reinit and indefinite comes from a
diagonal of P that is not positive.

Mutants
~~~~~~~

``signoff run signoff/mvdr.toml --only mutants`` draws 30 mutants over all modules and 20 in control logic. The
release 2.0 RTL gives a new draw, so its numbers are not those of release 1.2. The check took 382 s. It caught 28
of 30 and 15 of 20 before the two tests for mutants 3 and 97 below were added, and 29 of 30 and 16 of 20 after
them. Mutant 13 (the scan enable of the memory test's clock gate) was set aside by the rule for scan mode, and
mutant 107 of the control draw was proved equivalent. The second build catches no further mutant, because the
mutants check simulates a flattened netlist in which its checker is not bound.

Every survivor of the draw is listed below with the test that now catches it, or with the reason why no test can.
Mutants 18, 90 and 102 are the survivors of release 1.2's draw, under the new numbering. The draw was made on
release 2.0's RTL, and its places are given here as lines of the current RTL, where the code in question keeps its
function.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Place and change
     - Test or reason
   * - 97
     - ``mvdr_mbist.sv`` line 114, ``~output_valid`` stuck at 1 in ``test_start``, so a test may start while the
       output stage is full
     - caught by case mbist in run mbist, which holds its last two output bins until the input stage is empty
       and no bin runs
   * - 3
     - ``mvdr_sram.sv`` of release 2.0, line 123, bit 39 of the inversion decoded from BIT stuck at 0 in
       ``u_sram_ry0``. The current compare decodes BIT as a row and a column (lines 156 and 157) and has no
       such inversion.
     - caught by run resets_min. Each test of the START sweep injects at every SRAM at another bit, 29 bits in
       all, bit 39 among them.
   * - 18
     - ``mvdr_writeback.sv`` line 419, load condition of ``word_overflow`` inverted
     - not reachable by any test. ``round_overflow`` is loaded with the last group of a block and holds until
       the block is rounded, so in the cycles of ``word_valid`` the register holds the same value as without
       the mutant. It differs only while ``word_valid`` is low, and its one reader (``mvdr_microcode.sv`` line
       583) takes it only together with ``word_valid``.
   * - 90
     - ``mvdr_writeback.sv`` line 396, ``step == last_step`` stuck at 1
     - not reachable by any test. ``last_step`` is 3 only for blocks of mode RYRN or P, and
       ``round_stochastic`` is loaded from the same mode in the same cycle and masks exactly those blocks in
       ``block_valid``, the only user of ``finishing``. Every other block has ``last_step`` 0, so
       ``block_valid`` is the same in every cycle.
   * - 102
     - ``mvdr_microcode.sv`` line 570, ``recip_check`` stuck at 1
     - not reached. The flag only matters in a speech-absent bin, and the one unchecked reciprocal there that
       can meet a value that is not positive is that of the weights (h^H P h). It ends in cycle 154 of the bin
       at two lanes, before STORE in cycle 184, so the mutant keeps k from advancing. The cases reach such a
       bin only with the loading far below the input level, where the loading index hardly changes Rn and P.
       In case indefinite (bin 15) the next speech-absent bin is re-initialized, which sets k to 0. The model,
       run on 1,200 seeded variants of that case (60 bins each, b of 1 or 2, LOAD_SHIFT of 0 or 1, 30% or 50%
       of the bins speech-present), gave 189 such bins and not one output that the mutant changes.
   * - 99
     - ``mvdr_config_sync.sv`` line 145, ``ready_flag`` never reset
     - cannot be caught against the specification. ``config_needed`` resets to 1, so the flag still clears at
       the first ``clk`` edge inside ``rst_n``. READY then falls at most one ``hclk`` cycle later, still within
       the 3 ``hclk`` cycles that the interface specification allows.
   * - 101
     - ``mvdr_sequencer.sv`` line 158, ``~init_write`` stuck at 1 in ``drained``, so a test need not wait for a
       pending re-initialization write
     - not seen at the ports. Case reinit, stopped at its first re-initializing bin (bin 43) with a test right
       after it, gave ``in_ready`` rising 18,190 cycles after the last output with and without the mutant,
       because the re-initialization writes end before that bin's output can leave.

Cases cuemix and indefinite and the BINS bounds of run absent were added for survivors of release 1.1's draw.
Release 1.2's draw also left a capture register of ``u_sram_p2`` that loads in every cycle, which no test can reach
because the PDK's SRAM model changes ``A_DOUT`` only on a read. That mutant is not in this draw.

Mutants of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's RTL draws another set, and the bench is locked for this release, so no test could be added to it. The
draw on the release RTL catches 28 of 30 mutants and 14 of 20 in control logic, the bar (the draw on commit c175abf's
RTL, before the write-back and input stage declared their registers per block, caught 12 of 20). One mutant of the
control draw was proved equivalent and one of each draw set aside by the rule for scan mode. Survivors of the same
change as in release 2.0's draw carry the reason given above.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Place and change
     - Test or reason
   * - 10 (all)
     - ``mvdr_sram.sv`` line 189, bit 4 of ``u_sram_ry1.inject_bit`` held at 1 in compare cycles
     - not caught by the bench, which tries 30 to 32 of each wrapper's bits. A like change, bit 4 of the injected
       bit loaded as 1 in every wrapper, fails 320 of the 640 tests of the inject run of ``make check-units``,
       at every SRAM and at each of the 32 bits with bit 4 low.
   * - 18 (all)
     - ``mvdr_writeback.sv`` line 430, load condition of ``word_overflow`` inverted
     - not reachable by any test, as mutant 18 of release 2.0's draw.
   * - 91
     - ``mvdr_writeback.sv`` line 407, ``step == last_step`` stuck at 1
     - not reachable by any test, as mutant 90 of release 2.0's draw.
   * - 98
     - ``mvdr_config_sync.sv`` line 145, ``ready_flag`` never reset
     - cannot be caught against the specification, as mutant 99 of release 2.0's draw.
   * - 100
     - ``mvdr_writeback.sv`` line 198, the overflow flag of a block above its exponent range held at 0
     - not reached by the bench, since no case has such a block (the branch point above). The same change fails
       the write-back's lockstep run of ``make check-units`` (71,256 differing cycles in 300,000).
   * - 102
     - ``mvdr_microcode.sv`` line 570, ``recip_check`` stuck at 1
     - not reached, as mutant 102 of release 2.0's draw.
   * - 104
     - ``mvdr_sequencer.sv`` line 200, bit 0 of the constant ``bit_number - 30`` inverted in one step of the
       search for eta's leading one, which gives the stored low bits of eta's exponent
     - not caught by the bench. The change reaches the output only for eta values whose leading one stands at
       that step's bit, and the report does not name the step. Not tried in the lockstep runs.
   * - 107
     - ``mvdr_sequencer.sv`` line 248, ``~reset_n`` stuck at 0 in lane 0's clock enable
     - no effect at any port, by reasoning and not proved. The lane reads the enable only in its accumulator
       gates, beside ``product_valid`` and its copy, which the same ``reset_n`` holds at 0, so both gates are off
       during reset with or without the term, and the term is 0 after it.

Mutants of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 keeps release 2.1's RTL and release 2.2's bench, so the draw is the same, and no RTL change needed a
mutants run of its own. Each configuration's whole sign-off run drew and ran the mutants on the release's files:
29 of 30 over all modules and 16 of 20 in control logic, at 7.398 ns (3,346 s) and at 6.781 ns (3,356 s), with the
same survivors as release 2.2 (18 of the whole draw, 91, 98, 100 and 107 of the control draw). Coverage stays at
98.8% of lines and 97.9% of branches at both periods.

Mutants of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 keeps release 2.1's RTL, so the draw is the same. ``signoff run signoff/mvdr.toml -j 4 --only
mutants`` on the bench of release 2.2 (commit 352a0b1) caught 29 of 30 mutants over all modules and 16 of 20 in
control logic in 632 s, against 28 of 30 and 14 of 20 in 492 s on release 2.1's bench. As in release 2.1, the
check proved one mutant of the control draw equivalent itself and set aside one of each draw by its rule. Coverage
on the same bench (``--only coverage``, 137 s) stays at 98.8% of lines and 97.9% of branches.

Every survivor of release 2.1's draw now has a test, a proof or a written case. A proof here is ``make
prove-survivors``, which makes the change in a copy of ``rtl/``, synthesizes the unit from the copy and proves it
equal to the unit in ``rtl/`` at the unit's ports from a reset, with registers free, and which counts only with
exit 0. The check itself still lists the proved mutants as survivors, since its own proof does not reach them.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Mutant
     - Change
     - Outcome
   * - 10 (all)
     - bit 4 of ``u_sram_ry1.inject_bit`` held at 1 in compare cycles
     - caught by run mbist, where the decoder tests put BIT at every row of ``u_sram_ry1`` with the record
       compared
   * - 104
     - one step's exponent off by one in the search for eta's leading one
     - caught by run ahb in case etasteps, whose ETA 6 puts eta's leading one at that step
   * - 102
     - ``recip_check`` stuck at 1, so every reciprocal that meets a value that is not positive sets the
       re-initialization flag
     - caught by run scenes in case weights (output bin 19 differs). After CHECK the flag only decides whether
       STORE advances k, and the only reciprocal after CHECK that can meet a value that is not positive is that
       of h^H P h. In case indefinite the next speech-absent bin of the index is re-initialized, which sets k to
       0 with or without the mutant. Case weights replaces the bins after bin 15 by noise 35 dB quieter, where
       the loading of the stored k reaches P. The model with every reciprocal checked changes 6 of its 28
       outputs (bins 19 to 24).
   * - 91
     - ``step == last_step`` stuck at 1 in ``finishing``
     - proved equivalent at the write-back's ports (``make prove-survivors``, exit 0 in 31 s)
   * - 107
     - ``~reset_n`` stuck at 0 in lane 0's clock enable
     - proved equivalent at the lane's ports, exit 0 in 2 s. Under the mutant lane 0 sees ``running``, which
       the same asynchronous ``reset_n`` clears, so its enable equals ``clock_enable & rst_n`` in every cycle.
       The proof takes the lane with that enable in both accumulator gates. The same target, given a gate that
       also opens while ``rst_n`` is low, ends with exit 1, so the gates are compared during reset.
   * - 100
     - the overflow flag of a block above its exponent range held at 0
     - argued, not reachable. The flag reaches a port only by re-initializing a speech-absent bin whose P update
       overflows with every diagonal positive. In exact arithmetic the loading (specification, chapter Algorithm,
       section Estimates) keeps every eigenvalue of Rn above 2^LOAD_SHIFT / 16 once each direction has been
       loaded, and the initial 256 I covers the bins before that, so P stays below 16 and its stored exponent
       below -18, against the limit of 127. The highest exponent of P that the model gives over all cases is
       -21 (case weights). With rounding, every term of the update but LAMINV P still subtracts from each
       diagonal, since d and the loading denominator are checked positive, so a diagonal grows by at most
       1/lambda in one bin. No proof can be made at the write-back's ports, where the change is seen (exit 1
       in 7 s, and the lockstep run of ``make check-units``).
   * - 18 (all)
     - load condition of ``word_overflow`` inverted
     - argued, not reachable, for the reason given in the table of release 2.0. The flag that it carries is
       also never set by any input (mutant 100). A unit proof cannot pass, because the register differs at the
       write-back's ports in cycles without ``word_valid``.
   * - 98
     - ``ready_flag`` never reset
     - argued, cannot be caught against the specification, for the reason given in the table of release 2.0.
       The change shows at STATUS.READY during the core reset, at most one ``hclk`` cycle late, so no proof is
       possible.

Changes of the bench in release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of release 2.1's bench stays as it was, and every line that its runs print is unchanged. The bench
gains the checks below, and its twelve runs now take 28.8 s of simulation at 7.398 ns and 29.9 s at 6.781 ns
(13.7 s before), resets_min 14.1 s and mbist 5.0 s of it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Run
     - Change against release 2.1
   * - March order of every test
     - mbist, resets_min
     - new in the bench (section SRAM model and March order), before only in the second build
   * - march at the pins in cycles E + 5 to E + 17,924
     - mbist, resets_min
     - new, for every test that ends and for case mbist
   * - resets in the result transfer
     - resets_min
     - new, 51 points of each reset
   * - BIT at every row and column of each wrapper, with the record
     - resets_min, mbist
     - new, 72 tests
   * - CONFIG0 and CONFIG1 written during a test
     - mbist
     - new, two tests and case config after each
   * - ETA with its leading one at each bit
     - ahb
     - new, case etasteps
   * - loading index stored after a negative h^H P h
     - scenes
     - new, case weights
   * - SRAM model
     - all
     - the PDK's model replaced by ``tb/mvdr_tb_sram.sv``, equal at the pins (``make check-sram-model``)

Scan shift
~~~~~~~~~~

``make check-scan`` (``scripts/scan_shift.sh``) simulates the placed netlist ``build/place/mvdr.v`` in the
four-state simulator with the PDK's cell and SRAM models and no delays. It holds ``test_mode``, ``scan_en``,
``rst_n`` and ``hresetn`` high and shifts a random pattern into all eight chains, with the chain lengths and
clocks taken from ``build/place/scan_chains.rpt``. Each chain's output must show the pattern exactly its length
later, first with both clocks running, then with ``clk`` alone and with ``hclk`` alone, when the chains of the
other clock must hold their outputs. The testbench is ``tb/scan_shift_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Result
   * - 0
     - clk
     - 961
     - pass
   * - 1 to 6
     - clk
     - 962 each
     - pass
   * - 7
     - hclk
     - 128
     - pass

The run takes about 2 s. ``scripts/scan_shift.sh --cut 3:500`` ties the scan input of the 500th flop of
chain 3 low in a copy of the netlist, and the run then fails on chain 3 alone (147 of 256 bits wrong with both
clocks). ``--cut 7:1`` fails chain 7 in the same way. Once a final layout exists, ``make check-scan`` runs on
its netlist (``build/final/mvdr.v``) instead, with the chain lengths of the placement, and the final netlist of the
recorded layout passed all eight chains.

Faulty SRAM test
----------------

``make check-faulty`` (``scripts/faulty_sram.sh``) runs the memory test of the whole block, in the RTL, against
SRAMs with known faults and compares MBIST_STATUS and MBIST_FAIL with a reference. The four-state simulator reads
``tb/faulty_sram.sv`` in place of the PDK's SRAM model. That model has the macro's pins and behaves like the PDK's
model at port A when no fault is set: a write stores the word under ``A_BM``, a read loads ``A_DOUT``, and
``A_DOUT`` holds between reads. It fails the run when ``A_BIST_EN`` is not 0 at a clock edge. Each copy finds its
SRAM from its instance name (``u_sram_p0`` is SRAM 0, ``u_sram_s1`` SRAM 8) and applies the faults of that SRAM
from a table that the testbench sets before each test.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Kind
     - Settings
     - Behaviour
   * - stuck
     - cell, value
     - every write leaves the cell at the value
   * - no_rise, no_fall
     - cell
     - a write cannot change the cell from 0 to 1 (no_rise) or from 1 to 0 (no_fall)
   * - no_word
     - word
     - writes to the address are lost, and a read of it leaves ``A_DOUT`` as the previous read left it
   * - alias
     - word, to
     - reads and writes of the address reach word ``to`` instead
   * - no_read
     - word
     - a read of the address leaves ``A_DOUT`` unchanged, and writes work
   * - invert, force
     - cell, aggressor, on, value (force)
     - a write in which the aggressor rises (``on=rise``) or falls inverts the cell, or sets it to the value
   * - state
     - cell, aggressor, state, value
     - after every write, the cell is set to the value while the aggressor holds the state
   * - slow_read
     - cell
     - a read of the cell's address returns that bit as the previous read left it

``scripts/march_reference.py`` runs March C- over the seven backgrounds, as the specification gives the test
(chapter Memory test), on Python copies of the same faulty memories. It gives MBIST_STATUS (DONE, PASS and the
FAIL bits) and MBIST_FAIL of each case: the first failing read, the lowest-numbered SRAM failing in it and that
SRAM's lowest failing bit. When a test starts, the memories and ``A_DOUT`` hold whatever the function or the
previous test left, so the reference runs each case from all zeros, all ones and random contents and refuses a
case whose result differs between them. A slow read at address 0 is refused for this reason, since the test's
first read would show the word of the function's last read. It also refuses a case with faults that passes.

The testbench (``tb/faulty_sram_tb.sv``) resets both domains, requires ID 0x4D56_0004, and then runs the cases one
after another without a reset. For each it sets the faults, waits for STATUS.READY with MBIST_STATUS.BUSY clear and
writes START alone. The next reads must show BUSY alone in MBIST_STATUS and zero in MBIST_FAIL, because an accepted
START clears the previous result. It then polls MBIST_STATUS until DONE is set and BUSY clear. Both registers must
then equal the reference's words. The bin ports stay idle. The cases are listed in
``tests/cases/faulty_sram.faults``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Case
     - SRAM
     - Fault
     - MBIST_FAIL (background, element, address, bit)
   * - good
     - none
     - none
     - 0, with PASS
   * - stuck_at_0
     - p0
     - 0x35 bit 17 stuck at 0
     - p0: 0, 1, 0x35, 17
   * - stuck_at_1
     - s1
     - 0xC2 bit 63 stuck at 1
     - s1: 0, 1, 0xC2, 63
   * - two_bits
     - ry0
     - 0x4D bits 40 and 9 stuck at 0
     - ry0: 0, 1, 0x4D, 9
   * - no_rise
     - rn1
     - 0x10 bit 5
     - rn1: 0, 2, 0x10, 5
   * - no_fall
     - ry0
     - 0x81 bit 44
     - ry0: 0, 2, 0x81, 44
   * - no_word
     - p2
     - 0xFF
     - p2: 0, 1, 0xFF, 0
   * - alias
     - s0
     - 0x9B reaches 0x1B
     - s0: 0, 1, 0x9B, 0
   * - no_read
     - rn0
     - 0xEE
     - rn0: 0, 1, 0xEE, 0
   * - invert_words
     - ry1
     - 0x77 bit 9 falling inverts 0x22 bit 30
     - ry1: 0, 2, 0x22, 30
   * - force_up
     - p1
     - 0x05 bit 12 rising sets 0xA0 bit 50
     - p1: 0, 5, 0xA0, 50
   * - force_down
     - p1
     - 0xA0 bit 12 rising clears 0x05 bit 50
     - p1: 0, 3, 0x05, 50
   * - force_late
     - rn0
     - 0xA0 bit 12 falling sets 0x05 bit 50
     - rn0: 0, 4, 0x05, 50
   * - force_last
     - ry1
     - 0x05 bit 12 rising clears 0xFF bit 50
     - ry1: 0, 5, 0xFF, 50
   * - state_words
     - rn1
     - 0x3B bit 58 at 1 clears 0xD4 bit 0
     - rn1: 0, 2, 0xD4, 0
   * - state_bits
     - s0
     - 0xE9 bit 35 at 1 sets bit 3
     - s0: 6, 2, 0xE9, 3
   * - state_bits_1
     - p2
     - 0x5C bit 12 at 1 sets bit 13
     - p2: 1, 2, 0x5C, 13
   * - slow_read
     - rn1
     - 0x3F bit 22
     - rn1: 0, 1, 0x3F, 22
   * - same_cycle
     - p2, ry1
     - 0x64 bit 48 of p2 and bit 7 of ry1 stuck at 0
     - p2: 0, 2, 0x64, 48, FAIL bits of p2 and ry1
   * - higher_first
     - s1, p0
     - 0x02 bit 0 of s1 and 0x01 bit 33 of p0 stuck at 1
     - s1: 0, 1, 0x02, 0, FAIL bits of p0 and s1

All 20 cases pass on the release 2.0 RTL, in about 4 s. Every test took 17,940 to 17,948 ``clk`` cycles from the
reads that follow the START to the read that showed DONE. With no fault set, the faulty model also passed all
fourteen tests of the testbench with the SRAM access checker on the RTL of release 1.2, in place of the PDK's
model. ``make check`` includes the test, and CI runs it in its faulty step.

``scripts/faulty_sram.sh --no-compare`` (``make check-faulty FAULTY_OPTIONS=--no-compare``) runs the cases on a
copy of the RTL in which the wrappers' mismatch is forced to zero, and every case but good then fails, with
MBIST_STATUS reading PASS. Edits of the record logic in copies of the RTL were caught by the cases below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Edit
     - Failing cases
   * - the wrapper keeps the highest failing bit
     - two_bits, no_word, alias, no_read
   * - the controller records the highest-numbered failing SRAM
     - same_cycle
   * - a failing read after the first one overwrites the record
     - all 19 with faults
   * - the FAIL bits follow the last compare instead of holding
     - all 19 with faults
   * - the address of the record taken one stage early
     - force_up, force_last
   * - the element or the background of the record taken one stage early
     - force_last
   * - the expected word inverted by the address bit of the cycle before
     - all 20

Faults that show only through the macro's timing or ``A_DLY``, faults of the BIST port and faults that the March
test does not claim (inversion and idempotent coupling inside a word) are not modelled, and INJECT is left to run
mbist.

Units and block against release 2.1
-----------------------------------

Release 2.3 may restructure units for the 147.456 MHz clock, but every port must behave as in release 2.1 in
every cycle. ``make check`` therefore holds every unit and the whole block to release 2.1's RTL (commit d62874e),
which ``tests/release_2_1/`` keeps with each module renamed ``NAME_2_1``, so that the checks build in a shallow
clone. ``scripts/release_units.sh d62874e 2.1`` writes the folder, and ``tests/units/release.mk`` names the
release for every check below. Release 2.1 was held to release 2.0 by the same checks at its own commit
(runs/20_release_2_1.rst).

``make check-units`` synthesizes each of the eleven units alone (write-back, register file, fetch, lane,
microcode, sequencer, input and output stages, SRAM wrapper, reciprocal unit and memory test controller), and the
equivalence checker proves the netlist against the unit's own RTL and against release 2.1's unit at its ports,
with registers free and ``scan_en`` at 0. The five units behind the core clock gate (write-back, register file,
fetch, lane and microcode) receive the gated clock and the free clock at their ports, which a proof would take as
two unrelated clocks. They are proved inside a harness written by ``tests/units/unit_harness.py``, which clocks
the unit through a core clock gate, as the block does, around the current unit and around release 2.1's. The
other six units are proved at their own ports. The target then proves the SRAM wrapper against release 2.1's
once more, register by register with its clock gates read as enables and then with registers free, runs both
wrappers in lockstep on the same read words, and runs 640 memory tests of the block with INJECT at each of the 64
bits of every SRAM, then at each bit with ALL. Last, the write-back's lockstep run clocks both write-backs
through their core gates for 20 million cycles of random blocks, stops the clock for 1 to 40 cycles at random,
and compares every output in every cycle.

``make check-lockstep`` (``scripts/lockstep.sh``) runs the whole block beside release 2.1's in the 23 runs of
``tests/units/lockstep.runs``, and compares every output port at both edges of ``clk`` and ``hclk``. The runs
replay the model's long scenarios and every bench case, and drive random bins and registers, memory tests that
write every INJECT value, resets at any point, and reset sweeps over the START and result transfers.
``tests/units/lockstep.rst`` describes them. Ports are not compared during a scan stretch, because there a
register group behind a clock gate of its own loads in every shift cycle, where a register with a hold
multiplexer keeps its value, so a rework that moves a register from one to the other differs there with the same
function.

Each kind of check is seen to fail once on a one-bit change in a copy of ``rtl/``. Each copy is made by the
recipe ``rtl-with-change``, which stops when the change matches nothing. A proof's change must end with exit 1 (a
difference), not with exit 2 (no answer), and the copy's proof against its own RTL must still pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Change in the copy
     - Result
   * - release proof of the reciprocal unit
     - bit 6 of the stored large carry row set, which release 2.1 holds at 0
     - exit 1 in 130 s, ``result[0]`` differs
   * - release proof of the lane
     - the imaginary accumulator gate's enable without ``clock_enable``
     - exit 1 in 3 s, ``out_im[0]`` differs
   * - release proof of the input stage
     - an entry gate enabled on the other write pointer
     - exit 1 in 1 s, ``bin_index[0]`` differs
   * - release proof of the SRAM wrapper
     - the capture gate enabled on the inverted read flag
     - exit 1 in 1 s, ``read_data[15]`` differs
   * - SRAM wrapper's paired proof, lockstep run and inject run
     - the injected row one place too high
     - proof exit 1, 296 cycles differ in the lockstep run, 640 of 640 memory tests fail
   * - write-back lockstep run, 300,000 cycles
     - the slot gates without ``clock_enable``
     - 13,611 cycles differ, the first at cycle 56
   * - block lockstep run ``cases``
     - the output head no longer loads into an empty stage
     - ``out_data`` differs at ``clk`` cycle 474

On the current RTL, which equals release 2.1's, the three targets passed on four threads: ``make check-units``
in 7 min 49 s (22 proofs with exit 0, none longer than 4 s, and every change above found), ``make
check-lockstep`` in 5 min 16 s (23 runs, 69.3 million ``clk`` cycles), and ``make prove-survivors`` in 39 s.

While ``rtl/`` equals release 2.1's RTL, the release proofs and the lockstep runs compare two copies of the same
design, so they pass as easily as the proofs against the unit's own RTL. They carry weight from the first RTL
change of release 2.3 on, and the one-bit changes show that they can fail.

Project checks seen to fail
---------------------------

Every check that the project writes was run once on a bad input and failed. The bad inputs were made in copies of
the repository or of a placed DEF, never in the committed files. The base check, the patch stage and the mask
comparison were seen to fail on release 1.2's patch at that release's commit (10b7e5b), where the targets were
``make omni-base`` and ``make omni-masks``. ``eco/eco.mk`` keeps the same checks for the next metal change as
``patch-base``, ``patch-masks`` and the patch stage.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - CI placement-check parser (``build/place/checks.txt``)
     - a count of 3, a word for a count, two lines missing, a line given twice, no file
     - exit 1, naming the line
   * - placement step, unmatched constraints
     - an input delay on a port that does not exist
     - the step fails with 1 constraint matching nothing
   * - placement step, unconstrained endpoints
     - the bin output delays removed from ``func.sdc``
     - the step fails with 73 unconstrained endpoints
   * - placement step, illegal macros
     - the east stack on the site grid instead of the manufacturing grid
     - the step fails with 4 illegal macros
   * - floorplan step, grid on reserved tracks
     - straight rail stacks from Metal1 to TopMetal1
     - 4,911 (VDD) and 2,427 (VSS) shapes on reserved tracks and a check_power_grid error, the step fails
   * - equivalence
     - one nand2 of the placed netlist turned into a nor2
     - not equivalent, make fails
   * - equivalence
     - a reference built from newer RTL than the netlist
     - no answer (exit 2), make fails
   * - rule report
     - one padding removed, a Metal5 wire on a reserved track, a clock trunk on Metal2
     - each count 1, exit 1
   * - floorplan and scan targets
     - an SRAM in the keep-out, an SRAM turned the wrong way, a broken chain, a changed setting
     - exit 1, naming the target
   * - clock report
     - a tree with 0.709 ns of skew, and a placed database with no tree
     - exit 1
   * - base check of a metal change
     - a clone with the placement density set to 0.56 instead of 0.55
     - the base DEF's sha256 b6015abf... is not release 1.1's, make stops before the patch
   * - changed-cone reader (``tools/changed_points.py``)
     - the checker's report with 10 of 26 differing points listed, and one that says equivalent
     - exit 1, naming the count or the verdict
   * - patch stage, points against the changed cones
     - the list of changed cones without ``hrdata[0]``
     - the stage stops, naming both lists
   * - patch stage, cells after routing
     - the first patch, in which incremental global routing put an antenna diode in place of two fill cells
     - the stage stops, naming ANTENNA_1 and the two fill cells
   * - patch stage, clock and reset source of a new register
     - the holding bit's RESET_B on the ``hresetn`` tree instead of a tie-high net
     - the stage stops: reset source port hresetn, where its neighbour has a tie cell
   * - patch stage, clock of a new register
     - the core copy of OMNI joined to a leaf of the gated clock
     - the stage stops, naming the path through u_clock_gate.u_gate_centre_3_1
   * - mask comparison of a metal change
     - the patched GDS with one Activ box added
     - exit 1, front-end layer Activ.drawing changed
   * - clock report and the stage clock figures
     - the routed database of run r08, whose SRAM clocks run 0.26 to 0.39 ns ahead against the designed 0.6 ns
     - exit 1, one miss for each SRAM, and insertion 3.116 ns over 2.7 ns
   * - rule report, trunk off Metal4 and Metal5
     - a routed design whose trunk nets were not held to Metal4 and Metal5, and a clock pin under a TopMetal1
       strap; in ``tests/test_rule_report.py`` (run by ``make check``), a small DEF with a 1.9 um Metal2 wire
       planted on a trunk net, and one with a trunk net wholly on Metal3; release 2.3's final layout, routed before
       the trunk's pins had straight stacks
     - 1,287 trunk wires off the layers, then 2 wires of the clock pin's net (15.4 um on Metal2, 9.7 um on
       Metal3), exit 1; the planted wires count 1 each and exit 1, while a lower-layer wire on a leaf net counts 0;
       release 2.3's layout counts 1,107 wires (longest 1.080 um), exit 1
   * - route gate
     - global routing at the calibrated capacity with one gcell over by a track
     - the route stage stops before detailed routing, naming the congestion report
   * - route gate, old report
     - a congestion report of an earlier run left in the route folder of a build that routes with no gcell over
     - before the fix, the stage counted the old report (1 gcell over at capacity 20); the stage now deletes it
       first and counts 0
   * - prerequisites of ``make signoff`` and ``make check``
     - ``PYTHON=/usr/bin/python3``, which lacks pytest, and a ``PATH`` of ``/usr/bin:/bin`` alone
     - exit 1 at once with ``missing: pytest (Python module for /usr/bin/python3)``, and in the second case the
       module, the sign-off command and the four layout, synthesis, simulation and equivalence programs by name
   * - feed points
     - a settings file without the top strap pitch
     - exit 1, naming the missing value
   * - GDS merge
     - the SRAM layout left out, and a DEF without its via definitions
     - exit 1
   * - four-state reset run
     - the reset of ``out_valid`` removed in a copy of the RTL
     - fails with ``out_valid`` unknown
   * - scan shift run
     - one flop's scan input tied low (chains 3 and 7 in turn)
     - that chain fails, the others pass
   * - faulty SRAM test
     - the wrappers' mismatch forced to zero (``--no-compare``)
     - 19 of 20 cases fail, each reading PASS
   * - model tests
     - a wrong LFSR mask, one digit changed in a committed case file
     - pytest fails
   * - SRAM access checker
     - an extra read of Rn in cycle 85 of the speech-absent program at two lanes, between the update's own
       read in cycle 75 and its write
     - the bench check passes with every output bin matching, and the coverage check fails on the second
       build with ``BENCH FAIL sram: bin 0 reads word 0 of Rn 2 times before its update, at most 1``
   * - SRAM access checker
     - the read of Ry for step 18 moved from cycle 125 to cycle 30 of that program, before the Ry update is
       written
     - all twelve runs fail, for example ``bin 0 reads word 0 of Ry 2 times before its update, at most 1``
       in workload (the output comparison of the first build fails later, at output bin 128)
   * - SRAM access checker
     - the write mask of the wrapper with bit 0 held low
     - all twelve runs fail, for example ``u_sram_p1 returns 6b06c800795e936c for address 0, last written
       6b06c800795e936d`` in workload

Run omni and the OMNI checks of run ahb were run on copies of the release 1.2 RTL with one fault each, through the
sign-off command's bench check at that release's commit. Every other run passed on each copy.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Fault in the copy
     - Failing runs
     - First failure
   * - OMNI's holding bit cleared by ``hresetn`` (finding E1)
     - omni
     - output bin 139 uses set 3 (CONFIG0 08c8a480, OMNI 0 with ETA 200) where only set 0 or set 2 may stand
   * - the core's OMNI bit on the gated clock (finding E2)
     - omni
     - output bin 256, the first after a write while the core idles, uses no set: OMNI was not captured
   * - OMNI taken straight from the AHB register, past the transfer
     - omni
     - output bin 71 gives OMNI with the references of the set before, a mixture
   * - OMNI ignored by the sequencer
     - omni
     - output bin 7 uses no set
   * - ID left at 0x4D56_0002
     - ahb, resets_alone
     - ID reads 4d560002, expected 4d560003
   * - CONFIG0 bit 28 not read back
     - ahb
     - CONFIG0 reads 0fffffff after writing ffffffff, expected 1fffffff

Runs mbist and resets_min were run on copies of the release 2.0 RTL with one fault each, and each copy failed the
run below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Fault in the copy
     - Failing run
   * - START accepted while MBIST_STATUS.BUSY is 1
     - mbist
   * - START accepted while STATUS.READY is 0
     - mbist
   * - the request synchronizer and the acknowledge reset to 0, and the core acting on an edge before it is
       initialized
     - resets_min
   * - ``hresetn`` not clearing the loaded start request
     - resets_min
   * - a test starting while the output stage is full (mutant 97)
     - mbist, in case mbist
   * - bit 39 of the decoded BIT never inverting, in every wrapper (mutant 3)
     - resets_min

The checks of release 2.2 were run by the sign-off command's bench check on copies of release 2.1's RTL with one
fault each.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Fault in the copy
     - Failing runs
     - First failure
   * - element 4 run upward (``down`` only for element 3)
     - mbist, resets_min
     - ``BENCH FAIL march: memory test access 1794 (background 0) must be a read at address 254``, the macros
       see address 255
   * - DONE not cleared by a core reset
     - mbist, resets_min
     - in resets_min only in the new sweep, ``rst_n -1 clk cycles after DONE: MBIST_STATUS reads 00000006
       after BUSY``
   * - the core capturing a configuration only while it is initialized
     - mbist, resets_alone, resets_min
     - in mbist only in the new test, bin 0 of case config after the test used the old configuration
   * - bit 4 of BIT loaded as 1 in every wrapper in compare cycles (mutant 10 in all wrappers)
     - mbist, resets_min
     - MBIST_FAIL reads 30fe4331 where 20fe4331 is due

Two further edits were not caught, and cannot be at the ports, because each removes a redundant defence of the
start crossing: the request synchronizer reset to 0 alone, and the ``hclk`` side taking the test's fields from
every status capture instead of only the second one after the start handshake.

The first commit of the memory-test RTL failed run mbist at 203,555 ns with ``halfway: register 1c reads
00010001, expected 00000001``. The ``hclk`` side showed a FAIL bit before DONE, where the interface specification
has DONE, PASS, FAIL and MBIST_FAIL read 0 until the result arrives. The RTL was changed to show the fail flags
and the record only with DONE (commit 9405d7c), and the run passes.

The unconnected-supply count of the placement step was not seen to fail on a planted fault.

Hand-off views
--------------

``make check-views`` runs two checks on the views that ``make views`` builds, and ``make check`` includes it.

The abstract check (``scripts/check_abstract.py``) reads the LEF abstract back and fails on any line that it
cannot parse. It takes the keep-out from the flow's settings and the core site (a fifth of the width by a quarter
of the height in the southeast corner, rounded up to whole sites and rows), not from the database, and requires:

- an OVERLAP outline equal to the die less the keep-out,
- no obstruction and no pin shape in the keep-out on any layer, and no shape on TopMetal2,
- every reserved Metal5 track free, which means that a wire of the reserved width (0.21 um) on the track keeps
  from every Metal5 obstruction the spacing that the technology LEF gives for the wider of the two and their run
  length, with a declared design-rule width taken as the obstruction's width,
- the rest of the block obstructed on Metal1 to Metal5 and TopMetal1,
- every port of the final netlist as a pin with a shape and the netlist's direction, and no other signal pin,
- one power and one ground pin, with shapes on TopMetal1 only.

The model check (``scripts/port_timing.tcl`` and ``scripts/model_check.py``) times the routed block flat with its
slow SPEF, and the slow model instanced once in a wrapper, both in the router's timer and with the same
constraints: both clocks at 10 ns, asynchronous and propagated, every input and output at zero delay from both
clocks, 50 fF on every output, no derate and no uncertainty, ``scan_en`` and ``test_mode`` at 0 and no hold check
from ``rst_n``, as in the functional constraints. It compares the setup and hold requirement of every input and
the latest and earliest clock-to-output of every output. A model figure that is more than 10 ps optimistic fails,
and so does an output figure that is more than 10 ps pessimistic. An input check may be up to 0.222 ns
pessimistic, 3% of the core period, because the model writer characterizes an input with large slews on the other
inputs. A figure on one side only, a missing port or an unparsed line fails.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Check
     - Database
     - Result
   * - abstract
     - each of two final databases
     - pass: 945 reserved tracks free, 353 signal pins for 353 netlist ports, VDD on 47 and VSS on 48 straps
   * - model
     - a final database in which every output port has a driver of its own
     - pass, 611 figures: setup up to 169.8 ps pessimistic (``hwdata[14]``), hold up to 25.5 ps
       (``out_ready``), latest clock-to-output within +3.1 ps and earliest within -3.6 ps
   * - model
     - the next final database, in which the inverter that drives ``hrdata[30]`` also drives the read-data
       gates of ``hrdata[24]``, ``[26]`` and ``[27]``
     - fail, 6 figures: the latest clock-to-output of ``hrdata[24]`` 1,156 ps pessimistic and its earliest
       52 ps optimistic, ``[26]`` and ``[27]`` alike. The model writer characterizes these outputs with a large
       load on ``hrdata[30]``, and flat timing gives 3.70 ns for ``hrdata[24]`` with 0.3 pF there.
   * - abstract and model
     - the final database of the recorded sign-off run, with a buffer on every port
     - pass, 611 figures: setup within +2.0 ps (``hwdata[9]``), hold within -0.1 ps, latest clock-to-output
       within +2.3 ps and earliest within -0.7 ps

Flat timing with every other input at a transition of 2.5 ns, the largest of the model's tables, gives the
model's setup of ``hready`` and ``hwdata[14]`` within 0.3 ps. No cause was found for the smaller pessimism of
``out_ready`` (81 ps setup, 25 ps hold) and ``in_valid`` (49 ps setup).

Each check was also run on bad inputs made outside the repository. The first is the abstract that the earlier
views stage of the repository wrote, and the others are edited copies of the built views.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Check
     - Bad input
     - Result
   * - abstract
     - the abstract of the former views stage, which obstructs every layer over the whole die and writes the
       full-width Metal5 strips into the VDD pin
     - 11 failures: the OVERLAP outline, 188,987.904 um2 of the keep-out obstructed on each of Metal1 to
       TopMetal1, 945 of 945 reserved tracks blocked, VDD with a shape in the keep-out, VDD and VSS with
       shapes on Metal1 and Metal5
   * - abstract
     - one reserved track covered, the pin ``scan_out[3]`` removed and a TopMetal2 obstruction added
     - 3 failures, one for each
   * - abstract
     - the design-rule width taken off the Metal5 strips
     - 945 of 945 reserved tracks blocked (0.210 um from the wire, 0.240 um needed)
   * - abstract
     - one line replaced by an unknown word
     - fails, naming the line
   * - model
     - the setup tables of ``haddr[2]`` lowered by 50 ps
     - ``haddr[2]`` setup 47.7 ps optimistic, fails
   * - model
     - the fast model timed against the slow flat block
     - 599 failures
   * - model
     - a slow model written with the functional constraints as they stand, OCV derates included
     - 5 failures, setup of ``in_valid`` 330 ps and of ``out_ready`` 412 ps pessimistic. Its outputs equal
       those of the model without derates.
   * - model
     - the model and SPEF of an earlier routed database, timed against the final database read with that SPEF
     - ``scan_in[2]`` and ``scan_in[3]`` setup 194 and 203 ps optimistic, fails

The typical and fast models are not compared with flat timing, the SDC files and the netlist with supply pins
are not read back, and the pin-order file is written from the same database as the abstract without a check of
its own.
