Clocks, resets and modes
========================

The block has two clock domains. The core runs on ``clk`` and the AHB-Lite slave with its registers runs on
``hclk``, which is asynchronous to ``clk``. Each domain has its own reset. Nothing crosses between the domains
except through the configuration and status handshakes described below.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode scan
     - Uncertainty (hold, setup)
   * - ``clk``
     - 7.398 ns (135.168 MHz)
     - 40 ns
     - 50 ps, 3%
   * - ``hclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 40 ns
     - 50 ps, 3%

The 147.456 MHz speed grade runs ``clk`` at 6.781 ns (147.456 MHz rounded down to the picosecond) and is the
same in every other respect. Every figure that follows from the periods is given for both clocks in section
Figures at both core clocks.

In mode func, ``test_mode`` and ``scan_en`` are low. Mode scan is the shift mode, with ``test_mode`` and
``scan_en`` high. Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``, so no chain crosses
between the domains.

The core gate (``u_clock_gate``, an mvdr_clock_gate around sg13g2_slgcp_1) derives the gated clock of the
microprogram machine and its datapath from ``clk``. Its test enable is ``scan_en``, so the gated registers shift
in mode scan. The gated clock runs while the core is in reset (Microarchitecture, section Clock gating).

Register groups of several units load behind clock gates of their own, each a copy of the same wrapper with
``scan_en`` on its test enable (Microarchitecture, section Register groups behind clock gates). A group gate of a
unit behind the core gate takes the free-running ``clk`` and has the core gate's enable in its own, so no register
stands behind two gates in series. The memory test's controller and each SRAM wrapper's compare registers have a
gate of their own as well (chapter Memory test). The place of each gate in the clock tree is given in the
Floorplan, section Clock trunk.

The crossing
------------

The AHB registers live in the ``hclk`` domain. The core uses its own copy of the configuration, which reaches
it through a four-phase request and acknowledge handshake with the data held stable. The status travels back
through a second handshake of the same kind. Both are in mvdr_config_sync.

On the ``hclk`` side, a flag records that the configuration must be sent. It is set by every write to CONFIG0
or CONFIG1, by the end of ``hresetn``, and as long as the core reports that it has no configuration since its
own reset. When the flag is set and the previous transfer has finished (request low and synchronized
acknowledge low), the registers are copied into a holding register, and one ``hclk`` cycle later the request
rises. The holding register has no reset and changes only in that load cycle. The ``clk`` side synchronizes the
request, captures all 33 configuration bits on one edge when the synchronized request is high and its
acknowledge is still low, and raises the acknowledge. The request falls when the synchronized acknowledge
arrives, and the acknowledge falls when the request is seen low again. The captured configuration is applied by
the sequencer at the next bin start.

The status side works the same way in the other direction, except that it runs continuously. Each time the
previous transfer has finished, the core's event and bin counts are copied into a holding register without
reset, and the request rises one ``clk`` cycle later. The ``hclk`` side captures the counts under the
synchronized request. STATUS.READY does not use the handshake. It is a single flag in the ``clk`` domain, set
when the core is initialized and has captured a configuration since its reset, and passed through a two-flop
synchronizer.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``config_request``
     - ``hclk``
     - ``clk``
     - two-flop synchronizer
   * - ``config_hold`` (33 bits)
     - ``hclk``
     - ``clk``
     - held data, captured when the synchronized request is high and the acknowledge is low
   * - ``config_acknowledge``
     - ``clk``
     - ``hclk``
     - two-flop synchronizer
   * - ``config_needed``
     - ``clk``
     - ``hclk``
     - two-flop synchronizer
   * - ``status_request``
     - ``clk``
     - ``hclk``
     - two-flop synchronizer
   * - ``status_hold`` (40 bits)
     - ``clk``
     - ``hclk``
     - held data, captured when the synchronized request is high and the acknowledge is low
   * - ``status_acknowledge``
     - ``hclk``
     - ``clk``
     - two-flop synchronizer
   * - ``ready_flag``
     - ``clk``
     - ``hclk``
     - two-flop synchronizer
   * - ``rst_n``
     - pin
     - ``clk``
     - asynchronous assertion, release through mvdr_reset_sync

Every synchronizer is an instance of mvdr_sync, whose first stage feeds only its second stage. Every path
between the domains is constrained by a maximum delay of one core period (7.398 ns, and 6.781 ns for the grade)
and has no hold check.
``hresetn`` is an ``hclk`` input and reaches no register in the ``clk`` domain.

The timing below uses one rule for every synchronizer. A change launched in one domain is held by the first
stage at most two destination periods later, because the path is at most one core period long, which is no
longer than either clock period, and the next edge that samples it cleanly follows within one more period.
The second stage then holds it within three destination periods, and a register that acts on the second stage
within four. With T\ :sub:`c` the core period and T\ :sub:`h` = 20 ns:

.. list-table::
   :header-rows: 1

   * - Step of a configuration transfer
     - Worst case
   * - Load cycle, holding register loaded, request rises
     - 3 T\ :sub:`h`
   * - Request to capture in the core (acknowledge rises)
     - 4 T\ :sub:`c`
   * - Acknowledge to the ``hclk`` side, request falls
     - 3 T\ :sub:`h` + T\ :sub:`h`
   * - Request low to acknowledge low
     - 4 T\ :sub:`c`
   * - Acknowledge low to the ``hclk`` side
     - 3 T\ :sub:`h`

Configuration bound
-------------------

After an AHB write, the core's captured configuration equals the AHB registers within the configuration
bound, 42 core cycles at 7.398 ns and 45 at 6.781 ns. The
worst case is a write that lands on the edge at which the previous transfer loads its holding register. That
transfer carries the older values and must finish before the new one starts: T\ :sub:`h` to raise its
request, 4 T\ :sub:`c` to its capture, 4 T\ :sub:`h` until its request falls, 4 T\ :sub:`c` until the
acknowledge falls and 3 T\ :sub:`h` until that is seen. The new transfer then takes 3 T\ :sub:`h` to raise its
request and 4 T\ :sub:`c` to be captured. The sum is 11 T\ :sub:`h` + 12 T\ :sub:`c`, which is 308.8 ns
(41.7 core cycles) at 7.398 ns and 301.4 ns (44.4 core cycles) at 6.781 ns. With no transfer in flight, a write
is captured within 3 T\ :sub:`h` + 4 T\ :sub:`c`, which is 13 core cycles at both periods.

After ``hresetn`` is released, the reset values are captured within 3 T\ :sub:`h` + 4 T\ :sub:`c` (13 core
cycles), because the send flag comes out of reset set and the request is low.

After the core reset is released, the configuration is captured within the configuration bound. The minimum
length of ``rst_n`` ensures that the send flag is set before the release. The worst case is a transfer whose
request was already high, so that its capture comes 3 T\ :sub:`c` after the release and a second transfer
follows it (10 T\ :sub:`h` + 11 T\ :sub:`c`, 38.1 core cycles at 7.398 ns and 40.5 at 6.781 ns). Initialization takes 256 cycles after the
release, so the first bin after a core reset always uses the AHB registers, unless ``hresetn`` is held.

The captured configuration becomes active at the next bin start. A bin in progress finishes with the
configuration it started with, so every field of a new configuration is first used by one bin. When the core is
idle, the next bin that starts uses the captured configuration.

Status timing
-------------

The status loop, from one load of the holding register to the next, takes at most 10 T\ :sub:`c` +
8 T\ :sub:`h` (234.0 ns at 7.398 ns), and a load is captured 4 T\ :sub:`h` + T\ :sub:`c` later. A change of the
core's counts therefore reaches EVENTS and BINS within 11 T\ :sub:`c` + 12 T\ :sub:`h`, which is 321.4 ns or 17
``hclk`` cycles at 7.398 ns, and 314.6 ns or 16 ``hclk`` cycles at 6.781 ns.

STATUS.READY follows the core's flag through a synchronizer. It rises within T\ :sub:`c` + 3 T\ :sub:`h`
(4 ``hclk`` cycles) of the end of initialization, and falls within 3 T\ :sub:`h` (3 ``hclk`` cycles) of the
assertion of ``rst_n``, because the flag is cleared asynchronously by the core reset. READY is 1 only when the
core is out of reset, initialized, and holds a configuration captured since its reset.

Resets
------

``rst_n`` asserts asynchronously and is released through mvdr_reset_sync, a two-stage synchronizer on
``clk``. Every control register of the core has an asynchronous reset from the synchronized reset, and
datapath registers have none. ``hresetn`` is used as delivered. AHB-Lite releases it in step with ``hclk``, so
it is timed as an ``hclk`` input and resets the ``hclk`` registers asynchronously, and the slave accepts a
transfer in the first cycle after its release. Both clocks must run during either reset. ``hclk`` may stop
outside ``hresetn`` while SYNC_BUSY and MBIST_STATUS.BUSY read 0. The core runs on, and STATUS, EVENTS and BINS
are current within the status bound after ``hclk`` restarts.

Reset lengths
-------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Set by
   * - ``rst_n``
     - 11 ``clk`` cycles (81.4 ns at 7.398 ns, 74.6 ns at 6.781 ns)
     - return of the status acknowledge
   * - ``hresetn``
     - 2 ``hclk`` cycles (40 ns, 5.4 ``clk`` cycles at 7.398 ns and 5.9 at 6.781 ns)
     - return of the configuration acknowledge

A reset clears the request of the handshake that it sends, but not the holding register, so a capture that is
under way on the other side still sees one complete word set. The minimum length makes sure that every such
capture has ended, and that the other side's acknowledge is low again, before the source loads its holding
register and reads the acknowledge after the release.

For ``rst_n``, the status request falls at the assertion. The ``hclk`` side may still capture until
3 T\ :sub:`h` later, and its acknowledge is low within 4 T\ :sub:`h` = 80 ns. After the internal release at
edge R, the core side loads its holding register at R + 2 and samples the acknowledge for its next decision at
R + 2 as well, so the low acknowledge must be held by the first stage by then. That requires
L\ :sub:`int` + 2 T\ :sub:`c` ≥ 4 T\ :sub:`h` + 2 T\ :sub:`c`, which is an internal reset of at least 80 ns.
The internal reset lasts at least one core period longer than the pin, so the pin must be low for
4 T\ :sub:`h` - T\ :sub:`c`. That is 72.6 ns (9.8 core cycles) at 7.398 ns and 73.2 ns (10.8 core cycles) at
6.781 ns, so 11 core cycles serve both clocks. This also covers the synchronizer that sets the send flag from the core's
flag (4 T\ :sub:`h`). Everything else in the core clears within one clock edge. The SRAM enables are low from
the first edge in reset, which clears the request register of every SRAM wrapper.

For ``hresetn``, the configuration request falls at the assertion. The core may still capture until
3 T\ :sub:`c` later, and its acknowledge is low within 4 T\ :sub:`c`. The ``hclk`` side loads its holding
register two edges after the release, which is always later than that, and reads the acknowledge sampled at
that edge, so the low acknowledge must be held by the first stage by then. That requires
L + 2 T\ :sub:`h` ≥ 4 T\ :sub:`c` + 2 T\ :sub:`h`, which is L ≥ 4 T\ :sub:`c` (29.6 ns at 7.398 ns, 27.1 ns at
6.781 ns), rounded up to 2 ``hclk`` cycles.
The ``hclk`` registers reset asynchronously and need no clock edge.

Reset of one domain alone
-------------------------

A core reset alone leaves the AHB slave fully working. The registers keep their values, and writes during the
core reset are held and sent after its release. STATUS.READY falls within 3 ``hclk`` cycles and SYNC_BUSY
stays set until the configuration has been captured after the release. EVENTS and BINS keep their last values
until the first status transfer after the release, at most 3 T\ :sub:`c` + 4 T\ :sub:`h` (6 ``hclk`` cycles
at either period) after it, and then count from 0. Bins in the input buffer, in progress or waiting at the output are discarded,
and the core's configuration returns to the reset values until the registers' values are captured again.

An AHB reset alone leaves the core running. Bins keep streaming with the active configuration. The registers
return to their reset values at the assertion, and after the release these values are sent to the core within
13 core cycles and used from the next bin start. Status transfers wait while ``hresetn`` is low and resume after
the release. EVENTS and BINS read 0 until the first capture after the release, within the status bound. That
copy can hold counts from before the reset, and the counts at the release are shown within the status bound.
READY reads 0 until its synchronizer has refilled, which is in the second ``hclk`` cycle after the release.

Figures at both core clocks
---------------------------

Each figure below follows from the rules of this chapter and of the memory test chapter, stated in time with
T\ :sub:`c` the core period and T\ :sub:`h` = 20 ns. A bound in cycles is the time rounded up to whole cycles
of the clock that counts it. Where the two periods give different counts, the 147.456 MHz grade is held to its
own.

.. list-table::
   :header-rows: 1
   :widths: 34 26 20 20

   * - Figure
     - Time
     - ``clk`` at 7.398 ns
     - ``clk`` at 6.781 ns
   * - ``rst_n`` minimum
     - 4 T\ :sub:`h` - T\ :sub:`c` needed
     - 11 ``clk`` (9.8 needed)
     - 11 ``clk`` (10.8 needed)
   * - ``hresetn`` minimum
     - 4 T\ :sub:`c` needed
     - 2 ``hclk``
     - 2 ``hclk``
   * - configuration bound, after a write or the release of ``rst_n``
     - 11 T\ :sub:`h` + 12 T\ :sub:`c`
     - 42 ``clk`` (308.8 ns)
     - 45 ``clk`` (301.4 ns)
   * - configuration captured after the release of ``hresetn``, or after a write with no transfer in flight
     - 3 T\ :sub:`h` + 4 T\ :sub:`c`
     - 13 ``clk``
     - 13 ``clk``
   * - status bound, a change of the counts or the test's result to the ``hclk`` registers
     - 11 T\ :sub:`c` + 12 T\ :sub:`h`
     - 17 ``hclk`` (321.4 ns)
     - 16 ``hclk`` (314.6 ns)
   * - EVENTS and BINS exact after the last output bin is taken
     - 13 T\ :sub:`c` + 12 T\ :sub:`h`, then the next ``hclk`` edge
     - 18 ``hclk``
     - 18 ``hclk``
   * - EVENTS and BINS cleared after the release of ``rst_n``
     - 3 T\ :sub:`c` + 4 T\ :sub:`h`
     - 6 ``hclk``
     - 6 ``hclk``
   * - SYNC_BUSY clear after a write
     - 18 T\ :sub:`h` + 16 T\ :sub:`c`
     - 24 ``hclk`` (478.4 ns)
     - 24 ``hclk`` (468.5 ns)
   * - MBIST_STATUS reads 0 after the release of ``rst_n`` during a test or its START transfer (or of ``hresetn``
       where both resets meet and it is released later)
     - 22 T\ :sub:`c` + 24 T\ :sub:`h`, two status bounds
     - 33 ``hclk`` (642.8 ns)
     - 32 ``hclk`` (629.2 ns)
   * - STATUS.READY rises after initialization
     - T\ :sub:`c` + 3 T\ :sub:`h`
     - 4 ``hclk``
     - 4 ``hclk``
   * - the core acts on a START (cycle E begins)
     - T\ :sub:`h` + 4 T\ :sub:`c`
     - 49.6 ns
     - 47.1 ns
   * - START handshake back to idle
     - 8 T\ :sub:`h` + 8 T\ :sub:`c`
     - 219.2 ns (29.6 ``clk``, 11.0 ``hclk``)
     - 214.2 ns (31.6 ``clk``, 10.7 ``hclk``)
   * - MBIST_STATUS.BUSY clears after the START, block idle
     - 3 T\ :sub:`h` + 17,936 T\ :sub:`c` to 13 T\ :sub:`h` + 17,948 T\ :sub:`c`
     - 6,638 to 6,652 ``hclk`` (132.8 to 133.0 us)
     - 6,085 to 6,099 ``hclk`` (121.7 to 122.0 us)
   * - ``in_ready`` low for a test, block idle
     - 18,189 T\ :sub:`c`
     - 134.6 us
     - 123.3 us
   * - hop of eight samples at 24 kHz
     - 333.33 us
     - 45,056 ``clk``
     - 49,152 ``clk``
   * - maximum delay of every crossing and reset path
     - T\ :sub:`c`
     - 7.398 ns
     - 6.781 ns

STATUS.READY falls within 3 ``hclk`` cycles of the assertion of ``rst_n`` and its synchronizer refills in the
second ``hclk`` cycle after ``hresetn``, at either period. The hop is counted at the exact clocks, 135.168 MHz
(5,632 times the sample rate) and 147.456 MHz (6,144 times). The frame goals stay in core cycles at both periods,
45,056 for a frame and 32,000 for its latency, so the grade meets them with 305.5 us and 217.0 us.

Ports during and after each reset
---------------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - During ``rst_n``
     - After ``rst_n``
     - During ``hresetn``
     - After ``hresetn``
   * - ``in_ready``
     - 0
     - 0 until initialization ends, then 1 from the 260th rising ``clk`` edge after ``rst_n`` rises, so the first bin is taken at the 261st
     - unchanged
     - unchanged
   * - ``out_valid``
     - 0
     - 0 until the first output bin
     - unchanged
     - unchanged
   * - ``out_data``
     - holds its value (no reset)
     - undefined until the first output bin after the reset
     - unchanged
     - unchanged
   * - ``hreadyout``, ``hresp``
     - 1, 0
     - 1, 0
     - 1, 0
     - 1, 0
   * - ``hrdata``
     - normal
     - normal
     - 0
     - 0 outside a read data phase
   * - ``scan_out``
     - last flop of each chain
     - last flop of each chain
     - last flop of each chain
     - last flop of each chain

Inputs are ignored by the logic that is in reset. ``out_valid`` falls asynchronously when ``rst_n`` asserts, so
an output bin that is on offer at that moment is withdrawn.

Test mode
---------

``test_mode`` high makes mvdr_reset_sync pass ``rst_n`` straight to the core registers, so the pin asserts and
releases them without the synchronizer and a tester controls every reset directly. ``hresetn`` needs no bypass
because it is used as delivered. In mode scan both reset pins are held high while shifting, so the registers
with asynchronous reset shift like the others. In mode func ``test_mode`` must be low and must not change.
