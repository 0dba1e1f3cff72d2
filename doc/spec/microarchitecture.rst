Microarchitecture
=================

The bin program runs on a microcoded machine with a static schedule. Every op of ``BIN_PROGRAM`` becomes one word
of the microcode ROM, and each word carries the cycle of the bin at which it launches. The schedule, the register
allocation and the memory reads are worked out ahead of time by ``model/gen_microcode.py`` from the latencies of
the datapath, which are fixed. The hardware therefore holds no scoreboard: an op launches when the cycle counter
reaches its launch cycle, and its operands are ready by construction. The generator writes
``rtl/mvdr_microcode_rom.svh`` with one program for speech-absent bins and one for speech-present bins, for each
lane count from 1 to 3. The programs are constant arrays (``MICROCODE`` of 128 op words and ``READ_TABLE`` of 32
reads, each indexed by the lane count and the address), and only mvdr_microcode reads them. The other units include
the file for its field codes alone and receive decoded fields.

The sequencer is split in two, as in the reference paper on low power realization of FSMs by decomposition and
gated clock architecture (section 3, the gated clock architecture with its self-edge logic). The bin controller
(mvdr_sequencer) is always clocked and small. The microprogram machine (mvdr_microcode) and the datapath behind it
run on a gated clock that stops while the machine sits in its idle self-loop.

================= ================ ==========================================================================
unit              clock            function
================= ================ ==========================================================================
mvdr_input        clk              two-entry bin buffer, field unpack
mvdr_sequencer    clk              initialization sweep, bin start, state read, re-initialization writes,
                                   memory request multiplexer, status counters, clock enable
mvdr_microcode    gated            program counter, ROM, term stage, tokens, memory reads and writes, ARGMAX
mvdr_fetch        gated            operand selection, SRAM word unpack, Hermitian expansion, alignment shifts
mvdr_lane         gated            complex multiply-accumulate, one per lane
mvdr_writeback    gated            block normalization, rounding, LFSR, word packing
mvdr_reciprocal   gated            reciprocal of a positive real
mvdr_registers    gated            vector and scalar registers, v, h, m, k and the matrix exponents
mvdr_output       clk              output bin assembly, two-entry buffer
================= ================ ==========================================================================

The clock column names the clock of a unit's control and of its ungated registers. The larger register groups of
most units load behind clock gates of their own (section Register groups behind clock gates).

Bin controller
--------------

After the core reset the bin controller writes the initial state of the memories chapter to all 256 addresses of
the nine SRAMs, one address a cycle, and only then sets ``initialized``. in_ready follows one cycle later. Counting
the rising edges of clk after rst_n rises from 1, the reset synchronizer releases the core at edge 2, the sweep
writes at edges 4 to 259 and in_ready is high from edge 260, so the first bin can be taken at edge 261.

A bin starts when a bin is waiting in the input buffer, no bin is running (or the running one reports done in
that cycle), and the output buffer is not full. At the start the controller latches the samples, the bin index,
the active configuration and the speech decision (presence below THRESHOLD), together with eta / 256 and
1 - eta / 256 as normalized 24-bit constants. A normalized constant has its leading one at bit 22 and its exponent
lies in -31 to -22, so only bits 22 to 15 of the value and the low four bits of the exponent are stored. These
registers change only at a bin start, so the inputs of the microprogram machine are held while it is idle. The controller also reads the two state words of the bin itself,
word 0 in the start cycle with the index at the head of the input buffer and word 1 in the next cycle, two cycles
earlier than the program could.

The controller owns the memory ports. The initialization sweep and a re-initialization come first, then the state
read of a bin start, then the requests of the microprogram machine. A re-initialization writes the initial words
of the current bin to every SRAM, word 0 in the cycle of the request and word 1 in the next. EVENTS counts
re-initializations and BINS counts completed bins.

Clock gating
------------

The gate enable is ``running | ~reset_n``. running is set by a bin start and cleared in the cycle after the
machine reports done, which is the idle self-loop of the decomposed machine. The enable is on during reset so that
the gated registers see clock edges while their reset is asserted. The test enable of the gate is scan_en. Every
request that the microprogram machine drives into the always-clocked side (memory enables, the re-initialization
request, done, the output push) comes from a register whose idle value is zero, and the program ends only after
the last of them has fallen.

Register groups behind clock gates
----------------------------------

The PDK's cell library has no flop with an enable, so a register that loads under an enable has a hold
multiplexer in front of it. The register groups below load instead behind a clock gate of their own, a copy of
mvdr_clock_gate with ``scan_en`` on its test enable. A gate in a unit behind the core gate is not placed behind
that gate. It takes the free-running ``clk`` (the unit's ``free_clk`` port), and its enable is the AND of the
unit's ``clock_enable`` and the group's load condition, so no register stands behind two gates in series. In the
units on the free-running clock the enable is the load condition alone.

=============== ============================================ ========= =========================================
unit            group                                        gates     load condition
=============== ============================================ ========= =========================================
mvdr_writeback  one slot of the block buffer, 56 bits        16        a group writes the slot
mvdr_writeback  one half of the rounded values, 4 x 24 bits  2         rounding, in a step of that half
mvdr_registers  one vector register and its exponent         4         a block written to the register
mvdr_registers  one scalar register and its exponent         3         a block or a reciprocal written to it
mvdr_registers  v and h, 128 bits each                       2         initial load, block write or state load
mvdr_fetch      word-0 buffer, 192 bits                      1         word 0 of a matrix arrives
mvdr_lane       real and imaginary accumulator, 56 bits each 2 a lane  a product is valid (one copy each)
mvdr_microcode  stored bits of the op register               1         an op launches
mvdr_sequencer  registers latched at a bin start             1         a bin starts
mvdr_input      one entry, 143 bits                          2         a bin is pushed to the entry
mvdr_output     head (``out_data``), 71 bits                 1         a bin leaves, or a result meets an empty
                                                                       stage
mvdr_output     spare, 71 bits                               1         a result that the head cannot take
mvdr_sram       read capture register, 64 bits               9         the macro read at the edge before
=============== ============================================ ========= =========================================

At two lanes there are 47 group gates, beside the core gate, the memory test's gate and the compare gates of the
nine SRAM wrappers. The read capture gate takes its enable from a flop, so nothing but the register stands on the
path from ``A_DOUT``.

Two groups keep their multiplexers. The enable of the SRAM wrappers' request registers arrives late in the
cycle, too late for a gate. The microcode's largest power for ARGMAX and its index stand far apart, and a
gate's tree over them took 0.843 ns against the leaf budget of 0.7 ns (runs/19_release_2_1_area.rst). Smaller
groups under an enable keep their multiplexers as well.

Registers left out
------------------

Registers whose bits are constant, or never read, are not stored. Besides the op register, the tokens and the
bin controller's normalized constants described in this chapter, these are:

=============== ================================================ ==============================================
unit            register                                         bits stored
=============== ================================================ ==============================================
mvdr_lane       carry rows of the carry-save register            bit 6 upward, the tree leaves bits 0 to 5 at 0
mvdr_reciprocal carry rows of the large and small product trees  large row bit 5 and bit 7 upward, small row
                                                                 bit 4 and bit 6 upward, the others are 0
mvdr_reciprocal sum rows of the large and small product trees    large row from bit 5, small row from bit 4,
                                                                 since the bits below carry nothing upward and
                                                                 both results are read well above them
mvdr_reciprocal operand scale                                    10 bits, the ones that reach the result
                                                                 exponent
mvdr_reciprocal result                                           23 bits, the sign bit is always 0
mvdr_microcode  group number of the ARGMAX power                 1 bit with an even lane count, 2 otherwise,
                                                                 the bits that reach the two-bit index
mvdr_microcode  register number of a reciprocal                  2 bits
mvdr_mbist      compare flag of the delay line                   stages 3 and 4, stage 2 is the compare bit of
                                                                 the code register
=============== ================================================ ==============================================

Microcode word
--------------

An op word has the fields below. Up to three term descriptors follow, one for each kind of product that the op
sums. The field codes are the localparams of the generated include.

============== ====== ========================================================================================
field          bits   meaning
============== ====== ========================================================================================
launch         9      cycle of the bin at which the op launches; its first term follows one cycle later
kind           3      END, MAC, ARGMAX, RECIP, CHECK, STORE
pattern        2      VECTOR (4 entries), UPDATE (10 matrix entries), MATVEC (4 rows), SINGLE (1 entry)
mode           3      write-back mode: REGISTER, RYRN, P, VNORM, HSET, OUTPUT
dest           3      VREG, SREG, V, H, MATRIX, LEFT, RIGHT, NONE
dest_register  3      physical vector or scalar register
matrix         2      matrix read or updated: RY, RN, P
check          1      the result can ask for a re-initialization
terms          2      number of term descriptors
============== ====== ========================================================================================

============== ====== ========================================================================================
term field     bits   meaning
============== ====== ========================================================================================
a_source       4      ZERO, Y, V, H, UNIT, CONST, VREG, SREG, MATRIX
a_register     3      register number, constant number or the position of the one in a unit vector
a_rule         3      entry of the source: I (row), J (column), K, M, REF_LEFT, REF_RIGHT or 0
b_source       4      as a_source (never MATRIX)
b_register     3      as a_register
b_rule         3      as a_rule; a single MATVEC term takes its column from here
conjugate      1      the lane forms a * conj(b)
negate         1      the lane subtracts the product
offset         2      exponent offset of the term: none, -a, -b, LOAD_SHIFT - b
loop           1      the term repeats over the four columns j
diagonal       1      the term is left out of groups that hold no diagonal entry
============== ====== ========================================================================================

A second table lists the matrix reads of the program, each as the cycle at which the two-word read starts and the
bank. For each lane count the ROM holds 32 op words and 7 reads for a speech-absent bin, and 23 op words and 5
reads for a speech-present bin. Unused op words are zero (END at cycle 0) and unused reads are all ones, a cycle
that no bin reaches. ``model/gen_microcode.py --check`` fails when the committed file differs from what the
generator writes.

The op register holds only what the program can change. The RTL compares the launched words (kind other than END)
of the program for its lane count when it is elaborated. A bit that is the same in all of them is a constant, bits
that are equal in all of them share one flop, and the launch field is read from the ROM word alone. At every lane
count this leaves 54 flops for the 97 bits below the launch field, with 27 constants and 16 bits that share a flop.
Another program gives other figures without a change to the RTL.

Op execution
------------

An op of kind MAC spreads its result entries over the lanes. Entry e goes to lane e mod LANES in group
e div LANES, and the groups launch one after another. Within a group every lane steps through the same term
descriptors, one term a cycle, and a descriptor with loop set repeats over the column index j = 0 to 3. The first
term of a group starts a new sum in every lane. The product of every term is formed exactly, and conj(a) * b is
taken as b * conj(a) with the operands swapped by the generator.

======== =========== ============================================================ ======= ======== ========
op       pattern     terms of one entry                                           L = 1   L = 2    L = 3
======== =========== ============================================================ ======= ======== ========
UPDATE   UPDATE      alpha * M_ij, then a_t[i] * conj(b_t[j]) for each term t     20-30   10-15    8-12
MATVEC   MATVEC      M_ij * x_j for j = 0 to 3                                    16      8        8
DOT      SINGLE      b_j * conj(a_j) for j = 0 to 3, then the constant * 1        4-5     4-5      4-5
SMUL     SINGLE      a * b, a * conj(b) or b * conj(a), negated if asked          1       1        1
LINCOMB  VECTOR      v_t[i] * s_t for each term t                                 4-8     2-4      2-4
VNORM    VECTOR      X_i * 1                                                      4       2        2
HSET     VECTOR      X_i * 1                                                      4       2        2
ARGMAX   VECTOR      X_i * conj(X_i)                                              4       2        2
OUTPUT   SINGLE      y_j * conj(w_j), once for the left and once for the right    4 + 4   4 + 4    4 + 4
======== =========== ============================================================ ======= ======== ========

The last three columns give the term cycles of the op at each lane count. RECIP, CHECK and STORE take one cycle
of the term stage. The generator shortens three kinds of terms whose other products are exactly zero, which leaves
every sum unchanged: e_k^H b becomes the single term b_k * 1, M e_k becomes one term per row that reads column k,
and the loading term e_k e_k^H of the Rn update is left out of groups with no diagonal entry.

Operands enter the lanes left-justified to 24 bits. Y, V, H, Ry and Rn values are shifted up by 8 bits, a unit
vector holds 2^22, and P, the registers and the constants enter as they are. The exponent of an operand is its
own exponent less the justification, so the products and their exponents are those of the model. In the first
term cycle of an op the fetch adds the two operand exponents and the offset of every descriptor and holds the
three sums, with the lowest exponent in the place of an unused descriptor. A lane takes the shift of a term one
cycle after its operands, and the fetch forms it in that cycle from the held sums: the largest sum less the sum of
the term's descriptor, saturated at 63. The accumulator exponent of the op is the largest sum less 4. It is formed
in the same way one cycle after the last term, and joins the token there.

Operand a is a vector register, y, a unit vector, a scalar, a constant or a matrix entry, and operand b is any of
these except a matrix entry, or v or h. The generator checks that the program keeps to this. The fetch selects the
vector sources of each operand once for all lanes, and each lane then picks its element. Scalars, constants and
unit vectors are formed after the element is picked, because every element of a scalar operand is the same.

A lower matrix entry M_ij (i > j) is the conjugate of the stored M_ji. The fetch takes it as x_j * conj(M_ji) by
swapping the lane operands and setting the lane's conjugation, because the negation of a stored imaginary part
could overflow. Word 0 of a matrix is copied into a buffer in the fetch when it arrives, already in lane format,
and word 1 is read from the capture register of its bank, so a matrix op needs no other read of its bank until its
last term.

The write-back takes the sums of one block, which is the result of one op, and rounds them to the destination:
registers to 24 bits with rounding to nearest, Ry and Rn to 16 bits and P to 24 bits with stochastic rounding,
and v, h and the output samples in their fixed formats. ARGMAX bypasses the write-back: the microcode registers
the lane sums, which are the exact powers, and keeps the first largest in the order of the entries. RECIP sends
the real part of its source to the reciprocal unit.

A token goes with the last term of every group through four stages beside the lanes, so it meets the sums. It
names the block's mode, destination and group, and the block's exponent joins it at the second stage. The register
number takes two bits, enough for four vector and three scalar registers. Register blocks leave the write-back in
order and are matched to a two-entry queue that keeps the destination and register number of each. The matrix
block in flight is kept apart as its matrix and check bits, because its words can leave in the same cycle as a
later register block.

Write-back
----------

The write-back holds the sums of a block in 16 slots of 56 bits, which each group writes as it arrives, each slot
behind a clock gate of its own. In the cycle of the last group it finds the block's bit length from the magnitudes
gathered over the groups and forms the result exponent, the shift s and the overflow flag. The shift of a clamped
block (the range limit less the exponent) is formed beside the shift of an unclamped one (the bit length less the
width), and the comparison of the bit length with the range only selects between them. The shift is then clamped
to the range in which the result still changes and loaded, as s + 24, into one 7-bit shift register that all
rounders read, together with the mode, the overflow bit (the value bit that becomes the result's sign) and a
one-hot step register.

Eight rounders then take a vector block in one cycle, and the first four take a matrix block in four cycles, four
values a cycle in value order. Each rounder extracts a window of the sign-extended value, with zeros below bit 0.
The window holds the 24 integer bits of floor(x / 2^s) and the fraction bits below them, 32 in the four rounders
that also round stochastically and 1 in the others. A value saturates unless its bits are all equal from the
overflow bit upward. The test masks the value from the overflow bit upward and saturates when the masked bits hold
both a 1 and a 0. An overflow bit below bit 0 sets the whole mask, and every nonzero value saturates. Rounding to
nearest adds the top fraction bit, and stochastic rounding adds the carry of the 32 fraction bits and the
rounder's LFSR word. The register file takes the results rounded to nearest. A stochastic rounder forms its word
result with the carry that the mode selects. Matrix words leave from the registers of the rounded values, whose
two halves load behind a clock gate each.

============================== ======== ==========================================================================
part                           bits     content
============================== ======== ==========================================================================
slots                          16 x 56  sums of the block
bit length and nonzero flag    55 + 1   gathered over the groups of a block
rounding state                 38       mode, shift, overflow bit and flags, exponent, zero flag, step counters
LFSR                           32       random words of stochastic rounding
rounded values                 8 x 24   results of the rounders, read as SRAM words
word registers                 13       valid, index, width, exponent, overflow, diagonal check
============================== ======== ==========================================================================

Pipeline and latencies
----------------------

Cycle numbers below count from the launch cycle c of an op, with t the cycle of its last term and t0 = t + 4.

============================================ =================================================================
event                                        cycle
============================================ =================================================================
first term (operands read, exponents summed) c + 1
lane sums of the last group                  t0 = t + 4
register block (scalar or vector) written    end of t0 + 1
matrix word 0 and word 1 to the SRAM         t0 + 3 and t0 + 5
ARGMAX index m written                       end of t0 + 1
reciprocal result written                    end of c + 8
SRAM read started by the read table at r     words presented at r + 1 and r + 2, in the capture registers
                                             at r + 4 and r + 5
state words read by the bin start            v loaded at the end of cycle 2, the rest at the end of cycle 3
============================================ =================================================================

An op may read a register from the cycle after the one in which it is written. The write-back rounds a register
block in one cycle and a matrix in four, and the last group of the next block may arrive once that is done
(t0 + 1 after a register block, t0 + 4 after a matrix). The first group of the next block may arrive in t0 + 1,
except after a matrix with three lanes, where it waits for t0 + 4. A read of a bank follows the last write of that
bank and never shares a cycle with one.

The SRAM read data goes straight from A_DOUT into the capture register of the wrapper. The fetch sees the capture
registers, the word-0 buffer and the registers, and its operand selection ends in the input register of the lane.
The exponent sums end in the fetch's own registers, and the shift of a term is formed from those in the next cycle
and ends in the lane's partial product register, so no path runs from the op word to the shift. The write-back
output is captured by the register file and by the SRAM request register of the wrapper.

Scheduling
----------

The generator translates the program into steps, draws the dependences between them (results read, matrices
updated and read again, v, h, m and k, the re-initialization flag, and the order of the three updates, which the
LFSR fixes), and places the steps with list scheduling. The most critical ready step goes first, and a less
critical one goes ahead of it only when it leaves the term stage before the critical one can start. A seeded
search over small perturbations of the priorities keeps the shortest program, so the ROM is reproducible. Matrix
reads are placed as late as the first term allows, subject to the bank's writes, the word-0 buffer and the
capture register still in use. Vector and scalar results are renamed onto physical registers by their lifetimes,
which needs four vector and three scalar registers.

CHECK launches after the words of the P update. When a reciprocal met a value that is not positive, or the P update
overflowed its exponent or left a diagonal value that is not positive, CHECK loads the initial v, h, m, k and
exponents into the register file and asks the bin controller to write the initial words of the bin, and every later
read of the bin sees them. The program keeps every bank free in the two cycles after CHECK.

When one index arrives twice in a row, the second bin's state read follows the first bin's store, because the store
writes its word 1 no later than the cycle before done and the next bin starts at done at the earliest. Its matrix
reads follow the first bin's matrix writes for the same reason.

Cycles per bin
--------------

A bin takes the cycles below from its start to the start of the next bin, with bins waiting at the input. The
figures are the generated schedule and were measured in simulation of the RTL, where every bin of a kind took the
same number of cycles.

======= ============= ============== ===============================================
LANES   absent bin    present bin    first input to last output, 128 absent bins
======= ============= ============== ===============================================
1       274           240            35,073
2       192           182            24,577
3       186           180            23,809
======= ============= ============== ===============================================

With one lane a frame of speech-absent bins takes longer than 28,800 cycles, the margin that the lane count must
keep to the 32,000-cycle frame latency.
