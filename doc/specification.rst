=========================
Aegina-MVDR specification
=========================

Aegina-MVDR is the binaural minimum-variance distortionless-response (MVDR) beamformer of the hearing-aid DSP.
Every frame brings 128 frequency bins from the analysis filterbank. Each bin carries four complex microphone
samples and a speech-presence probability, and the block returns a left and a right output bin for it.
Microphones 0 and 1 are the local pair, and microphones 2 and 3 are the far ear's pair, which arrives as audio
over the ear-to-ear link and is analysed here.

A microcoded sequencer runs one program for every bin. It updates the noisy-speech covariance Ry in every bin.
In speech-absent bins it also updates the noise covariance Rn and its inverse P by a Sherman-Morrison rank-one
update with forgetting, together with a diagonal loading term. It then takes one power-iteration step on the
generalized eigenvector, derives the relative transfer function, forms the left and right MVDR weights, mixes in
the partial-noise share that keeps the interaural cues, and filters the bin.
With CONFIG0.OMNI set, the share is the whole reference, so each output is its reference microphone's sample
while the estimates go on adapting (added in release 1.2). A built-in self-test of the nine SRAMs, started and read
over AHB, checks the memories at power-up or in production test (added in release 2.0).

The block is one flat level, ``mvdr``, on IHP SG13G2 with nine RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs.
It runs on the core clock ``clk`` at 135.168 MHz (5,632 times the 24 kHz sample rate), so an eight-sample hop
lasts 45,056 core cycles. The 147.456 MHz speed grade (6,144 times the sample rate) has 49,152 core cycles in a
hop and is held to the same goals in cycles. The AHB-Lite register interface runs on ``hclk`` at 50 MHz,
asynchronous to ``clk``.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Bin input stage
     - mvdr_input
     - Two-entry bin buffer and field unpack
   * - Sequencer
     - mvdr_sequencer, mvdr_microcode
     - Always-clocked bin controller, and the microprogram machine with its ROM on a gated clock
   * - Operand fetch
     - mvdr_fetch
     - SRAM word unpack, block floating point to lane format, Hermitian expansion and conjugation
   * - Write-back
     - mvdr_writeback
     - Block buffer, block exponent, shift, rounding, saturation and word pack
   * - MAC lanes
     - mvdr_lane
     - Complex multiply-accumulate, ``LANES`` copies
   * - Reciprocal unit
     - mvdr_reciprocal
     - Reciprocal of a positive real by seed table and Newton steps
   * - Register file
     - mvdr_registers
     - Vector and scalar registers of the bin program
   * - Output stage
     - mvdr_output
     - Output bin assembly and two-entry buffer
   * - AHB registers
     - mvdr_ahb, mvdr_config_sync
     - AHB-Lite slave, configuration and status crossing
   * - SRAM interface
     - mvdr_sram
     - Macro wrapper with write register, read capture register and the memory test's compare
   * - Memory test controller
     - mvdr_mbist
     - March sequence into the sequencer's request select, compare code, failure record (release 2.0)

Clock gates, synchronizers and SRAMs are used only through the wrappers mvdr_clock_gate, mvdr_sync,
mvdr_reset_sync and mvdr_sram. Ports and registers are specified in the interface document.

Size
====

The plan estimated about 31,000 cells at two lanes. The first synthesis at ``LANES`` = 2 gave 69,775 cells, and
that is the planned size from then on. The kit has no full-adder cell, so each lane's multipliers, product
alignment and 56-bit accumulator are built from simple gates, and the write-back and fetch units came out larger
than estimated for the same reason. Nothing was cut or padded to move the count.

================================ ===============
unit                             cells
================================ ===============
MAC lanes                        about 12,500 each
write-back                       14,600
operand fetch                    9,200
register file                    5,000
reciprocal unit                  4,900
microprogram machine and ROM     2,700
sequencer                        1,700
bin input stage                  1,300
output stage                     600
SRAM wrappers, AHB and crossing  about 5,000
total                            69,775
================================ ===============

Release 2.0 adds the memory test, and synthesis gives 77,218 cells against 69,969 for the same RTL without it.
The compare in each SRAM wrapper (expected word, compare, inversion of the injected bit and the search for the
lowest failing bit) takes about 600 cells, the sequencer's request select 810, the controller about 700 and the
start and result crossing 340. The plan had estimated 3,300 cells for the test.

One lane missed the latency margin (35,073 cycles against 28,800) and three lanes moved further from the
estimate, so ``LANES`` is 2. The layout adds ties, port buffers, the clock tree and repair cells to these.

.. include:: spec/algorithm.rst

.. include:: spec/arithmetic.rst

.. include:: spec/memories.rst

.. include:: spec/microarchitecture.rst

.. include:: spec/clocks_resets.rst

.. include:: spec/speed_grade.rst

.. include:: spec/memory_test.rst

.. include:: spec/floorplan.rst

.. include:: spec/power_grid.rst
