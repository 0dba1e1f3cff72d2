===========
Integration
===========

The block ``mvdr`` is handed to the chip top as one hard macro with a LEF abstract, Liberty timing models, SPEF,
the SDC of each mode, the final netlist, the merged GDS and the rule report. It is placed as a block of
2,379.84 x 1,587.60 um whose southeast corner belongs to the chip's fuse bank. It has one supply pair and two
clocks, ``clk`` for the core and ``hclk`` for the AHB-Lite slave.

Outline
-------

The abstract has its origin at the lower left corner. Its OVERLAP outline is the die less the fuse-bank keep-out,
which spans x 1,903.68 to 2,379.84 um and y 0 to 396.90 um in block coordinates. No layer of the abstract is
obstructed in the keep-out and no pin lies on its edges, so the chip may place cells and route on every layer
there.

The block must be placed R0 with its origin on a multiple of 0.48 um in x and of 1.68 um in y. The site grid
then continues into the block, and the block's reserved Metal5 tracks fall on the chip's Metal5 tracks.

The supply straps and the edge rails reach up to 0.63 um beyond the north and south edges (TopMetal1 via pads and
strap ends, Metal1 rails by 0.22 um). The obstructions of the abstract include this overhang, and the chip keeps
its spacing rules to it as to any other obstruction.

Routing over the block
----------------------

The chip may route over the block on Metal5 only, and only on the reserved tracks at

    y = 0.84 + 1.68 m um, for m = 0, 1, 2, ...

in block coordinates, which are every fourth track of a 0.42 um grid from the block's origin. The chip's Metal5
tracks over the block must follow that grid. Every other track, and Metal1 to Metal4 and TopMetal1, is obstructed
over the block outside the keep-out. TopMetal2 carries nothing of the block and is the chip's.

The Metal5 obstructions are strips between the reserved tracks, each 0.315 um from the track's centre line. They
are declared with a design-rule width of 0.21 um, so a chip wire of minimum width on a reserved track needs only
the minimum spacing of 0.21 um to them. Without that width the strips, which are wider than 0.39 um, would ask
0.24 um and close every reserved track. Every block shape that is wider than 0.39 um keeps 0.24 um from the
reserved tracks, as the rule report checks.

Pins
----

Signal pins are rectangles of 0.20 x 0.72 um on the die's edge. No pin stands on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west
     - Metal3
     - ``in_valid``, ``in_ready``, ``in_data[142:0]``
   * - east
     - Metal3
     - ``out_valid``, ``out_ready``, ``out_data[70:0]``
   * - north
     - Metal4
     - ``clk`` at x = 1,189.92 um, the head of the clock trunk, then ``hclk``, ``hresetn`` and the AHB-Lite
       ports, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``

The position of every pin is in the pin-order file ``handoff/mvdr_pins.csv``, one line a pin with its edge, its
index along the edge, direction, layer and centre. The pins are listed clockwise from the northwest corner: the
north edge from west to east, the east edge from north to south and the west edge from south to north. Every port
of the final netlist is a pin of the abstract, and the ports and their function are given in the Interface
specification.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the block's grid, 2.2 um wide. A VSS strap
is centred at x = 12.54 + 50.16 n um and a VDD strap 25.08 um east of it, which gives 48 VSS and 47 VDD straps.
The straps east of x = 1,903.68 um start at the north edge of the keep-out. The chip feeds the straps from its own
TopMetal2 through TopVia2 where its straps cross them. The cells' rails and the SRAM straps join the TopMetal1 straps
inside the block, as the Power grid section of the specification describes.

.. list-table:: Feed points and IR-drop share
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - TopMetal2 straps of the chip over the block
     - one strap of a horizontal VDD and VSS pair at y = 150 + 300 k um (k = 0 to 4)
     - the other strap of each pair
   * - Feed points of the IR-drop analysis
     - 226, where each strap crosses a VDD TopMetal1 strap (x = 37.62 + 50.16 n um), none over the keep-out
     - 230, at the VSS TopMetal1 straps (x = 12.54 + 50.16 n um), none over the keep-out
   * - Block's share of the static IR-drop budget, and its measured drop at 135.168 and 147.456 MHz
     - 1% (12 mV), measured 0.132% and 0.141%, in the memory test 0.372% and 0.406%
     - 1% (12 mV), measured 0.131% and 0.138%, in the memory test 0.363% and 0.396%
   * - Chip's share, from its supply pads to the feed points
     - 2% (24 mV)
     - 2% (24 mV)

The feed points are listed in ``signoff/mvdr.power.toml``, which ``scripts/feed_points.py`` writes from the
grid's settings, and the analysis puts both nets' points on the centre line of each pair. The measured drop is that of the whole sign-off run (runs/signoff_excerpts.rst), with ideal
supplies at the feed points and the activity of the workload run at the typical corner, and that of the memory
test from the same layout with one test's march as the workload (``signoff/mvdr_memory_test.toml``, and
``signoff/mvdr_147m_memory_test.toml`` at the grade's clock).

The two shares add up to the limit of the specification, because the drop inside the block and the drop in the
chip's grid add.

Clocks
------

``clk`` enters at the middle of the north edge and ``hclk`` above the AHB registers. Both trees are built inside
the block and are propagated in every view. The chip's clock tree balances the block's ``clk`` port against the
block's insertion delay.

.. list-table:: Clock insertion delay
   :header-rows: 1

   * - Clock
     - Earliest sink, slow corner
     - Latest register, slow corner
     - Skew over the registers
     - Limit
   * - ``clk``
     - 1.865 ns (clock pin of ``u_sram_p2``)
     - 2.599 ns
     - 0.212 ns
     - 2.7 ns insertion, 0.6 ns skew
   * - ``hclk``
     - 0.474 ns
     - 0.482 ns
     - 0.008 ns
     -

The ``clk`` figures come from the clock report of the final database (``make check-clock``,
``build/final/clock.rpt``) with an ideal edge at the port, and the ``hclk`` figures from the clock-tree arcs of the
slow timing model at its smallest input transition. The earliest sinks of ``clk`` are the SRAM clock pins, which
run ahead of their capture registers by a designed 0.539 to 0.633 ns, so the spread between the minimum and maximum
clock-tree arcs of the models is wider than the skew over the registers. The chip's tree should balance the
``clk`` port against the models' arcs of each corner.

Resets
------

Both clocks must run during either reset. When ``hclk`` may stop outside ``hresetn``, the reset lengths, the
behaviour of each reset alone and the state of every port during and after a reset are given in the Clocks, resets
and modes section of the specification.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 1
     - Start ``clk`` and ``hclk``, with ``test_mode`` and ``scan_en`` low.
   * - 2
     - Assert ``rst_n`` for at least 11 ``clk`` cycles and ``hresetn`` for at least 2 ``hclk`` cycles. Both
       assert asynchronously and in any order.
   * - 3
     - Release ``hresetn`` in step with ``hclk``. The AHB slave accepts a transfer in the first cycle after it.
   * - 4
     - Release ``rst_n`` at any time. It reaches the core through a two-stage synchronizer on ``clk``, the
       SRAMs are initialized, and ``in_ready`` rises at the 260th rising ``clk`` edge after the release.
   * - 5
     - Write the configuration. STATUS.READY shows that the core is initialized and holds the configuration,
       and every later write reaches the core within 42 core cycles (45 on the 147.456 MHz grade).

Scan and test mode
------------------

In mode func, ``test_mode`` and ``scan_en`` are held low and must not change. Mode scan is the shift mode, with
both high and both clocks at 40 ns. Scan chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are
clocked by ``clk`` and chain 7 by ``hclk``, so no chain crosses between the clocks and the chip may shift the two
domains at different times. ``scan_en`` is also the test enable of the core's clock gate. ``test_mode`` passes
``rst_n`` straight to the core's registers past the synchronizer, so that a tester controls the reset directly.
Both reset pins are held high while shifting. The chain lengths are given in the scan chain report of the placement
step. Capture is not constrained.

Memory test
-----------

From release 2.0 the block tests its own nine SRAMs (specification, chapter Memory test). The test runs March C-
over seven data backgrounds on all nine SRAMs at once, on ``clk`` in mode func, over the function's
own request and read paths. The chip needs no port, clock or mode for it, only the AHB registers:

1. Release both resets and wait until STATUS.READY reads 1 and MBIST_STATUS.BUSY reads 0.
2. Write MBIST_CONTROL = 0x0000_0001 (START).
3. Poll MBIST_STATUS until BUSY reads 0. With the block idle this takes 6,638 to 6,652 ``hclk`` cycles (about
   133 us) at 135.168 MHz and 6,085 to 6,099 (about 122 us) at 147.456 MHz: 17,920 operations and 13 cycles of
   start, pipeline and report on ``clk``, and the two crossings.
4. MBIST_STATUS = 0x0000_0006 (DONE and PASS) means that every SRAM passed. Otherwise the FAIL bits name every SRAM
   that failed and MBIST_FAIL gives the first failure: SRAM, background, element, address and lowest failing bit.

The block is out of service during the test. ``in_ready`` is low from the request until the initialization sweep
after the test has ended (18,189 ``clk`` cycles with the block idle), and every bin starts again from its initial
state. The configuration registers, EVENTS and BINS keep their values. The chip runs the test at power-up or in
production test, never inside a frame, because the bins of a frame would wait for it.

To check the test itself, the chip writes START with INJECT and the place of one bit (MBIST_CONTROL, Interface).
On good memories the test must then fail at exactly that SRAM, background, element, address and bit, and MBIST_FAIL
reads back the INJECT fields in the same bit positions with VALID at 1. With ALL, every FAIL bit is set and SRAM 0
is recorded.

The test finds stuck-at, transition and address-decoder faults, a read that is not performed, a read bit that is too
slow for the clock, inversion, idempotent and state coupling between words, and state coupling between the bits of
a word, in every SRAM, together with faults on the request and read wires between the wrappers' registers and the
macros. It leaves untested:

* the macros' own BIST ports, which stay tied off in the wrappers,
* the byte mask, which is tied high, since the function writes whole words,
* data retention, because the test has no pause,
* inversion and idempotent coupling between two bits of one word, and linked or pattern-sensitive faults.

The ID register's REVISION tells software which register map it has. REVISION 4 (releases 2.0 and 2.1) has the
memory test, REVISION 3 (release 1.2) has OMNI without it, and REVISION 2 (releases 1.0 and 1.1) neither. Offsets
0x18 to 0x20 read 0 and ignore writes below REVISION 4.

During the march every SRAM is read or written in every cycle, which the function never does. The power and static
IR drop of the test are given beside those of the workload in the README, and both stay within the block's share of
the drop.

Spare cells
-----------

The block carries 148 groups of spare cells in its base layers, so that a logic fix found after the masks are made
needs new metal masks only. Every group holds the same 14 cells, named ``spare_<group>_<cell>``:

.. list-table::
   :header-rows: 1

   * - Cells
     - Names
     - Inputs
   * - two inverters (``sg13g2_inv_2``)
     - ``inv0``, ``inv1``
     - tied low
   * - NAND2, NOR2, AOI21, OAI21, XOR2, MUX2 (drive 1)
     - ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``xor2``, ``mux2``
     - tied low
   * - buffer (``sg13g2_buf_4``)
     - ``buf``
     - tied low
   * - two flip-flops with asynchronous reset (``sg13g2_dfrbp_1``)
     - ``dff0``, ``dff1``
     - D, CLK and RESET_B tied low
   * - three tie-low cells (``sg13g2_tielo``)
     - ``tie0`` to ``tie2``
     - hold the inputs above, at most eight each, on the nets ``spare_<group>_low0`` to ``low2``

Every output of a spare cell is open. The flip-flops are held in reset, so their outputs are defined from power
up. Their clock pins are tied rather than joined to the tree: a joined flop would load a leaf net and burn clock
power for nothing, and would take part in the tree's balance. An ECO that uses a spare flop joins its CLK pin to
the nearest leaf net of its clock and times the change. The spare cells are in no scan chain, and no spare cell is
counted in the clock report.

The lattice leaves the SRAMs free. The open core is split into columns at the stacks' and the keep-out's inner
edges, with rows at most 151.2 um apart running 50.4 um in from the die's edges, and one row down the middle of each
SRAM channel. A group moved off a blocked point stays on its own side of a stack's edge, and a group is added where
a place in the rows is still further than 96.2 um from every group. Every register stands within 96.9 um of a
group. ``handoff/mvdr_spares.csv`` lists every spare cell with its master, the lower left corner of its placement
in block coordinates and its group; ``make views`` writes it from the final database.

Releases 1.2 to 2.4
-------------------

Release 1.2 patched release 1.1 in its metal layers to add CONFIG0.OMNI (ID 0x4D56_0003), on 23 spare cells, with
the base layers, outline, pins and pin order unchanged; its views are kept in ``handoff/release_1_2/`` and its
build at its own commit. Release 2.0 is a new base with the same outline, macro placement, pins, pin order and
ports as release 1.2, so it drops into the same place on the chip, but every mask changes. What changes for the
chip against release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - ID
     - 0x4D56_0003
     - 0x4D56_0004, REVISION 4
   * - offsets 0x18 to 0x20
     - read 0, writes ignored
     - MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL (Memory test above)
   * - ``hwdata[29]``, ``hrdata[29]``
     - unread, constant 0
     - MBIST_CONTROL.BIT and MBIST_FAIL.BIT, with arcs to ``hclk``
   * - OMNI registers
     - three spare flip-flops outside the scan chains
     - ordinary flops in the chains
   * - spare cells
     - 1,848, 23 of them used
     - 150 groups, 2,100 cells, all unused, every register within 100 um of a group
   * - masks
     -
     - all (new placement)

Release 2.1 is a new base again, with release 2.0's function, register map, ID, outline, macro placement, pins,
pin order and ports, so it drops into release 2.0's place and software sees no change. Its RTL recovers area
inside the block (runs/20_release_2_1.rst). What changes for the chip against release 2.0:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - pins, pin order, ports, function, registers, ID
     -
     - unchanged
   * - timing views
     - release 2.0's models
     - new models and SPEF from the new layout; the arcs move with the new clock tree and placement
   * - ``clk`` insertion, skew, slow corner
     - 2.618 ns, 0.147 ns
     - 2.514 ns, 0.259 ns
   * - power of the workload, typical corner
     - 65.3 mW
     - 39.2 mW
   * - power of the memory test's march
     - 118.5 mW
     - 107.0 mW
   * - spare cells
     - 150 groups, 2,100 cells
     - 148 groups, 2,072 cells, every register within 96.9 um of a group
   * - masks
     -
     - all (new placement)

Release 2.2 keeps release 2.1's RTL, layout and views (final DEF sha256 c34b05cf...), so nothing changes for the
chip and no mask changes. It changes the testbench and the constraints, which now take the core period as a
variable, and it states the figures of the crossings and resets at both core clocks (specification, Clocks, resets
and modes, section Figures at both core clocks). The core reset's minimum is 11 ``clk`` cycles from release 2.2,
one more than release 2.1 stated, and serves both clocks.

Release 2.3 is a new base with release 2.1's RTL, function, register map, ID, outline, macro placement, pins, pin
order and ports, laid out for the 147.456 MHz grade and signed off at both clocks (runs/24_release_2_3.rst). What
changes for the chip against release 2.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.3
   * - core clocks
     - 135.168 MHz
     - 135.168 MHz or 147.456 MHz (147.456 MHz grade above)
   * - timing views
     - release 2.1's models
     - new models and SPEF from the new layout, for both grades
   * - ``clk`` insertion, skew, slow corner
     - 2.514 ns, 0.259 ns
     - 2.599 ns, 0.212 ns
   * - power of the workload, typical corner, at 135.168 MHz
     - 39.2 mW
     - 39.95 mW
   * - power of the memory test's march, typical corner, at 135.168 MHz
     - 107.0 mW
     - 109.1 mW
   * - spare cells
     - 148 groups, 2,072 cells
     - the same lattice, 148 groups, 2,072 cells
   * - masks
     -
     - all (new placement)

Release 2.4 keeps release 2.3's RTL, function, register map, ID, outline, macro placement, pins, pin order, ports
and spare cells. Its clock trunk reaches every cell pin through a straight via stack, so no trunk wire lies off
Metal4 and Metal5 (runs/25_release_2_4.rst). What changes for the chip against release 2.3:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.3
     - Release 2.4
   * - timing views
     - release 2.3's models
     - new models and SPEF from the new route, for both grades
   * - ``clk`` insertion, skew, slow corner
     - 2.599 ns, 0.212 ns
     - 2.648 ns, 0.251 ns
   * - trunk wires off Metal4 and Metal5, at every length
     - 1,107, up to 1.08 um on Metal2 and Metal3
     - 0
   * - masks
     -
     - all (the ECO stage's repairs add and move cells; every routing layer from Via1 to Metal5)

147.456 MHz grade
-----------------

From release 2.3 the chip may clock the block at 135.168 MHz or at 147.456 MHz. The one layout is signed off at
both clocks, and every view serves both grades. The grades differ only in the core period and what follows it.

.. list-table:: Clock constraints of each grade
   :header-rows: 1

   * - Figure
     - 135.168 MHz (``mvdr``)
     - 147.456 MHz (``mvdr_147m``)
   * - ``clk`` period
     - 7.398 ns
     - 6.781 ns
   * - ``clk`` setup uncertainty, hold uncertainty
     - 0.222 ns, 0.05 ns
     - 0.204 ns, 0.05 ns
   * - bound of each crossing and of ``rst_n`` (set_max_delay)
     - 7.398 ns
     - 6.781 ns
   * - bin ports, against the mean ``clk`` arrival of the block's registers
     - inputs 2.6 ns, outputs 3.3 ns
     - the same
   * - AHB ports, against ``hclk`` (20 ns)
     - inputs 9 ns, outputs 10 ns
     - the same
   * - scan shift
     - 40 ns
     - the same
   * - mode constraints written by ``make views``
     - ``build/views/mvdr_func.sdc``, ``mvdr_scan.sdc``
     - ``build/views/mvdr_147m_func.sdc``, ``mvdr_147m_scan.sdc``
   * - worst setup slack, func, slow corner (release 2.4)
     - +0.942 ns
     - +0.343 ns
   * - worst hold slack, both modes, all corners (release 2.4)
     - +0.076 ns
     - +0.076 ns
   * - power of the workload, typical corner (release 2.4)
     - 39.93 mW (a frame every 45,056 cycles)
     - 41.94 mW (a frame every 49,152 cycles)
   * - power of the memory test's march, typical corner (release 2.3's layout)
     - 109.1 mW
     - 119.0 mW
   * - static IR drop, workload (release 2.4) and memory test (release 2.3's layout)
     - 0.131% and 0.130% (workload), 0.372% and 0.363% (memory test), VDD and VSS
     - 0.140% and 0.136%, 0.406% and 0.396%

The Liberty models, the abstract, the netlist and the SPEF are the same for both grades, because the arcs of the
models do not depend on the period. The chip picks the mode constraints of its grade. The crossing and reset
figures in cycles differ between the grades (specification, Clocks, resets and modes, section Figures at both core
clocks). Everything else in this document holds for both.

Timing views
------------

Each timing model is written from the routed design with the extracted parasitics of its corner, in a session of
its own, with the propagated clock trees and in mode func. Its constraints are the functional ones without a
driving cell on ``clk`` and ``hclk`` and without the OCV derates, so the chip applies its own drivers and derates
to the model's arcs. The arcs are tables of input slew and output load. ``scan_en`` and ``test_mode`` have no arcs,
and shift timing through the scan ports is not in the models. The chip times shift with the block's netlist, its
SPEF and its scan SDC.

The model writer characterizes an input with large slews on the other inputs. An input whose path meets other
inputs' paths in a gate, such as ``hready``, ``hsel``, ``htrans`` and ``hwdata`` in the address and write decode,
therefore reads up to about 0.17 ns more setup than flat timing gives. No input reads less, and the outputs agree
with flat timing within a few picoseconds. The check and its tolerance are given in the Hand-off views section
of the Verification document.

The SDC files are written from the final database after the clock tree, with each port budget bound to the
register nearest the mean clock arrival (``-reference_pin`` on a pin inside the block). The chip reads them with
the block's instance as the current instance.

The slow and fast SPEF files carry the capacitance scale of their corner in their ``*C_UNIT`` line (1.12 PF and
0.88 PF), so a reader must honour a unit other than 1 PF. The typical file is nominal.

Views
-----

Every view is built by ``make views`` from the final database, except the GDS, which ``make final`` merges, and
the rule report. ``make handoff`` copies the views that are committed into ``handoff/``. Each of them begins with
a line that names ``make views``, and sign-off holds each one equal to the one just built.

.. list-table::
   :header-rows: 1

   * - View
     - Built file
     - Make target
     - Committed in
   * - merged GDS
     - ``build/final/mvdr.gds``
     - ``final``
     -
   * - LEF abstract
     - ``build/views/mvdr.lef``
     - ``views``
     - ``handoff/mvdr.lef``
   * - Liberty at slow, typical and fast
     - ``build/views/mvdr_slow.lib``, ``mvdr_typ.lib``, ``mvdr_fast.lib``
     - ``views``
     - ``handoff/``
   * - pin order
     - ``build/views/mvdr_pins.csv``
     - ``views``
     - ``handoff/mvdr_pins.csv``
   * - spare cells
     - ``build/views/mvdr_spares.csv``
     - ``views``
     - ``handoff/mvdr_spares.csv``
   * - SPEF at slow, typical and fast
     - ``build/views/mvdr_slow.spef``, ``mvdr_typ.spef``, ``mvdr_fast.spef``
     - ``views``
     -
   * - SDC of modes func and scan
     - ``build/views/mvdr_func.sdc``, ``mvdr_scan.sdc``
     - ``views``
     -
   * - netlist without and with supply pins
     - ``build/views/mvdr.v``, ``mvdr_pg.v``
     - ``views``
     -
   * - rule report
     - ``build/rule_report.txt``
     - ``check-rules``
     -

``make check-views`` checks the abstract and the slow model against the rules and against flat timing.

What is signed off
------------------

The Status section of the README is the authority on what is signed off, and a view is only as good as the
database it was built from. Sign-off judges the GDS, the netlist and the timing of the flat layout with its own
extraction. It does not judge the timing models against the layout, nor flat timing across the chip and the
block. The model check stands in for the first, and the second is the chip's.

The whole sign-off runs of release 2.4 in ``make signoff`` on a shallow clean clone, one for each grade on the
same final DEF (runs/signoff_excerpts.rst), passed every check in modes func and scan at the slow, typical and fast
corners, and the project's own checks passed on that layout. The rule report's three counts on its final DEF are
zero, the trunk's wires counted at every length. Releases 1.1 to 2.3 were signed off at their own commits.
