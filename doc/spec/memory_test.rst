Memory test
===========

Release 2.0 adds a built-in self-test of the nine SRAMs. The chip starts it through MBIST_CONTROL and reads the
result from MBIST_STATUS and MBIST_FAIL (Interface, section Memory test). The test runs on ``clk`` at the
functional frequency in mode func, uses the function's own request and read paths, and needs no port, clock or
mode of its own. It is meant for power-up and production test, and it takes the block out of service for about
135 us (123 us at 6.781 ns).

Algorithm
---------

The test runs March C- on all nine SRAMs at once, with the same operation and word in every SRAM in each cycle.
The six elements are numbered as MBIST_CONTROL and MBIST_FAIL number them.

======= ============ ================= ============================
element operations   address order     cycles for each background
======= ============ ================= ============================
0       w0           0 up to 255       256
1       r0, w1       0 up to 255       512
2       r1, w0       0 up to 255       512
3       r0, w1       255 down to 0     512
4       r1, w0       255 down to 0     512
5       r0           0 up to 255       256
======= ============ ================= ============================

The read and the write of one address in elements 1 to 4 take two consecutive cycles. The six elements are run
for each of seven data backgrounds in turn, background 0 first. In background 0 every bit is 0. In background b
from 1 to 6, bit i of the word (i = 0 to 63) is bit b - 1 of the number i, so the six backgrounds together give
every pair of bits in a word both equal and different values. The word written, or expected by a read, of value
v (0 or 1 in the element's notation) at address a is

    word = background XOR {64{a[0]}} XOR {64{v}}

so that the two reads of an element at neighbouring addresses always expect complementary words. A read that is
not performed, or an address that selects no word, leaves the macro's output at the previous read's word and
therefore fails, as does a read bit that is too slow for the cycle. One background takes 2,560 cycles and the
seven take 17,920 operations, 132.6 us at 7.398 ns and 121.5 us at 6.781 ns. Words are written whole, as the function writes them,
because A_BM is tied high.

Faults found
------------

The test finds, in every SRAM and with its address and bit:

* stuck-at and transition faults of every cell,
* address-decoder faults, including an address that selects no word, one that selects another word, and a read
  that is not performed,
* unlinked inversion, idempotent and state coupling faults between two words,
* state coupling faults between two bits of one word, since every pair of bits is read in all four
  combinations of values,
* a read bit too slow for the functional clock, and a fault on any request, write-data or read-data wire between
  the request registers and the read capture register.

It does not claim retention faults (there is no pause), inversion and idempotent coupling between two bits of one
word (both bits change in the same write), linked faults, neighbourhood pattern-sensitive faults, faults of the
byte mask (A_BM is tied high) and faults of the macros' own BIST ports, which stay tied off.

Path under test
---------------

The controller mvdr_mbist stands beside the sequencer. While it owns the memories, the sequencer's request
select drives the test's enable, write, address and word onto all four request buses, in place of the
initialization sweep and the microprogram machine. The operations therefore travel over the function's own
wires through the channel mouths into each wrapper's request registers, the macro pins, the array, A_DOUT and
the read capture register. Nothing stands between A_DOUT and the capture register, or between the request
registers and the macro pins, that the function does not have.

Each wrapper compares the word its capture register took with the word expected, which it forms itself from a
compare code and the read's own address bit 0, kept by the wrapper from its request register. The compare code
is six wires shared by all nine wrappers and registered in each of them.

========== ====== ==================================================================================
code       wires  meaning
========== ====== ==================================================================================
compare    1      the word captured in this cycle is to be compared
background 3      background number, 0 to 6, or 7 to keep the compare registers clocked between reads
polarity   1      v of the read, or the report command when compare and inject are 0
inject     1      invert the armed bit of the expected word, or the set-up command when compare is 0
========== ====== ==================================================================================

The wrapper's copy of the code has no reset, because a reset would be one more wire through the channel. The
controller's code register clears in a core reset, so the copy is idle from the first ``clk`` edge of the reset.

Each wrapper returns one fail wire, driven by a register. During the march it tells that the last compare
failed. In the set-up cycle at the start of a test, each wrapper clears its record and takes its INJECT set-up
(armed, and the bit number) from its own slice of the write-data bus, which the test drives in that cycle with
the memory enable low. After the march, six report cycles shift out the wrapper's record on the fail wire.
A channel mouth therefore carries at most eight new nets: the six code wires and the fail wires of its two SRAMs.

The wrapper compares the word by rows of eight bits, bit i standing in row i[5:3] and column i[2:0]. Backgrounds 1
to 3 change along a row, so each row is compared bit by bit with the background's column pattern, and column 0,
whose pattern is 0 in every background, needs no gate. Backgrounds 4 to 6 and the polarity (the code's polarity
XOR the read's address bit 0) invert whole rows, so they are applied to each row's result. A row fails when its
compared bits are not all equal to the row's inversion.

An injected bit is found by its row (BIT[5:3]) and its column (BIT[2:0]). When the wrapper is armed and the inject
wire is high, the row that holds the bit is taken out whole. Its compared bits are inverted by the row's inversion
and by the one-hot column of the bit, and the row fails when any of them is 1, in place of its own result.

The lowest failing bit takes its row from the lowest failing row and its column from the lowest differing bit of
that row, read from the injected row's bits when the injection lies in that row. In a compare cycle the fail
register takes the OR of the row results. On the first failing compare after the set-up cycle the wrapper sets its
failed flag and keeps the six-bit number of the lowest failing bit as its record, which later compares leave
alone. The report cycles shift the record out on the fail wire, bit 0 first. The fail wire and the record are
exactly those of release 2.0's compare of the whole word with the expected word, in every cycle and from every
state, and the compare registers are the same.

At synthesis the nine wrappers take 9,132 um2 less than release 2.0's 151,236 um2, in which each compare held
about 600 cells (runs/19_release_2_1_area.rst). The compare by rows is deeper, and the path from the read data to
the record is among the longest of the block (+0.387 ns at sign-off on release 2.1's layout, runs/20_release_2_1.rst).

The controller's counters, delay line and record, and each wrapper's compare registers, are clocked through a
clock gate (mvdr_clock_gate) that runs only while a test is requested or active (in the wrapper, while its code is
not idle), so the registers of the test cost no power in service. The start edge detector and the test state run
on the free-running ``clk``, as do the wrappers' copies of the compare code.

Failure record
--------------

Each wrapper keeps the lowest failing bit of its first failing read. The controller keeps a fail flag for each
SRAM, and records the first cycle in which any SRAM fails: the lowest-numbered SRAM failing in that cycle, with the
background, element and address of that read, taken from a delay line that matches the pipeline from the request
to the compare. In the report cycles it collects the bit number from that SRAM's fail wire. The SRAMs are
numbered as follows.

====== ============= ====== =============
number instance      number instance
====== ============= ====== =============
0      u_sram_p0     5      u_sram_ry0
1      u_sram_p1     6      u_sram_ry1
2      u_sram_p2     7      u_sram_s0
3      u_sram_rn0    8      u_sram_s1
4      u_sram_rn1
====== ============= ====== =============

A test passes when no read of any SRAM failed. An SRAM that fails is reported even where its first failing read
comes after another SRAM's, through its own fail flag.

Fault injection
---------------

INJECT lets the chip, and the testbench, see every comparator and the record work on good memories. The wrapper
of the chosen SRAM (or every wrapper, with ALL) is armed with the chosen bit in the set-up cycle. The controller
raises the inject wire for the one read whose background, element and address equal the chosen ones, and an armed
wrapper then inverts that bit of the expected word. The test must fail at exactly that place and nowhere else.
An INJECT value that names no read (SRAM 9 to 15 without ALL, background 7, element 0, 6 or 7) arms no wrapper or
raises the inject wire at no read, and the test passes. The outcome of each value is given with MBIST_CONTROL in
the Interface.

Start, result and resets
------------------------

The start request crosses from ``hclk`` to ``clk`` as an edge, with a four-phase handshake beside the
configuration handshake in mvdr_config_sync. An accepted write to MBIST_CONTROL loads the INJECT fields into a
holding register without reset, and the request rises one ``hclk`` cycle later. It falls when the synchronized
acknowledge arrives, and a new request can start only after the acknowledge has fallen. ``hresetn`` clears the
request, never the holding register, so a capture in the ``clk`` domain always sees fields that were written
together.

On the ``clk`` side the request passes a two-flop synchronizer whose stages, like the acknowledge, reset to 1. The
acknowledge follows the synchronized request, and the core sees an edge in a cycle in which the synchronized
request is 1 and the acknowledge still 0. After a core reset, the synchronizer and the edge detector therefore
behave as if the request had been high, and a request held over the reset is acknowledged without starting a test.
The core acts on an edge only when it is initialized and no test is requested or running, and otherwise
acknowledges it and does nothing. On the edge that it acts on, it takes the INJECT fields from the holding register
and clears its result.

The result travels back in the status snapshot, which the core sends continuously through the status handshake
(section The crossing). It holds the test's busy flag, DONE, the nine fail flags and the record. The ``hclk`` side
shows the fail flags and the record only with DONE, and forms PASS (DONE and no fail flag) and VALID itself. The
``hclk`` side takes the test's fields only from a snapshot that was loaded after the start handshake ended, which is
the second status capture made with the start handshake idle: the load of that snapshot follows the first
capture, which follows the end of the handshake, which follows the core's edge. The same rule applies after
``hresetn``. MBIST_STATUS.BUSY is set by the accepted write itself and by ``hresetn``, so between the write and the
first such snapshot it reads 1 whatever the core shows, and a second START is ignored.

A core reset ends a running test at once and clears the result. The SRAMs are then initialized by the sweep that
follows every reset, and MBIST_STATUS reads BUSY 0, DONE 0 once the next fresh snapshot arrives. ``hresetn`` alone
leaves a test running. It clears MBIST_STATUS to BUSY 1 and MBIST_FAIL to 0, and the result becomes readable again
once a fresh snapshot arrives.

.. list-table:: Signals of the memory test that cross between the clocks
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``test_request``
     - ``hclk``
     - ``clk``
     - two-flop synchronizer, stages reset to 1
   * - ``test_hold`` (INJECT fields)
     - ``hclk``
     - ``clk``
     - held data, taken on the core's edge
   * - ``test_acknowledge``
     - ``clk``
     - ``hclk``
     - two-flop synchronizer
   * - test result in ``status_hold``
     - ``clk``
     - ``hclk``
     - held data of the status handshake

With the function
-----------------

A test begins only when no bin is in the input stage, in progress or at the output. From the cycle E in which the
core acts on the edge, ``in_ready`` is held low (from cycle E + 1, since it is driven by a register). The bins
already taken are processed and their output bins leave as ``out_ready`` allows. The test starts in the first
cycle in which the input stage is empty, no bin is running or starting, no re-initialization write is pending and
the output stage is empty. From then until the end of the sweep that follows, the sequencer reports itself not
initialized, so STATUS.READY is 0 and ``in_ready`` and ``out_valid`` are low.

The march overwrites every word, so when the test ends the sequencer runs its initialization sweep (256 cycles,
as after a reset) and every bin starts again from its initial state. The sweep's first write follows the test's
last cycle on the request buses, so no write of the sweep is lost. The configuration is kept, the write-back's
rounding sequence continues where it stood, and EVENTS and BINS do not change. The model follows the same rules.

Timing of a test
----------------

With the block idle when the request arrives, the test takes the following cycles of ``clk``, counted from the
cycle E in which the core acts on the edge.

=========================== ============ ===================================================================
phase                       cycles       cycles after E
=========================== ============ ===================================================================
wait for an empty pipeline  1            E + 1, in which the test starts, ``initialized`` 0 from E + 2
set-up                      1            E + 2
march                       17,920       E + 3 to E + 17,922
pipeline and report         10           E + 17,923 to E + 17,932, DONE reads 1 from E + 17,933
initialization sweep        256          E + 17,933 to E + 18,188
=========================== ============ ===================================================================

The pipeline takes four cycles from a read's request to its compare register (request register, macro, read
capture, compare), one for the fail wire, and the report six more with the record's last bit. ``in_ready`` is
therefore low from cycle E + 1 to E + 18,189, 18,189 cycles, and 1 again from cycle E + 18,190. With bins in
flight the wait lasts until the last of them has left the output stage, and every later cycle moves by as much.

Seen from the bus, the request rises one ``hclk`` cycle after the edge that ends the data phase of the START
write, and cycle E begins between T\ :sub:`h` + T\ :sub:`c` and T\ :sub:`h` + 4 T\ :sub:`c` after that edge (the
request passes two synchronizer stages). DONE is set 17,933 cycles after E begins, and the status copy that
carries it reaches MBIST_STATUS between 2 T\ :sub:`c` + 2 T\ :sub:`h` and 11 T\ :sub:`c` + 12 T\ :sub:`h` later
(chapter Clocks, resets and modes, section Status timing). With the block idle, MBIST_STATUS.BUSY therefore reads 0
after 3 T\ :sub:`h` + 17,936 T\ :sub:`c` at the earliest and 13 T\ :sub:`h` + 17,948 T\ :sub:`c` at the latest:
between 6,638 and 6,652 ``hclk`` cycles after that edge at 7.398 ns, and between 6,085 and 6,099 at 6.781 ns.

Timing and power
----------------

The test adds no timing exception. Its paths are those of the function in mode func at the core period, and the
request select adds one gate in front of the request registers. In mode scan the controller and the compare
registers are scan flops like the others, and their clock gates pass the clock under ``scan_en``.

During the march every SRAM is accessed in every cycle, which the function never does, so the test's power and
static IR drop are reported beside those of the workload.
