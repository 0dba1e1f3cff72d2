SRAM read path
==============

With balanced SRAM clocks the read path of ``u_sram_p1`` missed setup by 1.45 ns in run 03, where a capture
register at the pin should leave about +1.2 ns. Run r09, rebuilt from commit 1122052 with the 0.3 ns SRAM clock offset,
gave the same path at +0.997 ns, stage by stage (slow corner, extracted)::

    u_sram_p1.u_macro/A_CLK                       2.461
    u_sram_p1.u_macro/A_DOUT[9]      5.512        7.973   load 29 fF
    max_cap46486/X (buf_1)           0.327        8.302   load 45 fF
    u_sram_p1._0620_/Y (a22oi_1)     0.159        8.464
    u_sram_p1._0621_/Y (inv_1)       0.102        8.566
    read_data[9] setup (sdfrbpq_1)   0.330
    slack                                         +0.997

Cause
-----

Global placement left the capture registers of every SRAM spread over the channel, up to about 200 um from
their pins, so ``A_DOUT`` drove a long wire. The kit's Liberty limits ``A_DOUT`` to 64 fF, so repair cut each
such net with a buf_1 (0.33 ns) and the longer wire slowed the clock-to-output by about 0.05 ns. The select in
front of the register (a22oi and inverter, 0.26 ns) is the register's load enable and belongs to the read
capture, and the scan flop's setup is 0.33 ns. No other logic lies between the pin and the register. Of the
2.6 ns that the review found missing in run 03, the rest was clock: the old tree clocked the channel
registers of ``u_sram_p1`` up to 0.6 ns apart.

Fix
---

The placement stage now moves each read capture register, and the cells between it and the pin, right to its
``A_DOUT`` pin in the channel after global placement, before repair (``flow/place.tcl``, 576 registers). The
clock trunk of runs/07_clock_trunk.rst gives every channel a tap of its own.

Result
------

The run of the sign-off, slow corner, extracted, with the 0.3 ns SRAM clock offset:

=============  ================
SRAM           read slack (ns)
=============  ================
u_sram_p0      +1.319
u_sram_p1      +1.365
u_sram_p2      +1.344
u_sram_rn0     +1.351
u_sram_rn1     +1.425
u_sram_ry0     +1.342
u_sram_ry1     +1.391
u_sram_s0      +1.334
u_sram_s1      +1.404
=============  ================

The path of ``u_sram_p1`` is now ``A_DOUT[61]`` (9 fF, 5.470 ns), a22oi (0.103 ns), inverter (0.139 ns) and
setup (0.340 ns). Without the offset every read path would keep about 1.0 ns, so the read path no longer needs
it, and the offset is sized from SRAM input hold alone (specification, clock budget).
