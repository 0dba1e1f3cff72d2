Arithmetic
==========

The datapath computes on complex integers in block floating point. A block is a set of two's complement mantissas
that share one exponent, and a mantissa m with exponent e stands for m * 2^e. Every op sums exact products in a wide
accumulator and rounds when it normalizes the result block to the width of its destination. The
bit-exact model (``model/arith.py`` for the functions, ``model/mvdr_model.py`` for the ops) is the reference for
every rule in this chapter, and the RTL must match it bit for bit.

Number formats
--------------

============================== ================= ======================== ==========================================
quantity                       mantissa          exponent                 block
============================== ================= ======================== ==========================================
input sample y                 16 bits complex   0                        one sample
Ry, Rn                         16 bits           8 bits, stored           16 values of one matrix of one bin
P                              24 bits           8 bits, stored           16 values of one bin
v                              16 bits complex   none                     4 entries
h                              16 bits complex   -14 (Q2.14)              4 entries, entry m exactly 1.0
vector register                24 bits complex   10 bits                  4 entries
scalar register and constant   24 bits complex   10 bits                  1 entry
accumulator                    56 bits complex   12 bits                  1 entry
output sample                  16 bits complex   0                        one sample
============================== ================= ======================== ==========================================

A Hermitian matrix is kept as 16 real values in the value order d0, d1, d2, d3, re01, im01, re02, im02, re03, im03,
re12, im12, re13, im13, re23, im23. The imaginary part of a diagonal entry is zero and is not stored. Stored
exponents range from -128 to 127 and register exponents from -512 to 511. Exponent sums inside an op need at most 12
bits.

Normalization
-------------

The signed bit length L(x) of an integer is the smallest L with -2^(L-1) <= x < 2^(L-1), so L(0) = L(-1) = 1. The
bit length of a block is the largest L(x) over its real values (real and imaginary parts of every entry).

A block of integers x_i with exponent E is normalized to width W within the exponent range [Emin, Emax] as follows:

* e_free = E + L - W
* e = min(max(e_free, Emin), Emax), and the block overflows when e_free > Emax
* s = e - E
* for s <= 0 every value is x_i * 2^-s
* for s > 0 and rounding to nearest every value is floor((x_i + 2^(s-1)) / 2^s)
* for s > 0 and stochastic rounding every value is floor((x_i + R_i) / 2^s), with R_i from the LFSR
* every value is then saturated to [-2^(W-1), 2^(W-1) - 1]

The result has exponent e. Without a clamp only a value rounded up to 2^(W-1) saturates. A zero block gets the
exponent max(E + 1 - W, Emin), which keeps it below every nonzero term of a later accumulation.

==================================== ======= =============== ==============
destination                          width   rounding        range
==================================== ======= =============== ==============
Ry, Rn (UPDATE)                      16      stochastic      stored
P (UPDATE)                           24      stochastic      stored
vector and scalar registers          24      nearest         register
v (VNORM)                            16      nearest         none
==================================== ======= =============== ==============

LFSR
----

Stochastic rounding takes its random words from a 32-bit Galois LFSR that shifts right. One step is
w' = (w >> 1) XOR (w[0] ? 0x80200003 : 0), which is the primitive polynomial x^32 + x^22 + x^2 + x + 1, so the period
is 2^32 - 1. The core reset loads the seed 0x5A3C96E1, and nothing else reloads it (a re-initialization of a bin
does not). The first three words after reset are 0xAD3E4B73, 0xD6BF25BA and 0x6B5F92DD.

The LFSR steps once for every one of the 16 values of each UPDATE, in value order, and a value uses the word w after
its own step. It steps even when the shift s of the block is not positive, so a speech-present bin takes exactly 16
steps and a speech-absent bin exactly 48, for Ry, Rn and P in that order. The random addend is aligned to the top of
the discarded fraction:

* R = w >> (32 - s) for 1 <= s <= 32
* R = w * 2^(s - 32) for s > 32

Accumulation
------------

Every result entry of an op is a sum of exact complex products a * b, each of two operands. The op's flags may
conjugate either operand or negate the product. Both act on the exact product (for example
Re(conj(a) b) = a_re b_re + a_im b_im), never on a stored operand, because -2^23 has no 24-bit negation. The products
of one operand pair form a term t with exponent e_t = e_a + e_b and the static operand widths W_a and W_b of the table
below. Its bound is top_t = e_t + W_a + W_b - 1.

The accumulator's least significant bit has the exponent E = max_t(top_t) - 51, the same for all entries of one op.
Each product p of term t is aligned before it is added, real and imaginary parts alike:

* p * 2^(e_t - E) when e_t >= E
* floor(p / 2^(E - e_t)) when e_t < E

An aligned product stays within 2^51 in magnitude, so the sum of the eight products that an op adds at most fits
the 56-bit accumulator. The same result follows without left shifts in the lane: the product is first shifted left by
the static amount 52 - W_a - W_b (at least 4) and then right by top_max - top_t with floor. The sum is then normalized
to its destination with E as its exponent. A product with a zero entry of a unit vector is zero and adds nothing,
so the hardware may skip it.

======================================== ======= =========================================================
operand                                  width   exponent
======================================== ======= =========================================================
Y                                        16      0
V                                        16      0
H                                        16      -14
Ry, Rn                                   16      stored exponent of the bin
P                                        24      stored exponent of the bin
UNIT(i), unit vector e_i                 2       0
other registers and every constant       24      register exponent
======================================== ======= =========================================================

A source may carry an exponent offset, which is added to its exponent (-a, -b, or LOAD_SHIFT - b, from the active
configuration). A source may also pick one element of a vector register (index 0 to 3, the loading index k, the
largest-entry index m, REF_LEFT or REF_RIGHT).

Constants
---------

BEGIN forms these constants from the configuration that it latches. Each is the exact integer below normalized to
24 bits, so no constant is rounded.

=============== ==================================== =================================
constant        value                                integer and exponent
=============== ==================================== =================================
ONE             1                                    1, 0
ALPHA_RY        1 - 2^-a                             2^a - 1, -a
ALPHA_RN        1 - 2^-b                             2^b - 1, -b
LAMBDA          1 - 2^-b                             2^b - 1, -b
D_BIAS          2^b - 1                              2^b - 1, 0
C_BIAS          (2^b - 1) 2^-LOAD_SHIFT              2^b - 1, -LOAD_SHIFT
ETA             eta = ETA / 256, or 1 with OMNI      ETA, -8, or 256, -8 with OMNI
ONE_MINUS_ETA   1 - eta                              256 - ETA, -8, or 0, -8 with OMNI
=============== ==================================== =================================

With the reset configuration, for example, ALPHA_RY is 7864320 * 2^-23 and ETA is 6684672 * 2^-25. With OMNI
(added in release 1.2), ETA is 4194304 * 2^-22, exactly 1, and ONE_MINUS_ETA is the zero block, mantissa 0 with
exponent -31, the same block as ETA for ETA = 0.

Ops
---

An op writes one register, one matrix or one state field. Register results are normalized to 24 bits with rounding to
nearest in the register range, over all real values of the result (8 for a vector, 2 for a scalar).

=========== ========================================================================================================
op          result
=========== ========================================================================================================
BEGIN       Latches the configuration, forms the constants, loads Y from the bin (exponent 0), decides
            absent = presence < THRESHOLD, reads the state word pair of the bin into V, H, m, k and the three matrix
            exponents, and clears the re-initialization flag.
UPDATE      M_ij = alpha M_ij + sum over terms of a_t[i] conj(b_t[j]) for the 10 entries i <= j, with only the real
            part kept on the diagonal. The 16 values are normalized in value order with stochastic rounding to the
            width of M in the stored range, written to the SRAM at once, and the exponent of M is updated. With the
            check flag the re-initialization flag is set when the block overflows or a diagonal mantissa is not
            positive.
MATVEC      dst_i = sum_j M_ij x_j, with M read from the SRAM and expanded as M_ji = conj(M_ij).
DOT         dst = sum_j conj(a_j) b_j, plus a constant when one is given. The constant is a term with a unit
            operand, so its bound is e_c + 25.
SMUL        dst = a b, or -(a b) with the negate flag, for two scalars (a register, a constant or a picked element).
LINCOMB     dst_i = sum over one or two terms of s_t x_t[i], with s_t a scalar and x_t a vector.
RECIP       dst = 1 / Re(a) as a real scalar (next section). When Re(a) is not positive the result is mantissa 0
            with exponent -512, and with the check flag the re-initialization flag is set.
ARGMAX      m = the smallest index i that maximizes re_i^2 + im_i^2 of a vector register.
VNORM       V = the vector register normalized to 16 bits with rounding to nearest and its exponent dropped, with
            s = L - 16 and no clamp. An all-zero result is replaced by all entries 2^14 + 0j.
HSET        H_i = (Q(re_i), Q(im_i)) for i != m and H_m = 2^14 + 0j, with Q the Q2.14 conversion below.
CHECK       When the re-initialization flag is set, the bin is re-initialized (chapter on memories) and EVENTS is
            incremented. Otherwise nothing happens.
OUTPUT      z_L = sum_j conj(WL_j) y_j and z_R = sum_j conj(WR_j) y_j, each converted from the accumulator to a
            16-bit output sample.
STORE       Writes the state word pair from V, H, m, the three exponents and k. In a speech-absent bin without a
            re-initialization k is stored as (k + 1) mod 4. BINS is incremented.
=========== ========================================================================================================

No op is skipped because the re-initialization flag is set. Ops after a failed check compute with the values they
find, and CHECK then replaces the state of the bin before any op of the always-run part reads it.

Reciprocal
----------

RECIP takes a positive mantissa 0 < x < 2^23 with exponent e and works on 24-bit unsigned operands with exact
products:

* n = bit length of x, and a = x * 2^(23 - n), so that 2^22 <= a < 2^23
* seed y_0 = T[floor(a / 2^16) - 64] * 2^14, with T[i] = floor((floor(2^17 / (129 + 2i)) + 1) / 2), 64 entries of
  9 bits (T[0] = 508, T[63] = 257)
* two Newton steps, each c = floor((2^46 - a y) / 2^22), then y = floor(y c / 2^23)
* the result is y with exponent -22 - e - n, normalized to 24 bits with rounding to nearest in the register range

The result lies within 4 * 2^-23 below the exact reciprocal, never above it. The reciprocal of 1 is
8388607 * 2^-23.

Output with OMNI
----------------

With OMNI each output sample equals its reference microphone's input sample bit for bit, in every bin,
re-initialized or not, and for every input, -32768 included. Added in release 1.2. The steps 31 to 36 of the
program give this as follows, with e_R and e_G the exponents of R and G before step 31:

* Step 31 multiplies R by the zero block. The product is zero, and by the rule for zero blocks it gets the
  exponent max(e_R - 58, -512).
* Steps 32 and 33 give zero scalars SL and SR with exponent e_S = max(e_R - 107, -512).
* In steps 34 and 35 the term with G adds nothing, and its bound e_S + e_G + 47 stays below 51. R is at most the
  exact reciprocal of S = H^H G, which is at least one accumulator step of step 29, 2^(e_G - 26), when it is
  positive, so e_R <= 4 - e_G, and a zero R has the exponent -512. The accumulator exponent is therefore at most
  0, and the unit term, 2^22 at exponent -22, is added without loss. WL and WR are normalized to 2^22 at exponent
  -22 in the entry of their reference and 0 elsewhere.
* In step 36 each product is 2^22 y at exponent -22, aligned without loss to the accumulator exponent -34. The
  conversion shifts the sum right by exactly 34 bits, with nothing to round, and the result fits 16 bits without
  saturation.

The output bin index is the input bin's, as in every bin.

Conversions
-----------

A value x with exponent E is converted to a fixed-point number with F fraction bits and width W by rounding to
nearest at the shift s = -F - E (as in normalization, with a left shift when s <= 0) and saturating to W bits. h uses
F = 14 and W = 16 (Q2.14), and output samples use F = 0 and W = 16, taken straight from the OUTPUT accumulator.
