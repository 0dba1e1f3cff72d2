Release 1.2: OMNI in metal only
===============================

Release 1.2 adds CONFIG0.OMNI (eta of exactly one) and the ID 0x4D56_0003 to release 1.1 as the chip's team would
after tape-out: the RTL, model, cases and bench change as patches in ``eco/omni``, and the release 1.1 layout is
patched on its spare cells by a scripted stage, with every base layer, the pins, the pin order and the outline
unchanged. ``make omni`` builds it from a checkout in about four minutes on four threads after the base's final
stage:

#. ``omni-base`` holds the base DEF to release 1.1's sha256 (0adbc438...) and stops otherwise.
#. ``omni-sources`` copies rtl, tb, model, tests and design.json to ``build/omni/src`` and applies the patches.
#. ``omni-synth`` synthesizes the patched RTL with the base's script (69,969 cells, 6,864 registers).
#. ``omni-cones`` compares the two synthesized netlists register by register with the equivalence checker.
#. ``omni-layout`` runs ``flow/spare_patch.tcl`` on ``build/final/mvdr.odb`` with ``eco/omni/edits.tcl``.
#. The GDS is merged as for the base.

Changed cones
-------------

The comparison found 26 points that differ and 3 registers of the patched netlist without partner, and decided
every point::

    26 changed points, 3 new registers: u_ahb.omni$_DFFE_PN0P_, u_config_sync.config_core[33]$_DFFE_PN0P_,
    u_config_sync.config_hold[33]$_DFFE_PP_

The points are ``hrdata[0]`` (ID bit 0), ``hrdata[28]``, eta_value[15:22], eta_exponent[3:0], rest_value[15:22]
and rest_exponent[3:0] of the sequencer. The other bits of those registers are the same under OMNI, because eta
= 1 and 1 - eta = 0 keep the normalized mantissa's top bit at 22 and the exponents' two top bits. The stage
refuses an edit list whose points differ from this list.

Patch
-----

Each sequencer register loads at the bin start through an enable mux that synthesis built into its D cone, with a
hold net (low at the start) or a start net (high at the start) from the same buffer tree. The cone of each bit was
read from the base netlist and evaluated over all its inputs: for 19 of the 20 bits that must load 0 under OMNI,
moving one start pin to ``omni_plain_start`` (bin start and OMNI clear) or one hold pin to ``omni_plain_hold`` does
it without a gate of its own. rest_value[22] and the four bits that must load 1 take one spare each. The read data
uses the base's own select nets: ``hrdata[28]`` is a NOR of the inverted CONFIG0 read select (net69188, which
reads CONFIG0 bit 25) with OMNI inverted, and ID bit 0 is the XOR of ``hrdata[0]``'s old value and the select of ID
bit 30, which are never high together. Every base cell keeps its master and place. The equivalence checks prove
the result.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Groups
   * - CONFIG0.OMNI with its write mux, its read NOR and the ID XOR
     - dff0, mux2, nor2, xor2
     - r10c04, r10c06, r10c03
   * - ``hwdata[28]`` input buffer at the pin
     - buf
     - r10c10
   * - new ``hclk`` leaf for the two ``hclk`` registers
     - buf
     - r10c04
   * - holding bit (no reset, tie-high net49283) with its load logic
     - dff1, nor2, a21oi
     - r09c05
   * - core copy (``clknet_leaf_3_clock_tap_0_clock``, core reset net60715) with its capture mux
     - dff0, mux2
     - r09c05
   * - OMNI down to the sequencer, 1.3 mm
     - buf, buf
     - r09c05, r05c05
   * - bin start with OMNI clear and its copy, bin hold or OMNI set, bin start with OMNI set and inverted
     - nor2, buf, inv0, inv1, nand2
     - r00c05
   * - bits that load 1 (eta_value[22], eta_exponent[3], eta_exponent[1], rest_exponent[0]) and rest_value[22]
     - a21oi, a21oi, o21ai, mux2, mux2
     - r00c05, r00c04, r01c06

That is 23 of the 1,848 spares. Every ``hclk`` leaf drove eight registers, the Liberty fanout limit, so the
configuration bit and the holding bit share a new leaf from a spare buffer on the trunk net
``clknet_2_0__f_hclk``, one buffer deep as the other leaves (finding E3). The stage prints each new register's
clock and reset, and stops unless each has the clock source and reset source of its RTL neighbour::

    flop spare_r10c04_dff0 clock omni_hclk_leaf (spare_r10c04_buf(sg13g2_buf_4) <- clkbuf_2_0__f_hclk(sg13g2_buf_16)
         <- clkbuf_1_0_0_hclk(sg13g2_buf_16) <- clkbuf_0_hclk(sg13g2_buf_16) <- port:hclk) reset net59234
         (port hresetn inverted 0), as u_ahb.ref_right[0]$_DFFE_PN0P_
    flop spare_r09c05_dff1 clock omni_hclk_leaf (...) reset net49283 (tie sg13g2_tiehi inverted 0),
         as u_config_sync.config_hold[27]$_DFFE_PP_
    flop spare_r09c05_dff0 clock clknet_leaf_3_clock_tap_0_clock (clkbuf_leaf_3_clock_tap_0_clock(sg13g2_buf_8)
         <- ... <- clock_spine_0(sg13g2_buf_16) <- port:clk) reset net60715 (_4682_/X inverted 0),
         as u_config_sync.config_core[23]$_DFFE_PN0P_

The touched nets (71, their old and new nets and the spares' tie nets) lose their wires between the two halves of
an incremental global route, and detailed routing routes them again. It moved one more net, ``_0601_``, beside the
rest_exponent[0] mux, so sign-off counts 72 nets rerouted against the ceiling of 80.

Failures along the way
----------------------

- The first patch fed ``hwdata[28]`` from its pin, 1 mm away, straight into the write mux. Incremental global
  routing found an antenna violation on that wire and put in a diode in place of two fill cells, a base-layer
  change, and sign-off's frozen check failed with ``base_layers: 3 changes: FILLER_399_1601 ... ANTENNA_1
  (sg13g2_antennanp new at 768.48 1508.22 MX)``. The stage now compares every cell's master and place after
  routing and stops; it did so on that patch (``the patch changed cells: ANTENNA_1 sg13g2_antennanp ... is new;
  FILLER_399_1601 ... is gone``). ``hwdata[28]`` now has a spare input buffer at its pin, as the other inputs have,
  and routing adds nothing (finding E5).
- The first clock search joined the configuration bit to the trunk net ``clknet_2_2__f_hclk``; the search now
  takes leaves only, and new leaves come from spare buffers on trunk nets.
- Spares and their tie nets are dont_touch, so the stage clears the flag to disconnect a pin and sets it again.

Checks seen to fail
-------------------

- Clock check (finding E2): a copy of the edit list with the core copy on a leaf of the gated clock stopped the
  stage with ``spare_r09c05_dff0 is clocked by clknet_leaf_17__2679__centre_3_1 behind a clock gate:
  clkbuf_leaf_17__2679__centre_3_1(sg13g2_buf_8) <- ... <- u_clock_gate.u_gate_centre_3_1(sg13g2_slgcp_1)``.
- Source check (finding E1): a copy of the edit list with the holding bit's RESET_B on the ``hresetn`` tree
  stopped the stage with ``spare_r09c05_dff1 has clock source port:hclk and reset source port hresetn inverted
  0, its neighbour u_config_sync.config_hold[27]$_DFFE_PP_ has port:hclk and tie sg13g2_tiehi inverted 0``. The
  check, added after the recorded sign-off run, leaves the patched DEF as it was (sha256 fdbfb05c...).
- Base check (finding E4): a clone with ``place_density`` 0.56 rebuilt the base, and ``make omni-base`` stopped
  with ``the base layout build/final/mvdr.def has sha256 b6015abf..., release 1.1's is 0adbc438...: an input of
  the base changed``.
- Point check: a changed-cone list without ``hrdata[0]`` stopped the stage, naming both lists.
- Mask check: the patched GDS with one Activ box added gave exit 1 with Activ.drawing among the changed front-end
  layers.

Timing of the patched paths
---------------------------

``make omni-timing`` (``scripts/endpoint_timing.tcl``) times every changed endpoint and the three new registers'
D pins on the base and on the patched database, each with its own extracted parasitics, in modes func and scan at
the slow, typical and fast corners, one corner a session. Worst slack over each group, in ns (router). The base
does not time the spare flip-flops, whose pins are tied, and its ``hrdata`` figures are those of ``hrdata[0]``
alone, because ``hrdata[28]`` is constant there.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - 24 sequencer bits
     - func
     - slow
     - +1.862
     - +1.523
     - +0.661
     - +0.697
   * - 24 sequencer bits
     - func
     - typ
     - +4.009
     - +3.787
     - +0.394
     - +0.415
   * - 24 sequencer bits
     - func
     - fast
     - +5.185
     - +5.049
     - +0.240
     - +0.253
   * - 24 sequencer bits
     - scan
     - slow
     - +33.486
     - +33.147
     - +0.661
     - +0.698
   * - 24 sequencer bits
     - scan
     - typ
     - +35.633
     - +35.411
     - +0.394
     - +0.415
   * - 24 sequencer bits
     - scan
     - fast
     - +36.809
     - +36.673
     - +0.240
     - +0.253
   * - hrdata[0], hrdata[28]
     - func
     - slow
     - +6.969
     - +6.658
     - +1.066
     - +1.030
   * - hrdata[0], hrdata[28]
     - func
     - typ
     - +7.912
     - +7.725
     - +0.630
     - +0.582
   * - hrdata[0], hrdata[28]
     - func
     - fast
     - +8.467
     - +8.347
     - +0.384
     - +0.340
   * - hrdata[0], hrdata[28]
     - scan
     - slow
     - +26.369
     - +26.058
     - +1.066
     - +1.030
   * - hrdata[0], hrdata[28]
     - scan
     - typ
     - +27.313
     - +27.125
     - +0.630
     - +0.582
   * - hrdata[0], hrdata[28]
     - scan
     - fast
     - +27.867
     - +27.747
     - +0.384
     - +0.340
   * - three new registers
     - func
     - slow
     - 
     - +6.671
     - 
     - +0.365
   * - three new registers
     - func
     - typ
     - 
     - +6.952
     - 
     - +0.207
   * - three new registers
     - func
     - fast
     - 
     - +7.112
     - 
     - +0.115
   * - three new registers
     - scan
     - slow
     - 
     - +6.671
     - 
     - +0.365
   * - three new registers
     - scan
     - typ
     - 
     - +6.952
     - 
     - +0.207
   * - three new registers
     - scan
     - fast
     - 
     - +7.112
     - 
     - +0.115

The patch costs the sequencer's bits up to 0.34 ns of setup, against margins above 1.5 ns, and gives or takes a
few tens of picoseconds of hold. The whole design keeps setup +0.730 ns (slow) and hold +0.047 ns (fast) by the
router, as release 1.1. The full file is ``build/omni/timing/endpoints.txt``.

Masks
-----

``make omni-masks`` (``scripts/mask_compare.py``) XORs the GDS of both releases layer by layer with KLayout::

    10/0  Metal2.drawing   back-end   2129  207.570
    19/0  Via1.drawing     back-end    113    2.257
    29/0  Via2.drawing     back-end   1107   12.561
    30/0  Metal3.drawing   back-end   1187  527.501
    49/0  Via3.drawing     back-end    105    3.790
    50/0  Metal4.drawing   back-end    659  556.720
    66/0  Via4.drawing     back-end    132    4.765
    67/0  Metal5.drawing   back-end    204  706.724
    layers compared 35, changed 8: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing,
    Metal4.drawing, Via4.drawing, Metal5.drawing
    front-end layers changed: none

The columns are XOR polygons and area in um2. Metal1, TopVia1 and TopMetal1 are unchanged, and so is every
front-end layer. The file has no TopMetal2 or TopVia2 shapes in either release.

Sign-off
--------

The whole recorded run of ``signoff/mvdr_omni.toml`` on this layout passed every check (runs/signoff_excerpts.rst)::

    PASS  frozen       11 of 11 items passed, 222 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  slack        42 of 42 items passed, 309 s
    PASS  drc          3 of 3 items passed, 2078 s
    PASS  gatesim      24 of 24 items passed, 2194 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS mvdr_omni: 31 passed; not applicable: levels, faults, record

The frozen figures were cells added, removed, resized and moved 0, and nets rerouted 72. Setup is +0.725 ns and
hold +0.0595 ns, the figures of release 1.1, because the worst paths are not among the patched ones. Port
register skew on ``hclk`` rose from 0.002 to 0.048 ns, with the OMNI register on its new leaf 0.05 ns later than
the mean, against the limit of 0.6 ns. ``make omni-check`` passed after it: the model tests and the four-state reset
run of the patched copy, the scan shift of all eight chains of the patched netlist, the rule report (0, 0, 0), the
clock report (6,734 registers, skew 0.198 ns, insertion 2.312 ns, SRAM offsets -0.611 to -0.645 ns), the view checks
of the release 1.2 views and the mask comparison.

Release run
-----------

A first ``make signoff`` on a shallow clone of commit 8774bc4 was stopped 15 minutes in, in the base's sign-off
run, because the patch stage then gained the check of each new register's clock and reset source; a CI run of
that commit stopped with it. Partial sign-off runs of the ECO configuration before the recorded one (logic,
layout and timing checks; bench, coverage, mutants, gatesim and rtl) all passed and are superseded by it.

``make signoff`` was run on a shallow clean clone (``git clone --depth 1``) of commit 10b7e5b, the release commit
of 1.2, in a build folder of its own. It synthesized the RTL of release 1.1, built its layout to GDS and its views,
ran ``signoff/mvdr.toml`` and ``make check``, then checked the base DEF's hash, patched the sources, synthesized
them, found the changed cones, ran the patch stage, built the views of release 1.2, ran ``signoff/mvdr_omni.toml``
and ``make omni-check``, and ended with exit 0 after 82 min 29 s, on four threads for the router and four for
sign-off, beside a CI run of the same commit::

    SIGNOFF PASS mvdr: 30 passed; not applicable: lock, frozen, levels, faults
    base layout is release 1.1's (0adbc43815cd9e19f203e0f4d8685067bb3bdbdd3019bbd971cb9e8c64e0873b)
    26 changed points, 3 new registers: u_ahb.omni$_DFFE_PN0P_, u_config_sync.config_core[33]$_DFFE_PN0P_,
        u_config_sync.config_hold[33]$_DFFE_PP_
    spares_used 23
    PASS  frozen       11 of 11 items passed, 226 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mvdr_omni: 31 passed; not applicable: lock, levels, faults
    19 passed in 8.34s
    X-CHECK PASS at 10590237
    SCAN SHIFT PASS
    model check: pass, 615 figures within 10 ps optimistic, 222 ps pessimistic on inputs
    layers compared 35, changed 8: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing,
        Metal4.drawing, Via4.drawing, Metal5.drawing
    front-end layers changed: none

Both record checks compared with runs/signoff.csv and passed. The clone built the same final DEF of release 1.1
(sha256 0adbc438...) and the same patched DEF (sha256 fdbfb05c...) as the working copy. The lock check reads N/A
in a clone, which has no copy of the locked limits beside it. CI on a clean clone of the same commit passed all 24
steps in 14 min 20 s.

``signoff run signoff/mvdr_omni.toml -j 4 --release`` in the same clone, with the release bars, passed in 22 min
4 s::

    SIGNOFF PASS mvdr_omni: 31 passed; not applicable: lock, levels, faults

Not checked
-----------

The new registers are in no scan chain, so scan covers neither them nor their logic (finding E6). The pin moves
were found by evaluating each cone over all its inputs in a scratch script that the repository does not keep,
not by an ECO tool, so only the equivalence checks stand behind the edit list.
