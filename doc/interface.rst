=========
Interface
=========

The block ``mvdr`` has a bin input and a bin output on the core clock ``clk``, an AHB-Lite slave on ``hclk``,
and scan ports. ``hclk`` is asynchronous to ``clk``. Bins enter as valid/ready transfers of 143 bits and leave
as valid/ready transfers of 71 bits. The AHB-Lite slave holds the configuration registers, which reach the core
through a handshake, and shows the core's status. The clocks, the crossing, the reset lengths and the
derivation of every bound quoted here are in the Clocks, resets and modes section of the specification.

Ports
=====

"During reset" refers to the reset of the port's own domain, ``rst_n`` for ``clk`` ports and ``hresetn`` for
``hclk`` ports. A reset of the other domain leaves a port as it is, except as stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 12 5 5 8 36 16 18

   * - Port
     - Dir
     - Width
     - Clock
     - Function
     - During reset
     - After reset
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 135.168 MHz
     - must run
     -
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low. Asserts asynchronously, released through a two-stage synchronizer on ``clk``.
     - low for at least 11 ``clk`` cycles
     -
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - A bin is offered on ``in_data``
     - ignored
     -
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - The block takes the bin at this edge if ``in_valid`` is high. Driven by a register, independent of ``in_valid`` in the same cycle.
     - 0
     - 0 until initialization ends, then 1 from the 260th rising ``clk`` edge after ``rst_n`` rises, so the first bin is taken at the 261st. 0 from the cycle after the core sees a memory test request until the sweep after the test ends
   * - ``in_data``
     - in
     - 143
     - ``clk``
     - Input bin, fields below
     - ignored
     -
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - An output bin is offered on ``out_data``
     - 0, falls at the assertion
     - 0 until the first output bin
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the output bin at this edge if ``out_valid`` is high
     - ignored
     -
   * - ``out_data``
     - out
     - 71
     - ``clk``
     - Output bin, fields below
     - keeps its value
     - undefined until the first output bin
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
     - must run
     -
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low. Asserts asynchronously and is released in step with ``hclk``.
     - low for at least 2 ``hclk`` cycles
     -
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``
     - in
     - 1, 32, 2, 1, 3
     - ``hclk``
     - Address phase. ``haddr[7:2]`` is decoded and ``htrans[1]`` marks a transfer.
     - ignored
     - a transfer is accepted in the first cycle
   * - ``hburst``, ``hprot``
     - in
     - 3, 4
     - ``hclk``
     - Not used
     -
     -
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - Write data in the data phase
     - ignored
     -
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - Bus ready, qualifies the address phase
     - ignored
     -
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - Always 1 (zero wait states)
     - 1
     - 1
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - Read data in a read's data phase, 0 in every other cycle
     - 0
     - 0 outside a read data phase
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - Always 0 (OKAY)
     - 0
     - 0
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in mode scan, where the reset pins reach the registers without the synchronizer
     - 0 in mode func
     -
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``hclk``
     - Shift enable, also the test enable of the clock gate
     - 0 in mode func
     -
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``hclk``
     - Scan chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``hclk``
     -
     -
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``hclk``
     - Scan chain outputs, the last register of each chain. The chains are stitched in layout, so the RTL drives 0.
     - last register of each chain
     - no function in mode func

Bin transfers
=============

A bin is transferred at every rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both high, and
an output bin at every rising edge at which ``out_valid`` and ``out_ready`` are both high. ``in_valid`` may
rise and fall freely, and a bin that is withdrawn before it is taken is not seen. ``out_valid`` stays high and
``out_data`` stays unchanged until the output bin is taken.

.. list-table::
   :header-rows: 1

   * - Bits of ``in_data``
     - Content
   * - ``[32m+15:32m]``
     - Real part of the sample of microphone m (m = 0 to 3), 16-bit two's complement
   * - ``[32m+31:32m+16]``
     - Imaginary part of the sample of microphone m
   * - ``[134:128]``
     - Bin index, 0 to 127
   * - ``[142:135]``
     - Speech-presence probability, unsigned, 255 is certain speech

.. list-table::
   :header-rows: 1

   * - Bits of ``out_data``
     - Content
   * - ``[15:0]``, ``[31:16]``
     - Left output sample, real and imaginary part, saturated to 16 bits
   * - ``[47:32]``, ``[63:48]``
     - Right output sample, real and imaginary part
   * - ``[70:64]``
     - Bin index of the input bin that produced it

Bins are processed one at a time and returned in arrival order, one output bin for each input bin. The index
selects the state that a bin reads and updates. Microphones 0 and 1 are the local pair, and 2 and 3 are the far
pair. A bin is speech-absent when its presence is below THRESHOLD. The input holds two bins and the output two
output bins. When the output is full the next bin does not start, and when the input is full ``in_ready`` falls,
so back-pressure on the output stops the input without losing or reordering a bin.

AHB-Lite slave
==============

The slave is selected by ``hsel`` and decodes ``haddr[7:2]``, so its registers repeat every 256 bytes of the
selected region. A transfer is accepted in an address phase with ``hsel``, ``htrans[1]`` and ``hready`` high.
IDLE and BUSY transfers are ignored. Every transfer completes with zero wait states and an OKAY response.
A write takes effect at the edge that ends its data phase, and a read returns the register's value during its
data phase, so a read whose address phase coincides with the data phase of a write to the same register returns
the written value. Only word writes (``hsize`` = 2) change a register. Narrow writes are ignored, and reads of
any size return the whole word. Writes to read-only or unmapped addresses are ignored, and reads of unmapped
addresses return 0. ``haddr[1:0]``, ``hburst`` and ``hprot`` are not used.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - CONFIG0
     - RW
     - 0x0833_A480
     - Speech threshold, forgetting shifts, cue mix, reference microphones and OMNI
   * - 0x04
     - CONFIG1
     - RW
     - 0x0000_0008
     - Diagonal loading
   * - 0x08
     - STATUS
     - RO
     - 0x0000_0002
     - READY and SYNC_BUSY
   * - 0x0C
     - EVENTS
     - RO
     - 0x0000_0000
     - Re-initialization events since the core reset, 16 bits, wraps
   * - 0x10
     - BINS
     - RO
     - 0x0000_0000
     - Bins completed since the core reset, 24 bits, wraps
   * - 0x14
     - ID
     - RO
     - 0x4D56_0004
     - Block code and register map revision
   * - 0x18
     - MBIST_CONTROL
     - WO
     - 0x0000_0000
     - Memory test start and fault injection, reads 0
   * - 0x1C
     - MBIST_STATUS
     - RO
     - 0x0000_0001
     - Memory test BUSY, DONE, PASS and the fail flag of each SRAM
   * - 0x20
     - MBIST_FAIL
     - RO
     - 0x0000_0000
     - First failure of the memory test
   * - 0x24 to 0xFC
     -
     - none
     - 0
     - Reads 0, writes ignored

CONFIG0
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Written value
     - Function
   * - 7:0
     - THRESHOLD
     - 128
     - any
     - A bin is speech-absent when its presence is below THRESHOLD
   * - 11:8
     - ALPHA_SHIFT
     - 4
     - 0 is stored as 1
     - a, Ry forgets with 1 - 2\ :sup:`-a`
   * - 15:12
     - LAMBDA_SHIFT
     - 10
     - 0 is stored as 1
     - b, Rn and P forget with lambda = 1 - 2\ :sup:`-b`
   * - 23:16
     - ETA
     - 51
     - any
     - Cue mix share, eta = ETA / 256
   * - 25:24
     - REF_LEFT
     - 0
     - any
     - Reference microphone of the left output
   * - 27:26
     - REF_RIGHT
     - 2
     - any
     - Reference microphone of the right output
   * - 28
     - OMNI
     - 0
     - any
     - Omnidirectional output. When 1, eta is exactly 1 in place of ETA / 256, so each output is its reference
       microphone's sample and the estimates go on adapting. ETA keeps its value and reads back as written.
       Added in release 1.2.
   * - 31:29
     -
     - 0
     - ignored
     - Reads 0

CONFIG1
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Written value
     - Function
   * - 4:0
     - LOAD_SHIFT
     - 8
     - values above 24 are stored as 24
     - Diagonal loading, 4 epsilon = 2\ :sup:`LOAD_SHIFT` in input-sample units squared
   * - 31:5
     -
     - 0
     - ignored
     - Reads 0

A clamped value is what the register reads back and what the core uses. REF_LEFT and REF_RIGHT may be equal.

OMNI serves programs that need the unprocessed reference, such as a quiet scene with an omnidirectional
response, without stopping the beamformer. The bin program, its cycle counts, the frame latency and the
throughput stay as they are, and clearing OMNI returns to the beamformer at a bin boundary with current
estimates. The specification gives the reason and derives the output bit for bit (chapter Algorithm, section
OMNI, and chapter Arithmetic, section Output with OMNI). In release 1.1 bit 28 is reserved, ignored when written
and read as 0.

STATUS
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - READY
     - The core is out of reset, initialized, and holds a configuration captured since its reset. READY is 0 while a memory test runs and during the initialization sweep after it. Rises within 4 ``hclk`` cycles of the end of initialization and falls within 3 ``hclk`` cycles of the assertion of ``rst_n``.
   * - 1
     - SYNC_BUSY
     - A configuration transfer is pending or in flight. Set from the cycle after a write to CONFIG0 or CONFIG1, after ``hresetn``, and while the core is in reset. It clears within 24 ``hclk`` cycles of the last write at either period while the core is out of reset. When it reads 0 with READY at 1, the core has captured the current register values.
   * - 31:2
     -
     - Read 0

ID
--

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
     - Function
   * - 31:16
     - BLOCK
     - 0x4D56
     - Block code, "MV" in ASCII, the same in every release
   * - 15:0
     - REVISION
     - 4
     - Revision of the register map

.. list-table::
   :header-rows: 1

   * - REVISION
     - Releases
     - Register map
   * - 2
     - 1.0 and 1.1
     - as in this document, with CONFIG0 bit 28 reserved
   * - 3
     - 1.2
     - adds CONFIG0.OMNI
   * - 4
     - 2.0
     - adds the memory test (MBIST_CONTROL, MBIST_STATUS, MBIST_FAIL)

Software can tell from REVISION whether OMNI exists, without a write to CONFIG0, and whether the memory test
exists: with REVISION 3 or lower, offsets 0x18 to 0x20 read 0 and ignore writes. The fields of the ID are
defined in release 1.2, and the values of releases 1.0 and 1.1 follow the same layout.

EVENTS and BINS
---------------

Both show a copy of the core's counters that is refreshed continuously. A change of a counter reaches the
register within the status bound, 17 ``hclk`` cycles at 7.398 ns and 16 at 6.781 ns. BINS counts a bin when its
program ends, which is at most 2 ``clk`` cycles after its output bin is first offered, so both registers are exact
18 ``hclk`` cycles after the last output bin has been taken, at either period. A core reset returns the counters
to 0, and the registers show this within 6 ``hclk`` cycles of the release of ``rst_n``. Until then they keep their
values from before the reset. ``hresetn`` clears both registers, and they read 0 until the first copy after its
release, within the status bound. That copy can hold counts from before the reset, and the counts at the release
are shown within the status bound. The figures at both core clocks are derived in the specification (chapter
Clocks, resets and modes, section Figures at both core clocks).

MBIST_CONTROL
-------------

A write acts only when it is a word write with START at 1 while MBIST_STATUS.BUSY is 0 and STATUS.READY is 1, as
the registers read in the write's data phase. It then requests one memory test with the INJECT fields written.
Any other write to MBIST_CONTROL has no effect at all, and the register always reads 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - START
     - 1 requests a memory test
   * - 1
     - INJECT
     - 1 inverts one bit of the expected word at one read, so that the test fails there
   * - 2
     - ALL
     - With INJECT, inject at every SRAM, and SRAM is ignored
   * - 3
     -
     - Ignored
   * - 7:4
     - SRAM
     - SRAM number 0 to 8 (table below). 9 to 15 name no SRAM
   * - 10:8
     - BACKGROUND
     - Background 0 to 6. 7 names no background
   * - 11
     -
     - Ignored
   * - 14:12
     - ELEMENT
     - March element 1 to 5. Element 0 holds no read, and 0, 6 and 7 name no read
   * - 15
     -
     - Ignored
   * - 23:16
     - ADDRESS
     - Word address 0 to 255
   * - 29:24
     - BIT
     - Bit 0 to 63 of the word
   * - 31:30
     -
     - Ignored

With INJECT at 0 the other fields are ignored. With INJECT at 1 the test fails at the read that the fields name,
in the SRAM named (or in all nine with ALL), and at that bit, unless an SRAM has already failed earlier. When the
fields name no read, no SRAM or no background, nothing is injected and a test of good memories passes.

========== =========== ========== =========== ========== ===========
number     SRAM        number     SRAM        number     SRAM
========== =========== ========== =========== ========== ===========
0          u_sram_p0   3          u_sram_rn0  6          u_sram_ry1
1          u_sram_p1   4          u_sram_rn1  7          u_sram_s0
2          u_sram_p2   5          u_sram_ry0  8          u_sram_s1
========== =========== ========== =========== ========== ===========

MBIST_STATUS
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - BUSY
     - A test is requested, waiting or running. Set by the accepted write to MBIST_CONTROL and by ``hresetn``, and
       cleared by the first status copy loaded after the start transfer or the reset that shows the core idle.
   * - 1
     - DONE
     - A test has run to its end since the last core reset or accepted START
   * - 2
     - PASS
     - DONE, and no read of any SRAM failed
   * - 15:3
     -
     - Read 0
   * - 24:16
     - FAIL
     - Bit 16 + n is 1 when SRAM n failed at least one read of the last test
   * - 31:25
     -
     - Read 0

An accepted START clears DONE, PASS, FAIL and MBIST_FAIL at once. A core reset clears them in the core, which the
registers show with the next status copy. ``hresetn`` returns MBIST_STATUS to 0x0000_0001 and MBIST_FAIL to 0 until
the next status copy.

MBIST_FAIL
----------

The fields stand where MBIST_CONTROL has the INJECT fields, so that software can compare the two words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - VALID
     - A failure was recorded
   * - 3:1
     -
     - Read 0
   * - 7:4
     - SRAM
     - The lowest-numbered SRAM that failed in the first cycle in which any SRAM failed
   * - 10:8
     - BACKGROUND
     - Background of that read
   * - 11
     -
     - Read 0
   * - 14:12
     - ELEMENT
     - March element of that read
   * - 15
     -
     - Read 0
   * - 23:16
     - ADDRESS
     - Address of that read
   * - 29:24
     - BIT
     - Lowest failing bit of that SRAM's first failing read
   * - 31:30
     -
     - Read 0

The whole register reads 0 when no failure was recorded.

Memory test
-----------

The memory test checks the nine SRAMs by March C- over seven data backgrounds at the core clock (specification,
chapter Memory test). The chip runs it at power-up or in production test, never inside a frame, as follows.

1. Wait for STATUS.READY = 1 and MBIST_STATUS.BUSY = 0.
2. Write MBIST_CONTROL with START = 1 (and the INJECT fields, to test the test).
3. Poll MBIST_STATUS until BUSY = 0. The test takes 17,920 operations. With the block idle BUSY clears 6,638 to
   6,652 ``hclk`` cycles after the write at 7.398 ns (about 133 us) and 6,085 to 6,099 at 6.781 ns (about
   122 us), and ``in_ready`` is low for 18,189 ``clk`` cycles.
4. Read PASS, or FAIL and MBIST_FAIL.

While the test waits and runs, ``in_ready`` is 0. Bins already taken are processed and leave first, then
``out_valid`` and STATUS.READY stay 0 until the test and the initialization sweep after it have ended. Every bin
state then starts again from its initial value, as after a reset. The configuration, EVENTS and BINS are kept.

Configuration
=============

The core uses its own copy of CONFIG0 and CONFIG1. The whole configuration is sent to the core after every write
to either register, after ``hresetn`` is released and after the core leaves reset. The core's copy equals the
registers within the configuration bound after a write or the release of ``rst_n`` (42 ``clk`` cycles at
7.398 ns and 45 at 6.781 ns), and within 13 ``clk`` cycles after the release of ``hresetn``. The core applies a captured configuration at the start of a bin, to every field at
once. One bin is therefore the first to use every field of a new configuration, and the bins before it use the
old one. Each configuration that the core uses is a complete set of register values that the registers held at
some time, never a mixture.

OMNI is a field of CONFIG0 like the others (added in release 1.2). It is captured by the same transfer and
applied at the same bin start as every other field, and ``hresetn`` returns it to 0 with the rest of the
registers. A bin never uses OMNI from one register set and ETA or a reference from another.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - AHB write during a configuration transfer
     - The register takes the value at once and reads it back. The transfer in flight finishes with the values it loaded, and a second transfer follows with the new ones. The core may start bins with the older values until the second transfer is captured, within the configuration bound of the write.
   * - Several writes before a transfer finishes
     - The core receives the values after the last write. Intermediate sets may never reach it.
   * - Two writes to the same register
     - Bus order, the later write wins.
   * - Read of a register in the transfer after a write to it
     - Returns the written value, also when the read's address phase is the write's data phase.
   * - Narrow write (``hsize`` 0 or 1)
     - Ignored. No transfer to the core, and SYNC_BUSY is not set.
   * - Field written out of range
     - ALPHA_SHIFT or LAMBDA_SHIFT written as 0 is stored as 1. LOAD_SHIFT above 24 is stored as 24. The other bits of the written word are stored as written. Every other field takes any value.
   * - Read of an unmapped address
     - Returns 0 with an OKAY response. A write there is ignored.
   * - Write to STATUS, EVENTS, BINS or ID
     - Ignored.
   * - AHB access in the first cycle after ``hresetn`` rises
     - Accepted. A write takes effect and is sent to the core. A read returns the register's value, which for STATUS is READY = 0 and SYNC_BUSY = 1. EVENTS and BINS read 0 until the first status copy.
   * - AHB access during ``hresetn``
     - Ignored. ``hreadyout`` stays 1 and ``hrdata`` 0.
   * - AHB access during ``rst_n`` or in the first cycle after it
     - Served normally. Written values are sent once the core is out of reset. READY reads 0 and SYNC_BUSY 1.
   * - Bin offered in the first cycle after ``rst_n`` rises
     - Not taken. ``in_ready`` stays 0 until initialization ends, and the first bin uses the register values unless ``hresetn`` is low.
   * - Configuration change while bins stream
     - Applied between bins. The first bin that starts after the capture uses every new field, and earlier bins use only old fields. Which bin that is depends on the phase of the two clocks, within the bound above.
   * - OMNI set or cleared while bins stream (release 1.2)
     - As for any configuration change. Ry, Rn, P, v and h adapt in every bin whatever OMNI is, so the first bin with the new value continues from current estimates, and no bin is dropped or delayed.
   * - OMNI written while the core is idle between frames (release 1.2)
     - The transfer needs no bin in flight. The core holds the new value within the configuration bound of the write, and the next bin uses it.
   * - OMNI written with a new ETA, then ``hresetn`` during the transfer (release 1.2)
     - The core uses both new values or neither, and takes the reset values (OMNI 0, ETA 51) after the release. It never uses OMNI 0 with the new ETA, a set that the registers never held.
   * - ETA or a reference written while OMNI is 1 (release 1.2)
     - Stored and read back as written. The reference takes effect at the next bin start, and ETA from the first bin that starts with OMNI at 0.
   * - Output back-pressure
     - ``out_valid`` and ``out_data`` hold until taken. With both output entries full no bin starts, and ``in_ready`` falls once the input holds two bins. Nothing is lost or reordered.
   * - Bin with the same index as the bin before
     - Processed after the earlier bin has written its state, so it reads that state, exactly as if other bins had come between.
   * - ``rst_n`` while bins stream
     - Bins in the input, in progress and at the output are discarded. ``out_valid`` falls at once. The counters restart at 0 and every bin state is initialized again.
   * - ``hresetn`` while bins stream
     - Bins continue with the active configuration. The register reset values reach the core within 13 ``clk`` cycles of the release and apply from the next bin start.
   * - ``rst_n`` or ``hresetn`` during a configuration transfer
     - The core sees either the complete word set of that transfer or none of it, and holds the register values within the bound after the release.
   * - Both resets together
     - Each domain behaves as for its own reset. After both releases the core holds the register reset values before initialization ends.
   * - Write to MBIST_CONTROL while MBIST_STATUS.BUSY is 1 or STATUS.READY is 0 (release 2.0)
     - No effect. The request in progress keeps its INJECT fields, and no second test is requested.
   * - Narrow write to MBIST_CONTROL, or a word write with START at 0 (release 2.0)
     - No effect.
   * - START while bins stream (release 2.0)
     - ``in_ready`` falls in the cycle after the core sees the request. The bins in the input stage are processed and leave as ``out_ready`` allows, then the test runs. No bin is lost, reordered or changed. Bins offered afterwards are taken after the test and the sweep, and start from initial bin states.
   * - CONFIG0 or CONFIG1 written during a test (release 2.0)
     - Sent to the core as usual. The first bin after the test uses it.
   * - Read of MBIST_STATUS or MBIST_FAIL during a test (release 2.0)
     - BUSY reads 1. DONE, PASS, FAIL and MBIST_FAIL read 0 until the result arrives.
   * - ``rst_n`` during the START transfer, in any ``clk`` or ``hclk`` cycle of it (release 2.0)
     - The request is acknowledged and no test runs after the reset. If the core acted on the edge before the reset, the test ends at the reset. MBIST_STATUS reads 0 within two status bounds (33 ``hclk`` cycles at 7.398 ns, 32 at 6.781 ns) of the release of ``rst_n``, or of ``hresetn`` where both resets meet and that is released later.
   * - START in the first ``hclk`` cycle after ``rst_n`` rises (release 2.0)
     - Ignored while STATUS.READY is 0, which lasts until the sweep after the reset has ended. A START that the ``hclk`` side accepted before READY fell reaches a core that is not initialized, which ignores it.
   * - ``rst_n`` during a test (release 2.0)
     - The test ends at once and its result is cleared. The sweep after the reset initializes every SRAM, and MBIST_STATUS reads 0 within two status bounds (33 ``hclk`` cycles at 7.398 ns, 32 at 6.781 ns) of the release of ``rst_n``, or of ``hresetn`` where both resets meet and that is released later.
   * - ``hresetn`` during the START transfer, in any ``clk`` cycle of it (release 2.0)
     - The request is cleared. If the core had already acted on it, the test runs to its end with the INJECT fields written. Otherwise no test runs. MBIST_STATUS reads 0x0000_0001 until the first status copy loaded after the reset, which shows the core's state.
   * - START in the first ``hclk`` cycle after ``hresetn`` rises (release 2.0)
     - Ignored, because BUSY reads 1 and READY 0 after ``hresetn``.
   * - ``hresetn`` during a test (release 2.0)
     - The test runs on. MBIST_STATUS reads 0x0000_0001 and MBIST_FAIL 0 until the first status copy loaded after the reset, and the result is readable once the test has ended.
   * - ``rst_n`` or ``hresetn`` during the result transfer (release 2.0)
     - Each as above. The ``hclk`` side takes a result only from a complete status copy loaded after the start transfer or its own reset, so it never shows a mixture of two copies, nor a result from a copy loaded after ``rst_n`` has cleared it. A copy that holds the result and is already crossing when ``rst_n`` asserts can still be shown, within 3 ``hclk`` cycles of the assertion, and the next copy after the release shows DONE 0. After ``hresetn`` the whole result reads back within 17 ``hclk`` cycles of the later of the release and the core's DONE.
   * - Both resets during a test (release 2.0)
     - As for ``rst_n``. The test ends, and no test runs after the releases until a new START.
