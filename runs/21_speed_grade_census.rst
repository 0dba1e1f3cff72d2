Speed grade census
==================

Release 2.1's routed layout (final DEF sha256 c34b05cf...) was timed with the constraints of the 147.456 MHz
grade: a core period of 6.781 ns, setup uncertainty of 0.204 ns and every crossing and reset bound at 6.781 ns,
with everything else as the product's. No layout, netlist or RTL changed. The figures below are measurements of
the 135.168 MHz layout at the faster clock, taken as the start of release 2.3's timing budget. They are not the
grade's sign-off figures, and the README does not quote them as such.

At 6.781 ns the layout fails setup at the slow corner in mode func only: 85 endpoints, worst -0.268 ns, -5.394 ns
in all. The slack falls by exactly the 0.599 ns that the period and uncertainty take (the product's worst path,
+0.331 ns, is the grade's worst). Three classes fail, the write-back's normalization (74 endpoints), the memory
test's compare in the wrappers (10) and one path inside a lane's multiplier. Every other class passes, several by
less than 100 ps. Hold, slew, capacitance, fanout and the clock figures do not move.

Runs
----

Sign-off ran both configurations on the same layout, side by side on four threads each. The census script then
timed every endpoint's worst late path in each mode and corner on the same DEF, with the SPEF that the grade's
sign-off run extracted and the constraints with ``CORE_PERIOD=6.781``, two sessions at a time.

=======================  ==========  ========================================================================
run                      time        result
=======================  ==========  ========================================================================
sign-off, grade          3 min 56 s  SIGNOFF FAIL: slack failed (setup, func, slow), electrical and clocks
                                     passed
sign-off, product        3 min 56 s  SIGNOFF PARTIAL, 3 passed: setup +0.331 ns and hold +0.078 ns, as in
                                     release 2.1's recorded run
census, six sessions     2 min 3 s   func and scan at the slow, typical and fast corners, 38 to 42 s a
                                     session, 15,702 late endpoints in func and 15,701 in scan
tables                   6 s         the tables below
=======================  ==========  ========================================================================

The commands, from the repository's root::

    signoff run signoff/mvdr_147m.toml -j 4 --only slack,electrical,clocks --out build/signoff/census
    signoff run signoff/mvdr.toml -j 4 --only slack,electrical,clocks --out build/signoff/product
    BUILD_DIR=build CENSUS_MODE=func CENSUS_CORNER=slow CENSUS_DEF=build/final/mvdr.def \
      CENSUS_SPEF=build/signoff/census/parasitics/slow_1p08V_125C.spef CORE_PERIOD=6.781 \
      CENSUS_OUT=build/census/func_slow.tsv openroad -no_splash -threads 4 -exit scripts/census_paths.tcl
    python3 scripts/census_tables.py build/census/*.tsv --out build/census/census.rst

with ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` for the other corners and ``CENSUS_MODE=scan`` for shift. The census
gives sign-off's figures to the picosecond (worst -0.2677 ns, 85 endpoints, -5.394 ns). The router's own timer,
given the same files, found the same 85 endpoints but came to -5.409 ns and read the bin outputs 0.21 ns worse, so
the census runs in OpenROAD, as sign-off does (tools/README.rst). The tables script was seen to fail, with exit 1,
on sign-off's own setup report and on the func report cut in mid-line and at a line's end::

    census_tables: build/signoff/census/timing/func/slow_1p08V_125C/setup.rpt:1: not a census report
    census_tables: /tmp/census/cut.tsv:63310: unreadable line 'stage u_fetch._09792_/X sg13g2_and2_1 output 4'
    census_tables: /tmp/census/lines.tsv: cut short, no closing line

The grade's sign-off run reported::

    FAIL  slack        41 of 42 items passed, 140 s
            fail setup/func/slow_1p08V_125C: -0.26768 ns (at least 0), u_writeback.round_overflow_bit[5]$_DFFE_PP_/Q to u_registers.h_values[36]$_SDFF_PP0_/D; 85 of 15041 endpoints miss, by 5.394 ns in all
    PASS  electrical   19 of 19 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 235 s
    figures: period_ns=6.781 setup_slack_ns=-0.26768 hold_slack_ns=0.077777

Sign-off counts 15,041 setup endpoints. The census also counts recovery checks, outputs and the crossings' bounds.

Both clocks
-----------

All figures are sign-off's, from the two runs above.

=====================================  ===========================  ===========================
figure                                 7.398 ns (product)           6.781 ns (grade)
=====================================  ===========================  ===========================
setup, func, slow / typ / fast         +0.331 / +2.333 / +2.910     -0.268 / +1.734 / +2.311
setup endpoints failing, TNS           0, 0.000 ns                  85, -5.394 ns
setup, scan, slow / typ / fast         +6.011 / +6.566 / +6.858     +5.394 / +5.949 / +6.241
recovery, func, slow                   +2.597                       +1.998
hold, func, slow / typ / fast          +0.241 / +0.142 / +0.078     the same
removal, func, fast                    +0.116                       the same
pulse width, func, slow (SRAM A_CLK)   +3.290                       +2.982
slew, worst pin                        0.552 of 0.595 ns            the same
capacitance, worst pin                 13.9 of 64 fF                the same
fanout, worst pin                      8 of 8                       the same
clock insertion (mean), skew           2.269 ns, 0.264 ns           the same
port register skew, clk / hclk         0.048 / 0.003 ns             the same
clock slew, typical                    52.6 ps                      the same
=====================================  ===========================  ===========================

The scan mode's worst path is a crossing, whose bound follows the core period. The worst slew and capacitance are
at ``u_sram_rn0.u_macro/A_DIN[31]`` and ``u_sram_p1.u_macro/A_DOUT[37]``, and the fanout limit is reached, not
passed, at ``_4794_/Y``. The least hold slack is still at ``u_sram_rn0.request_data[0]`` into ``A_DIN[0]`` at the
fast corner.

Slack bands
-----------

Mode func at the slow corner, every late check:

=================  =========  ========
slack (ps)         endpoints  TNS (ns)
=================  =========  ========
+200 to +100, met  340
+100 to 0, met     150
0 to -50           42         -1.027
-50 to -100        25         -1.780
-100 to -200       15         -1.864
-200 to -300       3          -0.723
below -300         0          0.000
all failing        85         -5.394
=================  =========  ========

The 85 failing endpoints start at only nine registers: ``u_writeback.round_overflow_bit[5]`` (43 endpoints),
``round_shift[1]`` (17), ``round_shift[4]`` (12) and ``round_shift[3]`` (2) of the write-back, the read capture
registers ``read_data[35]`` of ``u_sram_p0``, ``read_data[7]`` of ``u_sram_ry0`` and ``read_data[44]`` of
``u_sram_p1`` (3 each) and ``read_data[4]`` of ``u_sram_ry1``, and ``input_negate`` of lane 0.

Path classes
------------

Each endpoint's worst path is put in the first class that it matches, in this order: crossings
(``set_max_delay``), reset recovery, ports, SRAM read (from a macro), SRAM request (into a macro pin or a
wrapper's request register), gate enables (a clock gate's enable pin), the lanes' accumulator registers, the
write-back's normalization (from or into ``u_writeback.round_*``), the reciprocal unit, the memory test's compare
(inside one wrapper), and unit to unit for the rest. "Needs" is what the worst path lacks. The last column is the
kind of fix that the path's stages point to, to be judged at placement in release 2.3.

==========================  =========  =======  ========  ========  ==========  =======  ===========================
class                       endpoints  failing  under     TNS (ns)  worst (ns)  needs    fix
                                                +100 ps                         (ns)
==========================  =========  =======  ========  ========  ==========  =======  ===========================
write-back normalization    1,550      74       127       -4.555    -0.268      0.268    sizing and buffering of two
                                                                                         weak drivers, the overflow
                                                                                         mask decoded a cycle early,
                                                                                         placement bounds
memory test compare         827        10       6         -0.801    -0.212      0.212    register duplication of the
                                                                                         read capture for the compare
unit to unit                8,520      1        15        -0.039    -0.039      0.039    the lane's product signs
                                                                                         registered, with copies
accumulator loop            447        0        0         0.000     +0.136      none     (one cycle, kept)
reciprocal unit             534        0        1         0.000     +0.076      none     logic depth alone
SRAM request                2,007      0        1         0.000     +0.065      none     sizing and buffering of the
                                                                                         write-data bus to the east
                                                                                         stack
SRAM read                   576        0        0         0.000     +1.279      none
gate enable                 88         0        0         0.000     +0.308      none     placement of the last gate
bin input port              369        0        0         0.000     +0.781      none
bin output port             73         0        0         0.000     +1.495      none
AHB port                    137        0        0         0.000     +6.349      none
scan port (in func)         16         0        0         0.000     +0.742      none
crossing                    146        0        0         0.000     +5.394      none
reset recovery              412        0        0         0.000     +1.998      none
==========================  =========  =======  ========  ========  ==========  =======  ===========================

By unit pair, for pairs whose worst slack is below +0.1 ns:

========================  ============  ============  =========  =======  ========  ==========
class                     from          to            endpoints  failing  TNS (ns)  worst (ns)
========================  ============  ============  =========  =======  ========  ==========
write-back normalization  u_writeback   u_registers   1,201      65       -4.144    -0.268
memory test compare       u_sram_p0     u_sram_p0     93         3        -0.377    -0.212
memory test compare       u_sram_ry0    u_sram_ry0    94         3        -0.356    -0.174
write-back normalization  u_writeback   u_writeback   250        4        -0.198    -0.102
write-back normalization  u_writeback   u_microcode   64         5        -0.213    -0.076
unit to unit              u_lane[0]     u_lane[0]     680        1        -0.039    -0.039
memory test compare       u_sram_p1     u_sram_p1     90         3        -0.057    -0.036
memory test compare       u_sram_ry1    u_sram_ry1    94         1        -0.011    -0.011
memory test compare       u_sram_p2     u_sram_p2     94         0        0.000     +0.036
memory test compare       u_sram_rn0    u_sram_rn0    90         0        0.000     +0.038
unit to unit              u_microcode   u_lane[1]     90         0        0.000     +0.063
unit to unit              u_lane[1]     u_lane[1]     686        0        0.000     +0.065
SRAM request              u_microcode   u_sram_rn0    16         0        0.000     +0.065
reciprocal unit           u_reciprocal  u_reciprocal  534        0        0.000     +0.076
memory test compare       u_sram_s1     u_sram_s1     88         0        0.000     +0.079
unit to unit              u_microcode   u_lane[0]     94         0        0.000     +0.089
write-back normalization  u_lane[0]     u_writeback   24         0        0.000     +0.091
========================  ============  ============  =========  =======  ========  ==========

Down to +0.3 ns the list adds lane 0's accumulator, the write-back into the register file and within itself,
the fetch into both lanes, the compare of ``u_sram_rn1`` and ``u_sram_s0``, the requests of the memory test into
``u_sram_rn1`` and of the microcode into ``u_sram_ry0`` and ``u_sram_rn1``, the microcode into the fetch and the
reciprocal unit, and the sequencer and microcode into the register file (build/census/census.rst).

Worst paths
-----------

None of the 85 failing paths has a wire whose box reaches an SRAM stack or the keep-out. They all stay in the
centre region, the wrappers' channels or lane 0, so no failing path detours around the stacks or the corner. What
they share is cell delay: wires take at most 0.2 ns of any failing path, and a few weak cells driving long nets
take far more time than is missing.

The worst path of the write-back's normalization runs from ``round_overflow_bit[5]`` through the overflow mask
decode and the rounder's saturation into the write data of the register file, up to the write-back's northern
cells and back south to ``u_registers.h_values[36]``: 1,713 um of travel for 794 um between the registers. Two
cells on long nets take 1.75 ns, an a21oi_1 driving 395 um and an inv_1 driving 270 um (clock at launch 2.436 ns,
at capture 2.129 ns, setup 0.351 ns, cells 6.166 ns, wires 0.097 ns):

============================  ==============  =======  ========  ==========  ======  ========  ==========
cell                          type            wire in  distance  cell (ns)   fanout  net out   place
                                              (ns)     in (um)                       (um)      (um)
============================  ==============  =======  ========  ==========  ======  ========  ==========
round_overflow_bit[5]         sdfrbpq_2                          0.454       4       95        1231, 762
u_writeback._13664_           nor3_1          0.003    68        0.124       1       5         1204, 803
u_writeback._13665_           inv_2           0.001    4         0.071       1       3         1208, 803
rebuffer75433                 inv_4           0.001    3         0.102       5       254       1206, 803
remap71642                    nor2_2          0.010    245       0.325       5       216       1192, 1034
remap71643                    inv_2           0.004    46        0.237       8       75        1162, 1049
u_writeback._15599_           a21oi_1         0.001    7         0.943       6       395       1158, 1053
rebuffer70372                 inv_1           0.011    141       0.804       5       270       1292, 1045
u_writeback._20653_           a22oi_1         0.004    15        0.299       1       7         1287, 1034
u_writeback._21743_           nand4_1         0.000    8         0.303       1       37        1293, 1038
remap71914                    nor4_1          0.001    36        0.302       1       5         1281, 1015
remap73279                    or2_1           0.000    6         0.229       1       6         1284, 1011
remap71957                    inv_4           0.001    6         0.141       4       484       1279, 1011
u_writeback._23342_           nand2_1         0.024    401       0.107       1       3         1149, 739
u_writeback._23343_           inv_2           0.000    1         0.163       6       132       1151, 739
fanout68258                   buf_2           0.006    130       0.308       6       346       1138, 622
fanout68257                   buf_1           0.015    324       0.271       6       65        1120, 316
u_writeback._23547_           a21oi_1         0.002    46        0.627       6       239       1109, 282
u_registers._2404_            inv_1           0.013    206       0.180       1       11        915, 270
u_registers._2419_            o21ai_1         0.000    12        0.176       1       6         916, 282
h_values[36]                  sdfrbpq_1       0.000    7                                       913, 286
============================  ==============  =======  ========  ==========  ======  ========  ==========

Upsizing the two weak drivers and the last a21oi_1 (2.37 ns between them) to cells of four times the drive should
take about 1 ns off, four times what the path lacks. The cells up to the a21oi_1 decode ``round_overflow_bit``
into the overflow mask that the rounders share (1.80 ns). That mask can be registered as 56 bits beside
``round_overflow_bit``, from the same clamped value in the same cycle, which takes most of the decode out of the 43
paths that start there and changes no output in any cycle. The paths from ``round_shift`` (31 endpoints, worst
-0.138 ns) spend about 1 ns in the shift amount's buffer tree and 1.6 ns in three one-drive cells on 150 um nets,
so copies of ``round_shift`` for groups of rounders and sizing serve them. The trip north and back comes from
placement, and a bound that keeps the rounders between the block buffer and the register file's write side would
shorten it.

The memory test's compare misses by up to 0.212 ns. The read capture register ``u_sram_p0.read_data[35]`` drives
the read bus to the fetch as well as the compare, 1,055 um of net on an sdfrbpq_1, which takes 1.247 ns from clock
to output. The compare and its lowest-bit search then take 23 cells and 4.9 ns with 0.05 ns of wire, close to the
register. A copy of the capture register for the compare, or a buffer that takes the read bus off it, gives back
about 0.8 ns. Only four capture registers are involved, one in each of ``u_sram_p0``, ``u_sram_p1``,
``u_sram_ry0`` and ``u_sram_ry1``.

Lane 0's worst path misses by 0.039 ns, from ``input_negate`` to the carry-save register ``sum_im[23]``. The flag
sets the sign of every partial product. After the xor2 with the conjugate flag, repair built a chain of eight
buffers and inverters (inv_2, buf_1 and buf_2) that takes 1.66 ns, and the path travels 1,161 um for 204 um
between the registers. Registering the four product signs themselves, from ``in_negate`` and ``in_conjugate`` at
the input register, with a copy for each group of product rows, takes the xor2 and most of the chain out.

The passing classes, worst path each:

========================  =======  =======  =====  ===========  ============================================
class                     cells    wires    cells  travel /     where the time goes
                          (ns)     (ns)            direct (um)
========================  =======  =======  =====  ===========  ============================================
accumulator loop          5.921    0.027    30     590 / 69     start flag ``product_start`` through three
                                                                buf_2 (0.62 ns) into the base select
reciprocal unit           5.955    0.018    36     442 / 296    36 cells of logic, none above 0.28 ns
SRAM request              5.851    0.150    11     1,646 /      o21ai_1 driving 616 um (1.448 ns) and buf_1
                                                   1,329        driving 633 um (1.025 ns) to ``u_sram_rn0``
SRAM read                 5.465    0.001    0      50 / 50      ``A_CLK`` to ``A_DOUT``, 5.465 ns
gate enable               5.040    0.059    17     881 / 346    nor2_1 driving 414 um to the gate (0.883 ns)
bin input port            2.469    0.044    7      770 / 770    ``out_ready`` 770 um west to ``u_output``
bin output port           1.681    0.071    2      783 / 748    buf_2 driving 1,704 um (0.769 ns)
scan port (in func)       2.258    0.253    2      2,113 /      ``u_sram_s0`` read capture register to the
                                                   2,112        north edge
crossing                  1.037    0.012    2      471 / 454    the holding register driving 486 um
reset recovery            3.822    0.141    6      1,785 /      the synchronized reset's inverter tree
                                                   1,011
========================  =======  =======  =====  ===========  ============================================

The worst path into the accumulator starts at ``product_start``, which selects the loop's base. The loop itself,
from each half's register back to itself, has +0.883 and +1.139 ns in lane 0 and +0.408 and +0.699 ns in lane 1.
Lane 1's real half leaves the lane through an inverter that stands in the write-back's netlist and also feeds the
loop (``u_writeback._13611_``, inv_1 driving 698 um, 0.851 ns). The loop keeps its one cycle, and no class needs a
pipeline stage in the bin program. The SRAM request path runs from the bin's re-initialization flag
``u_microcode.reinit`` through the sequencer's initial-state write select to ``u_sram_rn0.request_data[19]`` in the
east stack's channel, and its two weak drivers hold 2.5 ns of its 6 ns. The gate enable's capture clock at
``u_writeback.g_slot[7].u_gate`` is 1.573 ns, 0.53 ns ahead of the 112 flops behind that gate (2.098 to 2.110 ns).
Its last cell drives 414 um from the enable logic to the gate at its rib end.

Ports
-----

At 6.781 ns the bins keep the specification's budgets of 2.6 ns in and 3.3 ns out from the registers' mean clock
arrival, which leaves 3.977 ns for an input path and 3.277 ns for an output path after the uncertainty. The worst
bin input has +0.781 ns (``out_ready`` into ``u_output.spare_valid``) and the worst bin output +1.495 ns
(``out_valid``). In mode func the scan outputs carry the bins' output budget on ``clk``, and ``scan_out[0]``
from ``u_sram_s0.read_data[45]`` has +0.742 ns. AHB keeps its 20 ns clock, and its ports have +6.349 ns.

SRAMs
-----

The kit's slow SRAM Liberty (RM_IHPSG13_1P_256x64_c2_bm_bist at 1.08 V, 125 C) gives, over the range of its
tables:

===========================  ======================  =========================================
figure                       slow Liberty (ns)       census, setup view (ns)
===========================  ======================  =========================================
``A_CLK`` to ``A_DOUT``      5.151 to 5.460 (rise),  5.454 to 5.465 with the 5% late derate
                             5.041 to 5.324 (fall)
set-up of ``A_MEN``          -0.210 to 0.974         0.540 to 0.581
set-up of ``A_WEN``          -0.222 to 0.970         0.467 to 0.580
set-up of ``A_ADDR``         -1.268 to -0.073        -0.563 to -0.490
set-up of ``A_DIN``          -1.103 to -0.308        -0.880 to -0.453
hold of ``A_ADDR``           0.173 to 1.380
hold of ``A_DIN``            0.412 to 1.219
minimum clock pulse          0.400
===========================  ======================  =========================================

The largest set-up is 0.97 ns, on ``A_MEN`` and ``A_WEN``. Address and data set-up are negative, the address
hold reaches 1.38 ns, and clock to ``A_DOUT`` is 5.15 to 5.46 ns, so the SRAMs do not limit the grade. At the pins
the request paths keep +4.840 ns or more (``A_DIN`` of ``u_sram_rn0``). The read paths keep +1.279 to +1.358 ns,
with each ``A_CLK`` 0.32 to 0.41 ns ahead of its capture registers in the setup view, where the launch is derated
late and the capture early. The router's clock report, without derates, gives 0.554 to 0.639 ns for the same
leads.

Note that the table's largest data and address hold, 1.22 and 1.38 ns, lie above the 0.99 ns from which the
specification (Floorplan, SRAM clock offset) sizes the offset. The hold checks at the pins pass with +0.241 ns at
the slow corner and +0.078 ns at the fast, so the offset is not short on this layout, but release 2.3 should size
it from the table at the pins' own slews.

What was not measured
---------------------

- These are not the grade's sign-off figures. Only sign-off's slack, electrical and clock checks ran on the
  grade's configuration, and the slack check failed as expected.
- The census times late paths only. Hold and removal come from sign-off's runs, which give the same figures at
  both periods.
- Only each endpoint's worst path is classed, so a class's count is of endpoints, not of paths. A path that
  passes behind a worse one to the same endpoint is not seen.
- The distance of a stage is the straight distance between its pins, and the routed length is that of the whole
  net with every sink, so a detour shows as the sum of stages against the direct distance, not as the route itself.
- The fixes above are judged from the stages alone. Their gains are estimates until a placement of release 2.3
  measures them, and no layout was built.
- The power, IR drop and the function checks of the grade did not run here.
